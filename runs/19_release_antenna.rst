Release 1.3: both levels laid out with the route antenna stage
==============================================================

Run 19 builds both levels at ``ccaf366`` and signs them off with ``--release``. Its one
change to the flow after run 18 (``7b293ed``) is in the route antenna stage: a clock net
takes a clock buffer, one of ``ROUTE_ANTENNA_CLOCK_BUFFERS`` (``clkbuf_4``, ``clkbuf_8``,
``clkbuf_16``), and the stage stops if the net after the new buffer does not keep the clock
type. Every other net takes one of ``buf_4`` to ``buf_16`` as before.

How it ran
----------

In the project's own checkout at ``ccaf366``, on the machine of run 18 (15 cores), whose
build folder held run 18's files; the stamps (which hold the content of each stage's
inputs) matched up to the route patch, so the frozen level was built again from the route
antenna stage. The steps, each a command of its own, in the order of ``make signoff``:

1. ``make BACKEND_THREADS=8 gds views kit-revised build/cayambe_acq_eco/eco_start.odb``
   (ended 19:31 UTC);
2. beside it, from 19:33: ``make BACKEND_THREADS=8 eco``; ``signoff run
   signoff/cayambe_acq.toml -j 6 --record``, then ``--release`` with its own ``--out``;
   the frozen level's own checks (work folder under ``/var/cache``), the clock and SRAM
   read reports and ``make kit-timing``;
3. after the ECO build: ``make eco-changes``, then ``signoff run
   signoff/cayambe_acq_eco.toml --record``, then ``--release``, and the ECO level's clock
   and SRAM read reports and own checks.

A first try to give ``--record`` and ``--release`` in one run stopped at once (SIGNOFF
ERROR: a release compares the figures with the record, which must be written in a run of
its own).

Frozen level
------------

Stage ends (file times): route antenna 19:22, finish 19:24, GDS 19:27, views 19:29.

The route antenna stage::

    route antenna: 1 antenna cell pins keep their diffusion and no gate area
    route antenna: 35 antenna nets on the input database
    route antenna round 1: net net5628, search.snapshot.bank1.macro/clk0 met3 8247 against 5785, 1 gate loads (0.0600 um2): sky130_fd_sc_hd__clkbuf_4 antenna_buffer7834
    ...
    route antenna round 1: 35 cells new or moved, 70 nets to route again
    route antenna round 1: detailed route 443 s, 0 DRC markers, 1 antenna nets
    route antenna round 2: net net6687, backend.u_grid.macro\[1\].u_sram.macro/addr1[5] met4 9593 against 5582, 1 gate loads (0.0600 um2): sky130_fd_sc_hd__buf_4 antenna_buffer7848
    route antenna round 2: detailed route 404 s, 0 DRC markers, 0 antenna nets
    route antenna: 36 buffers added, 0 antenna nets

The nets and buffers are run 18's, but for the clock net to ``clk0`` of
``search.snapshot.bank1.macro``, which now has a ``clkbuf_4`` where run 18 had a
``buf_4`` (the same area, 7.51 um2): 20 ``buf_4``, 15 ``buf_6`` and one ``clkbuf_4``.
Finish: setup +0.347 ns at ss, hold +0.305 ns at ss and +0.050 ns at ff,
``check_antennas`` 0 nets.

