# Second post-route round, on the extracted parasitics of the repaired route: overloaded clock
# drivers get a twin, slow SRAM inputs a buffer beside the pin, slew and load are repaired
# again, and every signal net is routed again
source flow/route_round.tcl
open_round $build/route_repair.odb $build/route_repair route_repaired
set block [ord::get_db_block]
report_electrical route_repaired

# placement before the round
set placed [start_round]
global_route -start_incremental

# Halves of {iterm x y} items along their wider side
proc halves {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

# clock drivers
# A level-3 net of the register tree drives about 28 leaf and SRAM clock buffers across 1,150 um,
# and its clkbuf_16 gave an edge of 0.81 ns in run 09, which repair leaves alone on a clock. Such
# a driver gets a twin beside it on the same input, and the twin takes the half of the loads
# that lies further from it, so that no clock buffer is added in series.
proc edge_time {iterm} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}
sta::worst_slack_cmd max
set limit [expr {$::env(CLOCK_NET_SLEW) * 1e-9}]
set overloaded {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]
        || ![sta::is_clock [sta_pin $driver]]} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set slowest [edge_time $driver]
    foreach load $loads { set slowest [expr {max($slowest, [edge_time $load])}] }
    if {$slowest > $limit && [llength $loads] > 1} { lappend overloaded $net $driver $loads }
}
# Twins are numbered on from the highest twin already in the block: the ECO level runs this
# round on a design that has twins of its own, and a name in use makes no instance.
set twins 0
set number 0
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_twin_(\d+)$} [$inst getName] -> n]} { set number [expr {max($number, $n + 1)}] }
}
foreach {net driver loads} $overloaded {
    set inst [$driver getInst]
    lassign [db_pin_location $driver] x y
    set items [lmap iterm $loads {list $iterm {*}[db_pin_location $iterm]}]
    set far {}
    set distance -1
    foreach half [halves $items] {
        set cx [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 1}]] / [llength $half]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 2}]] / [llength $half]}]
        if {abs($cx - $x) + abs($cy - $y) > $distance} {
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            set far $half
        }
    }
    if {[$block findNet clknet_twin_$number] ne "NULL"} { error "net clknet_twin_$number exists" }
    set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_twin_$number]
    if {$twin eq "NULL"} { error "no twin clkbuf_twin_$number beside [$inst getName]" }
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block clknet_twin_$number]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach item $far {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    incr twins
    incr number
}
puts "clock drivers twinned: $twins"

# SRAM inputs
# In run 10 two grid SRAM address pins saw edges of 0.88 and 0.85 ns at ss (limit 0.75): one
# buf_16 drives each net 700 um to two SRAMs, with antenna diodes at both ends, and the edge is
# set by the wire, which repair can only resize the driver of. An SRAM input whose edge on the
# extracted route is slower than SRAM_INPUT_SLEW gets a buffer beside its pin, so that the pin
# sees a short net; the long wire then ends at the buffer's input, whose limit is twice the
# pin's. The SRAM inputs had 7.5 ns of setup and 0.9 ns of hold slack or more in run 10.
sta::worst_slack_cmd max
set limit [expr {$::env(SRAM_INPUT_SLEW) * 1e-9}]
set slow_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [regexp {^clk} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        if {[edge_time $iterm] > $limit} { lappend slow_inputs $iterm }
    }
}
set input_buffers {}
# A buffer on one pin of a shared net can bring the net's other pins under the limit.
foreach iterm $slow_inputs {
    set edge [edge_time $iterm]
    if {$edge <= $limit} continue
    insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -load_pins [sta_pin $iterm] \
        -location [microns {*}[db_pin_location $iterm]] -buffer_name sram_input_buffer -net_name sram_input
    set buffer [[$iterm getNet] getFirstOutput]
    if {$buffer eq "NULL" || [[[$buffer getInst] getMaster] getName] ne $::env(SRAM_INPUT_BUFFER)} {
        error "no buffer ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend input_buffers [$buffer getInst]
    puts [format "SRAM input %s/%s: edge %.3f ns, buffered by %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$edge * 1e9}] [[$buffer getInst] getName]]
}
# Repair leaves the buffers alone; global_connect skips cells that are kept from it, so it goes first.
global_connect
foreach buffer $input_buffers {
    $buffer setDoNotTouch 1
}
puts "SRAM input buffers: [llength $input_buffers]"


# slew and load
# The nets that repair adds have no extracted parasitics, and in run 09 a buf_1 that it had put
# in drove 520 um at 1.93 ns. A second pass on placement estimates catches such nets.
repair_design_unheld [held_ports] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_design_unheld [held_ports] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_hold $::env(ROUTE_REPAIR_HOLD_MARGIN)

# legalisation and the incremental global route
set statuses [legalise $placed]
global_route -end_incremental -congestion_report_file $reports/route_fix_congestion.rpt

# Every signal net is routed again on its guides, as in the first round.
set rewired [unroute_signal_nets]
puts "route fix: [expr {[llength [$block getInsts]] - [dict size $statuses]}] cells new, resized or moved, $rewired nets to route again"

fill_and_route route_fix "route fix"
check_supply_pins
write_db $build/route_fix.odb
