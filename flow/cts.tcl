# Clock trees, SRAM clock hookup, post-tree timing repair
source flow/corners.tcl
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

# scan_en reaches every scan flop, but both modes hold it constant, so no repair has buffered
# it. Unbuffered, the net (6,560 pins) also kept the antenna checker busy for over ten minutes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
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
    $iterm connect $net
    puts "SRAM clock [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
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
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [[$path_end path] pin]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [[[$path_end path] start_path] pin]
}
proc clock_pin {pin} { get_pins -of_objects [$pin instance] -filter "is_clock" }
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
        foreach pin [lsort -unique [lmap pin $port_registers {clock_pin $pin}]] {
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
foreach output [list stdout $file] {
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
