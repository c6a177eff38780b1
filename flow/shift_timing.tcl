# Scan shift mode on the final database, in a session of its own as at sign-off
source flow/corners.tcl
set ::env(SDC_FUNC) $::env(SDC_SHIFT)
set ::clock_tree_built 1
load_corners $build/final.odb
foreach corner {ss ff} {
    read_spef -corner $corner $build/final_$corner.spef
}
report_stage final_shift

# In shift mode one clock drives every domain, so the crossings into the synchronisers become
# hold paths into D pins that a shifting flop ignores. The scan paths end on SCD.
set lines {}
foreach corner {ss ff} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay min -scenes [get_scenes $corner] -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set pin [[$path_end path] pin]
        set kind [expr {[get_property $pin lib_pin_name] eq "SCD" ? "scan" : "other"}]
        dict lappend worst $kind [$path_end slack]
    }
    foreach kind {scan other} {
        set slacks [expr {[dict exists $worst $kind] ? [dict get $worst $kind] : {}}]
        set least [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] * 1e9 : 0.0}]
        lappend lines [format "%s hold, %s endpoints: %d violations, worst %.3f ns" $corner $kind [llength $slacks] $least]
    }
}
puts [join $lines \n]
set file [open $build/reports/final_shift_timing.rpt a]
puts $file [join $lines \n]
close $file
