Clock balance and hold margin, trial from run 06's placement
============================================================

Run 06 left the acq_clk port-register skew at 0.621 ns at ss (limit 0.5 ns), six
scan-path hold misses at ff (-0.025 ns) and two npc.2 markers at and2_0 cells. The
clock-tree stage then got a balancing step (commit ``c6cfad9``), and the hold margin
went from 0.08 to 0.15 ns with and2_0 padded like conb_1 (commit ``6be09c1``). To
judge them after routing without a second two-hour run, the stages from the clock
trees onwards ran at ``6be09c1`` on a copy of run 06's placed database
(``make -o place.checked gds``), so the padding acted only in the later
legalisations. ``signoff`` then ran slack, clocks, electrical, placement, routing,
antenna, lvs and drc on it, each with its own output folder, from a copy of the
configuration that names this database.

The balancing step put 89, 61 and 25 clkbuf_4 in three rounds, and the stage
reported every register clock pin within 0.22 ns of slew at ss. Signoff's lines::

    OPEN  clocks  fail port_skew/func/ss_100C_1v60/acq_clk: 0.54557 ns (at most 0.5), backend.grid_free[1]_reg/CLK at 5.194, mean 4.648; 17 of 908 port registers over
    FAIL  slack   fail pending/hold/func/ff_n40C_1v95: nothing fails under the pending row ...: remove the row
    OPEN  electrical  fail slew/func/ss_100C_1v60: 65 pins over; worst host.job_ctrl[17]_reg/SCD 1.18 ns (at most 0.75)

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 06
     - run 07
   * - setup WNS, func ss
     - +0.253 ns
     - +0.271 ns
   * - hold WNS, func ss / tt / ff
     - +0.160 / +0.010 / -0.025 ns
     - +0.284 / +0.084 / +0.040 ns
   * - acq_clk port skew, ss
     - 0.621 ns (110 of 908 over)
     - 0.546 ns (17 of 908 over)
   * - slew over 0.75 ns, ss
     - 61 pins, 0.93 ns
     - 65 pins, 1.18 ns
   * - SRAM read outputs over 27.6 fF, ss
     - 2
     - 4
   * - hold buffers
     - 564, 5,722 um2
     - 957, 9,671 um2 (about 2%)
   * - taps
     - 7 cells at 27.6 um
     - the same 7 cells
   * - DRC (KLayout deck)
     - 2 npc.2
     - 2 npc.2
   * - placed cells / cell area
     - 54,975 / 474,301 um2
     - 55,639 / 479,535 um2

LVS, routing and antennas pass. Hold now passes in both modes at every corner. The port skew fell by 0.075 ns, but
routing again added about 0.4 ns to the 0.159 ns spread of the clock-tree stage:
the registers that end late sit on the long level-3 star nets of the ungated tree,
which the balancing leaves as built. Balancing again after routing, or building
those nets as shorter branches, is the next step. The slew and capacitance misses
are on long scan and SRAM read-data nets that took antenna diodes after repair, and
stay open. The taps miss needs a tap at the start of rows whose well neighbour loses
its taps to the SRAM pin-edge keep-out; a first attempt that added a tap at every
row start whose first tap lay 27.6 um in put in 666 taps and was not kept.

DRC (the kit's KLayout deck) still found two npc.2 markers, one at the same place as
in run 06 (1436.66, 803.60) and one new (682.26, 1042.96). In both a decap_12 filler
abuts the and2_0 on its left, so the padding, which the filler then fills with
decap, does not cure it. Keeping decap away from and2_0, or leaving and2_0 out of
synthesis and repair, is the next fix.
