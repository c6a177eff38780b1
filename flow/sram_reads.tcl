# SRAM read outputs on the final extracted layout at ss: load against the view's limit, and the
# slack of the half-cycle read path through each
foreach name {DATABASE SPEF SDC LIBERTY SRAM_LEF SRAM_LIB TECH_LEF SC_LEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
file delete $::env(REPORT)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the view's load limit on the read data
set file [open $::env(SRAM_LIB)]
set text [read $file]
close $file
if {![regexp {bus\s*\(\s*dout0\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    error "$::env(SRAM_LIB): no max_capacitance on dout0"
}

set rows {}
set over 0
set worst inf
foreach pin [get_pins -hierarchical *macro/dout*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    sta::redirect_string_begin
    report_net -digits 5 [string map {[ \[ ] \]} [get_full_name $net]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no capacitance for [get_full_name $net]"
    }
    set load [expr {$high eq "" ? $low : max($low, $high)}]
    set slack [get_property $pin slack_max]
    if {$load > $limit} { incr over }
    set worst [expr {min($worst, $slack)}]
    lappend rows [format "%-46s %10.2f %10.3f" [get_full_name $pin] [expr {$load * 1e3}] $slack]
}
if {![llength $rows]} { error "no SRAM read output drives a load" }
set out [open $::env(REPORT) w]
puts $out "SRAM read outputs at ss, database $::env(DATABASE); load limit [format %.2f [expr {$limit * 1e3}]] fF"
puts $out [format "%-46s %10s %10s" pin load_fF slack_ns]
puts $out [join [lsort $rows] \n]
puts $out [format "\n%d read outputs, %d over the load limit, worst half-cycle read slack %.3f ns" [llength $rows] $over $worst]
close $out
puts [format "%d read outputs, %d over the load limit, worst half-cycle read slack %.3f ns" [llength $rows] $over $worst]
