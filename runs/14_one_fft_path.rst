Release 1.1: one FFT path and one squaring pipeline at 16 lanes
===============================================================

Release 1.0 carried the 32-lane structure at LANES = 16, with two FFT paths and two
squaring pipelines that were each busy half of every block. Commit ``9fe66c9`` keeps
LANES/16 of each, so one of each at 16 lanes. The one path reads lanes 0 to 7 from P0
and 8 to 15 from P1 in the 256 cycles between ``blk_valid`` pulses, the grid wrapper
selects each macro by the lane's group, and each lane group keeps its saturating adder
beside its macros' read data (Cayambe-ACQ specification, sections FFT and energy units
and Block schedule at 16 lanes).

Run 14a: synthesis and trial through global route
-------------------------------------------------

The locked bench passed all twelve runs on the RTL (``signoff run --only
design,bench,coverage,mutants``, 17 of 17 bench items, coverage 3 of 3, mutants 2 of 2).
The workload run printed ``FIGURE satellite_cycles 8196`` against 8,193 in release 1.0.
The sequencer's ``blk_valid`` of each job's last block still comes every 8,193 cycles,
but the path now runs without an idle frame inside a pass, so a block's read waits for
phase 13 of the path's 16-cycle frame. The first job of the run starts on a stopped path
with no wait, the next ones wait 15, 14, 13 cycles and so on, and the run's five reports
came 8,208, 8,192, 8,192 and 8,192 cycles apart. The mean of those four gaps is 8,196;
over 16 satellites it returns to 8,193. Normalised to 32 lanes that is 4,098 cycles,
inside the goal of 4,200. At LANES = 32 (the default changed in a scratch copy of the
RTL, the bench unchanged) the edges and workload runs passed, with
``FIGURE satellite_cycles 4100``.

``tests/psum_word_order.py`` builds the bench twice: on the RTL the workload run passes,
and with the FFT's block bundle held back 40 cycles the per-word assertion fails
(``word_order failed in cayambe_acq_tb.dut.search.psum.order[1].word_order at
4008254.0 ns``). With no delay the script reports FAIL, since nothing fired.

