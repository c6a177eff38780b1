# Extracted timing of a routed database at one corner, with the extraction rules given
# env: TIMING_ODB, TIMING_RULES, TIMING_CORNER (ss or ff), TIMING_REPORT, and the flow's views
set corner $::env(TIMING_CORNER)
set side [dict get {ss max ff min} $corner]
set report [file normalize $::env(TIMING_REPORT)]
set rules [file normalize $::env(TIMING_RULES)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env([dict get {ss LIB_SLOW ff LIB_FAST} $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# extraction
set spef [file rootname $report].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

# total wire capacitance, from the net totals of the SPEF
set file [open $spef]
set wire_cap 0.0
set unit 1.0
while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
        set unit [expr {$scale * [dict get {PF 1.0 FF 1e-3} [string toupper $name]]}]
    } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> total]} {
        set wire_cap [expr {$wire_cap + $total * $unit}]
    }
}
close $file

source flow/path_groups.tcl

set lines [list "corner $corner" "rules $rules" [format "wire_cap_pf %.3f" $wire_cap]]
foreach {group selection} $groups {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} {
        lappend lines "$group none"
    } else {
        lappend lines [format "%s %.3f %s" $group [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
    }
}
lappend lines [format "wns %.3f" [expr {[sta::worst_slack_cmd $side] * 1e9}]]
lappend lines [format "tns %.3f" [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]

puts [join $lines \n]
set file [open $report w]
puts $file [join $lines \n]
close $file
