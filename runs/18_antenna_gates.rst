Antenna ratios on the layouts' own gates: the route antenna stage
=================================================================

A measurement of release 1.2's GDS of both levels (at ``bb9fb69``, with the cells' and
SRAMs' own layouts, made outside the project's runs) found 15 nets on each that break the
kit's antenna rules, all on met4 and the worst at a ratio of 12,706 against 5,938,
while the flow's ``check_antennas`` and signoff's ``antenna`` check passed them. Run 18 finds the cause, changes the flow
(``7b293ed``) and lays the frozen level out again with it.

Cause
-----

The kit's LEF view of ``sky130_fd_sc_hd__diode_2`` gives the cell's ``DIODE`` pin
``ANTENNAGATEAREA 0.4347`` as well as ``ANTENNADIFFAREA 0.4347``; the diode's layout has
diffusion there and no gate. ``check_antennas`` adds a pin's gate area to the gates of the
net, so every diode that ``repair_antennas`` put in lowered its net's ratio as well as
raising its limit, and a long net with one small gate passed with a few diodes. The worst
net, ``net4645``, runs 1,250 um from a ``buf_16`` to one scan input (0.1566 um2 of gate)
and carries eleven diodes: its limit on met4 is that of 3.564 + 11 x 0.4347 = 8.35 um2 of
diffusion, 5,938, and its ratio 11,815; with each diode counted as a gate as well, the
flow read about 375.

The SRAM pins do not add to it. The flow's copy of the SRAM view gives each input pin
0.06 um2 of gate; the SRAM's layout has about 0.60 um2 of gate on each input and 24 to
96 um2 of met4 side area inside the macro, and 0.55 um2 of output diffusion with up to
106 um2 of met4 side area on each read-data pin (a probe of this run: a KLayout extraction
of the kit's SRAM GDS, not committed). With 0.06 um2 the flow's figure for an SRAM input is
the stricter one.

Change (``7b293ed``)
--------------------

- ``flow/route_antenna.tcl``, a stage between the route patch and finish. It gives every
  antenna cell's pin in the database no gate area and keeps its diffusion, so that this
  stage, finish, the ECO level (which starts from the frozen final database) and signoff's
  ``check_antennas`` on the final database count only real gates. For each net that
  ``check_antennas`` then flags, it puts a buffer beside the net's gate loads within
  ``ROUTE_ANTENNA_REACH`` (50 um) of the worst pin: the smallest of ``buf_4`` to ``buf_16``
  whose input gate brings the wire within the limit less ``ANTENNA_RATIO_MARGIN`` (30%).
  It legalises, routes the changed nets again and checks again, for up to three rounds; a
  net left over the limit stops the stage. It adds no diodes: a diode raises a limit by
  about 174 and leaves the ratio.
- The route patch leaves antenna nets to that stage instead of stopping on them.
- ``make check-gds-antenna``, an own check of both levels (``signoff/scripts/
  check_gds_antenna.py``): KLayout on the GDS, gates as poly over diffusion, drivers and
  diodes as source and drain diffusion, each joined only through the layers up to the one
  judged, against the technology LEF's PWL. ``make gds-antenna-selftest`` (part of ``make
  ci``) draws three small layouts (``tests/test_gds_antenna.py``); the check fails the one
  with a bare long wire, passes the one with a diffusion on li1, and fails the one whose
  diffusion joins only through met2.

Probes on this run's route database
-----------------------------------

Before the change was committed, on run 18's ``route.odb`` (the route stage, before the
repair rounds), in a scratch build folder under ``/var/cache`` at 4 threads:

- ``check_antennas`` with the diode's gate area dropped: 45 nets. ``signoff run --only
  antenna`` on a copy of the database with the same change (a configuration outside the
  repository naming that copy): FAIL, the same 45 nets, the first
  ``net4169 on met4 at _31637_/A1 (ratio 4844.88, at most 4830.76)``; so signoff reads the
  database's views.
- The GDS check on that database's GDS: FAIL, 21 nets (2 on met3, 19 on met4), among them
  ``net4645`` (side area 1,788 um2, gate 0.1566 um2, diffusion 8.35 um2, ratio 11,419
  against 5,938) and ``net4619`` (11,249 against 5,938). The 24 other nets of the 45 are
  SRAM inputs, which the GDS check finds within the limit with the SRAM's own gates.
- The stage on that database: 45 buffers in round 1, which left one net (an SRAM address
  input rerouted longer), and one more in round 2; 0 antenna nets and 0 DRC markers after
  both. Finish on the result: setup +0.378 ns at ss, hold +0.072 ns at ff (the route
  database as the route repair reads it: +0.379 and +0.073); its 61 electrical misses, which
  the repair rounds mend, became 58: 57 of them, and the input of the buffer on ``net3164``.

How it ran
----------