.. list-table:: Synthesis (``flow/synth.tcl``, the flow's mapping)
   :header-rows: 1

   * - figure
     - release 1.0 (16 lanes)
     - 1.1, 16 lanes
     - 1.1, 32 lanes
   * - standard cells
     - 47,725
     - 36,074
     - 58,093
   * - standard-cell area (um2)
     - 344,839
     - 275,632
     - 419,151
   * - starting utilisation in the frozen core
     - 45.97%
     - 44.75%
     -

The count is 24% under release 1.0 and a little under the 37,000 to 39,000 that the
plan expected, inside the project's goal of 40,000.

The placement (``runs/place.png``) was read before the clock tree. The logic forms one
cluster from the channel's west end to under G0, with no gap inside it. The FFT path's
cells lie under P0 and G0 in the upper half of the channel (x 1,170 to 1,710 um, y 970 to
1,110 um for the middle 80%), the energy pipeline under G0 (x 1,950 to 2,100 um), and the
psum read capture flops at the macros' faces. The lower half of the channel east of P1,
where release 1.0's second path stood, is now empty, so the group-1 grid read data and
P1's read data cross about 500 um of the channel to reach the one path and the adders.
The lanes did not shift east into the freed area. Release 1.0 kept no global-route
figure for the broadcast and replica groups, so whether they gained is read at
sign-off, in run 14b.

.. list-table:: Trial at ``894a33b``, stage by stage, ss setup and ff hold (ns)
   :header-rows: 1

   * - stage
     - release 1.0 (run 13)
     - 1.1 (run 14a)
   * - placed cells, with taps and port buffers
     - 49,124
     - 37,507
   * - wire length at placement (global route estimate, um)
     - 2,646,819
     - 2,297,334
   * - clock tree: setup / hold ff / hold buffers
     - +0.167 / +0.146 / 748
     - +0.063 / +0.147 / 838
   * - first global route: setup WNS / TNS
     - -3.653 / -297.9
     - -3.319 / -315.6
   * - after repair, second global route: setup WNS / TNS
     - -0.505 / -4.804
     - -0.085 / -0.085
   * - same: hold ss / ff
     - +0.503 / +0.097
     - +0.430 / +0.115
   * - same: hold buffers / wire length (um)
     - 965 / 2,915,305
     - 1,017 / 2,551,951

Global routing had no overflow on any layer. The one setup miss after the second global
route is ``capture.system_time[35]_reg/D`` (-0.085 ns), outside the changed logic; the
route repair and route fix rounds after detailed routing work on extracted parasitics.

.. list-table:: Path groups after the second global route, run 14a (ns)
   :header-rows: 1

   * - path group
     - ss setup
     - ff hold
   * - SRAM half-cycle reads
     - +3.489
     - +6.669
   * - snapshot broadcast to the lanes
     - +1.794
     - +0.150
   * - replica to the clusters
     - +9.467
     - +0.160
   * - replica copies to the lanes
     - +2.488
     - +0.591
   * - lane accumulator loop
     - +4.859
     - +0.310
   * - grid read-modify-write (grid read data to the energy write register)
     - +0.638
     - +0.698
   * - from input ports
     - +0.627
     - +0.144
   * - to output ports
     - +1.260
     - +0.363
   * - whole design
     - -0.085
     - +0.115

The grid read-modify-write group, release 1.0's worst path at sign-off (+0.328 ns at ss),
has +0.638 ns at this stage; its routed and extracted figure on both levels is in run 14b.

Mutants
-------

The mutants check passed (``signoff run --only design,bench,coverage,mutants`` at
``9fe66c9``, and again in CI at ``35e8b80``) with five survivors against release 1.0's six:

- ``rtl/acq_fft.sv``: the ``pending`` branch on ``blk_valid`` stuck at 0 survived in
  release 1.0, where every block found the path idle and never waited. It is now caught by
  ``test=saturate``, since back-to-back blocks wait in ``pending`` for the path.
- ``rtl/acq_fft.sv``: ``read_valid`` never reset still survives. It is loaded from
  ``reading`` on every clock, and ``reading`` is reset, so the register is clear from the
  first clock edge inside the reset. The interface holds every reset low for at least
  8 smp_clk cycles with all clocks running (Cayambe-ACQ interface, section Resets), so
  the mutant is equivalent under that rule.
- ``rtl/acq_grid.sv``: new, ``energy_rd_grid == GRID`` stuck at 1 for G1. It adds port-1
  reads of G1 while the energy unit works on grid B. When the peak search reads G1 in the
  same cycle it keeps the address, and the data of the extra reads is never used, so the
  mutant changes only the macro's read power, which the bench cannot see at the ports.
- ``search.code.head_valid`` stuck at 1, ``capture.started_sync.stage`` and
  ``capture.started_seen`` never reset: as in release 1.0, outside the changed logic.

Release 1.0's survivor in the second squaring pipeline (``tree1``) went with that
pipeline.

Outline checks
--------------

The floorplan check (CI, ``make place``) and the outline check (``make check-outline``,
part of ``make signoff``) now hold die and core to the ``884cb0a`` freeze in database
units and print the utilisation. Each was run once on a copy of run 13's placed database
whose die was made one site (0.46 um) wider on the east side:

::

    FAIL die 2935.26 x 1961.12 um at 0.00, 0.00 is not the frozen 2934.80 x 1961.12 um at 0.00, 0.00
    CHECK outline FAIL utilisation 45.97%, die 2935.26 x 1961.12 um, aspect 1.4967; die 2935.260 x 1961.120 um is not the frozen 2934.800 x 1961.120 um

On the right die both pass, with 45.97% for release 1.0's synthesis and 44.75% for
release 1.1's. The checks as they stood in release 1.0 failed the 1.1 synthesis
(``utilisation off 46.0% by more than 1.0 point``).

Review findings of release 1.0
------------------------------

Commit ``6ee6e30`` puts the steps that the three post-route rounds share (opening the
database with its parasitics, filler removal, legalisation with the unchanged cells
locked, unrouting, filling and the detailed route) in ``flow/route_round.tcl``. The three
rounds ran again from run 13's ``route.odb`` at the pinned 8 threads, with the new
scripts, and gave the same databases:

::

    4eceb83b0b65ae9a12aa1597d9898dcd  route_repair.odb   (run 13: 4eceb83b...)
    1a5def34288f448b96e7d59c16a5b2c3  route_fix.odb      (run 13: 1a5def34...)
    1a5def34288f448b96e7d59c16a5b2c3  route_patch.odb    (run 13: 1a5def34...)

Their logs matched run 13's line for line apart from run times. A route patch that finds no
slow net now copies its input with a fresh time, and a second ``make route_patch`` ran
nothing. The views' read-back reads each mode's SDC in an ss session and an ff session,
each with its corner's Liberty and SPEF. On run 13's views both passed; an ff SPEF cut at
half its length failed with a syntax error, and one cut at an ``*END`` line failed on its
count of drivers without parasitics (836 at ss, 27,526 at ff).

Run 14b: both levels from the trial's clock tree
------------------------------------------------

Run 14b built the frozen level at ``894a33b`` in a clone beside the locked files, with the
trial's stages up to the clock tree copied in (their stamps matched, so none ran again), and
the same steps as ``make signoff``. Routing, route repair and route fix ran at the pinned 8
threads (44, 26 and 34 minutes). The route patch then stopped:

::

    Error: route_patch.tcl, 79 route patch: clock net of clkbuf_sram5620/X at 0.77 ns

``clkbuf_sram5620`` is the SRAM clock buffer of G2's far clock pin, which sits in the
channel beside its leaf and drives a buffer at the pin 600 um away, up the gap between G0
and G2. The router had laid that net along 1,009 um of met1, 480 um of met2 and 190 um of
met3, where release 1.0's same net ran 229 um on met3 and 388 um on met4. It was already
0.745 ns after the first detailed route, and the route fix twins only clock nets with more
than one load. Commit ``bc2c85b`` lets the patch put a clock buffer halfway along such a
net. The patch then also sized up or buffered three signal drivers over its tightened
limit of 0.675 ns, and routed with 0 DRC markers and 0 antenna nets.

The frozen level's signoff run (``signoff run``, 6 threads, beside the ECO build) passed 28
checks and failed two:

::

    FAIL  clocks       20 of 22 items passed, 323 s
            fail slew/func/tt_025C_1v80: 151.87 ps (at most 150), search.wipeoff.sector_held[19]_reg/CLK; 6 of 5557 pins over
    FAIL  record       13 of 18 items passed, 0 s
    SIGNOFF FAIL cayambe_acq (not signed off): 28 passed; failed: clocks, record; ...

``record`` compares with release 1.0's ``runs/signoff.csv`` (cells, setup slack, endpoints,
wire length) and is renewed by ``--record``. The clock slew miss was at the two leaf
buffers of the wipe-off phase clock, which the tree had left at the top of the gap between
S0 and P0, 400 um from their 7 and 10 registers (0.242 and 0.230 ns at ss, against the
tree's own target of 0.22). Commit ``0656373`` lets the patch move such a leaf, one that
drives only flip-flops, to the middle of its flip-flops; on this database it moved just
those two. The ECO level was stopped at its first round, since its starting database
changed.

With the two leaves moved, the finish stage read hold at ff of -0.013 ns (TNS -0.026) into
``search.wipeoff.sector_held[19]_reg`` and ``sector_held[3]_reg``: each leaf's input wire
grew by the 400 um its output lost, and the registers' clock came about 0.03 ns later.
Commit ``2b28ab2`` lets the patch first put a ``dlygate4sd1_1`` in front of each data pin of
a moved leaf's registers that has under 0.1 ns of hold at ff, where its setup at ss has at
least 1 ns. Five scan-data pins got one (hold +0.035 to +0.046 ns, setup over 10.8 ns).
The finish stage then read setup +0.783 ns at ss and hold +0.018 ns at ff, the worst hold
path again ``search.group0.out_t_q[10]_reg`` as before the move, and the slowest flip-flop
clock pin at ss was 0.215 ns (``search.wipeoff.sector[21]_reg``).

Every other check passed, ``drc`` and ``lvs`` among them, with ``gatesim`` 24 of 24 on the
synthesised and the final netlists. Setup at ss was +0.785 ns and hold at ff +0.018 ns;
the worst hold paths end at wipe-off sector registers (+0.018 to +0.045 ns at ff).

Run 14c: both levels with the mended route patch
------------------------------------------------

Run 14c ran the same steps on the same route fix database with the route patch of
``2b28ab2`` (the rest of the flow as at ``894a33b``; ``6ee6e30`` had shown the shared round
steps give the same databases), with ``--record`` on both signoff runs. The ECO's
``[frozen]`` table was regenerated between the ECO build and its sign-off, and
``runs/signoff.csv`` is the one that the two runs wrote.

Frozen level, signoff's last line::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed with ``lock`` judged, and every own check passed (banned cells 0 of
41,460, hold buffers 1,029 with 2.64% of the standard-cell area, outline 44.75% in the
frozen die, X-check, scan shift through 8 chains and 5,557 flops). The half-cycle SRAM
reads had +3.229 ns, with no read output over its load limit.

