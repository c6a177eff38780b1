# Last patch on the routed database, on its extracted parasitics: a driver whose net is slower
# than the slew limit less ROUTE_PATCH_SLEW_MARGIN percent is sized up in place. A driver that
# has no larger size keeps its net while the net is within the limit itself; a net over the
# limit gets a buffer halfway along it for its far loads. Only the nets of the changed cells are
# routed again. With nothing to patch, the database goes on unchanged.
#
# The route fix round repairs on the parasitics of the route before it and then routes every
# signal net again, so a net can come out of that route a little slower than it was judged:
# the ECO level's route fix left one read-data net of backend.u_grid.macro[2] at 0.77 ns
# against 0.75 (run 12). Here the judgement is made on the wires that go to sign-off.
source flow/route_round.tcl
source flow/clock_leaves.tcl
set input $build/route_fix.odb
set output $build/route_patch.odb
open_round $input $build/route_fix route_fixed
set block [ord::get_db_block]

# A load miss is not what this step mends: it stops.
sta::redirect_string_begin
report_check_types -max_capacitance -max_fanout -violators
set loads [sta::redirect_string_end]
if {[regexp {VIOLATED} $loads]} { error "route patch: load or fanout misses, which it does not mend:\n$loads" }

proc sdc_max_transition {} {
    set file [open $::env(SDC_FUNC)]
    set text [read $file]
    close $file
    if {![regexp -line {^set_max_transition\s+([\d.]+)\s+\[current_design\]} $text -> value]} {
        error "route patch: no set_max_transition on the design in $::env(SDC_FUNC)"
    }
    return $value
}

# Drivers of the nets with a pin slower than the tightened limit. The SDC's limit is the design's
# (the SRAM pins are held to it too); it is tightened for the search and set back after.
set limit [sdc_max_transition]
set tight [expr {$limit * (1.0 - $::env(ROUTE_PATCH_SLEW_MARGIN) / 100.0)}]
proc slow_drivers {tight} {
    set_max_transition $tight [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
        set slash [string last / $name]
        set inst [string range $name 0 $slash-1]
        set pin [sta::find_pin "[string map {[ \\[ ] \\]} $inst]/[string range $name $slash+1 end]"]
        if {$pin eq "NULL"} { error "route patch: no pin $name" }
        set net [$pin net]
        if {$net eq "NULL"} { error "route patch: no net at $name" }
        set found 0
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_driver]} {
                set found 1
                # A clock net is left to the clock rounds, unless it is over the limit itself.
                if {[sta::is_clock $other]} {
                    if {$slew > $::limit} {
                        dict set ::slow_clocks [get_full_name $other] [list $other $slew]
                    } else {
                        dict set ::clock_nets [get_full_name $other] $slew
                    }
                    continue
                }
                set driver [get_full_name $other]
                if {![dict exists $drivers $driver] || $slew > [lindex [dict get $drivers $driver] 1]} {
                    dict set drivers $driver [list $other $slew]
                }
            }
        }
        $iterator finish
        if {!$found} { error "route patch: no driver on the net of $name" }
    }
    return $drivers
}

