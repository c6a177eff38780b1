# Power grid: met1 rails, met4 and met5 straps, SRAMs joined from met5
source flow/load.tcl
load_design $build/floorplan.odb

# supply nets
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# core grid, block pins on the met5 straps
define_pdn_grid -name core -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer $::env(RAIL_LAYER) -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_MET4_WIDTH) -pitch $::env(STRAP_MET4_PITCH) \
    -offset [expr {$::env(STRAP_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_MET5_WIDTH) -pitch $::env(STRAP_MET5_PITCH) \
    -offset [expr {$::env(STRAP_MET5_PITCH) / 2}]
add_pdn_connect -grid core -layers [list $::env(RAIL_LAYER) met4]
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps run on over the SRAMs and drop onto their met4 supply strips.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -orient {R0 R180 MX MY} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supply_pins
write_db $build/pdn.odb
