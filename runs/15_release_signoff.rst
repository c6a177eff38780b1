Release run of release 1.1: both levels from a clean checkout
=============================================================

Run 15 is the run of record for release 1.1: ``make signoff SIGNOFF_RECORD=--record`` at
commit ``1eaf48f``, in a fresh clone with the locked files beside it (so that ``lock`` is
judged) and an empty build folder, on a machine of 15 cores with the flow's pinned thread
counts (8 for the backend stages, 4 for synthesis to placement and the views, 6 for the
frozen level's signoff run beside the ECO build, 8 for the ECO level's). It started at
21:33 and ended at 00:46 (UTC), 3 hours 14 minutes, with exit status 0: every part of both
levels passed. ``signoff run --release`` on both configurations, side by side at 7 cores
each, followed and took 26 minutes.

Every database of the run has the same MD5 as the one of the same stage in run 14e's build
(runs/14_one_fft_path.rst): synthesis netlist, floorplan to clock tree, route, route repair,
route fix and the frozen ``final.odb`` (``e1e682f8...``); the ECO's start, route repair,
route fix and ``final.odb`` (``af6e72de...``). The figures of run 14e and run 15 are
therefore the same database's, and the layout pictures (``runs/place.png``,
``runs/final.png``, ``runs/final_eco.png``) came out byte for byte the committed ones.

Frozen level
------------

Stage ends (stage logs' times): synthesis 21:33, placement 21:39 (the floorplan check
passed: utilisation 44.75%, die and core at the frozen figures, 245 pins in the committed
order, 5,557 scan flops on 8 chains), clock trees 21:43, route 22:12, route repair 22:33,
route fix 23:00, route patch 23:10, finish 23:11, GDS 23:12, views and their read-back
23:13.

The route patch found, on the route fix database extracted at ss and ff, the same nets as
in run 14e and did the same to them (stage log)::

    route patch: clock net of clkbuf_sram5620/X at 0.7695 ns, 1 loads, buffered halfway by clkbuf_patch7758
    route patch, round 1: wire4891 sky130_fd_sc_hd__buf_12 -> sky130_fd_sc_hd__buf_16, net at 0.9046 ns
    route patch: halfway along the net of wire7158/X, at 1967.682 1336.482, is inside backend.u_grid.macro\[0\].u_sram.macro

and in all, with five hold delays on scan inputs, two clock leaves moved beside their
registers and three signal nets buffered halfway, ``12 cells new, resized or moved, 22 nets
to route again`` and ``0 DRC markers, 0 antenna nets``. The log has no setup line: setup at
ss was +0.759 ns, above the patch's margin of +0.05 ns, so no cell was sized for setup.

signoff's last line::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed with ``lock`` judged (3 of 3: 0 of 17 locked files missing or changed,
no pending row off the locked list): design 14/14, bench 17/17, coverage 3/3, mutants 2/2,
gatesim 24/24, size 2/2, equiv 6/6, rtl 7/7, structure 7/7, crossings 8/8, placement 4/4,
macros 7/7, grid 7/7, routing 6/6, antenna 1/1, power 5/5, ir 2/2, drc 3/3, lvs 10/10,
corners 12/12, parasitics 3/3, slack 42/42, clocks 22/22, electrical 19/19, sdc 22/22,
constrained 19/19, exceptions 3/3, goals 8/8 (``synth_cells`` 36,074, at most 40,000).
``record`` wrote its 16 figures into ``runs/signoff.csv``, which came out equal to the
committed file.

