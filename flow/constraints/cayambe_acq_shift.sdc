# Cayambe-ACQ, scan shift mode

# clocks
# The tester drives one 25 MHz clock into all three clock ports. It gets a name at each port
# so that every interface counts its budget from the mean arrival of its own tree, and the
# trees' insertion delays differ by up to 3 ns at ss. The three have one waveform and no
# groups, so paths between the trees are timed as on a single clock.
create_clock -name scan_clk -period 40.0 [get_ports acq_clk]
create_clock -name scan_hclk -period 40.0 [get_ports hclk]
create_clock -name scan_smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# The tester holds the functional inputs and ignores the functional outputs while the
# chains shift. Each port counts from the tree of the registers behind it.
source /opt/signoff/sdc.tcl
foreach {clock inputs outputs} {
    scan_clk
    {st_* rpt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
    {rpt_valid rpt_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
    scan_hclk
    {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata* scan_in[6]}
    {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[6]}
    scan_smp_clk
    {fe_* scan_in[7]}
    {scan_out[7]}
} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 10.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    set_output_delay {*}$outside -max 10.0 [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

# crossings
# Every register below takes data from another tree, and in functional mode that path is an
# asynchronous crossing. With scan_en held at 1 each is a scan flop whose next state is SCD
# alone (Liberty: (D&!SCE) | (SCD&SCE)), or the preroll clock gate, whose SCE keeps it open.
# The D, DE and GATE pins are then never captured, but OpenSTA still checks them, since the
# kit's views put no condition on those checks. Their hold checks are dropped and setup stays
# bounded by the period. The scan shift simulation of the final netlist (check_scan_shift.py)
# shows every chain shifting without loss while these paths toggle.
set first_stages {}
foreach {sync width} {
    capture.request_sync 1
    capture.started_sync 1
    host.request_sync 1
    host.acknowledge_sync 1
    capture.sample_fifo.read_pointer_sync 3
    capture.sample_fifo.write_pointer_sync 3
    job_fifo.read_pointer_sync 4
    job_fifo.write_pointer_sync 4
    job_fifo.seen.seen_pointer_sync 4
} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend first_stages "$sync.stage\[$bit\]_reg/D"
    }
}
set_false_path -hold -to [get_pins $first_stages] ;# first synchroniser stages take only SCD while shifting

# job FIFO words and status mirror, qualified by a synchronised pointer or toggle
set job_words [get_pins {
    backend.desc_*_reg/D cap_threshold[*]_reg/D host.job_taken_reg/D
    search.code.preroll_busy_reg/D search.code.preroll_count[*]_reg/D search.code.preroll_done_reg/D
    search.code.preroll_g1[*]_reg/D* search.code.preroll_g2[*]_reg/D* search.code.preroll_gate.gate/GATE
    search.code.take_reg/D search.code.target_*_reg/D search.frequency[*]_reg/D
    search.seq.grid_reg/D search.seq.head_capture_reg/D search.seq.next_grid_reg/D
    search.seq.pass_count[*]_reg/D search.seq.state[*]_reg/D search.seq.word_count[*]_reg/D
}]
set mirror [get_pins {
    host.mirror_capturing_reg/D host.mirror_done[*]_reg/D host.mirror_snap_seq_reg/D
    host.mirror_snap_valid_reg/D host.mirror_tag[*]_reg/D
}]
set_false_path -hold -from [get_clocks scan_hclk] -to $job_words ;# job words into acq flops that take only SCD while shifting
set_false_path -hold -from [get_clocks scan_clk] -to $mirror ;# status mirror into hclk flops that take only SCD while shifting

# sample FIFO words and the static requantiser threshold
set_false_path -hold -from [get_clocks scan_smp_clk] -to [get_pins {capture.snap_wr_data[*]_reg/D}] ;# sample words into acq flops that take only SCD while shifting
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins {capture.word[28]_reg/D capture.word[30]_reg/D}] ;# threshold into smp flops that take only SCD while shifting
