Layout of the reset-flag change: clock leaves mended in the clock tree stage
============================================================================

Run 17 lays out the RTL of ``0f81988`` (the reset-flag change of run 16) again, with the
clock tree stage of ``2c9c958``. Run 16 (runs/16_reset_flag_layout.rst) had found clock
leaves of the new placement that drive registers hundreds of microns apart, and had tried to
mend them after routing in the route patch, which left DRC markers. From ``2c9c958`` the
clock tree stage mends them before routing (``flow/clock_leaves.tcl``):

- after the tree builder, and again after the split of slow register clocks, each clock
  buffer whose flip-flop clock pins span more than ``CTS_LEAF_SPAN`` (250 um, half perimeter
  of their box) is split at the widest gap along the wider side; the far half goes to a clock
  buffer of the same tree root and depth within half the span of its middle, or else to a
  twin of the leaf that is fed from the leaf's own input. The registers keep their clock root
  and the number of buffers above them;
- each leaf that gave registers away, each twin, and each leaf farther than half the span
  from the middle of its registers moves to that middle, with the tree's dummy loads on its
  net, where its net has no other loads;
- the clock balance that follows sees the result.

Two faults of the route patch's leaf search, which the clock tree stage now shares, were
mended in the same commit: a tree driven from a port was given an empty root, so that
leaves of two clock ports would have counted as one tree; and the enable flip-flops
(``sedfxtp``) were not counted as registers.

How it ran
----------

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone at ``2c9c958``, on a machine of 15
cores with the flow's pinned thread counts. The build folder was seeded with run 16's kit
copies and its files from synthesis to placement; the stamps hold the content of each
stage's inputs, and none of those inputs differs between ``0f81988`` and ``2c9c958``, so
make began at the clock tree stage. The run started at 17:30 (UTC).

Two commits were made into the clone during the run, neither of which any stage reads:
``8834b10`` took the clock slew row and the route patch row out of ``signoff/pending`` once
the frozen level's signoff run had shown that nothing failed under them, and ``9b8b8c0``
brought the ``[frozen]`` table that ``flow/eco_changes.py`` wrote from this run's ECO
database, before the ECO level's signoff run began.

Frozen level
------------

Stage ends (file times): clock trees 17:37, route 18:28, route repair 19:03, route fix 19:39,
route patch 19:40, finish 19:41, GDS 19:42, views 19:43.

The clock tree stage's log::

    spread clock leaves after the builder, round 1: 13 leaves with registers more than 250 um apart
    spread clock leaves after the builder: leaf clkbuf_leaf_7_backend.u_energy.gated_clk, registers 490.9 um apart: 2 of 5 go to clkbuf_leaf_8_backend.u_energy.gated_clk, the leaf moves to the rest
    spread clock leaves after the builder: leaf clkbuf_leaf_14_backend.u_energy.gated_clk, registers 532.2 um apart: 2 of 11 go to clkbuf_leaf_13_backend.u_energy.gated_clk, the leaf moves to the rest
    spread clock leaves after the builder: leaf clkbuf_leaf_19_backend.u_energy.gated_clk, registers 995.2 um apart: 1 of 10 go to clkbuf_leaf_17_backend.u_energy.gated_clk, the leaf moves to the rest
    spread clock leaves after the builder: leaf clkbuf_4_0__f_search.wipeoff.phase_clk, registers 516.5 um apart: 4 of 5 go to clkbuf_leaf_twin_0, the leaf moves to the rest
    spread clock leaves after the builder, round 2: 0 leaves with registers more than 250 um apart
    spread clock leaves after the builder: leaf clkbuf_4_2__f_search.wipeoff.phase_clk, 644.3 um from the middle of its 9 registers, moves there
    spread clock leaves after the builder: leaf clkbuf_3_4_0_acq_clk_regs, 483.0 um from the middle of its 1 registers, stays: its net has other loads
    spread clock leaves after the split, round 1: 0 leaves with registers more than 250 um apart

