Closure run: post-route repair from a clean checkout
====================================================

Run 09 built the design from a fresh clone at commit ``0719051``, with the locked files
beside it, by ``make signoff SIGNOFF_RECORD=--record``. New in this run: a tap at the start
of each row stretch that the SRAM pin-edge keep-outs leave uncovered (2 taps), a buffer
beside each SRAM read output (256), decap next to and2_0 and conb_1 swapped for plain filler,
and the route repair stage on extracted parasitics. Synthesis, placement, clock trees and
routing ran unchanged through to ``route.odb``.

The route repair stage stopped twice and was resumed in the same clone after a pull, with
every earlier stage's inputs unchanged (their stamps held, so nothing before it was
rebuilt):

- at ``5426c9f`` the incremental global route gave up with GRT-0232 after every signal wire
  had been taken out ahead of it; the wires now go after that route (``0aca762``);
- at ``0aca762`` the stage passed: 15 balance buffers taken out of late port-register
  groups, 145 slew misses repaired (134 cells resized, 5 buffers), no hold miss, every
  signal net routed again in 1,260 s to 0 DRC markers and, after two antenna rounds, 0
  antenna nets.

Sign-off
--------

signoff's verdict was SIGNOFF FAIL with 24 checks passed. Four of the five open or failed
checks failed only on stale rows of ``signoff/pending``::

    FAIL  slack        fail pending/hold/func/ff_n40C_1v95: nothing fails under the pending row ...: remove the row
    FAIL  placement    fail pending/taps: nothing fails under the pending row ...: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row cayambe_acq:clocks:*: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row cayambe_acq:drc:*: remove the row
    OPEN  electrical   fail slew/func/ss_100C_1v60: 41 pins over; worst place3823/A 1.931 ns (at most 0.75), wire8107/X 1.926 ns

So hold, the port-register skew, the taps and npc.2 are closed, and ``lock`` passed. The
41 slew misses fell into three groups:

- a ``buf_1`` that the repair round had put on a 520 um net, whose new net had no extracted
  parasitics when repair chose it (1.93 ns, and 104 fF against 81 fF);
- the level-3 nets of the register tree, whose ``clkbuf_16`` drives 28 leaf and SRAM clock
  buffers across 1,150 um (0.82 ns at the driver and its loads), which repair leaves alone
  on a clock;
- two address inputs of ``backend.u_grid.macro[0]`` (0.89 and 0.85 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (trial)
     - run 09
   * - setup WNS, ss
     - +0.271 ns
     - +0.398 ns
   * - hold WNS, ff
     - +0.040 ns
     - +0.061 ns
   * - acq_clk port registers from the mean, ss
     - 0.546 ns
     - 0.432 ns
   * - slew misses, ss
     - 65 pins
     - 41 pins
   * - SRAM read outputs over 27.56 fF
     - 4
     - 0 (largest 9.96 fF)
   * - worst half-cycle SRAM read slack, ss
     - +3.068 ns
     - +3.345 ns
   * - hold buffers (own check)
     - 957
     - 965, 2.06% of cell area
   * - soon-banned cells (own check)
     - 0
     - 0 of 53,247
   * - DRC (KLayout deck)
     - 2 npc.2
     - 0
   * - IR drop
     - 0.05%
     - 0.05%

The own checks all passed (banned cells, hold buffers, outline with the frozen die, X-check,
scan shift through all 8 chains and 6,539 flops). The ECO level that ``make signoff`` now
builds after the frozen one started from the recipe of this run and was stopped by hand,
because it would have run the route fix of the next commit in the same folder as a second
make; it is not part of this record.

Revised kit
-----------

``make kit-timing`` timed this routed design (run 09, before the route fix) under the
installed and the revised extraction rules, extraction in each session:

.. list-table::
   :header-rows: 1

   * - path group
     - ss setup, installed
     - revised
     - loss
   * - SRAM half-cycle reads
     - +3.345
     - +3.332
     - 0.013
   * - snapshot broadcast to the lanes
     - +2.465
     - +2.203
     - 0.262
   * - replica to the clusters
     - +9.617
     - +9.606
     - 0.011
   * - replica copies to the lanes
     - +3.159
     - +2.928
     - 0.231
   * - accumulator loop
     - +5.701
     - +5.591
     - 0.110
   * - from input ports
     - +1.276
     - +1.213
     - 0.063
   * - to output ports
     - +0.705
     - +0.506
     - 0.199
   * - whole design
     - +0.398
     - +0.149
     - 0.249

Extracted wire capacitance rose from 405.6 to 441.3 pF at ss (8.8%). Hold at ff moved by
3 ps (+0.061 to +0.058 ns). Setup stays positive under the revised kit, so the loss is far
inside what resizing 5% of the instances can buy back, and no margin is carried here.

The first round of the ECO (``make eco``, route repair under the revised layer RC and
rules) ran on a copy of this database before it was stopped for time. Its reading of the
frozen design under the revised kit, before any change: setup +0.149 ns at ss, hold
+0.058 ns at ff, recovery +3.440 ns, 0 banned instances, and 44 slew and 2 load misses,
the same groups as the frozen design's own (level-3 clock nets, the 520 um ``buf_1`` net,
the two SRAM address pins). The round would have taken 17 balance buffers out.