# Each driver goes one size up within its own cell, while one is left that is not barred.
# A driver at its largest size keeps a net that is within the limit; a net over the limit gets a
# ROUTE_PATCH_BUFFER halfway along it (see halfway below), which drives the loads farther from the
# driver than that point. Run 14 put a buffer beside a largest-size driver for all its loads:
# on the ECO level that made the net of a buf_16 that ran 700 um over G0, at 0.70 ns before,
# into the same wire behind a buf_8, at 0.849 ns.
proc barred {name} {
    foreach pattern [concat $::env(PNR_DONT_USE) $::env(BANNED_CELLS)] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc next_size {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> base size]} { return "" }
    set best ""
    foreach cell [get_lib_cells */${base}*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base](\\d+)$" $name -> other] || $other <= $size} continue
        if {[barred $name]} continue
        if {$best eq "" || $other < [lindex $best 1]} { set best [list $name $other] }
    }
    return [lindex $best 0]
}
set clock_nets {}
set slow_clocks {}
set drivers [slow_drivers $tight]
set kept {}
dict for {name item} $drivers {
    lassign $item pin slew
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[next_size $master] eq "" && $slew <= $limit} {
        puts "route patch: $name at its largest size, net at $slew ns within the limit $limit ns: kept"
        dict set kept $name $slew
        dict unset drivers $name
    }
}
dict for {name slew} $clock_nets { puts "route patch: clock net of $name at $slew ns is left to the clock rounds" }
# Clock leaves that drive only flip-flops (and the tree's dummy loads and antenna diodes), with
# a flip-flop clock pin slower than CLOCK_PIN_SLEW. In run 16 a leaf with two registers 445 um
# away was passed over for its diodes and its inv_12 dummy load, and its pins saw 272 ps at tt. In run 14 the tree left the leaf buffer of seven wipe-off
# registers at the top of the gap between S0 and P0, 400 um from them, and their clock pins saw
# 0.242 ns at ss (0.152 ns at tt, where sign-off allows 0.150).
set pin_limit [expr {$::env(CLOCK_PIN_SLEW) * 1e-9}]
set slow_leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]
        || ![sta::is_clock [sta_pin $driver]]} continue
    set registers {}
    set slowest 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        # antenna diodes and the tree's dummy loads (clkload<N>, an inverter or buffer) are not loads
        if {![$iterm isInputSignal] || [regexp {__clk(buf|inv)|__diode_} $master]
            || [regexp {^clkload\d+$} [[$iterm getInst] getName]]} continue
        # any flip-flop clock pin: up to run 16 the enable flops (sedfxtp) were not counted here
        if {![is_register_clock $iterm]} {
            set registers {}
            break
        }
        lappend registers $iterm
        set vertex [lindex [[sta_pin $iterm] vertices] 0]
        set slowest [expr {max($slowest, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {[llength $registers] && $slowest > $pin_limit} { dict set slow_leaves [[$driver getInst] getName] [list [$driver getInst] $registers $slowest] }
}

set_max_transition $limit [current_design]
set setup_margin [expr {$::env(ROUTE_PATCH_SETUP_MARGIN) * 1e-9}]
set setup_before [sta::worst_slack_cmd max]
if {[dict size $drivers] == 0 && [dict size $slow_clocks] == 0 && [dict size $slow_leaves] == 0 && $setup_before >= $setup_margin} {
    puts [format "route patch: no net to patch above %s ns and setup %.3f ns; the database goes on unchanged" $tight [expr {$setup_before * 1e9}]]
    # A plain cp gives the copy a fresh time: a copy with the input's time would be older than
    # the stage's stamp, and each make would run the stage again.
    exec cp $input $output
    exit
}

# placement before the patch
set placed [start_round]
global_route -start_incremental

# The point halfway along a net, on a path that runs first along the driver's row and then along
# the far load's column, or, where that point falls inside a macro, first along the driver's
# column and then along the far load's row; and the loads farther from the driver than that point
# (all of them when every load is to go). It stops where both points fall inside macros. In run
# 14d's test on run 14c's route fix database, three slow nets ran from the channel below G0 up
# the gap between G0 and G2 to registers above G0, and the row-first point of two of them lay
# inside G0.
proc inside_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return [$inst getName] }
    }
    return ""
}
proc halfway {pin all} {
    lassign [db_pin_location [sta::sta_to_db_pin $pin]] x0 y0
    set loads {}
    set far -1
    set iterator [[$pin net] pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_load]} continue
        lassign [db_pin_location [sta::sta_to_db_pin $other]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        lappend loads [list $other $distance]
        if {$distance > $far} {
            set far $distance
            lassign [list $x $y] x1 y1
        }
    }
    $iterator finish
    set half [expr {$far / 2}]
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set sx [expr {$x1 > $x0 ? 1 : -1}]
    set sy [expr {$y1 > $y0 ? 1 : -1}]
    # row first
    if {$half <= $dx} {
        set points [list [list [expr {$x0 + $sx * $half}] $y0]]
    } else {
        set points [list [list $x1 [expr {$y0 + $sy * ($half - $dx)}]]]
    }
    # column first
    if {$half <= $dy} {
        lappend points [list $x0 [expr {$y0 + $sy * $half}]]
    } else {
        lappend points [list [expr {$x0 + $sx * ($half - $dy)}] $y1]
    }
    set found 0
    foreach point $points {
        lassign $point x y
        set macro [inside_macro $x $y]
        if {$macro eq ""} {
            set found 1
            break
        }
        puts "route patch: halfway along the net of [get_full_name $pin], at [microns $x $y], is inside $macro"
    }
    if {!$found} { error "route patch: no point halfway along the net of [get_full_name $pin] outside the macros" }
    set far_loads {}
    foreach item $loads {
        lassign $item other distance
        if {$all || $distance > $half} { lappend far_loads $other }
    }
    return [list $x $y $far_loads]
}

