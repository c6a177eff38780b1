# Clock tree report of the final extracted layout, one mode and corner a session

# inputs
foreach name {DATABASE SPEF CORNER MODE SDC LIBERTY SRAM_LEF SRAM_LIB TECH_LEF SC_LEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
file delete $::env(REPORT)
foreach name {DATABASE SPEF SDC LIBERTY SRAM_LEF SRAM_LIB TECH_LEF SC_LEF} {
    if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
}

# design and parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The SPEF goes in ahead of the SDC, whose port budgets time the whole design as they are read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# annotation
# Drivers with nothing to drive (open SRAM outputs, unused input ports, spare tie cells) have no
# parasitics and are listed as unannotated, so only a listed driver whose net reaches a load fails.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
    error "report_parasitic_annotation gave no driver counts"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} { error "report_parasitic_annotation lists $name, which is not in the design" }
    set term [expr {[$pin is_top_level_port] ? [$block findBTerm $name] : [sta::sta_to_db_pin $pin]}]
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    error "$::env(SPEF) leaves [llength $unannotated] loaded drivers unannotated, such as [lrange $unannotated 0 4]"
}

# clock arrivals in ns, registers and SRAM clock pins apart
set macros [::clock_arrival::macros]
set registers {}
set srams {}
set sram_pins {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        lassign $corners corner time
        set arrival [expr {$time * 1e9}]
        if {[get_property [$pin instance] ref_name] in $macros} {
            dict set srams $clock [get_full_name $pin] $arrival
            dict set sram_pins [get_full_name $pin] $pin
        } else {
            dict set registers $clock [get_full_name $pin] $arrival
        }
    }
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} { error "$::env(SDC) defines no clock" }
foreach clock $clocks {
    if {![dict exists $registers $clock]} { error "$clock reaches no register" }
}

# registers on port paths
# An end under set_max_delay -ignore_clock_latency does not see the tree, so it is left out. One
# path an output would name only its worst startpoint, so the outputs take their whole fanin.
set port_pins {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} { lappend port_pins [[$path_end path] pin] }
}
lappend port_pins {*}[get_fanin -to [all_outputs] -flat -startpoints_only]
set port_registers {}
foreach pin $port_pins {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter is_clock] {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}

# columns padded to their widest cell, numbers to the right
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    set numeric [lmap cell $header { expr 1 }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
        set numeric [lmap flag $numeric cell $row { expr {$flag && ([string is double -strict $cell] || $cell eq "-")} }]
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        set cells [lmap cell $row width $widths flag $numeric { format "%[expr {$flag ? "" : "-"}]${width}s" $cell }]
        lappend lines [string trimright [join $cells "  "]]
    }
    return [join $lines \n]
}
proc ns {time} { format %.3f $time }

# insertion delay, skew and port registers
set tree_rows {}
set port_rows {}
foreach clock $clocks {
    set times [dict values [dict get $registers $clock]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    lappend tree_rows [list $clock [llength $times] [ns $least] [ns $most] [ns $mean] [ns [expr {$most - $least}]] \
        [ns [expr {max($most - $mean, $mean - $least)}]]]

    set count 0
    set worst -1.0
    dict for {pin arrival} [dict get $registers $clock] {
        if {![dict exists $port_registers $pin]} continue
        incr count
        if {abs($arrival - $mean) > $worst} {
            set worst [expr {abs($arrival - $mean)}]
            set worst_pin $pin
            set worst_arrival $arrival
        }
    }
    if {!$count} { error "$clock has no register on a port path" }
    lappend port_rows [list $clock $count [ns $worst] [ns $worst_arrival] $worst_pin]
}

# SRAM clock pins against their read-data capture registers
# The read data of port N is captured by the wrapper's portN_read_data registers. They are found
# by name prefix, because the database escapes the brackets of macro[0] and its names do not
# work as get_cells patterns. A port without them (a write port) is listed with its arrival alone.
set sram_rows {}
set reached {}
set read_ports {}
foreach clock $clocks {
    if {![dict exists $srams $clock]} continue
    foreach pin [lsort [dict keys [dict get $srams $clock]]] {
        set arrival [dict get $srams $clock $pin]
        set iterm [sta::sta_to_db_pin [dict get $sram_pins $pin]]
        dict set reached [$iterm getName] 1
        set wrapper [regsub {\.macro$} [get_full_name [[dict get $sram_pins $pin] instance]] ""]
        set prefix "$wrapper.port[string index $pin end]_read_data"
        set times {}
        dict for {other pins} $registers {
            dict for {name time} $pins {
                if {[string first $prefix $name] != 0} continue
                if {$other ne $clock} { error "$name captures the read data of $pin but is on $other" }
                lappend times $time
            }
        }
        if {![llength $times]} {
            lappend sram_rows [list $clock $pin [ns $arrival] 0 - -]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend sram_rows [list $clock $pin [ns $arrival] [llength $times] [ns $mean] [ns [expr {$arrival - $mean}]]]
        dict set read_ports [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach name {clk0 clk1} {
        if {![dict exists $reached [$inst getName]/$name]} { error "no clock reaches [$inst getName]/$name" }
    }
    if {![dict exists $read_ports [$inst getName]]} { error "no read-data capture register for [$inst getName]" }
}

# report
set text "clock tree report, database $::env(DATABASE), mode $::env(MODE), corner $::env(CORNER), times in ns\n"
append text "\n[table {clock registers min max mean skew {max from mean}} $tree_rows]\n"
append text "\n[table {clock {port registers} {max from mean} arrival {worst register}} $port_rows]\n"
append text "\n[table {clock {SRAM clock pin} arrival {capture registers} {capture mean} {SRAM minus capture}} $sram_rows]\n"
file mkdir [file dirname $::env(REPORT)]
set file [open $::env(REPORT) w]
puts -nonewline $file $text
close $file
puts $text
