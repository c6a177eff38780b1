# Port buffers, repair, detailed placement and the reports after placement
source flow/load.tcl
load_design $build/place_stitched.odb $::env(SDC_FUNC)
global_connect

# repair and legalise
set start [clock seconds]
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose
puts "repair and detailed placement: [expr {[clock seconds] - $start}] s"
check_supply_pins
write_db $build/place.odb
write_def $build/place.def

# Every endpoint must be constrained.
estimate_parasitics -placement
sta::with_output_to_variable setup_checks { check_setup -verbose }
puts $setup_checks
set reports $build/reports
file mkdir $reports
set file [open $reports/place_check_setup.rpt w]
puts $file $setup_checks
close $file
if {[regexp -nocase {unconstrained|unclocked|no clock|multiple clocks|loop} $setup_checks]} {
    error "check_setup is not clean, see $reports/place_check_setup.rpt"
}

# timing at the slow corner
sta::with_output_to_variable summary {
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}
puts $summary
set file [open $reports/place_timing.rpt w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.rpt

# the half-cycle SRAM reads and the lane broadcast, each with its own margin
report_checks -path_delay max -through [get_pins *macro/dout*] -group_path_count 8 -endpoint_path_count 1 \
    -digits 3 > $reports/place_sram_reads.rpt
report_checks -path_delay max -to [get_cells search.group*.cluster*] -group_path_count 8 -endpoint_path_count 1 \
    -digits 3 > $reports/place_broadcast.rpt
report_design_area

# congestion estimate from a global route that is not kept
if {$::env(PLACE_CONGESTION)} {
    set start [clock seconds]
    global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
    puts "congestion estimate: [expr {[clock seconds] - $start}] s"
}
