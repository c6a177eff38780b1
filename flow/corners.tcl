# Two-corner loading, cell restrictions and reports shared by the stages after placement
source flow/load.tcl

proc load_corners {odb} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)

    # The SRAM has only a typical view, so both corners read it and the SDC derates it.
    define_corners ss ff
    foreach {corner lib} [list ss $::env(LIB_SLOW) ff $::env(LIB_FAST)] {
        read_liberty -corner $corner $lib
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
    read_db $odb
    read_sdc $::env(SDC_FUNC)
    default_dont_use

    # Signals are routed on met1 and up, because li1 (12.8 ohm a square) made a 30 um wire cost
    # a nanosecond, and the SRAM LEF leaves li1 free over the macro, where the SRAM layout has
    # its own.
    source flow/layer_rc.tcl
    foreach corner {ss ff} {
        set_wire_rc -signal -layer met2 -corner $corner
        set_wire_rc -clock -layer met4 -corner $corner
    }
    set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
}

proc default_dont_use {} {
    set_dont_use $::env(PNR_DONT_USE)
    set_dont_use $::env(BANNED_CELLS)
}

# The tree is built with the SRAM clock pins taken off, and they are put back afterwards.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
        foreach name {clk0 clk1} { lappend pins [$inst findITerm $name] }
    }
    return $pins
}

# The read data of SRAM port N is captured by the wrapper's portN_read_data registers.
proc capture_registers {iterm} {
    set inst [$iterm getInst]
    set wrapper [string range [$inst getName] 0 end-[string length ".macro"]]
    set port [string index [[$iterm getMTerm] getName] end]
    set found {}
    foreach register [get_cells -quiet "${wrapper}.port${port}_read_data*"] {
        set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock"]
        if {[llength $clock_pin]} { lappend found [lindex $clock_pin 0] }
    }
    return $found
}

# hold repair with delay cells and plain buffers only
proc repair_hold {margin} {
    set_dont_use $::env(HOLD_EXCLUDED_CELLS)
    unset_dont_use $::env(HOLD_CELLS)
    set_dont_use $::env(BANNED_CELLS)
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    unset_dont_use $::env(HOLD_EXCLUDED_CELLS)
    default_dont_use
}

# input ports held by case analysis, with their values
proc held_ports {} {
    set held {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "input" && [sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set held [get_full_name $pin] [sta::pin_sim_logic_value $pin]
        }
    }
    $pins finish
    return $held
}

# repair_design leaves constant nets alone, so the case analysis of the held ports is lifted for it.
proc repair_design_unheld {held args} {
    dict for {port value} $held { unset_case_analysis [get_ports $port] }
    repair_design {*}$args
    dict for {port value} $held { set_case_analysis $value [get_ports $port] }
}

# worst recovery (max) or removal (min) slack at a corner
proc async_slack {corner side} {
    set worst inf
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -path_group asynchronous \
                          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path_end slack])}]
    }
    return $worst
}

proc cell_count {patterns} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $master]} { incr count; break }
        }
    }
    return $count
}

# slack at both corners, hold buffers and banned cells, to the log and a report
proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    set hold_count 0
    set hold_area 0.0
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        set master [$inst getMaster]
        incr hold_count
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set lines {}
    foreach corner {ss ff} {
        foreach {check side} {setup max hold min} {
            set scene [get_scenes $corner]
            lappend lines [format "%s %s WNS %.3f TNS %.3f" $corner $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
    foreach corner {ss ff} {
        lappend lines [format "%s recovery WNS %.3f removal WNS %.3f" $corner \
            [expr {[async_slack $corner max] * 1e9}] [expr {[async_slack $corner min] * 1e9}]]
    }
    lappend lines [format "hold buffers %d, %.1f um2" $hold_count $hold_area]
    lappend lines "banned cells [cell_count $::env(BANNED_CELLS)]"
    sta::with_output_to_variable area { report_design_area }
    set summary "[join $lines \n]\n$area"
    puts $summary
    set file [open $reports/${stage}_timing.rpt w]
    puts $file $summary
    close $file
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_paths.rpt
}
