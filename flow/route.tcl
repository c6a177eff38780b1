# Global route, repair, antennas, decap and detailed route
source flow/corners.tcl
load_corners $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $build/reports
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
set start [clock seconds]
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage route_global

# Repair with global-route parasitics, then route again from scratch: the incremental
# router stopped here with GRT-0229 on an edge usage of 65535.
set start [clock seconds]
repair_design_unheld [held_ports] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $reports/route_congestion_repair.rpt -verbose
puts "repair and second global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage route_repair

# antennas, the SRAM inputs included through their LEF gate areas
set start [clock seconds]
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect
puts "antenna repair: [expr {[clock seconds] - $start}] s"

# Decap and filler go in ahead of detailed routing, so that the decap's li1 never meets a
# routed wire. The filler closes the gaps that no decap fits.
set filler [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
filler_placement $filler
global_connect
check_supply_pins

# detailed route
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Nets that still break an antenna rule get a diode in room made by taking the decap out. The
# diodes are legalised before the filler goes back, since repair_antennas put one against a
# tie cell's padding.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_placement
    check_placement -verbose
    filler_placement $filler
    global_connect
    detailed_route {*}$route_args
}
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "detailed route: $markers DRC markers, [check_antennas -report_file $reports/route_antennas.rpt] antenna nets"
check_supply_pins
write_db $build/route.odb
