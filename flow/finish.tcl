# Final database and netlist, extracted timing at both corners
source flow/corners.tcl
load_corners $build/route_antenna.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $build/reports

check_placement -verbose
check_supply_pins

# Final views go out ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL)] $build/final.v
puts "antenna nets: [check_antennas -report_file $reports/final_antennas.rpt]"

# extraction with the kit's rules, maximum for the slow corner and minimum for the fast
foreach {corner rules} [list ss $::env(RC_RULES_SLOW) ff $::env(RC_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $build/final_$corner.spef
    file delete $::env(DESIGN).totCap
}
foreach corner {ss ff} {
    read_spef -corner $corner $build/final_$corner.spef
}
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