The ECO level, built on that frozen database under the revised kit, failed one check::

    FAIL  electrical   17 of 19 items passed, 124 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst sram_input_buffer7700/A 0.8485 ns (at most 0.75), ANTENNA_1181/DIODE 0.8485 ns (at most 0.75)
    SIGNOFF FAIL cayambe_acq_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The net runs 700 um west along y = 1,458 um, over G0, from ``wire5032`` (a ``buf_16`` at
the east edge of G0) to the input buffer of a G0 pin at its west edge. After the ECO's
route fix it was between the patch's tightened limit (0.675 ns) and the limit, and the
route patch, finding ``wire5032`` at its largest size, put a ``buf_8`` beside it for all
its loads. The weaker driver took the unchanged wire to 0.849 ns. This is a fault in the
patch's rule, which release 1.0 never exercised on a long net. The fix is to let the patch
buffer a net only where that helps: a driver at its largest size keeps its net while the
net is under the limit itself, and a net over the limit gets its buffer halfway along,
not beside the driver. It was not made in this run, since it changes the frozen level's
patch too (three nets there were buffered by the same rule and passed), and both levels
would have to be built again.

Every other check of the ECO level passed, ``lock`` and ``frozen`` (7 of 7) among them.
Every own check passed with no banned cell allowed (banned cells 0 of 41,514, hold buffers
1,033 with 2.64%, outline, X-check, scan shift). ``make eco-changes`` counts 357 changes,
0.81% of the 44,071 frozen cells (141 added, 87 of them antenna diodes, 152 resized, 64
moved, none removed); signoff's own share is 0.611%. The half-cycle SRAM reads had
+3.287 ns.

