Layout of the reset-flag change: the route patch on a new placement
=====================================================================

Run 16 lays out the RTL of ``0f81988``, in which a JOB_CTRL write waits until the hclk flag of
``acq_rst_n`` has sampled it after ``hresetn``, and STATUS reads an unsettled reset flag as
in reset (Cayambe-ACQ interface, sections Transfers and Resets). The change adds four flops
to the two hclk reset synchronisers and a term to the job check, so synthesis and placement
came out new and every stage was built again. It ran in a fresh clone with an empty build
folder on a machine of 15 cores, with the flow's pinned thread counts, as
``make signoff SIGNOFF_RECORD=--record``, and was started again in the same build folder after
each flow change below. The stamps hold the content of each stage's inputs, so each restart
began at the route patch.

Before the layout, on the RTL: the locked bench's ``reset_all`` runs failed on the RTL
before the change (seeds 1 and 3, an unexpected report of a job whose write got ERROR) and
pass on it; ``signoff run --only coverage,mutants`` passed with the same five survivors as
release 1.1.

Stages up to the route fix
--------------------------

Synthesis, floorplan and placement passed their checks (utilisation 44.75%, die and core at
the frozen figures, 245 pins in the committed order). From the stage logs:

.. list-table:: Run 16, stage reports at ss (setup) and ff (hold)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - hold buffers
   * - placement
     - -0.783
     - -0.176
     - 0
   * - clock trees
     - +0.039
     - +0.150
     - 884
   * - route
     - -0.007
     - +0.079
     - 1,006
   * - route repair
     - +0.509
     - +0.069
     - 1,006
   * - route fix
     - +0.199
     - +0.015
     - 1,009

The route, route repair and route fix rounds ended with 0 router violations and 0 antenna
nets.

The route patch
---------------

At ``0f81988`` the patch found one slow clock leaf, ``clkbuf_split5650``, whose clkbuf_16
drives two registers 775 um apart (0.386 ns at ss). It moved the buffer to their middle,
still about 390 um from each, and the incremental route of its net left 5 markers on met3
near the south registers::

    route patch: clock leaf clkbuf_split5650, registers at 0.386 ns, moved from 2024.46 519.52 to 2021.51 461.04 beside its 2 registers
    Error: route_patch.tcl, 370 route patch: 5 DRC markers and 0 antenna nets left

Each change that followed was made to the patch alone:

.. list-table:: Route patch attempts in run 16
   :header-rows: 1

   * - commit
     - change
     - result
   * - ``ad39c01``
     - a leaf whose registers lie more than 200 um apart gets a twin for the far half
     - the twin's input net, routed again down to the south registers, left 8 markers on met1
   * - ``651b9ce``
     - the nets named in the markers lose their wires and are routed again, twice
     - 8 markers both times
   * - ``d90ef3e``
     - the far half goes over to a leaf of the same clock and depth within 100 um, the twin
       only where there is none
     - 0 markers, but the stage log check failed on the router's DRT-1231 stop, which the
       flow had caught and retried
   * - ``d8d086d``
     - the log check accepts a DRT-1231 line that the flow's retry line follows
     - the frozen level reached GDS and views
   * - ``f68e366``
     - slow leaves may also drive antenna diodes and the tree's dummy loads; a spread leaf
       splits at the widest gap
     - three leaves mended, 40 markers after the incremental route, the same 40 after both
       retries
   * - ``c31a9a7``
     - with markers left, every signal net is routed again, as in the route fix round
     - the same 40 markers after the full route, and 1 antenna net; the stage stopped

At ``d8d086d`` the frozen level's signoff run (stopped before its DRC had finished) had
passed every other check but ``clocks``::

    FAIL  clocks       20 of 22 items passed, 476 s
            fail slew/func/tt_025C_1v80: 272.06 ps (at most 150), backend.energy_rd_addr[5]_reg/CLK; 16 of 5561 pins over

The pins' leaf, ``clkbuf_leaf_7_backend.u_energy.gated_clk``, drives three registers beside
it and two 445 um away. The patch had passed it over, because the leaf also drives antenna
diodes and an ``inv_12`` dummy load, and the rule took only clock buffers and inverters for
dummy loads. At ``f68e366`` the patch found it and two more leaves of the same clock::

    route patch: clock leaf clkbuf_leaf_7_backend.u_energy.gated_clk, registers 491.4 um apart, 2 of its 5 registers go over to clkbuf_leaf_8_backend.u_energy.gated_clk
    route patch: clock leaf clkbuf_leaf_14_backend.u_energy.gated_clk, registers 532.2 um apart, 2 of its 11 registers go over to clkbuf_leaf_13_backend.u_energy.gated_clk
    route patch: clock leaf clkbuf_split5650, registers 795.3 um apart, 1 of its 2 registers go over to clkbuf_split5646
    route patch: 5 cells new, resized or moved, 12 nets to route again
    route patch: 40 DRC markers, 0 antenna nets

Of the 40 markers (39 shorts and a spacing), 26 are on met1, 4 on met2 and 10 on met3, and 32
of them are on clock nets of ``backend.u_energy.gated_clk``. At ``c31a9a7`` the patch routed
every signal net again after them (17 minutes of detailed route) and came out with the same
40 markers on the same nets, and one antenna net that three diode rounds left::

    route patch, every signal net: 40 DRC markers, 1 antenna nets
    Error: route_patch.tcl, 503 route patch: 40 DRC markers and 1 antenna nets left

So the markers do not come from the incremental route. They come from where the patch put
the moved leaves or from the nets it handed over: one of them is a sliver 2 nm wide on met1
at (1937.13, 1176.44), beside the moved ``clkbuf_leaf_7`` at (1934.57, 1177.74) before
legalisation. This is the next thing to look at, in the database before and after the move.

The cause in common is the clock tree's placement of the energy unit's leaves: several leaf
buffers drive registers that lie hundreds of microns apart, so that a patch after routing
has to move clock loads and reroute clock nets through wired areas. The patch mends that
after the fact.

The frozen database of ``d8d086d``, the one that reached GDS, gives the hold-cell share with
the route patch's delay cells counted (``check_hold_buffers.py``, which now takes
``hold_patch`` names too)::

    hold_buffers: 1009 from hold repair, 0 from the route patch
    CHECK hold_buffers PASS 1009 hold buffers, 10253.6 of 393444.8 um2 standard-cell area (2.61%, limit below 8.0%)

The check was seen failing on a copy of that database with 3,000 flip-flops renamed
``hold_patch_<N>`` (22.94%). The route patch of ``f68e366`` and ``c31a9a7`` inserted two delay
cells (``hold_patch7749`` and ``hold_patch7750``, on two scan inputs) ahead of moving the
leaves, but that database was not written.

What was not run
----------------

The ECO level was not built on any of these frozen databases: each stop came before or
during its route repair. The frozen level's signoff run of ``d8d086d`` was stopped during
its DRC, after the ``clocks`` failure above had been seen. No ``signoff run --release`` was
made, and ``runs/signoff.csv`` was not written. The layout of the main line is open.
