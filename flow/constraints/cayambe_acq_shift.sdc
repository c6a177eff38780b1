# Cayambe-ACQ, scan shift mode

# clock
# The tester drives one 25 MHz clock into all three clock ports.
create_clock -name scan_clk -period 40.0 [get_ports {acq_clk hclk smp_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8] ;# typical view only
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8] ;# typical view only

# test controls
set_case_analysis 1 [get_ports test_mode] ;# reset synchronisers bypassed during test
set_case_analysis 1 [get_ports scan_en] ;# every scan flop takes its scan input
set_case_analysis 1 [get_ports {acq_rst_n hresetn smp_rst_n}] ;# resets stay released while the chains shift

# drivers and loads of every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# slew limit, as in functional mode
set_max_transition 0.75 [current_design]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chain ends
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports, held by the tester during shift
set functional_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* st_* rpt_ready fe_*}]
set functional_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp rpt_valid rpt_data*}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
