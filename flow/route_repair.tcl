# Post-route round on extracted parasitics: port-register clock arrivals, slew and load, hold,
# and an incremental route of what changed
source flow/route_round.tcl
open_round $::env(ROUTE_REPAIR_INPUT) $build/route route_extracted
set block [ord::get_db_block]
report_electrical route_extracted

# placement and connections before the round
set placed [start_round]
proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connected [$net getName] [pin_names $net] }
}
global_route -start_incremental

# banned cells
# A cell that the kit bans takes the next allowed drive strength of its own family.
proc is_banned {name} {
    foreach pattern $::env(BANNED_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_banned [$master getName]]} continue
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} { error "[$master getName]: no drive strength in the name" }
    set choice ""
    set choice_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.*)_(\d+)$} [$candidate getName] -> other strength] || $other ne $family} continue
            if {[is_banned [$candidate getName]] || $strength < $drive} continue
            if {$choice eq "" || $strength < $choice_drive} {
                set choice $candidate
                set choice_drive $strength
            }
        }
    }
    if {$choice eq ""} { error "[$inst getName]: the kit bans [$master getName] and allows no other drive strength of it" }
    $inst swapMaster $choice
    incr swapped
}
puts "banned cells swapped: $swapped"

# port-register clock arrivals
# The tree stage balanced the clock on estimated wires, and routing moved the ungated register
# tree later than the gated subtrees. A group of port registers more than the target from its
# clock's mean at ss loses, if late, the balance buffers nearest to it, and gains, if early,
# buffers ahead of its balance point, as long as every port register of the group stays within
# the target.
proc balance_buffers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {__(clkbuf|clkinv|sdlclkp)_} [[$inst getMaster] getName]]} break
        if {[string match clkbuf_balance* [$inst getName]]} { lappend found $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        set net [$input getNet]
    }
    return $found
}
proc stage_delay {inst} {
    set times {}
    foreach name {A X} {
        set pin [sta::find_pin "[$inst getName]/$name"]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend times [dict get [lindex [dict values $found] 0] ss]
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}
proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set target [expr {$::env(PORT_SKEW_TARGET) * 1e-9}]
set step [expr {$::env(CLOCK_BALANCE_STEP) * 1e-9}]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set port_pins [port_clock_pins]
set late {}
set early {}
set delays {}
dict for {clock pins} $registers {
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners ss] }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $port_pins {
        if {![dict exists $pins $pin]} continue
        set offset [expr {[dict get $pins $pin ss] - $mean}]
        set iterm [sta::sta_to_db_pin $pin]
        set buffers [balance_buffers $iterm]
        if {[llength $buffers]} {
            foreach buffer $buffers { dict set delays [$buffer getName] [stage_delay $buffer] }
            dict lappend late [lmap buffer $buffers {$buffer getName}] $offset
        }
        set point [balance_point $iterm]
        if {$point ne ""} { dict lappend early [list [[$point getInst] getName] [[$point getMTerm] getName]] $offset }
    }
}
set removed 0
dict for {buffers offsets} $late {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    foreach name $buffers {
        if {$latest <= $target} break
        set delay [dict get $delays $name]
        if {$earliest - $delay < -$target} break
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} continue
        bypass $buffer
        set latest [expr {$latest - $delay}]
        set earliest [expr {$earliest - $delay}]
        incr removed
    }
}
set added 0
dict for {point offsets} $early {
    lassign $point name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set point [$inst findITerm $pin_name]
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    while {$earliest < -$target && $latest + $step <= $target} {
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [sta_pin $point] \
            -location [microns {*}[db_pin_location $point]] -buffer_name clkbuf_balance -net_name clknet_balance
        set latest [expr {$latest + $step}]
        set earliest [expr {$earliest + $step}]
        incr added
    }
}
puts "port-register clock balance: $removed balance buffers taken out, $added put in"

# slew, load and hold
repair_design_unheld [held_ports] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_hold $::env(ROUTE_REPAIR_HOLD_MARGIN)
if {[sta::worst_slack_cmd max] < $::env(ROUTE_REPAIR_SETUP_MARGIN) * 1e-9} {
    repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_last_gasp
}

# legalisation
set statuses [legalise $placed]

# nets whose cells changed or moved
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [pin_names $net]} { dict set touched $name 1 }
}
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt

# Every signal net is routed again on its guides: with the untouched wires kept, the router
# left 1,352 shorts against them on met1 in a trial on run 07's database. The wires go after
# the incremental global route, which gave up on congestion (GRT-0232) with every net unrouted.
set rewired [unroute_signal_nets]
puts "route repair: [expr {[llength [$block getInsts]] - [dict size $statuses]}] cells new, resized or moved, [dict size $touched] nets touched, $rewired nets to route again"

fill_and_route route_repair "route repair"
check_supply_pins
write_db $build/route_repair.odb
