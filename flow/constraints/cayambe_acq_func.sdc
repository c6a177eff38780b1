# Cayambe-ACQ, functional mode

# clocks
create_clock -name acq_clk -period 12.715 [get_ports acq_clk]
set_clock_uncertainty -setup 0.38 [get_clocks acq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks acq_clk]

create_clock -name hclk -period 19.230 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

create_clock -name smp_clk -period 61.094 [get_ports smp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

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
set_case_analysis 0 [get_ports test_mode] ;# reset synchronisers in use in functional mode
set_case_analysis 0 [get_ports scan_en] ;# scan shift is off in functional mode

# drivers and loads of every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# slew limit
# The kit's SRAM view limits address and mask slew to 0.04 ns, which no cell meets. The flow's
# copy of the view drops that limit. OpenSTA takes no limit on a macro pin, so the SRAM pins
# are held to this design-wide one.
set_max_transition 0.75 [current_design]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# acq_clk: system time and report port
set outside [at_mean_arrival acq_clk]
set_input_delay {*}$outside -max 5.1 [get_ports {st_valid st_time*}]
set_input_delay {*}$outside -min 0.0 [get_ports {st_valid st_time*}]
set_input_delay {*}$outside -max 5.7 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$outside -max 5.7 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rpt_valid rpt_data*}]

# hclk: AHB-Lite subordinate
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 8.7 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 8.7 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# smp_clk: front-end samples
set outside [at_mean_arrival smp_clk]
set_input_delay {*}$outside -max 33.0 [get_ports {fe_i* fe_q*}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_i* fe_q*}]

# scan chain ends, each on the clock of its chain (chains 0 to 5 acq_clk, 6 hclk, 7 smp_clk)
foreach {clock first last} {acq_clk 0 5 hclk 6 6 smp_clk 7 7} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 2.0 [get_ports "scan_in[$chain]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in[$chain]"]
        set_output_delay {*}$outside -max 2.0 [get_ports "scan_out[$chain]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out[$chain]"]
    }
}

# resets
# Each reset is released synchronously to its own clock by the system, so recovery and
# removal in its own domain are timed from a budget like any other input.
foreach {port clock budget} {acq_rst_n acq_clk 5.1 hresetn hclk 8.7 smp_rst_n smp_clk 33.0} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports $port]
    set_input_delay {*}$outside -min 0.0 [get_ports $port]
}

# In the other two domains a reset reaches only the first stage of a reset synchroniser, as an
# asynchronous signal. It must arrive there within one acq_clk period after its own budget;
# the minimum reset length of the interface covers that time many times over.
foreach {port budget others} {acq_rst_n 5.1 {hclk smp_clk} hresetn 8.7 {acq_clk smp_clk} smp_rst_n 33.0 {acq_clk hclk}} {
    set_max_delay [expr {$budget + 12.715}] -ignore_clock_latency -from [get_ports $port] -to [get_clocks $others] ;# reset into another domain's synchroniser
}

# clock domain crossings
# The three clocks are asynchronous, and every path between two of them ends in a synchroniser
# or in data that a synchronised pointer or toggle qualifies. Each such path is bounded by the
# faster clock's period, so a Gray pointer's bits arrive within one cycle of each other, and
# has no hold check.
foreach {from to bound} {
    acq_clk hclk 12.715  hclk acq_clk 12.715
    acq_clk smp_clk 12.715  smp_clk acq_clk 12.715
    hclk smp_clk 19.230  smp_clk hclk 19.230
} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] ;# asynchronous clocks, bounded crossing
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to] ;# asynchronous clocks have no hold relation
}
