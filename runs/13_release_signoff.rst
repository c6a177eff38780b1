Release run: both levels from a clean checkout
==============================================

Run 13 is the run of record for release 1.0: ``make signoff SIGNOFF_RECORD=--record`` at
commit ``307a033``, in a fresh clone with the locked files beside it (so that ``lock`` is
judged) and an empty build folder, on a new machine of 15 cores with the flow's pinned
thread counts (8 for the backend stages, 4 for synthesis to placement and the views, 6
for the frozen level's signoff run beside the ECO build, 8 for the ECO level's). It
started at 01:52 and ended at 06:08 (UTC), 4 hours 16 minutes, with exit status 0: every
part of both levels passed.

Frozen level
------------

Stage ends: placement 02:02, clock trees 02:08, routing 02:53, route repair 03:30, route
fix 04:10, route patch (no slow net, database passed on), finish 04:12, GDS 04:13, views
04:15. The frozen ``final.odb`` has the same MD5 (``1a5def34...``) as run 11's, so run 11b's
figures and this run's are the same database's.

signoff's last line::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed with ``lock`` judged: lock 2/2, design 14/14, bench 17/17, coverage 3/3,
mutants 2/2, gatesim 24/24, size 2/2, equiv 6/6, rtl 7/7, structure 7/7, crossings 8/8,
placement 4/4, macros 7/7, grid 7/7, routing 6/6, antenna 1/1, power 5/5, ir 2/2, drc 3/3,
lvs 10/10, corners 12/12, parasitics 3/3, slack 42/42, clocks 22/22, electrical 19/19, sdc
22/22, constrained 19/19, exceptions 3/3, goals 7/7. ``record`` wrote its 16 figures, the
same as the committed ``runs/signoff.csv`` rows of the frozen level (the file came out
unchanged).

