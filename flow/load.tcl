# Views, database and parasitics setup shared by the OpenROAD stages
set build $::env(BUILD)

proc load_design {odb {sdc ""}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB)
    read_db $odb
    if {$sdc ne ""} { read_sdc $sdc }
    set_dont_use $::env(PNR_DONT_USE)

    # wires at the slow corner from the technology LEF
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Every supply pin of every instance must be on a supply net.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins unconnected" }
    foreach net {VPWR VGND} { check_power_grid -net $net }
}
