# Clock trees, SRAM clock hookup, post-tree timing repair
source flow/corners.tcl
source flow/clock_leaves.tcl
load_corners $build/place.odb
global_connect

# banned clock cells from synthesis
foreach {old new} {clkbuf_1 clkbuf_2 clkinv_1 clkinv_2} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$new]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$old"} { $inst swapMaster $master }
    }
}

# Without li1, the rows along an SRAM edge with pins could not take the pin escapes of the
# capture and write registers that crowd there, and global routing overflowed. Those edges
# get a wider keep-out, and the taps in it go, since its rows hold no other cells.
set block [ord::get_db_block]
set keep_outs {}
set halo [expr {round($::env(MACRO_HALO) * 1000)}]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base [lindex [$first_row getOrigin] 1]
set keep_out [expr {$halo + $::env(SRAM_PIN_EDGE_ROWS) * $row_height}]
proc row_edge {y direction} {
    set rows [expr {($y - $::row_base) / double($::row_height)}]
    set rows [expr {$direction eq "up" ? ceil($rows) : floor($rows)}]
    return [expr {$::row_base + int($rows) * $::row_height}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMax] >= [$box yMax] - 2000} { dict set edges top 1 }
        if {[$pin yMin] <= [$box yMin] + 2000} { dict set edges bottom 1 }
    }
    set x1 [expr {[$box xMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    if {[dict exists $edges top]} {
        lappend keep_outs [list $x1 [$box yMax] $x2 [row_edge [expr {[$box yMax] + $keep_out}] up]]
    }
    if {[dict exists $edges bottom]} {
        lappend keep_outs [list $x1 [row_edge [expr {[$box yMin] - $keep_out}] down] $x2 [$box yMin]]
    }
}
foreach area $keep_outs {
    odb::dbBlockage_create $block {*}$area
}
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
    set box [$inst getBBox]
    foreach area $keep_outs {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            odb::dbInst_destroy $inst
            incr taps
            break
        }
    }
}
puts "SRAM pin edges: [llength $keep_outs] keep-outs, $taps taps taken out"

# Taps beside the keep-outs
# A row that shares a well with a row inside a keep-out has lost half of tapcell's checkerboard,
# and its first tap can lie 28 um in. Each stretch of a row that is further than the tap reach
# from every tap along one of its wells gets a tap at its start.
# the stretches of a row outside the keep-outs
proc open_stretches {box} {
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach area $::keep_outs {
        lassign $area x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
        set cut {}
        foreach stretch $stretches {
            lassign $stretch a b
            if {$x1 > $a} { lappend cut [list $a [expr {min($b, $x1)}]] }
            if {$x2 < $b} { lappend cut [list [expr {max($a, $x2)}] $b] }
        }
        set stretches [lmap stretch $cut { if {[lindex $stretch 1] <= [lindex $stretch 0]} continue; set stretch }]
    }
    return $stretches
}
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_width [$tap_master getWidth]
set reach [expr {round($::env(TAP_REACH) * 1000)}]
set tap_spans {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach stretch [open_stretches $box] {
        lassign $stretch start end
        foreach neighbour [list [expr {$y + $row_height}] [expr {$y - $row_height}]] {
            while 1 {
                set spans {}
                foreach level [list $y $neighbour] {
                    if {[dict exists $tap_spans $level]} { lappend spans {*}[dict get $tap_spans $level] }
                }
                set covered $start
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span x1 x2
                    if {$x2 + $reach < $covered} continue
                    if {$x1 - $reach > $covered} break
                    set covered [expr {max($covered, $x2 + $reach)}]
                }
                if {$covered >= $end} break
                set x [expr {$origin + (($covered - $origin + $site_width - 1) / $site_width) * $site_width}]
                set x [expr {max($start, min($x, $end - $tap_width))}]
                set tap [odb::dbInst_create $block $tap_master tap_keep_out_$added]
                $tap setOrient [$row getOrient]
                $tap setLocation $x $y
                $tap setPlacementStatus FIRM
                dict lappend tap_spans $y [list $x [expr {$x + $tap_width}]]
                incr added
            }
        }
    }
}
puts "taps beside the keep-outs: $added"