``make signoff SIGNOFF_RECORD=--record`` in the project's own checkout at ``7b293ed``, on a
new machine of 15 cores, from synthesis, with the flow's pinned thread counts. The build
folder was new. The make of the stages up to the route patch (``make cts``, then ``make route_patch``)
started at 12:47 (UTC) on ``bb9fb69`` with the route patch's change in the work tree, whose
content is that of ``7b293ed`` (the stamps hold the content of each stage's inputs), and
``make signoff SIGNOFF_RECORD=--record`` followed it at 16:29, after ``7b293ed`` was
committed; it found every stage up to the route patch built.

Frozen level
------------

Stage ends (file times): clock trees 13:09, route 14:23, route repair 15:27, route fix 16:27,
route patch 16:29, route antenna 16:53, finish 16:54, GDS 16:56, views 16:59. The stages up
to the route patch gave run 17's figures again: the route patch found nothing to mend at
setup +0.358 ns, with hold +0.051 ns at ff and 1,111 hold buffers.

The route antenna stage::

    route antenna: 1 antenna cell pins keep their diffusion and no gate area
    route antenna: 35 antenna nets on the input database
    route antenna round 1: net net4645, backend.peak_rd_addr\[0\]_reg/SCD met4 11815 against 5938, 1 gate loads (0.1566 um2): sky130_fd_sc_hd__buf_6 antenna_buffer7822
    route antenna round 1: net net4619, host.mirror_source\[7\]_reg/SCD met4 11269 against 5938, 1 gate loads (0.1566 um2): sky130_fd_sc_hd__buf_6 antenna_buffer7821
    route antenna round 1: net net4650, output4624/A met4 8970 against 5938, 1 gate loads (0.1965 um2): sky130_fd_sc_hd__buf_6 antenna_buffer7823
    ...
    route antenna round 1: detailed route 429 s, 0 DRC markers, 1 antenna nets
    route antenna round 2: net net6687, backend.u_grid.macro\[1\].u_sram.macro/addr1[5] met4 9593 against 5582, 1 gate loads (0.0600 um2): sky130_fd_sc_hd__buf_4 antenna_buffer7848
    route antenna round 2: detailed route 360 s, 0 DRC markers, 0 antenna nets
    route antenna: 36 buffers added, 0 antenna nets

Of round 1's 35 nets, 16 end on SRAM inputs (address, data and one clock pin) and 19 on
cells' inputs (6 scan inputs and 2 output-port buffers among them); round 2's net, which
round 1's route made longer, is one more SRAM address input. Every net had one gate load. 21 buffers are ``buf_4`` and
15 ``buf_6``. One ``buf_4`` (``antenna_buffer7834``) stands on a clock net, between the
SRAM clock buffer ``clkbuf_sram5636`` and ``clk0`` of ``search.snapshot.bank1.macro``.

Finish: setup +0.347 ns at ss (route patch +0.358), hold +0.305 ns at ss and +0.050 ns at
ff, ``check_antennas`` 0 nets.

The GDS check (``make check-gds-antenna``):

- on this run's final GDS: PASS, 0 nets over the limit on li1 to met5 (11 min);
- on the GDS of the route patch's database, streamed in a scratch folder (the frozen layout
  as release 1.2 has it, since finish changes nothing and the stages before it are run
  17's again): FAIL, 19 nets, 2 on met3 and 17 on met4; the worst ``net4645`` (side area
  1,850 um2, gate 0.1566 um2, diffusion 8.35 um2, ratio 11,815 against 5,938), then
  ``net4619`` (11,269) and ``net4650`` (8,970 against 5,938). The 12 nets that the report
  on the release names are among the 19, with ratios within 1% of these.

Signoff's run (``--record``) on the frozen level::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock 3/3, design 14/14, bench 17/17, coverage 3/3, mutants 2/2, gatesim
24/24, size 2/2, equiv 6/6, rtl 7/7, structure 7/7, crossings 8/8, placement 4/4, macros
7/7, grid 7/7, routing 6/6, antenna 1/1 (on the database's corrected diode view), power
5/5, ir 2/2, drc 3/3, lvs 10/10, corners 12/12, parasitics 3/3, slack 42/42, clocks 22/22,
electrical 19/19, sdc 22/22, constrained 19/19, exceptions 3/3, goals 8/8. ``record``
wrote 16 figures to ``runs/signoff.csv`` (its frozen rows; the ECO rows stay run 17's). No
``--release`` run was made.

- setup +0.347 ns at ss (+3.382 tt, +4.576 ff), +16.340 ns in shift; hold +0.305 / +0.113 /
  +0.050 ns at ss / tt / ff;
- register clock slew at tt 113.65 ps; acq_clk port-register skew 0.354 / 0.181 / 0.119 ns
  at ss / tt / ff (limit 0.5);
- worst slew at ss 0.469 ns (``search.psum.bank0.macro/addr1[3]``, limit 0.75);
- power 102.49 mW (SRAMs 82.90); IR drop 0.049%; 44,237 cells placed, 400,951 um2 of cells;
- own checks (run beside the ECO build with their work folder under ``/var/cache``): banned
  cells 0 of 41,523; hold buffers 1,111, 2.86% of standard-cell area; outline 44.75% at the
  start, die 2,934.80 x 1,961.12 um; xcheck 0 of 1,796 samples with X or Z; scan 8 of 8
  chains shift exactly their length, 5,561 flops; GDS antenna 0 nets on 6 layers.

ECO level
---------

``make eco`` started at 17:00 on the new frozen database, beside the frozen level's signoff
run. Its route repair round routed every signal net again (41,006 nets, detailed route
2,462 s); its diode repair, which now reads real gates because the frozen database carries
the corrected diode view, then found 86 nets. The run was stopped in that round at
18:01, in the detailed route after that diode repair, before the route fix, the route patch and the route antenna stage, so that the
frozen level's records could be committed. The ECO level is not built or signed off at
``7b293ed``; its ``[frozen]`` table is still run 17's.

Figures that this run did not make
----------------------------------

``make kit-timing`` (path groups under both kits' rules) was not run, nor a ``--release``
run on either level. The clock and SRAM read reports of the frozen level were run by hand
after its signoff run, since the make target had not reached them when it was stopped: at
ss in mode func, acq_clk 4.145 / 4.986 / 4.500 ns (min / max / mean) over 4,642 registers,
hclk 1.681 / 1.861 / 1.790, smp_clk 1.524 / 1.574 / 1.554; 256 SRAM read outputs, 0 over
the load limit, worst half-cycle read slack +3.818 ns. ``runs/final.png`` is this run's
frozen layout picture, from ``flow/stream_gds.py``; ``runs/final_eco.png`` stays run 17's.