# A clock net over the limit gets a clock buffer halfway along it for all its loads. In run 14
# the router took the net from an SRAM clock buffer in the channel to its macro's far clock pin
# 1,000 um along met1, and the pin saw 0.77 ns at ss; the same net of release 1.0 ran on met3
# and met4.
set changed {}
dict for {name item} $slow_clocks {
    lassign $item pin slew
    lassign [halfway $pin 1] x y loads
    insert_buffer -buffer_cell $::env(ROUTE_PATCH_CLOCK_BUFFER) -load_pins $loads -location [microns $x $y] \
        -buffer_name clkbuf_patch -net_name clknet_patch
    set db_inst [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    set db_inst [$db_inst getInst]
    [[$db_inst findITerm X] getNet] setSigType CLOCK
    puts "route patch: clock net of $name at $slew ns, [llength $loads] loads, buffered halfway by [$db_inst getName]"
    dict set changed [$db_inst getName] $db_inst
}

# Moving a leaf brings its registers' clock a little later, so each data pin of theirs with less
# hold slack at ff than ROUTE_PATCH_HOLD_MARGIN gets a delay cell in front of it first, where its
# setup slack at ss allows. In run 14 the move alone took the wipe-off registers' hold from
# +0.018 to -0.013 ns at ff.
proc worst_slack {pin side corner} {
    set worst inf
    foreach path_end [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
    return $worst
}
unset_dont_use $::env(ROUTE_PATCH_HOLD_CELL)
dict for {name item} $slow_leaves {
    foreach iterm [lindex $item 1] {
        foreach data [[$iterm getInst] getITerms] {
            if {![$data isInputSignal] || [[$data getMTerm] getName] ni {D SCD SCE DE}} continue
            set pin [sta_pin $data]
            set hold [worst_slack $pin min ff]
            if {$hold >= $::env(ROUTE_PATCH_HOLD_MARGIN)} continue
            set setup [worst_slack $pin max ss]
            if {$setup < 1.0} { error "route patch: [get_full_name $pin] has $hold ns of hold and only $setup ns of setup" }
            insert_buffer -buffer_cell $::env(ROUTE_PATCH_HOLD_CELL) -load_pins $pin \
                -location [microns {*}[db_pin_location $data]] -buffer_name hold_patch -net_name hold_patch
            set db_inst [[[$data getNet] getFirstOutput] getInst]
            puts [format "route patch: %s, hold %.3f ns at ff, setup %.3f ns at ss, delayed by %s" \
                [get_full_name $pin] $hold $setup [$db_inst getName]]
            dict set changed [$db_inst getName] $db_inst
        }
    }
}
default_dont_use

# A leaf whose registers lie further apart than ROUTE_PATCH_LEAF_SPAN first hands the half of
# them further from it to a nearby leaf of the same clock, or else gets a twin on its input for
# them. In run 16 a leaf drove two registers 775 um apart, so that its middle was still 390 um
# from each (0.386 ns at ss), and the twin's long input net met other wires on met1.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set number [next_twin_number]
set adopted {}
set groups {}
dict for {name item} $slow_leaves {
    lassign $item inst registers slowest
    set items [lmap iterm $registers {list $iterm {*}[db_pin_location $iterm]}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $registers] < 2 || ($width + $height) <= $::env(ROUTE_PATCH_LEAF_SPAN) * $units} {
        dict set groups $name [list $inst $registers $slowest]
        continue
    }
    lassign [split_far $inst $items] near far
    # A nearby leaf of the same clock at the same depth of the tree takes the far half, if one
    # lies within half the span of its middle; only its own net is then routed again.
    set adopter [nearest_leaf $inst $far [expr {$::env(ROUTE_PATCH_LEAF_SPAN) * $units / 2}]]
    if {$adopter ne ""} {
        set adopter_net [[$adopter findITerm X] getNet]
        hand_over $far $adopter_net
        dict set adopted [$adopter_net getName] $adopter_net
        puts [format "route patch: clock leaf %s, registers %.1f um apart, %d of its %d registers go over to %s" \
            $name [expr {double($width + $height) / $units}] [llength $far] [llength $registers] [$adopter getName]]
        dict set groups $name [list $inst [lmap item $near {lindex $item 0}] $slowest]
        continue
    }
    set twin_name clkbuf_leaf_twin_$number
    hand_over $far [leaf_twin $inst $twin_name]
    set twin [$block findInst $twin_name]
    puts [format "route patch: clock leaf %s, registers %.1f um apart, twinned by %s for %d of its %d registers" \
        $name [expr {double($width + $height) / $units}] $twin_name [llength $far] [llength $registers]]
    dict set groups $name [list $inst [lmap item $near {lindex $item 0}] $slowest]
    dict set groups $twin_name [list $twin [lmap item $far {lindex $item 0}] $slowest]
    incr number
}

# Each such leaf buffer and twin moves to the middle of its registers, and its nets are routed again.
dict for {name item} $groups {
    lassign $item inst registers slowest
    set xs [lmap iterm $registers {lindex [db_pin_location $iterm] 0}]
    set ys [lmap iterm $registers {lindex [db_pin_location $iterm] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2}]
    set from [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts [format "route patch: clock leaf %s, registers at %.3f ns, moved from %s to %s beside its %d registers" \
        $name [expr {$slowest * 1e9}] [microns {*}$from] [microns $x $y] [llength $registers]]
    dict set changed $name $inst
}

for {set round 1} {$round <= 3 && [dict size $drivers]} {incr round} {
    dict for {name item} $drivers {
        lassign $item pin slew
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        set bigger [next_size $master]
        if {$bigger ne ""} {
            $db_inst swapMaster [[ord::get_db] findMaster $bigger]
            puts "route patch, round $round: $inst_name $master -> $bigger, net at $slew ns"
        } elseif {$slew <= $limit} {
            puts "route patch, round $round: $inst_name at its largest size, net at $slew ns within the limit $limit ns: kept"
            dict set kept $name $slew
            continue
        } else {
            lassign [halfway $pin 0] x y loads
            insert_buffer -buffer_cell $::env(ROUTE_PATCH_BUFFER) -load_pins $loads \
                -location [microns $x $y] -buffer_name patch_buffer -net_name patch
            set db_inst [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
            set db_inst [$db_inst getInst]
            puts "route patch, round $round: $inst_name at its largest size, net at $slew ns, [llength $loads] far loads buffered halfway by [$db_inst getName] at [microns $x $y]"
        }
        dict set changed [$db_inst getName] $db_inst
    }
    set drivers [slow_drivers $tight]
    dict for {name item} $drivers {
        if {[dict exists $kept $name] && [lindex $item 1] <= $limit} { dict unset drivers $name }
    }
}
set_max_transition $limit [current_design]
if {[dict size $drivers]} { error "route patch: [dict size $drivers] drivers still slow after three rounds" }

# Setup on the extracted wires. The route fix round repairs slew, load and hold and then routes
# every signal net again, with no setup repair after it: on run 14d's ECO level it took the path
# into backend.u_peak.pair1[15]_reg from +0.354 to -0.023 ns at ss (a buf_2 that the slew repair
# put in the path, and the wires of the new route). Below ROUTE_PATCH_SETUP_MARGIN the cells of
# the failing paths are sized up; no buffer is added or removed and no gate cloned.
set setup [sta::worst_slack_cmd max]
if {$setup < $setup_margin} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_timing -setup -setup_margin $::env(ROUTE_PATCH_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} { error "route patch: setup repair added $name" }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts "route patch, setup: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
            dict set changed $name $inst
            incr sized
        }
    }
    if {[llength [$block getInsts]] != [dict size $masters]} { error "route patch: setup repair removed cells" }
    set after [sta::worst_slack_cmd max]
    puts [format "route patch: setup %.3f ns at ss before, %.3f ns after %d cells sized up" [expr {$setup * 1e9}] [expr {$after * 1e9}] $sized]
    if {$after < 0} { error [format "route patch: setup %.3f ns at ss after sizing" [expr {$after * 1e9}]] }
    set hold [sta::worst_slack_cmd min]
    if {$hold < 0} { error [format "route patch: hold %.3f ns after sizing" [expr {$hold * 1e9}]] }
}

# legalisation
set statuses [legalise $placed]

# The nets of every cell that changed or moved lose their wires and are routed again.
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $adopted { dict set nets $name $net }
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route patch: [expr {[llength [$block getInsts]] - [dict size $statuses]}] cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/route_patch_congestion.rpt

lassign [fill_and_route route_patch "route patch"] markers antennas

# The incremental route keeps every other net's wires, and in run 16 it left shorts where the
# rerouted clock nets met them (8, then 40 markers), which routing the nets named in the
# markers again did not clear. Then every signal net is routed again, as in the route fix round.
if {$markers} {
    puts "route patch: $markers DRC markers after the incremental route; every signal net is routed again"
    remove_fillers
    puts "route patch: [unroute_signal_nets] signal nets unrouted"
    lassign [fill_and_route route_patch "route patch, every signal net"] markers antennas
}
# Antenna nets are the next stage's (flow/route_antenna.tcl), which judges them on the gate areas
# that the layouts have.
if {$markers} { error "route patch: $markers DRC markers left, and $antennas antenna nets" }
check_supply_pins
write_db $output