.. list-table:: Frozen level, run 15 (signoff's report)
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.759
     - +3.736
     - +4.791
   * - setup slack, shift (ns)
     - +15.751
     - +16.885
     - +17.314
   * - hold slack, both modes (ns)
     - +0.160
     - +0.056
     - +0.018
   * - worst slew (ns, limit 0.75)
     - 0.525
     - 0.359
     - 0.253
   * - acq_clk port-register skew (ns, limit 0.5)
     - 0.439
     - 0.232
     - 0.144
   * - extracted wire capacitance (pF)
     - 359.6
     - 332.9
     - 297.5

Other figures: 44,071 placed cells, 399,574 um2 of cells, 47.9% utilisation of the core,
1,961 mm of wire and 304,229 vias, 0 router violations, 0 DRC markers, power 101.9 mW (82.9
of it in the SRAMs), static IR drop 0.049% (0.874 mV on VPWR, 0.885 mV on VGND), 4,098
cycles a satellite at 32 lanes, 26,488 timed endpoints and 13 exceptions. The worst setup
path at ss runs from ``backend.u_grid.peak_grid_q[1]_reg`` to
``backend.u_peak.pair1[15]_reg``; the worst hold path, at every corner, into the scan input
of ``search.group0.out_t_q[10]_reg``. The worst register clock slew at tt is 129.0 ps (limit
150).

The reports and own checks on the same database (``make clock-report sram-report`` and the
five own checks, all passing):

- clock insertion at ss, func: acq_clk 3.938 / 5.004 / 4.377 ns (min / max / mean) over
  4,642 registers, skew 1.066 ns, port skew 0.439 ns; hclk 1.738 / 1.874 / 1.831; smp_clk
  1.503 / 1.553 / 1.531;
- SRAM reads: 256 read outputs, 0 over the load limit, worst half-cycle read slack
  +3.229 ns;
- banned cells 0 of 41,460 standard cells (limit 2%); hold buffers 1,029, 2.64% of
  standard-cell area (limit 8%); outline 44.75% at the start, die 2,934.80 x 1,961.12 um;
  xcheck 0 of 1,796 samples with X or Z; scan: 8 of 8 chains shift exactly their length,
  5,557 flops.

``make kit-timing``'s path groups at ss, run afterwards on the same database: half-cycle
SRAM reads +3.229, broadcast +2.905, replica to clusters +9.265, replica to lanes +3.307,
accumulators +5.663, grid read-modify-write +1.985 (into
``backend.energy_wr_data0[15]_reg``), inputs +0.999, outputs +1.532, all +0.759 ns.

``signoff run signoff/cayambe_acq.toml --release -j 7`` on the same build folder, once
the record was written::

    SIGNOFF PASS cayambe_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``record`` 18 of 18 against the rows just written.)

ECO level
---------

Stage ends: the revised kit and the ECO's start database 23:14, route repair 23:43, route
fix 00:07, route patch 00:12, finish, GDS and views by 00:16, beside the frozen level's
signoff run (23:13 to 23:34). The ECO route patch did what run 14e's did::

    route patch: clock net of clkbuf_twin_7/X at 0.7540 ns, 7 loads, buffered halfway by clkbuf_patch7812
    route patch, round 1: wire7805 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_8, net at 0.7104 ns
    route patch, setup: place4406 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_6
    route patch: setup -0.023 ns at ss before, 0.153 ns after 1 cells sized up
    route patch: 0 DRC markers, 0 antenna nets

``make eco-changes`` found the committed ``[frozen]`` table to be this database's (``cmp``
passed) and counted 146 cells added (96 of them antenna diodes), none removed, 155 resized
and 65 moved: 366 changes, 0.83% of the frozen level's 44,071 standard cells, fill, decap
and taps left out of both counts.

signoff's last line::

    SIGNOFF PASS cayambe_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed with ``lock`` judged, under the revised kit's extraction rules at every
corner: lock 3/3, design 14/14, bench 17/17, coverage 3/3, mutants 2/2, gatesim 24/24, size
2/2, equiv 6/6, rtl 7/7, structure 7/7, crossings 8/8, frozen 7/7 (ports, pins, pin order,
outline, logic and placement unchanged but for the excepted cells), placement 4/4, macros
7/7, grid 7/7, routing 6/6, antenna 1/1, power 5/5, ir 2/2, drc 3/3, lvs 10/10, corners
15/15, parasitics 3/3, slack 42/42, clocks 22/22, electrical 19/19, sdc 22/22, constrained
19/19, exceptions 3/3, goals 8/8 (``eco_changed_pct`` 0.611, at most 5; signoff counts 50
cells added, since it keeps diodes out of ``cells_added``). ``record`` wrote the ECO
level's figures into ``runs/signoff.csv``, which came out equal to the committed file.