.. list-table:: Release 1.1 (run 14c) against release 1.0 (run 13), signoff's figures unless noted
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
     - 44,212
   * - standard-cell area (um2)
     - 482,284
     - 399,574
     - 483,329
     - 400,826
   * - power, total / without the SRAMs (mW)
     - 101.86 / 18.96
     - 101.89 / 18.99
     - 102.14 / 19.23
     - 102.48 / 19.58
   * - setup at ss, func / shift (ns)
     - +0.328 / +15.802
     - +0.783 / +15.751
     - +0.154 / +15.789
     - +0.183 / +15.809
   * - hold at ff, both modes (ns)
     - +0.071
     - +0.018
     - +0.042
     - +0.063
   * - grid read-modify-write at ss (ns, ``make kit-timing`` groups)
     - +0.328
     - +1.982
     - +0.268
     - +1.820
   * - wire length (um)
     - 2,203,235
     - 1,960,784
     - 2,202,995
     - 1,965,249
   * - hold buffers, share of standard-cell area (own check)
     - 982, 2.09%
     - 1,029, 2.64%
     - 992, 2.11%
     - 1,033, 2.64%
   * - acq_clk insertion, mean at ss (ns, clock report)
     - 4.594
     - 4.377
     - 4.686
     - 4.475
   * - acq_clk port-register skew at ss (ns, limit 0.5)
     - 0.348
     - 0.439
     - 0.328
     - 0.315
   * - run time
     - 4 h 16 min, whole run
     - route 44, route repair 26, route fix 34 min
     - 
     - about 75 min to views

