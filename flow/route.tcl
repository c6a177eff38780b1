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
place_filler
check_supply_pins

# detailed route
set markers [route_with_antennas $reports/route_drc.rpt]
puts "detailed route: $markers DRC markers, [check_antennas -report_file $reports/route_antennas.rpt] antenna nets"
check_supply_pins
write_db $build/route.odb