In all, 13 leaves were split (11 handed their far registers to a neighbour, two made the
twins ``clkbuf_leaf_twin_0`` and ``_1``), and 9 far leaves moved to their registers. One
register hangs off a tree buffer of the register tree 483 um from it and stays there; its
clock pin is within the limits below. Against run 16's clock tree stage on the same
placement: acq_clk's latest register arrival at ss 4.598 ns (was 4.978), port skew 0.149 ns
at ss (was 0.190), slowest register clock edge 0.208 ns at ss (was 0.212).

.. list-table:: Run 17, stage reports at ss (setup) and ff (hold)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - hold buffers
   * - clock trees
     - -0.014
     - +0.147
     - 921
   * - route (extracted, as read by the route repair)
     - +0.379
     - +0.073
     - 1,106
   * - route repair
     - +0.378
     - +0.065
     - 1,106
   * - finish
     - +0.358
     - +0.051
     - 1,111

The route patch found nothing to mend::

    route patch: no net to patch above 0.675 ns and setup 0.358 ns; the database goes on unchanged

signoff's run (``--record``) passed every check but ``clocks``, whose one failing item was
the pending row itself::

    fail pending/*: nothing fails under the pending row cayambe_acq:clocks:*: remove the row
    SIGNOFF FAIL cayambe_acq (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

With the rows gone (``8834b10``), ``signoff run signoff/cayambe_acq.toml --release`` on the
same database::

    SIGNOFF PASS cayambe_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed in both runs: lock 3/3, design 14/14, bench 17/17, coverage 3/3, mutants
2/2 (the same five survivors as release 1.1), gatesim 24/24, size 2/2, equiv 6/6, rtl 7/7,
structure 7/7, crossings 8/8, placement 4/4, macros 7/7, grid 7/7, routing 6/6, antenna
1/1, power 5/5, ir 2/2, drc 3/3, lvs 10/10, corners 12/12, parasitics 3/3, slack 42/42,
clocks 22/22 in the release run, electrical 19/19, sdc 22/22, constrained 19/19,
exceptions 3/3, goals 8/8 (``synth_cells`` 35,985). ``record`` wrote 16 figures, and the
release run's ``record`` passed 18 of 18 against them.

- register clock slew at tt: 113.67 ps at ``search.wipeoff.frequency_3[6]_reg/CLK``, 0 of
  5,561 pins over 150 ps (run 16 at ``d8d086d``: 272.06 ps, 16 over);
- acq_clk port-register skew 0.352 / 0.182 / 0.120 ns at ss / tt / ff (limit 0.5);
- worst slew at ss 0.469 ns (``search.psum.bank0.macro/addr1[3]``, limit 0.75);
- clock report at ss, func: acq_clk 4.149 / 4.975 / 4.500 ns (min / max / mean) over 4,642
  registers; hclk 1.681 / 1.861 / 1.790; smp_clk 1.525 / 1.574 / 1.554;
- SRAM reads: 256 read outputs, 0 over the load limit, worst half-cycle read slack
  +3.818 ns;
- own checks: banned cells 0 of 41,487 (limit 2%); hold buffers 1,111, 2.87% of
  standard-cell area (1,111 from hold repair, 0 from the route patch; limit 8%); outline
  44.75% at the start, die 2,934.80 x 1,961.12 um; xcheck 0 of 1,796 samples with X or Z;
  scan: 8 of 8 chains shift exactly their length, 5,561 flops.

``make kit-timing``'s path groups at ss under the installed rules: half-cycle SRAM reads
+3.818, broadcast +3.057, replica to clusters +9.030, replica to lanes +3.259, accumulators
+5.735, grid read-modify-write +2.460 (into ``backend.energy_wr_data1[12]_reg``), inputs
+0.912, outputs +0.402 (``rpt_data[5]``), all +0.358 ns; under the revised rules, all
+0.042 ns, which is what the ECO level repairs.

ECO level
---------

Stage ends: the ECO's start database 19:43, route repair 20:23, route fix 21:05, route patch
21:12, finish 21:13, GDS 21:15, views 21:17, beside the frozen level's signoff run (19:43 to
20:29). The route repair's balance step took 2 balance buffers out of port-register groups
and put 4 in. Setup at ss on the revised kit's parasitics went from +0.042 ns at the start of
the route repair to +0.190 after it; the route patch sized one register up for slew::

    route patch, round 1: backend.u_peak.best_pair[24]_reg sky130_fd_sc_hd__sdfxtp_1 -> sky130_fd_sc_hd__sdfxtp_2, net at 0.6844 ns
    route patch: 0 DRC markers, 0 antenna nets

``make eco-changes``: 135 cells added (102 of them antenna diodes), 2 removed, 181 resized, 76
moved, 394 changed, 0.89% of the 44,201 frozen cells; its ``[frozen]`` table is the one
committed at ``9b8b8c0``, which the target's comparison confirmed.

signoff's run (``--record``)::

    SIGNOFF PASS cayambe_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and ``signoff run signoff/cayambe_acq_eco.toml --release``::

    SIGNOFF PASS cayambe_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

with ``frozen`` 7/7 (ports, pins, pin order, outline, logic and placement kept; the table
allows 78 changes and names none that did not happen) and ``goals`` 8/8
(``eco_changed_pct`` 0.659, at most 5).

- register clock slew at tt: 119.34 ps; acq_clk port-register skew 0.311 ns at ss;
- worst slew at ss 0.499 ns (``search.psum.bank0.macro/addr1[3]``);
- clock report at ss, func: acq_clk 4.292 / 5.104 / 4.603 ns over 4,642 registers;
- SRAM reads: 256 read outputs, 0 over the load limit, worst half-cycle read slack
  +3.795 ns;
- own checks: banned cells 0 of 41,518 (limit 0); hold buffers 1,111, 2.86%; outline
  unchanged; xcheck 0 of 1,796 samples with X or Z; scan 8 of 8 chains, 5,561 flops.

``make kit-timing`` on the ECO database under the revised rules: half-cycle SRAM reads
+3.795, broadcast +2.866, replica to clusters +9.008, replica to lanes +3.359, accumulators
+5.602, grid read-modify-write +2.288, inputs +0.741, outputs +0.240, all +0.173 ns.

.. list-table:: Run 17, signoff's figures unless noted
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup at ss / tt / ff, func (ns)
     - +0.358 / +3.382 / +4.577
     - +0.173 / +3.305 / +4.529
   * - setup at ss, shift (ns)
     - +16.340
     - +16.317
   * - hold at ss / tt / ff, both modes (ns)
     - +0.309 / +0.115 / +0.051
     - +0.279 / +0.106 / +0.050
   * - placed cells
     - 44,201
     - 44,334
   * - standard-cell area (um2)
     - 400,624
     - 401,653
   * - power, total / SRAMs (mW)
     - 102.48 / 82.90
     - 102.87 / 82.90
   * - static IR drop
     - 0.049%
     - 0.049%
   * - wire length (um)
     - 1,974,878
     - 1,976,633

What went wrong in the run
--------------------------

The make target's exit status was 2: its first part, the frozen level's ``--record`` run,
failed on the pending row as above, and the target fails when any part fails. Every other
part passed.

For the ECO level's path groups, ``make kit-timing BUILD=build/cayambe_acq_eco`` was first
run without the ECO level's settings. It walked the frozen level's stage chain in the ECO
folder and rebuilt synthesis to the clock trees there before it was stopped during the
route stage. The stray files were removed; the ECO level's databases from route repair to
``final.odb`` were not touched (``final.odb`` has the same MD5, ``06e88837...``, as before),
but the route repair's three report files of the ECO folder were overwritten and then
removed (its log stays). The groups above come from ``make -o build/cayambe_acq_eco/final.odb
kit-timing BUILD=build/cayambe_acq_eco``, which reads the database as it is. An earlier
attempt to run both levels' ``kit-timing`` side by side failed on the shared kit stamp and
was run again alone.

What was not run
----------------

The route patch's leaf mending after routing, kept in the tree, did nothing in this run, and
the cause of its 40 markers in run 16 was not found. No bench run measures the interface's
cycle bounds.