The whole power did not move. The SRAMs take 82.9 mW of it, and the second path and
pipeline of release 1.0 were clock-gated in the half of each block in which they were
idle, so the one path now switches as much as the two did. The grid read-modify-write
path gained 1.65 ns at the frozen level, with the energy pipeline placed under G0 (run
14a's placement), and the design's worst path is now elsewhere (the peak search's ``pair1`` registers,
+0.783 ns). Hold at ff on the frozen level (+0.018 ns, into
``search.group0.out_t_q[10]_reg``) is thinner than release 1.0's; the ECO's repair round
raised it to +0.063 ns. Run 14c is not a clean-checkout run, so its times are per stage.

Not done in run 14: the run of record, ``signoff run --release`` on either level, and the
views' read-back at ff (the clone predates ``6ee6e30``).

Probe: clock nets on met1 and met2
----------------------------------

The route stages give clock nets met3 and met4 (``set_routing_layers -clock``) and signal
nets met1 to met4, yet run 14 found clock nets on met1 and met2. Four probes were run on run
14c's clock-tree database (``cts.odb``) and routed database (``route.odb``), outside the
flow, reading the global router's guides (``write_guides``) and the wires per layer. The
probes are in ``runs/probes``: ``clock_layers.py`` on the routed database, and the targets
``grt-twice`` and ``grt-antenna`` of ``runs/probes/probe.mk`` on the clock-tree database.

- On the routed database, the clock nets that drive flip-flop, clock-gate or SRAM clock
  pins carry 68,800 um on met1 and met2 and 6,800 um on met3 and met4; the other clock
  nets, which drive only clock buffers, carry 8,400 um on met1 and met2 and 53,700 um on
  met3 and met4. OpenROAD's global router applies the clock layer range to the second kind
  only (``GlobalRouter::isNonLeafClock``: a clock net with a register clock pin among its
  pins is routed on the signal layers). For the first kind, met1 and met2 are the
  router's rule, not a fault of the flow.
- ``net5612``, from ``clkbuf_sram5620`` to the clock buffer at G2's far clock pin, drives
  one clock buffer and so is of the second kind. The first ``global_route`` of the route
  stage laid its guides on met3 (1,318 um) and met4 (531 um). The stage's second
  ``global_route``, after the repair, laid them on met1 (1,076 um) and met2 (524 um).
- Two ``global_route`` calls in one session on the clock-tree database, with nothing
  changed between them (with and without a parasitics estimate between), gave the same
  change for ``net5612``: met3 1,318 and met4 531 um after the first, met1 987 and met2
  483 um after the second. Other nets of the second kind moved the other way
  (``clknet_3_3_0_acq_clk_regs``: 787 um of met1 after the first, 104 um after the
  second).
- The antenna repair's reroute of the nets that gained diodes moved
  ``clknet_leaf_0_acq_clk`` (three diodes) from met3 and met4 to met1 (559 um) and met2
  (545 um).

So the cause is in the global router: a second ``global_route`` in one session, and the
antenna repair's reroute, do not keep the clock layer range for every clock net that
drives only clock buffers. The flow was not changed for release 1.1: the route stage's
two global routes and its antenna repair stay as they are, and the route patch mends a
clock net that breaks a slew limit.

Run 14d: both levels with the halfway rule of the route patch
-------------------------------------------------------------

Commit ``681a7ce`` changed the route patch's rule for a driver at its largest size: it keeps
a net that is within the slew limit, and a net over the limit gets a ``buf_8`` halfway
along it for the loads beyond that point, on a row-first path or, where that point falls
inside a macro, a column-first one; the patch stops if both fall inside macros. Slews are
read to four digits (run 14c read ``0.75`` for a pin at 0.7511 ns). Before the run, the
patch was tried on run 14c's route fix databases of both levels, outside the flow: on the
frozen one the first try stopped with the halfway point of ``wire7158`` inside G0, which
led to the column-first path; on the ECO one it kept ``wire5032`` (0.689 ns).

Run 14d ran in the same clone at ``681a7ce``, with the route stage and all before it kept
(their stamps matched). The route repair and route fix stages ran again under the shared
round steps of ``6ee6e30`` and gave databases with the same MD5 as run 14c's, as they had
on run 13. The frozen route patch did what run 14c's did for the clock net and the two
clock leaves, and for the three slow signal nets:

::

    route patch, round 1: wire4891 sky130_fd_sc_hd__buf_12 -> sky130_fd_sc_hd__buf_16, net at 0.9046 ns
    route patch: halfway along the net of wire7158/X, at 1967.682 1336.482, is inside backend.u_grid.macro\[0\].u_sram.macro
    route patch, round 1: wire7158 at its largest size, net at 0.8259 ns, 2 far loads buffered halfway by patch_buffer7764 at 2197.356 1566.156
    route patch: halfway along the net of wire7139/X, at 1989.365 1312.769, is inside backend.u_grid.macro\[0\].u_sram.macro
    route patch, round 1: wire7139 at its largest size, net at 0.7511 ns, 1 far loads buffered halfway by patch_buffer7765 at 2178.956 1502.36
    route patch, round 2: wire4891 at its largest size, net at 0.8504 ns, 3 far loads buffered halfway by patch_buffer7766 at 2185.325 1397.84

The three nets run from the channel under G0 up the gap between G0 and G2 to registers
above G0; their new buffers sit in that gap. The patched database has the same MD5 as the
one from the try on run 14c's route fix database, where the six nets, extracted after the
patch, read 0.12 to 0.23 ns at ss.

Frozen level, signoff's last line::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.759 ns and hold at ff +0.018 ns; every own check passed (banned cells 0 of
41,460, hold buffers 1,029 with 2.64%, outline 44.75%, X-check, scan shift through 8 chains
and 5,557 flops); port skew 0.439 ns and half-cycle SRAM reads +3.229 ns; the grid
read-modify-write group +1.985 ns (``make kit-timing`` groups).

