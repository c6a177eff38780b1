# Timing-driven global placement
source flow/load.tcl
load_design $build/pdn.odb $::env(SDC_FUNC)

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set start [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "global placement: [expr {[clock seconds] - $start}] s"
write_db $build/place_global.odb
