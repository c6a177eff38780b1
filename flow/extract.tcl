# Extracted parasitics of a routed database at both corners, in a session of its own so that
# the database that the next stage reads keeps the router's patches
source flow/corners.tcl
load_corners $::env(EXTRACT_DB)
foreach {corner rules} [list ss $::env(RC_RULES_SLOW) ff $::env(RC_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
    file delete $::env(DESIGN).totCap
}
