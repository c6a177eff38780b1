# Steps shared by the post-route rounds
source flow/corners.tcl
set reports $build/reports

# database and extracted parasitics of the stage before
proc open_round {database parasitics stage} {
    load_corners $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    foreach corner {ss ff} {
        read_spef -corner $corner ${parasitics}_$corner.spef
    }
    report_stage $stage
}

# slew, load and fanout misses before the round
proc report_electrical {stage} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [sta::redirect_string_end]
    set file [open $::reports/${stage}_electrical.rpt w]
    puts $file $electrical
    close $file
    puts "electrical misses before the round: [regexp -all -line {\(VIOLATED\)} $electrical]"
}

# Layer adjustment and filler removal ahead of the incremental route. Returns each cell's master,
# location and status, from which legalise tells the cells that the round changed or moved.
proc start_round {} {
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    return $placed
}

# Only new and resized cells move in legalisation. Returns the placement status of each cell
# left in place.
proc legalise {placed} {
    set block [ord::get_db_block]
    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        lassign [dict get $placed $name] master x y status
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
            dict set statuses $name $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
    return $statuses
}

# Every signal net loses its wires, to be routed again on its guides.
proc unroute_signal_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# filler and the detailed route
proc fill_and_route {stage label} {
    place_filler
    check_supply_pins
    set markers [route_with_antennas $::reports/${stage}_drc.rpt]
    set antennas [check_antennas -report_file $::reports/${stage}_antennas.rpt]
    puts "$label: $markers DRC markers, $antennas antenna nets"
    return [list $markers $antennas]
}
