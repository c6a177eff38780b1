# Hand-off SDC of one mode, written from the flow SDC as read on the routed block
set build $::env(BUILD)
set mode $::env(VIEW_MODE)
set flow_sdc $::env(VIEW_SDC)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $build/final.odb
read_spef $build/final_ss.spef

# The flow SDC is read with traces on the constraint commands and on the object queries.
# Each constraint is kept with the words it ran with, and with the line of the flow SDC that
# holds it, which gives its comments. A query is kept with the patterns it was given, so that
# an argument can be written as the query that made it rather than as a list of names.
set constraint_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_timing_derate
    set_case_analysis set_disable_timing set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
    set_data_check set_max_time_borrow group_path set_logic_zero set_logic_one set_logic_dc
    set_ideal_network set_ideal_latency set_ideal_transition set_operating_conditions
    set_wire_load_model set_wire_load_mode set_units set_max_area
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design
}

# first line of each command that include_file evaluates, by its last line
set file [open $flow_sdc]
set flow_lines [split [read -nonewline $file] \n]
close $file
set chunk_first {}
set text ""
set number 0
foreach line $flow_lines {
    incr number
    if {$text eq ""} { set first $number }
    append text $line \n
    if {[string index $line end] ne "\\" && [info complete $text]} {
        dict set chunk_first $number $first
        set text ""
    }
}

# The traced command's frame is three levels out from this one, past the callback and the trace.
# Commands that a procedure runs (at_mean_arrival among them) are not the SDC's and are left out.
proc sdc_line {} {
    set frame [info frame [expr {[info frame] - 3}]]
    if {[dict get $frame type] ne "eval" || [dict get $frame proc] ne "::sta::include_file"} {
        return 0
    }
    set last $::sta::include_line
    return [expr {[dict get $::chunk_first $last] + [dict get $frame line] - 1}]
}

set constraints {}
set queries {}
proc record_constraint {command op} {
    set line [sdc_line]
    if {$line} { lappend ::constraints [list $line $command] }
}
proc record_query {command code result op} {
    if {$code || $result eq "" || ![sdc_line]} return
    dict set ::queries $result [lrange $command 0 end]
}
foreach name $constraint_commands {
    if {[info commands ::$name] ne ""} { trace add execution ::$name enter record_constraint }
}
foreach name $query_commands {
    if {[info commands ::$name] ne ""} { trace add execution ::$name leave record_query }
}

set ::clock_tree_built 1
read_sdc $flow_sdc

foreach name $constraint_commands {
    if {[info commands ::$name] ne ""} { trace remove execution ::$name enter record_constraint }
}
foreach name $query_commands {
    if {[info commands ::$name] ne ""} { trace remove execution ::$name leave record_query }
}
if {![llength $constraints]} { error "no constraints read from $flow_sdc" }