# reset trees
# Repair after placement strung each reset port's net into a chain of slew buffers, and the far
# end of the acq_rst_n chain missed recovery. The chain goes, and a tree of equal depth replaces
# it, so that every reset pin sees about the same delay. Its nets and buffers are named after
# the port, apart from each other: a buffer and a net of one name made the SPEF reader take the
# net's nodes for the buffer's pins, and the tree lost its wire load.

# Splits {iterm x y} items in two along their wider side, and each half again.
proc quarters {items} {
    set parts {}
    foreach half [halves $items] {
        if {[llength $half] > 1} { lappend parts {*}[halves $half] } elseif {[llength $half]} { lappend parts $half }
    }
    return $parts
}
proc halves {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

# One buffer for the items, placed at their centre; returns its input as an item.
proc tree_buffer {port items} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    insert_buffer -buffer_cell $::env(RESET_BUFFER) -net [[[lindex $items 0 0] getNet] getName] \
        -load_pins [lmap item $items {sta_pin [lindex $item 0]}] -location [microns $x $y] \
        -buffer_name ${port}_buffer -net_name ${port}_tree
    foreach iterm [[[lindex $items 0 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            return [list $input $x $y]
        }
    }
    error "reset tree of $port: no buffer drives [[[lindex $items 0 0] getNet] getName]"
}
proc tree_level {port items levels} {
    if {$levels > 0} {
        set items [lmap part [quarters $items] {tree_level $port $part [expr {$levels - 1}]}]
    }
    return [tree_buffer $port $items]
}

proc reset_tree {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set buffers {}
    set sinks {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                lappend sinks $iterm
                continue
            }
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    # An empty list would make remove_buffers strip every buffer of the design.
    if {[llength $buffers]} { remove_buffers {*}[lmap name $buffers {get_cells $name}] }
    set items [lmap iterm $sinks {list $iterm {*}[db_pin_location $iterm]}]
    set levels [expr {max(0, int(ceil(log(double([llength $items]) / $::env(RESET_LEAF_SINKS)) / log(4))))}]
    tree_level $port $items $levels
    insert_buffer -buffer_cell $::env(RESET_BUFFER) -net [[$bterm getNet] getName] -location [port_location $bterm] \
        -buffer_name ${port}_port -net_name ${port}_tree
    puts "reset tree $port: [llength $buffers] buffers removed, [llength $sinks] pins, $levels levels below the root"
}
foreach port $::env(RESET_PORTS) { reset_tree $port }

# Test controls are held by case analysis in both modes, so no repair has buffered them: scan_en
# reaches every scan flop, and test_mode crosses the die to the reset bypasses. Each gets a port
# buffer, and repair_design runs with the case analysis lifted.
set held [held_ports]
dict for {port value} $held {
    set bterm [$block findBTerm $port]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$bterm getNet] getName] -location [port_location $bterm] \
        -buffer_name ${port}_port
}
estimate_parasitics -placement
repair_design_unheld $held
puts "held ports buffered: [dict keys $held]"
global_connect
detailed_placement

# SRAM read data
# Antenna diodes on the long read-data wires took four SRAM outputs over the view's load limit
# in run 07. Each output that is read now drives one buffer beside its pin, and the buffer
# drives the rest of the net. The buffers are kept out of repair, which would otherwise merge
# or move them.
set read_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; sta_pin $load }]
        insert_buffer -buffer_cell $::env(SRAM_READ_BUFFER) -load_pins $loads \
            -location [microns {*}[db_pin_location $iterm]] -buffer_name sram_read_buffer -net_name sram_read
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend read_buffers [$load getInst] }
        }
    }
}
global_connect
foreach buffer $read_buffers {
    $buffer setDoNotTouch 1
}
puts "SRAM read buffers: [llength $read_buffers]"
detailed_placement

# SRAM read ports and their capture registers, while the macros are still clocked
estimate_parasitics -placement
set capture {}
foreach iterm [sram_clock_pins] {
    set inst [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] end]
    set registers {}
    foreach path_end [find_timing_paths -through [get_pins "[$inst getName]/dout$port*"] -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set register [[[$path_end path] pin] instance]
        set clock_iterm [sta::sta_to_db_pin [get_pins -of_objects $register -filter "is_clock"]]
        lappend registers "[[$clock_iterm getInst] getName]/[[$clock_iterm getMTerm] getName]"
    }
    dict set capture [$inst getName] $port [lsort -unique $registers]
}