Signoff's run with ``--record``::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote 16 figures, which gave ``runs/signoff.csv`` byte for byte as run 18 left
it. Then ``--release``::

    SIGNOFF PASS cayambe_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` 18/18 and every other check as in run 18: lock 3/3, design 14/14, bench
17/17, coverage 3/3, mutants 2/2, gatesim 24/24, size 2/2, equiv 6/6, rtl 7/7, structure
7/7, crossings 8/8, placement 4/4, macros 7/7, grid 7/7, routing 6/6, antenna 1/1, power
5/5, ir 2/2, drc 3/3, lvs 10/10, corners 12/12, parasitics 3/3, slack 42/42, clocks 22/22,
electrical 19/19, sdc 22/22, constrained 19/19, exceptions 3/3, goals 8/8.

- setup +0.347 ns at ss (+3.382 tt, +4.576 ff), +16.340 ns in shift; hold +0.305 / +0.113 /
  +0.050 ns at ss / tt / ff;
- register clock slew at tt 113.65 ps; acq_clk port-register skew 0.354 ns at ss (limit
  0.5);
- worst slew at ss 0.469 ns (``search.psum.bank0.macro/addr1[3]``, limit 0.75);
- power 102.49 mW (SRAMs 82.90); IR drop 0.049% (0.885 mV); 44,237 cells placed,
  400,951 um2 of cells;
- clock report at ss in mode func: acq_clk 4.145 / 4.986 / 4.500 ns (min / max / mean) over
  4,642 registers, hclk 1.681 / 1.861 / 1.790, smp_clk 1.524 / 1.574 / 1.554; SRAM read
  report: 256 read outputs, 0 over the load limit, worst half-cycle read slack +3.818 ns;
- own checks: banned cells 0 of 41,523 (limit 2%); hold buffers 1,111, 2.86% of
  standard-cell area; outline 44.75%, die 2,934.80 x 1,961.12 um; xcheck 0 of 1,796 samples
  with X or Z; scan 8 of 8 chains shift exactly their length, 5,561 flops; GDS antenna 0
  nets over the limit on li1 to met5 (14 min).

The kit timing (``make kit-timing``) on the frozen database at ss: under the installed
rules half-cycle SRAM reads +3.818, broadcast +3.061, replica to clusters +9.021, replica to
lanes +3.260, accumulators +5.735, grid read-modify-write +2.440, inputs +0.922, outputs
+0.400, all +0.347 ns; under the revised rules (wire capacitance 362 to 394 pF) all
-0.000 ns, at ``backend.saturated[0]_reg/D``, which is what the ECO level mends.

ECO level
---------

Stage ends (file times): the ECO's start database 19:31, route repair 20:55, route fix
22:13, route patch 22:22, route antenna 22:23, finish 22:25, GDS 22:27, views 22:28.

- Route repair: setup at ss on the revised kit's parasitics -0.000 ns at its start; the
  balance step took 1 balance buffer out of a port-register group and put 5 in; 151 cells
  new, resized or moved, every signal net (41,006) routed again (detailed route 2,664 s).
  Its diode repair, which reads real gates since the frozen database carries the corrected
  diode view, inserted 291 diodes and then 23 more, and left 0 antenna nets and 0 DRC
  markers.
- Route fix: setup +0.130 ns at its start; 82 cells new, resized or moved, 41,282 nets
  routed again (detailed route 2,357 s); 42 and then 3 diodes; 0 DRC markers, 0 antenna
  nets.
- Route patch: setup +0.102 ns at its start; two cells sized up for slew::

      route patch, round 1: wire7882 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_8, net at 0.7880 ns
      route patch, round 1: backend.u_peak.best_pair[24]_reg sky130_fd_sc_hd__sdfxtp_1 -> sky130_fd_sc_hd__sdfxtp_2, net at 0.6755 ns
      route patch, round 2: wire7882 sky130_fd_sc_hd__buf_8 -> sky130_fd_sc_hd__buf_12, net at 0.6826 ns
      route patch: 0 DRC markers, 0 antenna nets

- Route antenna::

      route antenna: 1 antenna cell pins keep their diffusion and no gate area
      route antenna: 0 antenna nets on the input database
      route antenna: no antenna net; the database goes on unchanged

- Finish: setup +0.092 ns at ss, hold +0.268 ns at ss and +0.048 ns at ff; 1,111 hold
  buffers.

``make eco-changes``: 398 cells added (359 of them antenna diodes, 30 signal buffers
``buf_4`` to ``buf_16``, 9 clock buffers: 7 ``clkbuf_4`` and 2 ``clkbuf_16``), 1 removed (a
port-register balance buffer), 190 resized, 81 moved; 670 changes, 1.51% of the 44,237
frozen cells. The target's comparison failed on the committed table (run 17's), as it
should; the new table was committed at ``4d9bf48``, and the target then passed.

Signoff's run with ``--record``, in a second clone of ``4d9bf48`` under ``/var/cache`` whose
``build`` links to the same build folder (no lock beside it, so ``lock`` was not
applicable), beside the ``--release`` run below::

    SIGNOFF PASS cayambe_acq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its 17 figures became the ECO rows of ``runs/signoff.csv`` (``933b536``). The ``--release``
run in this checkout at ``4d9bf48``, beside it, compared its figures with run 17's rows and
failed on them alone::

    FAIL  record       18 of 19 items passed, 0 s
            fail eco_changed_pct: 0.69737, recorded as 0.6591 (within 0.0132)
    SIGNOFF FAIL cayambe_acq_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``signoff run signoff/cayambe_acq_eco.toml -j 8 --release`` at ``933b536``, with the new
rows::

    SIGNOFF PASS cayambe_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

with ``lock`` 3/3, ``frozen`` 7/7 and ``record`` 19/19 among them.

The figures (the ``--record`` run's; the ``--release`` runs gave the same):

- setup +0.159 ns at ss (+3.236 tt, +4.486 ff), +16.335 ns in shift; hold +0.268 / +0.100 /
  +0.048 ns at ss / tt / ff;
- register clock slew at tt 118.68 ps; acq_clk port-register skew 0.299 / 0.178 / 0.118 ns
  at ss / tt / ff (limit 0.5);
- worst slew at ss 0.457 ns (``backend.u_grid.macro[3].u_sram.macro/addr0[4]``, limit 0.75);
- power 102.88 mW (SRAMs 82.90); IR drop 0.049% (0.885 mV on VGND, 0.874 mV on VPWR);
  44,634 cells placed, 402,701 um2 of cells;
- ``frozen`` 7/7: ports, pins, pin order, outline, logic and placement kept, and the table's
  82 names (1 removed, 81 moved) all match a change; ``goals`` 8/8, ``eco_changed_pct``
  0.697 (at most 5; signoff counts 39 cells added, leaving out the diodes);
- clock report at ss in mode func: acq_clk 4.296 / 5.079 / 4.608 ns (min / max / mean) over
  4,642 registers, hclk 1.713 / 1.896 / 1.825, smp_clk 1.547 / 1.604 / 1.583; SRAM read
  report: 256 read outputs, 0 over the load limit, worst half-cycle read slack +3.812 ns;
- own checks (``DB``, ``NETLIST`` and ``GDS`` of the ECO level, work folder under
  ``/var/cache``, no banned cell allowed): banned cells 0 of 41,561; hold buffers 1,111,
  2.86% of standard-cell area; outline 44.75%, die 2,934.80 x 1,961.12 um; xcheck 0 of 1,796
  samples with X or Z; scan 8 of 8 chains shift exactly their length, 5,561 flops; GDS
  antenna 0 nets over the limit on li1 to met5 (15 min).

``make -o build/cayambe_acq_eco/final.odb kit-timing BUILD=build/cayambe_acq_eco`` under
the revised rules at ss: half-cycle SRAM reads +3.812, broadcast +2.828, replica to
clusters +9.008, replica to lanes +3.248, accumulators +5.606, grid read-modify-write
+2.250, inputs +0.826, outputs +0.092, all +0.092 ns (at ``rpt_data[5]``).

The flow's own figure of setup at ss after finish, +0.092 ns, is thinner than signoff's
+0.159: the two extract the layout separately.

Figures that this run did not make
----------------------------------

CI (``.ci/run``) passed at ``ccaf366`` in 1,120 s from a fresh clone with an empty HOME and
no lock beside it, and at ``933b536`` in 1,220 s. ``runs/final.png`` is unchanged (the frozen picture is run 18's
byte for byte); ``runs/final_eco.png`` is this run's ECO layout picture. No layout was
made of the frozen level in a fresh clone, and no run repeated a stage at another thread
count.
