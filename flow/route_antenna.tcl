# Antenna repair on the gate areas that the layouts have, after the route patch.
#
# The kit's diode view (sky130_fd_sc_hd__diode_2) gives its pin an ANTENNAGATEAREA as large as
# its diffusion, but the diode's layout has no gate. Counted, that area would lower a net's
# ratio with every diode as well as raise its limit. The database's copy of each antenna cell
# here keeps its diffusion and loses that gate area, so that this stage, the stages after it,
# the ECO level (which starts from this stage's database) and sign-off's check_antennas on the
# final database count only real gates. The stages before this one still read the kit's view.
#
# A diode raises a net's limit by about 174 for each 0.43 um2 and leaves its ratio as it is, so
# it seldom mends a long net with one small gate. Each net that still breaks a rule gets a
# buffer beside its far gates: the long wire then ends on the buffer's input, whose gate is
# sized for the wire, and the buffer drives the short rest. Only the changed nets are routed
# again, and the check is made again, for up to ROUTE_ANTENNA_ROUNDS rounds; a net left over
# the limit stops the stage. With no net over the
# limit, the database goes on with only the antenna cells changed.
source flow/route_round.tcl
set input $build/route_patch.odb
set output $build/route_antenna.odb
load_corners $input
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# The pins of antenna cells lose their gate area; their diffusion stays. A database in which no
# antenna cell is found stops the stage, since the check would then judge nothing new.
proc clear_antenna_cell_gates {} {
    set count 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE_ANTENNACELL"} continue
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} continue
                $mterm createDefaultAntennaModel
                incr count
            }
        }
    }
    if {!$count} { error "route antenna: no antenna cell in the database" }
    return $count
}
puts "route antenna: [clear_antenna_cell_gates] antenna cell pins keep their diffusion and no gate area"

# Violations from check_antennas's report: a dict of net name to a list of {pin layer ratio
# limit}, one for each "(VIOLATED)" requirement, with the ratio of the line before it. A line
# of any other form stops the stage, as does a count that differs from check_antennas's own.
proc antenna_violations {file count} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set result {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Net:\s+(\S+)$} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {[regexp {^Pin:\s+(\S+)\s+\(\S+\)$} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^Layer:\s+(\S+)$} $line -> layer]} {
            set ratio ""
        } elseif {[regexp {^(Partial|Cumulative) area ratio:\s+([-\d.eE+]+)$} $line -> - ratio]} {
        } elseif {[regexp {^Required ratio:\s+([-\d.eE+]+)\s+\(([A-Za-z ]+)\)\s*(\(VIOLATED\))?$} $line -> limit kind violated]} {
            if {$net eq "" || $pin eq "" || $layer eq "" || $ratio eq ""} {
                error "route antenna: $file:$number: a requirement outside a net, pin, layer and ratio"
            }
            if {$violated ne ""} { dict lappend result $net [list $pin $layer $ratio $limit] }
        } else {
            error "route antenna: $file:$number: unparsed line: $line"
        }
    }
    if {[dict size $result] != $count} {
        error "route antenna: check_antennas counts $count nets, and its report $file names [dict size $result]"
    }
    return $result
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "route antenna: no net $name" }
    return $net
}

proc find_iterm {pin} {
    set slash [string last / $pin]
    set name [string range $pin 0 $slash-1]
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "route antenna: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL"} { error "route antenna: no pin $pin" }
    return $iterm
}

proc gate_area {iterm} {
    set mterm [$iterm getMTerm]
    set area 0.0
    # The Tcl binding has no getter for it, so the area is read from the pin's LEF text.
    foreach {- value} [regexp -all -inline {ANTENNAGATEAREA\s+([\d.]+)} [lef_text $mterm]] {
        set area [expr {$area + $value}]
    }
    return $area
}

# the LEF text of each master's pins, read line by line once from the views that load_corners read
array set ::pin_lef {}
proc read_pin_lef {} {
    foreach file [list $::env(SC_LEF) $::env(SRAM_LEF)] {
        set handle [open $file]
        set master ""
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set pin ""
            } elseif {$master ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
                set ::pin_lef($master/$pin) ""
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne ""} {
                append ::pin_lef($master/$pin) $line\n
            }
        }
        close $handle
    }
    if {![array size ::pin_lef]} { error "route antenna: no pins read from the LEF views" }
}
read_pin_lef
proc lef_text {mterm} {
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {[[$mterm getMaster] getType] eq "CORE_ANTENNACELL"} { return "" }
    if {![info exists ::pin_lef($key)]} { error "route antenna: no LEF text for $key" }
    return $::pin_lef($key)
}

