# Clock leaves whose registers lie far apart: shared by the clock tree stage and the route patch
#
# A leaf is a clock buffer whose net reaches flip-flop clock pins. Its registers are split at
# the widest gap along the wider side of their box, and the half farther from the buffer goes
# over to a buffer of the same tree at the same depth whose net already clocks registers near
# that half; with none near, a twin of the leaf, fed from the leaf's own input, takes it. Either
# way the registers keep their clock root and the number of buffers above them.

# a flip-flop clock pin
proc is_register_clock {iterm} {
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                  && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]}]
}

# The top of the clock buffer chain above inst, and the number of buffers in it. The top is the
# first cell that is not a clock buffer, or the net itself where a port drives it, so that two
# trees from different ports never share a root.
proc tree_root {inst} {
    set depth 0
    while {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { error "clock leaves: [$inst getName] has no input net" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] != 1} { error "clock leaves: net [$net getName] has no driver" }
            return [list "port [$net getName]" $depth]
        }
        set inst [$driver getInst]
        incr depth
    }
    return [list "cell [$inst getName]" $depth]
}

# The centre of {iterm x y} items
proc items_middle {items} {
    set cx [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    return [list $cx $cy]
}

# The clock buffer nearest the middle of items, within reach (database units), of the same root
# and depth as leaf, whose net clocks registers already; none of the names in excluded
proc nearest_leaf {leaf items reach {excluded {}}} {
    lassign [items_middle $items] cx cy
    set root [tree_root $leaf]
    set best ""
    set best_distance $reach
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $leaf || ![regexp {__clkbuf_} [[$inst getMaster] getName]] || [$inst getName] in $excluded} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [db_pin_location $output] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > $best_distance} continue
        set registers 0
        foreach iterm [[$output getNet] getITerms] {
            if {[is_register_clock $iterm]} { incr registers }
        }
        if {$registers == 0 || [tree_root $inst] ne $root} continue
        set best $inst
        set best_distance $distance
    }
    return $best
}

# The span (half perimeter of the box, database units) of {iterm x y} items
proc items_span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The items split at the widest gap along the wider side, as {near far}: far is the half whose
# middle lies farther from the leaf's output pin.
proc split_far {inst items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set middle 1
    set gap -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set step [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
        if {$step > $gap} {
            set gap $step
            set middle $i
        }
    }
    set halves [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
    lassign [db_pin_location [$inst findITerm X]] x0 y0
    set distances {}
    foreach half $halves {
        lassign [items_middle $half] cx cy
        lappend distances [expr {abs($cx - $x0) + abs($cy - $y0)}]
    }
    if {[lindex $distances 0] > [lindex $distances 1]} {
        return [list [lindex $halves 1] [lindex $halves 0]]
    }
    return $halves
}

# A twin of the clock buffer inst, on inst's input, at its place; returns the twin's output net.
proc leaf_twin {inst name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet [string map {clkbuf_ clknet_} $name]] ne "NULL"} {
        error "clock leaves: $name exists"
    }
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    if {$twin eq "NULL"} { error "clock leaves: no twin $name beside [$inst getName]" }
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$twin findITerm X] connect $net
    return $net
}

# the first free number of clkbuf_leaf_twin_<N>
proc next_twin_number {} {
    set number 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbuf_leaf_twin_(\d+)$} [$inst getName] -> n]} { set number [expr {max($number, $n + 1)}] }
    }
    return $number
}

# Moves the registers of items to net.
proc hand_over {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Moves a clock buffer to the middle of the registers on its net, where the net has no other
# loads than registers and the tree's dummy loads (clkload<N>); the dummy loads go with it.
proc leaf_to_middle {inst} {
    set items {}
    set dummies {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_register_clock $iterm]} {
            lappend items [list $iterm {*}[db_pin_location $iterm]]
        } elseif {[regexp {^clkload\d+$} [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
        } else {
            return 0
        }
    }
    if {![llength $items]} { return 0 }
    lassign [items_middle $items] cx cy
    foreach cell [list $inst {*}$dummies] {
        set master [$cell getMaster]
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
    }
    return 1
}

# Each leaf farther than reach (database units) from the middle of its registers moves there,
# where leaf_to_middle allows. Returns the number moved.
proc far_leaves_to_middle {reach label} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
        set items {}
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} { lappend items [list $iterm {*}[db_pin_location $iterm]] }
        }
        if {![llength $items]} continue
        lassign [items_middle $items] cx cy
        lassign [db_pin_location $driver] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance <= $reach} continue
        set inst [$driver getInst]
        if {[leaf_to_middle $inst]} {
            incr moved
            puts [format "%s: leaf %s, %.1f um from the middle of its %d registers, moves there" $label [$inst getName] \
                [expr {double($distance) / $units}] [llength $items]]
        } else {
            puts [format "%s: leaf %s, %.1f um from the middle of its %d registers, stays: its net has other loads" \
                $label [$inst getName] [expr {double($distance) / $units}] [llength $items]]
        }
    }
    return $moved
}

# clock buffer nets whose registers span more than span (database units): {net {inst items}}
proc spread_leaves {span} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
        set items {}
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} { lappend items [list $iterm {*}[db_pin_location $iterm]] }
        }
        if {[llength $items] >= 2 && [items_span $items] > $span} { dict set found [$net getName] [list [$driver getInst] $items] }
    }
    return $found
}

# Rounds of splitting, until no leaf's registers span more than span_um. A leaf that gave
# registers away takes none back. Each leaf that gave some, and each twin, moves to the middle
# of its registers where leaf_to_middle allows. Then each leaf farther than half the span from
# the middle of its registers moves there. Returns the number of leaves split or moved.
proc mend_spread_leaves {span_um label} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {$span_um * $units}]
    set number [next_twin_number]
    set givers {}
    set split 0
    for {set round 1} {1} {incr round} {
        set spread [spread_leaves $span]
        puts "$label, round $round: [dict size $spread] leaves with registers more than $span_um um apart"
        if {![dict size $spread]} break
        if {$round > 8} { error "$label: leaves still spread after 8 rounds: [dict keys $spread]" }
        dict for {name item} $spread {
            lassign $item inst items
            lassign [split_far $inst $items] near far
            dict set givers [$inst getName] 1
            set adopter [nearest_leaf $inst $far [expr {$span / 2}] [dict keys $givers]]
            if {$adopter ne ""} {
                hand_over $far [[$adopter findITerm X] getNet]
                set to [$adopter getName]
            } else {
                set to clkbuf_leaf_twin_$number
                incr number
                hand_over $far [leaf_twin $inst $to]
                leaf_to_middle [[ord::get_db_block] findInst $to]
            }
            set moved [leaf_to_middle $inst]
            puts [format "%s: leaf %s, registers %.1f um apart: %d of %d go to %s%s" $label [$inst getName] \
                [expr {double([items_span $items]) / $units}] [llength $far] [llength $items] $to \
                [expr {$moved ? ", the leaf moves to the rest" : ""}]]
            incr split
        }
    }
    return [expr {$split + [far_leaves_to_middle [expr {$span / 2}] $label]}]
}
