# Hand-off views for one corner: Liberty timing model, and the abstract LEF with the slow corner
#
# Each corner runs in a session of its own, because a model written with both corners
# loaded gets the slow clock-to-output at the fast corner too.
set build $::env(BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
array set corner_lib [list ss $::env(LIB_SLOW) ff $::env(LIB_FAST)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $corner_lib($corner)
read_liberty $::env(SRAM_LIB)
read_db $build/final.odb
read_spef $build/final_$corner.spef

# write_timing_model adds the input ports' driving cell into every arc from them, the clock
# port's too, which would show the chip a clock-to-output later than the block's and hide hold
# misses at the top. The model is written from the functional SDC without its driving cells.
set ::clock_tree_built 1
set file [open $::env(SDC_FUNC)]
set sdc [read $file]
close $file
set drivers [regsub -all -line {^set_driving_cell .*$} $sdc {} sdc]
if {$drivers == 0} { error "no set_driving_cell in $::env(SDC_FUNC)" }
set model_sdc $build/views_model_$corner.sdc
set file [open $model_sdc w]
puts $file $sdc
close $file
read_sdc $model_sdc

file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner ne "ss"} exit

set lef $views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

# obstructions
# write_abstract_lef covers each occupied layer with one rectangle, the pins included, and met5
# too, where the supply straps are the only shapes and are pins. OpenROAD's router still reaches
# an edge pin under such a cover, but a router that honours it does not. The obstructions are
# written again: the die on each occupied layer without supply pins, less the signal pins
# grown by the layer's pitch, which leaves met5 free between the straps.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set cuts {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers [$layer getName]
                continue
            }
            set grow [$layer getPitch]
            dict lappend cuts [$layer getName] [list \
                [expr {max([$box xMin] - $grow, [$die xMin])}] [expr {max([$box yMin] - $grow, [$die yMin])}] \
                [expr {min([$box xMax] + $grow, [$die xMax])}] [expr {min([$box yMax] + $grow, [$die yMax])}]]
        }
    }
}

set file [open $lef]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text range]} { error "no obstructions in $lef" }
set occupied [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$range]]

proc rect {args} {
    set microns [lmap value $args { expr {double($value) / $::units} }]
    return "      RECT $microns ;\n"
}

# Each layer is cut into vertical slabs at the cut edges. A slab is blocked where no cut
# crosses it, and neighbouring slabs with the same blocked spans are merged.
set obs "\n  OBS\n"
foreach {- layer} $occupied {
    if {$layer in $supply_layers} continue
    append obs "    LAYER $layer ;\n"
    set layer_cuts [expr {[dict exists $cuts $layer] ? [lsort -integer -index 1 [dict get $cuts $layer]] : {}}]
    set edges [list [$die xMin] [$die xMax]]
    foreach cut $layer_cuts { lappend edges [lindex $cut 0] [lindex $cut 2] }
    set edges [lsort -integer -unique $edges]
    set start [lindex $edges 0]
    set spans {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set blocked {}
        set bottom [$die yMin]
        foreach cut $layer_cuts {
            lassign $cut x0 y0 x1 y1
            if {$x0 >= $right || $x1 <= $left} continue
            if {$y0 > $bottom} { lappend blocked [list $bottom $y0] }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < [$die yMax]} { lappend blocked [list $bottom [$die yMax]] }
        if {$blocked ne $spans} {
            foreach span $spans { append obs [rect $start [lindex $span 0] $left [lindex $span 1]] }
            set start $left
            set spans $blocked
        }
    }
    foreach span $spans { append obs [rect $start [lindex $span 0] [$die xMax] [lindex $span 1]] }
}
append obs "  END\n"

set file [open $lef w]
puts -nonewline $file [string replace $text {*}$range $obs]
close $file
