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
    source $::env(LAYER_RC)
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
        if {![regexp {^hold(\d+|_patch\w*)$} [$inst getName]]} continue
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
proc is_buffer {inst} {
    regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]
}
proc db_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
proc sta_pin {iterm} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc microns {x y} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
proc port_location {bterm} {
    set box [$bterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock tree walks
# The builder's dummy loads are clock cells with their outputs open.
proc clock_driver {inst} {
    if {![regexp {__(clkbuf|clkinv|sdlclkp)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}
proc balance_point {iterm} {
    set net [$iterm getNet]
    set leaf ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp sdlclkp $master]} { return [$inst findITerm CLK] }
        if {![regexp {__clk(buf|inv)_} $master]} break
        if {$leaf eq ""} {
            set leaf [$inst findITerm A]
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [clock_driver [$load getInst]]} { set leaf $iterm }
            }
        }
        set net [[$inst findITerm A] getNet]
    }
    return $leaf
}

# Clock pins of the registers on paths from input ports (resets included) or to output ports
proc port_clock_pins {} {
    set pins {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [[$path_end path] pin]
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [[[$path_end path] start_path] pin]
    }
    set clock_pins {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $clock_pins]
}

# filler
# A decap filler that abuts a padded cell broke npc.2 beside and2_0 in run 07, so the decap on
# either side of a padded cell is swapped for plain filler of the same width.
proc place_filler {} {
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    set block [ord::get_db_block]
    set ends {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(DECAP_CELLS)} continue
        set box [$inst getBBox]
        dict set ends [list [$box xMax] [$box yMin]] $inst
        dict set ends [list [$box xMin] [$box yMin]] $inst
    }
    set fills [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
        [lmap name $::env(FILL_CELLS) {[ord::get_db] findMaster $name}]]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(PADDED_CELLS)} continue
        set box [$inst getBBox]
        foreach edge [list [$box xMin] [$box xMax]] {
            set key [list $edge [$box yMin]]
            if {![dict exists $ends $key]} continue
            set decap [dict get $ends $key]
            set decap_box [$decap getBBox]
            set x [$decap_box xMin]
            set y [$decap_box yMin]
            set width [expr {[$decap_box xMax] - $x}]
            set orient [$decap getOrient]
            set name [$decap getName]
            dict unset ends [list $x $y]
            dict unset ends [list [$decap_box xMax] $y]
            odb::dbInst_destroy $decap
            set part 0
            foreach master $fills {
                while {$width >= [$master getWidth]} {
                    set fill [odb::dbInst_create $block $master ${name}_fill_$part]
                    $fill setOrient $orient
                    $fill setLocation $x $y
                    $fill setPlacementStatus PLACED
                    set x [expr {$x + [$master getWidth]}]
                    set width [expr {$width - [$master getWidth]}]
                    incr part
                }
            }
            if {$width} { error "decap $name beside [$inst getName]: [expr {$width / 1000.0}] um left unfilled" }
            incr swapped
        }
    }
    global_connect
    puts "filler: $swapped decap cells beside padded cells swapped for plain filler"
}

# detailed route that starts again when a pin has no access point (DRT-1231)
# On a routed database the router stopped so on pins of nets that the round had not touched.
# Those nets lose their wires and the route starts again; a second stop reroutes every signal
# net on the guides that it has.
proc detailed_route_again {route_args} {
    set log $::env(LOGS)/$::env(STAGE).log
    for {set attempt 1} {1} {incr attempt} {
        set start [file size $log]
        if {![catch {detailed_route {*}$route_args} message]} return
        if {$attempt == 3 || ![regexp {DRT-1231} $message]} { error $message }
        set file [open $log]
        seek $file $start
        set text [read $file]
        close $file
        set block [ord::get_db_block]
        set nets {}
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 $slash-1]]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]] }
            if {$inst eq "NULL"} { error "no instance for $pin" }
            set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
        if {$attempt == 2 || ![llength $nets]} {
            set nets [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]
        }
        set count 0
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "detailed route stopped on pin access, attempt $attempt: $count nets unrouted"
    }
}

# detailed route, then diodes for the nets that still break an antenna rule, in room made by
# taking the filler out; the diodes are legalised before the filler goes back, since
# repair_antennas put one against a tie cell's padding
proc route_with_antennas {report} {
    set route_args [list -output_drc $report -verbose 1]
    set start [clock seconds]
    detailed_route_again $route_args
    puts "detailed route: [expr {[clock seconds] - $start}] s"
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        detailed_placement
        check_placement -verbose
        place_filler
        detailed_route_again $route_args
    }
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    return $markers
}
