# Hand-off views for one corner: Liberty timing model, and the abstract LEF with the slow corner
#
# Each corner runs in a session of its own, because a model written with both corners
# loaded gets the slow clock-to-output at the fast corner too.
set build $::env(BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
array set corner_lib [list ss $::env(LIB_SLOW) ff $::env(LIB_FAST)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $corner_lib($corner)
read_liberty $::env(SRAM_LIB)
read_db $build/final.odb
read_spef $build/final_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