proc is_banned {name} {
    foreach pattern $::env(BANNED_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The buffer for a wire: the smallest of the list whose input gate brings the wire's side area
# (the worst ratio times the gates that it was judged on) within the limit less
# ANTENNA_RATIO_MARGIN percent; the largest where none does. A clock net takes a clock buffer
# of ROUTE_ANTENNA_CLOCK_BUFFERS, whose rise and fall are balanced as the clock tree's are;
# any other net a buffer of ROUTE_ANTENNA_BUFFERS.
proc antenna_buffer {side_area limit sig_type} {
    set target [expr {$limit * (1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0)}]
    set list ROUTE_ANTENNA_BUFFERS
    if {$sig_type eq "CLOCK"} { set list ROUTE_ANTENNA_CLOCK_BUFFERS }
    set choice ""
    foreach cell $::env($list) {
        if {[is_banned $cell]} continue
        set choice $cell
        set key $cell/A
        if {![info exists ::pin_lef($key)] || ![regexp {ANTENNAGATEAREA\s+([\d.]+)} $::pin_lef($key) -> gate]} {
            error "route antenna: no gate area for $key"
        }
        if {$side_area / $gate <= $target} break
    }
    if {$choice eq ""} { error "route antenna: every buffer of $list is banned" }
    return $choice
}

# One buffer for each violating net: it takes the net's gate loads within ROUTE_ANTENNA_REACH
# um of the net's worst pin, and stands at their middle.
proc buffer_violations {violations round} {
    set added 0
    set reach [expr {$::env(ROUTE_ANTENNA_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    dict for {name items} $violations {
        set net [find_net $name]
        set worst [lindex [lsort -real -decreasing -index 2 [lmap item $items {
            lassign $item pin layer value limit
            list $pin $layer [expr {$value / $limit}] $value $limit
        }]] 0]
        lassign $worst pin layer - value limit
        set anchor [find_iterm $pin]
        lassign [db_pin_location $anchor] ax ay
        set loads {}
        set gates 0.0
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set gate [gate_area $iterm]
            if {$gate <= 0} continue
            lassign [db_pin_location $iterm] x y
            if {abs($x - $ax) + abs($y - $ay) > $reach} continue
            lappend loads $iterm
            set gates [expr {$gates + $gate}]
            incr sx $x
            incr sy $y
        }
        if {![llength $loads]} { error "route antenna: net $name has no gate load near $pin" }
        set side_area [expr {$value * $gates}]
        set sig_type [$net getSigType]
        set cell [antenna_buffer $side_area $limit $sig_type]
        set x [expr {$sx / [llength $loads]}]
        set y [expr {$sy / [llength $loads]}]
        insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {sta_pin $iterm}] \
            -location [microns $x $y] -buffer_name antenna_buffer -net_name antenna_net
        set buffer [[[lindex $loads 0] getNet] getFirstOutput]
        if {$buffer eq "NULL" || [[[$buffer getInst] getMaster] getName] ne $cell} {
            error "route antenna: no buffer ahead of $pin"
        }
        if {[[[lindex $loads 0] getNet] getSigType] ne $sig_type} {
            error "route antenna: the net after the buffer ahead of $pin is not $sig_type as $name is"
        }
        incr added
        puts [format "route antenna round %d: net %s, %s %s %.0f against %.0f, %d gate loads (%.4f um2): %s %s" \
            $round $name $pin $layer $value $limit [llength $loads] $gates $cell [[$buffer getInst] getName]]
    }
    return $added
}

# Filler and the detailed route, without the router's diode rounds, which leave a long net as it
# is; returns the DRC markers and the antenna nets.
proc route_plain {round} {
    place_filler
    check_supply_pins
    set report $::reports/route_antenna_drc.rpt
    file delete $report
    set start [clock seconds]
    detailed_route_again [list -output_drc $report -verbose 1]
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    set antennas [check_antennas -report_file $::reports/route_antenna_antennas.rpt]
    puts "route antenna round $round: detailed route [expr {[clock seconds] - $start}] s, $markers DRC markers, $antennas antenna nets"
    return [list $markers $antennas]
}

set count [check_antennas -report_file $reports/route_antenna_before.rpt]
puts "route antenna: $count antenna nets on the input database"
if {!$count} {
    write_db $output
    puts "route antenna: no antenna net; the database goes on unchanged"
    exit
}
set violations [antenna_violations $reports/route_antenna_before.rpt $count]
set total 0
for {set round 1} {$count && $round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    set placed [start_round]
    global_route -start_incremental
    incr total [buffer_violations $violations $round]
    global_connect
    set statuses [legalise $placed]
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "route antenna round $round: [expr {[llength [$block getInsts]] - [dict size $statuses]}] cells new or moved, [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $reports/route_antenna_congestion.rpt
    lassign [route_plain $round] markers count
    if {$markers} { error "route antenna: $markers DRC markers after round $round" }
    if {$count} {
        file copy -force $reports/route_antenna_antennas.rpt $reports/route_antenna_round$round.rpt
        set violations [antenna_violations $reports/route_antenna_round$round.rpt $count]
    }
}
if {$count} { error "route antenna: $count antenna nets left after $::env(ROUTE_ANTENNA_ROUNDS) rounds" }
puts "route antenna: $total buffers added, 0 antenna nets"
check_supply_pins
write_db $output