# The SRAMs stay off the tree, so that the builder does not balance them as macros.
foreach iterm [sram_clock_pins] { $iterm disconnect }

# clock trees
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
puts "clock tree synthesis: [expr {[clock seconds] - $start}] s"

# spread leaves
# In run 16 the builder's sink clusters left two leaves of backend.u_energy.gated_clk with
# registers 491 and 532 um apart, and the split of slow register clocks below made a group of
# two registers 795 um apart. After routing their clock pins saw up to 272 ps at tt, and the
# route patch that mended them on the routed database left DRC markers. They are mended here,
# before routing (clock_leaves.tcl), once after the builder and once after the split, and the
# balance below sees the result.
estimate_parasitics -placement
mend_spread_leaves $::env(CTS_LEAF_SPAN) "spread clock leaves after the builder"
detailed_placement
global_connect

# clock balance
# The builder balanced the gated subtrees against the register tree only coarsely, and the port
# registers, most of them on the register tree, ended up to 0.35 ns from the mean arrival at ss.
# Each group of registers that is early by more than half a step gets one buffer a round: a gated
# group ahead of its gate, an ungated one ahead of its leaf buffer, or ahead of its own clock pin
# where that buffer drives other clock buffers too. The target is one step before the latest
# group of the clock.
set step [expr {$::env(CLOCK_BALANCE_STEP) * 1e-9}]
set_propagated_clock [all_clocks]
foreach round {1 2 3 4 5 6} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set point [balance_point [sta::sta_to_db_pin $pin]]
            if {$point ne ""} { dict lappend arrivals [list $clock $point] [dict get $corners ss] }
        }
    }
    set means [dict map {key times} $arrivals { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
    set latest {}
    dict for {key mean} $means {
        set clock [lindex $key 0]
        if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} { dict set latest $clock $mean }
    }
    set count 0
    dict for {key mean} $means {
        lassign $key clock point
        if {[dict get $latest $clock] - $step - $mean < $step / 2} continue
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [sta_pin $point] \
            -location [microns {*}[db_pin_location $point]] -buffer_name clkbuf_balance -net_name clknet_balance
        incr count
    }
    puts "clock balance, round $round: $count buffers"
    if {!$count} break
}
detailed_placement
global_connect

# Each SRAM port goes on the leaf net that clocks most of its capture registers. A port
# without a read path takes the leaf net of the other port, or else the ungated acq_clk
# leaf whose driver is nearest.
set ungated {}
set queue [list [$block findNet acq_clk]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {clkbuf|clkinv} $master]} {
            if {$master ne $::env(SRAM) && ![regexp sdlclkp $master]} { dict set ungated [$net getName] $net }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
proc distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found px py
            return [expr {abs($px - $x) + abs($py - $y)}]
        }
    }
    return inf
}
foreach iterm [sram_clock_pins] {
    set inst [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] end]
    set other [expr {1 - $port}]
    set registers [dict get $capture [$inst getName] $port]
    if {![llength $registers]} { set registers [dict get $capture [$inst getName] $other] }
    set votes {}
    foreach name $registers {
        set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
        dict incr votes [$net getName]
    }
    lassign [$iterm getAvgXY] found x y
    if {[dict size $votes]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set net [$block findNet $best]
    } else {
        set net ""
        set nearest inf
        dict for {name candidate} $ungated {
            set length [distance $candidate $x $y]
            if {$length < $nearest} { set nearest $length; set net $candidate }
        }
    }
    # The two clock pins sit at opposite ends of the macro, far from the capture registers. On
    # the leaf, the wire across the macro slowed the edges of every register there, so each pin
    # gets its own buffer beside the leaf's, fed from the same net.
    set leaf $net
    set location [microns $x $y]
    foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal] && [regexp {clkbuf} [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set location [microns {*}[db_pin_location $driver]]
        }
    }
    $iterm connect $net
    # insert_buffer refuses parasitics that an edit of the database has left stale (EST-0104).
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [sta_pin $iterm] -location $location \
        -buffer_name clkbuf_sram
    puts "SRAM clock [$inst getName]/[[$iterm getMTerm] getName] beside [$leaf getName], from [$net getName]"
}

