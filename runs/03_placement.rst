Placement at 16 lanes
=====================

Run at commit ``19d5b35`` with ``make place`` (4 threads): synthesis, floorplan, scan
flop swap, power grid, timing-driven global placement, scan stitching, port buffers,
``repair_design`` and detailed placement. Timing is at ss_100C_1v60 with 5% OCV
derates, 0.38 ns of setup uncertainty on acq_clk and ideal clocks, from
``reports/place_timing.rpt``::

    wns max 0.00
    tns max 0.00
    worst slack max 0.47
    worst slack min -0.23

Global placement took about 10 minutes and the rest of the stage two. The floorplan
check passed::

    utilisation 45.91% (cells 341001 um2, macros 2276308 um2, core 2923.30 x 1950.24 um)
    upper row: west 10.00, gaps 53.34, 53.34, 53.34, east 20.88 um
    bands: band_south 82.52, channel 701.26, band_north 333.38
    pins: 245 in the committed order on north, south, west
    scan: 6536 flops on 8 chains, acq_clk [937, 937, 937, 937, 937, 936], hclk [700], smp_clk [215]

A global route that is not kept shows no overflow and 7.2% of the routing used
(met1 13.4%, met2 7.9%, met3 5.4%, met4 1.5%).

The half-cycle SRAM reads have their own margin. The worst launches at the falling
edge from G3's port 1 and reaches its capture flop with 4.25 ns to spare::

    6.358 clock acq_clk (fall edge)
    6.865 v backend.u_grid.macro[3].u_sram.macro/dout1[26]
    7.146 v backend.u_grid.macro[3].u_sram.port1_read_data[26]_reg/D
    4.249 slack (MET)

The SRAM's view is typical only, so this figure is an estimate (10% derate on the
macro). The lane broadcast and accumulate paths have at least 4.26 ns
(``search.group1.tree_first_reg`` to a lane's ``sum_i[11]_reg``). The worst paths
overall are the 36-bit system-time counter in the capture unit (+0.47 ns).

The hold figure (-0.23 ns) is with ideal clocks and before hold repair, which comes
after the clock tree. The soon-banned cells of the later kit update number 81 of
49,204 standard cells (0.16%; 50 of them clkinv_1).

Not checked here: clock trees, routing, extracted parasitics, the fast corner and
the shift mode's timing.