# names of the objects behind a SWIG pointer list, grouped by the query that finds them
proc object_words {objects} {
    set groups {}
    foreach object $objects {
        regexp {_p_(\w+)$} $object -> type
        switch $type {
            Port { dict lappend groups get_ports [get_full_name $object] }
            Pin { dict lappend groups get_pins [get_full_name $object] }
            Instance { dict lappend groups get_cells [get_full_name $object] }
            Net { dict lappend groups get_nets [get_full_name $object] }
            Clock { dict lappend groups get_clocks [get_name $object] }
            LibertyCell {
                dict lappend groups get_lib_cells "[get_name [$object liberty_library]]/[get_name $object]"
            }
            default { error "no SDC query for a $type ($object)" }
        }
    }
    set words {}
    dict for {query names} $groups { lappend words {*}[query_words [list $query $names]] }
    if {[dict size $groups] > 1} {
        set words [list {[list} {*}$words]
        lset words end "[lindex $words end]\]"
    }
    return $words
}

# A query as words that may each end a line: options stay whole, a pattern list is split.
proc query_words {command} {
    set words [list "\[[lindex $command 0]"]
    set value 0
    foreach word [lrange $command 1 end] {
        if {$value || [string index $word 0] eq "-"} {
            lappend words [list $word]
            set value [expr {!$value && $word in {-filter -of_objects}}]
        } elseif {[llength $word] == 1} {
            lappend words [list [lindex $word 0]]
        } else {
            lappend words "\{[lindex $word 0]" {*}[lrange $word 1 end-1] "[lindex $word end]\}"
        }
    }
    lset words end "[lindex $words end]\]"
    return $words
}

# A constraint as units that stay on one line where they fit: an option with its value, or a
# single argument. Each unit is a list of words, between which a long unit may still be broken.
proc constraint_units {command} {
    set units {}
    foreach word [lrange $command 1 end] {
        if {[dict exists $::queries $word]} {
            set words [query_words [dict get $::queries $word]]
        } elseif {$word ne "" && [regexp {^(\s*_[0-9a-f]+_p_\w+)+\s*$} $word]} {
            set words [object_words $word]
        } elseif {[string is double -strict $word] && [regexp {\.\d{7,}} $word]} {
            set words [list [format %.6g $word]]
        } else {
            set words [list [list $word]]
        }
        set option [lindex $units end 0]
        if {[llength $units] && [llength [lindex $units end]] == 1 && [string match {-[a-z]*} $option]
                && ![string match {-[a-z]*} [lindex $words 0]]} {
            lset units end [concat [lindex $units end] $words]
        } else {
            lappend units $words
        }
    }
    return $units
}

# the command in lines of at most about 100 characters, continued with a backslash
proc wrap {name units} {
    set lines {}
    set line $name
    foreach unit $units {
        set text [join $unit]
        if {[string length $line] + [string length $text] < 98} {
            append line " " $text
            continue
        }
        foreach word [expr {[string length $text] < 94 ? [list $text] : $unit}] {
            if {[string length $line] + [string length $word] >= 98} {
                lappend lines "$line \\"
                set line "   "
            }
            append line " " $word
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# The constraints go out in the order they were read. The comment lines of the flow SDC
# that lead up to a constraint go before it, and a comment on the constraint's own line
# (the reason of an exception) stays on it.
set output $::env(VIEWS_DIR)/$::env(DESIGN)_$mode.sdc
file mkdir $::env(VIEWS_DIR)
set out [open $output w]
puts $out "# Generated by flow/handoff_sdc.tcl from $flow_sdc on the routed block at ss"
if {[lsearch -glob $constraints {* -reference_pin *}] >= 0} {
    puts $out "# Port delays count from the clock's arrival at the register clock pin named by -reference_pin,"
    puts $out "# the register of that clock nearest the mean arrival of its tree in this layout."
}
puts $out "set sdc_version 2.1"
puts $out "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]\
    -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
puts $out ""
set written 0
set blank 1
foreach constraint $constraints {
    lassign $constraint line command
    for {set number [expr {$written + 1}]} {$number < $line} {incr number} {
        set text [string trim [lindex $flow_lines $number-1]]
        if {[string index $text 0] eq "#"} {
            puts $out $text
            set blank 0
        } elseif {$text eq "" && !$blank} {
            puts $out ""
            set blank 1
        }
    }
    set written [expr {max($written, $line)}]
    set text [wrap [lindex $command 0] [constraint_units $command]]
    if {[regexp {;\s*#\s*(.*\S)\s*$} [lindex $flow_lines $line-1] -> reason]} {
        append text " ;# $reason"
    }
    puts $out $text
    set blank 0
}
close $out
puts "hand-off SDC: [llength $constraints] constraints from $flow_sdc in $output"

# the constraints as OpenSTA holds them, to compare with a reading of the hand-off SDC
file mkdir $::env(VIEWS_CHECK)
write_sdc -no_timestamp $::env(VIEWS_CHECK)/flow_$mode.sdc