.. list-table:: ECO level under the revised kit, run 15 (signoff's report)
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.076
     - +3.648
     - +4.742
   * - setup slack, shift (ns)
     - +15.827
     - +16.930
     - +17.339
   * - hold slack, both modes (ns)
     - +0.320
     - +0.126
     - +0.060
   * - worst slew (ns, limit 0.75)
     - 0.480
     - 0.304
     - 0.213
   * - acq_clk port-register skew (ns, limit 0.5)
     - 0.358
     - 0.224
     - 0.156
   * - extracted wire capacitance (pF)
     - 391.8
     - 362.8
     - 324.2

Other figures: 44,217 placed cells, 400,804 um2 of cells, 1,964 mm of wire and 304,530 vias,
0 router violations, 0 DRC markers, power 102.4 mW (82.9 of it in the SRAMs), static IR
drop 0.049% (0.885 mV), 4,098 cycles a satellite at 32 lanes. The worst setup path at ss
ends at ``backend.u_peak.pair1[15]_reg``. The worst register clock slew at tt is 133.0 ps.

Reports and own checks on the ECO database, all passing (banned cells at a limit of 0):

- clock insertion at ss, func: acq_clk 4.091 / 5.142 / 4.483 ns over 4,642 registers, skew
  1.052 ns, port skew 0.358 ns; hclk 1.772 / 1.920 / 1.872; smp_clk 1.519 / 1.570 / 1.549;
- SRAM reads: 256 read outputs, 0 over the load limit, worst half-cycle read slack
  +3.304 ns;
- banned cells 0 of 41,510 standard cells (limit 0); hold buffers 1,033, 2.64% of
  standard-cell area; outline unchanged, utilisation at the start 44.75%; xcheck 0 of 1,796
  samples with X or Z; scan: 8 of 8 chains shift exactly their length, 5,557 flops.

``make kit-timing``'s path groups at ss under the revised rules: half-cycle SRAM reads
+3.304, broadcast +2.805, replica to clusters +9.167, replica to lanes +3.100,
accumulators +5.487, grid read-modify-write +1.762, inputs +0.823, outputs +1.362, all
+0.076 ns.

The ECO views were read back like the frozen level's (``views_read.txt``): the LEF in
OpenROAD beside the technology LEF (245 signal pins, the met5 straps as supply pins, every
pin on its edge and layer in the committed order), both Liberty models (245 pins each), the
GDS in KLayout (247 pin labels on their shapes), and both SDCs in bare ``sta`` sessions at
ss and at ff with that corner's SPEF (896 and 884 commands, the same as the flow SDC's):
no problems.

``signoff run signoff/cayambe_acq_eco.toml --release -j 7`` on the same build folder, once
the record was written::

    SIGNOFF PASS cayambe_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

(``record`` 19 of 19 against the rows just written.)

Release 1.1 against release 1.0
-------------------------------

.. list-table:: Run 15 (release 1.1) against run 13 (release 1.0), signoff's figures unless noted
   :header-rows: 1

   * - figure
     - frozen, 1.0
     - frozen, 1.1
     - ECO, 1.0
     - ECO, 1.1
   * - synthesised standard cells
     - 47,725
     - 36,074
     - 47,725
     - 36,074
   * - placed cells
     - 55,944
     - 44,071
     - 56,034
     - 44,217
   * - standard-cell area (um2)
     - 482,284
     - 399,574
     - 483,329
     - 400,804
   * - power, total / without the SRAMs (mW)
     - 101.86 / 18.96
     - 101.89 / 18.99
     - 102.14 / 19.23
     - 102.43 / 19.53
   * - setup at ss, func / shift (ns)
     - +0.328 / +15.802
     - +0.759 / +15.751
     - +0.154 / +15.789
     - +0.076 / +15.827
   * - hold at ff, both modes (ns)
     - +0.071
     - +0.018
     - +0.042
     - +0.060
   * - grid read-modify-write at ss (ns, ``make kit-timing`` groups)
     - +0.328
     - +1.985
     - +0.268
     - +1.762
   * - wire length (um)
     - 2,203,235
     - 1,960,720
     - 2,202,995
     - 1,964,066
   * - hold buffers, share of standard-cell area (own check)
     - 982, 2.09%
     - 1,029, 2.64%
     - 992, 2.11%
     - 1,033, 2.64%
   * - acq_clk insertion, mean at ss (ns, clock report)
     - 4.594
     - 4.377
     - 4.686
     - 4.483
   * - acq_clk port-register skew at ss (ns, limit 0.5)
     - 0.348
     - 0.439
     - 0.328
     - 0.358
   * - run time of ``make signoff``, both levels
     - 4 h 16 min
     - 3 h 14 min
     - (same run)
     - (same run)

The run times are of different machines of 15 cores: run 15's stages took about two
thirds of run 13's on the same steps (route 29 against 45 minutes), so the time does not
measure the smaller design alone.

What this run does not show: the ECO level's setup at ss (+0.076 ns) is thinner than
release 1.0's (+0.154 ns), and the frozen level's hold at ff is +0.018 ns; power did not
fall. Both are listed in the README.