On the ECO level the route patch kept ``wire5032`` (0.689 ns), put a clock buffer halfway
along the net of ``clkbuf_twin_7`` (0.754 ns, seven loads; the row-first point lay inside
P0) and sized ``wire7805`` up. ``electrical`` passed, and signoff failed one check::

    FAIL  slack        41 of 42 items passed, 92 s
            fail setup/func/ss_100C_1v60: -0.023467 ns (at least 0), backend.u_grid.peak_grid_q[1]_reg/Q to backend.u_peak.pair1[15]_reg/D; 1 of 12703 endpoints miss, by 0.02347 ns in all
    SIGNOFF FAIL cayambe_acq_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The stage reports of the ECO level show where it came from: setup at ss was +0.439 ns on
the starting database under the revised rules, +0.354 ns after the route repair round and
-0.023 ns after the route fix round, which repairs slew, load and hold and then routes
every signal net again with no setup repair after it. The path ends through a ``buf_2``
and a ``buf_6`` that the round's slew repair put in (``wire7801``, ``wire7807``). Run 14c's
ECO level had +0.183 ns on the same endpoint; the changed frozen patch gave the ECO a
different start, and its rounds a different route. Every own check of the ECO level
passed; ``make eco-changes`` counted 365 changes, 0.83%.

The fix is in the route patch, which judges the routed wires: below
``ROUTE_PATCH_SETUP_MARGIN`` (0.05 ns) at ss it lets ``repair_timing -setup`` size up cells
on the failing paths, with no buffer added or removed, no gate cloned, and a stop if setup
or hold is still negative (``6126010``). Tried outside the flow on run 14d's ECO route fix
database, it sized ``place4406`` from ``buf_4`` to ``buf_6``; after the patch's reroute and
an extraction under the revised rules the endpoint had +0.076 ns, hold at ff +0.060 ns,
and no slew or load miss. The frozen level, at +0.759 ns, is left alone by the new step.

Run 14e: both levels with the setup sizing of the route patch
-------------------------------------------------------------

Run 14e ran the same steps in the same clone at ``6126010``. The frozen route patch ran
again, found setup at +0.759 ns, and wrote a database with the same MD5 as run 14d's, so
the ECO level's starting database and its route repair and route fix stages were kept.
The ECO route patch did what run 14d's did and then::

    route patch, setup: place4406 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_6
    route patch: setup -0.023 ns at ss before, 0.153 ns after 1 cells sized up

The ECO's ``[frozen]`` table was regenerated between the ECO build and its sign-off, and it
and ``runs/signoff.csv`` are committed as the two runs wrote them. Signoff's last lines::

    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cayambe_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both levels had ``lock`` judged, the ECO level ``frozen`` too, and every own check passed
on both (ECO: banned cells 0 of 41,510 with none allowed, hold buffers 1,033 with 2.64%,
outline 44.75%, X-check, scan shift through 8 chains and 5,557 flops). ``make
eco-changes`` counts 366 changes, 0.83% of the 44,071 frozen cells (146 added, 96 of them
antenna diodes, 155 resized, 65 moved, none removed); signoff's own share is 0.611%. The
ECO level's setup at ss is +0.076 ns into ``backend.u_peak.pair1[15]_reg``, the same in
``make kit-timing``'s groups; its grid read-modify-write group has +1.762 ns, and its
half-cycle SRAM reads +3.304 ns. The views of both levels were read back at ss and at ff
(``views_read.txt``: no problems).

.. list-table:: Release 1.1 (run 14e) against release 1.0 (run 13), signoff's figures unless noted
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
   * - run time
     - 4 h 16 min, whole run
     - route patch to views 13 min, signoff run 20 min (run 14e in all: 59 min)
     - 
     - route patch to views, beside the frozen signoff run, under 20 min; signoff run 20 min

The ECO level's setup at ss (+0.076 ns) is thinner than release 1.0's (+0.154 ns); the
patch sizes only below +0.05 ns. Run 14e is not a clean-checkout run: the stages up to the
clock tree came from the trial, and the route to the route fix from runs 14c and 14d with
the same contents. The run of record, from a clean checkout at ``1eaf48f`` with
``signoff run --release`` on both levels, is run 15 (15_release_signoff.rst); it gave the
same databases.