.. list-table:: Frozen level, run 13 (signoff's report)
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.328
     - +3.492
     - +4.644
   * - setup slack, shift (ns)
     - +15.802
     - +16.895
     - +17.313
   * - hold slack, both modes (ns)
     - +0.401
     - +0.150
     - +0.071
   * - worst slew (ns, limit 0.75)
     - 0.438
     - 0.282
     - 0.200
   * - acq_clk port-register skew (ns, limit 0.5)
     - 0.348
     - 0.212
     - 0.135

Other figures: 55,944 placed cells, 482,284 um2 of cells, 49.3% utilisation of the core,
2,203 mm of wire and 377,039 vias, 0 router violations, 0 DRC markers, power 101.9 mW (82.9
of it in the SRAMs), static IR drop 0.049% (0.885 mV), 4,096.5 cycles a satellite at 32
lanes, 30,427 timed endpoints and 13 exceptions.

The reports and own checks on the same database (``make clock-report sram-report`` and
the five own checks, all passing):

- clock insertion at ss, func: acq_clk 4.187 / 5.034 / 4.594 ns (min / max / mean) over
  5,624 registers, skew 0.846 ns, port skew 0.348 ns; hclk 1.707 / 1.820 / 1.768; smp_clk
  1.517 / 1.541 / 1.529;
- SRAM reads: 256 read outputs, 0 over the load limit, worst half-cycle read slack
  +3.280 ns;
- banned cells 0 of 53,308 standard cells (limit 2%); hold buffers 982, 2.09% of
  standard-cell area (limit 8%); utilisation at the start 45.97%, die 2,934.8 x 1,961.1 um;
  xcheck 0 of 1,796 samples with X or Z; scan: 8 of 8 chains shift exactly their length,
  6,539 flops.

``signoff run signoff/cayambe_acq.toml --release -j 6`` on the same build folder, once the
record was written: ``SIGNOFF PASS cayambe_acq: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` (``record`` passed against the rows just written).

ECO level
---------

Stage ends: the revised kit and the ECO's start database (dont-touch marks cleared on 256
SRAM read buffers and 30 SRAM input buffers) 04:15, route repair 04:45, route fix 05:17, route
patch, finish, GDS and views by 05:32, beside the frozen level's signoff run. The route patch
took ``backend.u_grid.macro[2].u_sram.port1_read_data[16]_reg`` from ``sedfxtp_2`` to
``sedfxtp_4`` and routed its 6 nets again with 0 DRC markers and 0 antenna nets, as in run
12b. ``make eco-changes`` found the committed ``[frozen]`` table to be this database's
(``cmp`` passed) and counted 110 cells added (63 of them antenna diodes), 20 removed, 186
resized and 93 moved: 409 changes, 0.73% of the frozen level's 55,944 standard cells, fill,
decap and taps left out of both counts.

signoff's last line::

    SIGNOFF PASS cayambe_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed with ``lock`` judged, under the revised kit's extraction rules at every
corner: lock 2/2, design 14/14, bench 17/17, coverage 3/3, mutants 2/2, gatesim 24/24, size
2/2, equiv 6/6, rtl 7/7, structure 7/7, crossings 8/8, frozen 7/7 (ports, pins, pin order,
outline, logic and placement unchanged but for the 113 excepted cells), placement 4/4, macros
7/7, grid 7/7, routing 6/6, antenna 1/1, power 5/5, ir 2/2, drc 3/3, lvs 10/10, corners 15/15,
parasitics 3/3, slack 42/42, clocks 22/22, electrical 19/19, sdc 22/22, constrained 19/19,
exceptions 3/3, goals 8/8 (``eco_changed_pct`` 0.618, at most 5; signoff counts 47 cells
added, since it keeps diodes out of ``cells_added``). ``record`` wrote the ECO level's 17
figures into ``runs/signoff.csv``.

.. list-table:: ECO level under the revised kit, run 13 (signoff's report)
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.154
     - +3.395
     - +4.573
   * - setup slack, shift (ns)
     - +15.789
     - +16.883
     - +17.302
   * - hold slack, both modes (ns)
     - +0.341
     - +0.112
     - +0.042
   * - worst slew (ns, limit 0.75)
     - 0.441
     - 0.277
     - 0.198
   * - acq_clk port-register skew (ns, limit 0.5)
     - 0.328
     - 0.206
     - 0.133
   * - extracted wire capacitance (pF)
     - 441.6
     - 409.0
     - 365.3

Other figures: 56,034 placed cells, 483,329 um2 of cells, 2,203 mm of wire and 377,129 vias,
0 router violations, 0 DRC markers, power 102.1 mW, static IR drop 0.049% (0.885 mV),
4,096.5 cycles a satellite at 32 lanes.

Reports and own checks on the ECO database, all passing (banned cells at a limit of 0):

- clock insertion at ss, func: acq_clk 4.278 / 5.163 / 4.686 ns over 5,624 registers, skew
  0.884 ns, port skew 0.328 ns; hclk 1.752 / 1.860 / 1.811; smp_clk 1.538 / 1.564 / 1.551;
- SRAM reads: 256 read outputs, 0 over the load limit, worst half-cycle read slack
  +3.267 ns;
- banned cells 0 of 53,335 standard cells (limit 0); hold buffers 992, 2.11% of
  standard-cell area; outline unchanged, utilisation at the start 45.97%; xcheck 0 of 1,796
  samples with X or Z; scan: 8 of 8 chains shift exactly their length, 6,539 flops.

The ECO views were built and read back like the frozen level's: both SDCs read in a bare
``sta`` session on the views with 0 unmatched objects and 0 errors (worst setup +0.154 ns,
hold +0.341 ns at ss), the LEF in OpenROAD beside the technology LEF (245 signal pins, the
met5 straps as supply pins), both Liberty models in OpenROAD (245 pins each) and the GDS in
KLayout (247 pin labels on their shapes). Not read: the SPEF at ff.

``signoff run signoff/cayambe_acq_eco.toml --release -j 8`` on the same build folder, once
the record was written: ``SIGNOFF PASS cayambe_acq_eco: 31 passed; not applicable: rebuilt,
levels, faults`` (``record`` 19 of 19 against the rows just written).

Seen in this run
----------------

The route patch stage copies its input when it finds no slow net, and the copy keeps the
input's time, which is older than the stage's stamp. Each later make that walks the frozen
level's stages (``make eco``, ``make eco-changes``) therefore runs the frozen route patch
again: about 1.5 minutes each time, and its output is the same file. This is left as it
is in release 1.0.

CI at ``307a033`` (``.ci/run`` in a fresh clone, empty ``HOME``, beside this run's
placement and clock-tree stages): passed in 696 s.
