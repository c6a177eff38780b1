# path groups
proc found {kind pattern} {
    set objects [get_$kind -quiet $pattern]
    if {![llength $objects]} { error "no $kind match $pattern" }
    return $objects
}

# The lane groups end at the data pins, so the scan hops between lane registers stay out.
set lanes search.group*.cluster*.lane*.lane
set groups [list \
    sram_reads [list -through [found pins *macro/dout*]] \
    broadcast [list -to [found cells search.group*.cluster*]] \
    replica_to_clusters [list -from [found cells search.code.replica*_reg]] \
    replica_to_lanes [list -from [found cells search.group*.cluster*.copy_replica*] -to [found pins $lanes.tree_*/D]] \
    accumulators [list -from [found cells $lanes.sum_*] -to [found pins $lanes.sum_*/D]] \
    grid_read_modify_write [list -from [found cells backend.u_grid.macro*.u_sram.port1_read_data*_reg] \
        -to [found pins backend.energy_wr_data*_reg/D]] \
    inputs [list -from [all_inputs -no_clocks]] \
    outputs [list -to [all_outputs]] \
    all {}]