# A buffer at each clock port, so that the port drives no more than a short wire
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[$bterm getNet] getName] -location [port_location $bterm] \
        -buffer_name clkbuf_port_[get_name $clock]
}
detailed_placement
global_connect

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# slow register clocks
# Some branches of the register tree run from the channel to leaves along both SRAM rows, and
# registers hung on such a branch, or on a leaf spread wide, saw slow edges. Those registers are
# split in up to four groups by place, each behind a buffer of its own.
proc slow_clock_loads {} {
    sta::find_delays
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]
            || ![sta::is_clock [sta_pin $driver]]} continue
        set loads {}
        set slow 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [regexp {__clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} continue
            lappend loads $iterm
            set vertex [lindex [[sta_pin $iterm] vertices] 0]
            if {max([$vertex slew rise max], [$vertex slew fall max]) > $::env(CLOCK_PIN_SLEW) * 1e-9} { set slow 1 }
        }
        if {$slow} { dict set found [$net getName] $loads }
    }
    return $found
}
foreach round {1 2} {
    set slow [slow_clock_loads]
    dict for {name loads} $slow {
        set items [lmap iterm $loads {list $iterm {*}[db_pin_location $iterm]}]
        foreach part [quarters $items] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
            insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $name -load_pins [lmap item $part {sta_pin [lindex $item 0]}] \
                -location [microns $x $y] -buffer_name clkbuf_split
        }
    }
    puts "register clock nets split, round $round: [dict size $slow]"
    if {![dict size $slow]} break
    detailed_placement
    estimate_parasitics -placement
}
if {[mend_spread_leaves $::env(CTS_LEAF_SPAN) "spread clock leaves after the split"]} {
    detailed_placement
    global_connect
    estimate_parasitics -placement
}
report_stage cts_tree

# repair after the tree
set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
puts "post-tree repair: [expr {[clock seconds] - $start}] s"
check_supply_pins
write_db $build/cts.odb

# timing, tree figures and the SRAM clock arrivals
estimate_parasitics -placement
report_stage cts
report_cts -out_file $build/reports/cts_tree.rpt
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set port_pins [port_clock_pins]
set file [open $build/reports/cts_clock.rpt w]
foreach output [list stdout $file] {
    puts $output [format "%-8s %-6s %8s %8s %8s %8s %12s" clock corner sinks min_ns max_ns mean_ns port_skew_ns]
}
dict for {clock pins} $registers {
    foreach corner {ss ff} {
        set times {}
        dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        foreach pin $port_pins {
            if {[dict exists $pins $pin $corner]} {
                set worst [expr {max($worst, abs([dict get $pins $pin $corner] - $mean))}]
            }
        }
        set line [format "%-8s %-6s %8d %8.3f %8.3f %8.3f %12.3f" $clock $corner [llength $times] \
            [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
            [expr {$mean * 1e9}] [expr {$worst * 1e9}]]
        foreach output [list stdout $file] { puts $output $line }
    }
}
sta::find_delays
set slews [lmap pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    expr {max([$vertex slew rise max], [$vertex slew fall max])}
}]
set over 0
foreach slew $slews { if {$slew > $::env(CLOCK_PIN_SLEW) * 1e-9} { incr over } }
foreach output [list stdout $file] {
    puts $output [format "\nregister clock pins %d, slowest edge %.3f ns at ss, %d over %.3f ns" [llength $slews] \
        [expr {[tcl::mathfunc::max {*}$slews] * 1e9}] $over $::env(CLOCK_PIN_SLEW)]
    puts $output "\n[format "%-46s %-6s %10s %12s %10s" "SRAM clock pin" corner sram_ns capture_ns sram_late_ns]"
}
dict for {name ports} $capture {
    dict for {port capture_pins} $ports {
        if {![llength $capture_pins]} continue
        set pin [sta::find_pin "$name/clk$port"]
        set sram [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        foreach corner {ss ff} {
            set times [lmap capture_pin $capture_pins {dict get $registers acq_clk [sta::find_pin $capture_pin] $corner}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set arrival [dict get $sram acq_clk $corner]
            set line [format "%-46s %-6s %10.3f %12.3f %10.3f" [get_full_name $pin] $corner \
                [expr {$arrival * 1e9}] [expr {$mean * 1e9}] [expr {($arrival - $mean) * 1e9}]]
            foreach output [list stdout $file] { puts $output $line }
        }
    }
}
close $file
