Whole sign-off from a clean checkout, frozen RTL
================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit ``5fd307f``
(RTL frozen at ``884cb0a``; the flow with the balanced reset trees, held test nets,
clock port buffers and the row cut beside the SRAM strips) with an empty build
folder. It built everything from synthesis to GDS and the hand-off views in 75
minutes (synthesis to placement 12, clock trees 5, routing 54 of which detailed
routing 22, finish and GDS 4), then ran ``signoff`` (34 minutes, DRC 29 of them)
and the project's own checks. The lock check was not applicable, since a clone has
no locked copy beside it. The run wrote the 16 main figures to runs/signoff.csv.

Signoff's verdict and the failing items::

    SIGNOFF FAIL cayambe_acq (not signed off): 23 passed; failed: placement, drc; open: slack, clocks, electrical
    fail hold/func/ff_n40C_1v95: -0.025429 ns, search.wipeoff.sector[18]_reg/Q to capture.time_history[3]_reg/SCD; 6 of 14640 endpoints miss
    fail taps: 27.6 um (at most 15), from _57817_ at (12.88, 1194.08) to a tap; 7 cells are too far
    fail port_skew/func/ss_100C_1v60/acq_clk: 0.62085 ns (at most 0.5), capture.sample_fifo.read_pointer[1]_reg/CLK at 4.906, mean 4.285
    fail slew/func/ss_100C_1v60: 61 pins over; worst job_fifo.storage[1][39]_reg/SCD 0.927 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst search.psum.bank1.macro/dout1[3] 62.48 fF (at most 27.56)
    fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (1638.60, 948.18), (1436.66, 803.60)

The own checks all passed::

    CHECK banned_cells PASS 0 of 52496 standard cells banned (0.00%, limit 2.0%)
    CHECK hold_buffers PASS 564 hold buffers, 5721.7 of 468097.7 um2 standard-cell area (1.22%, limit below 8.0%)
    CHECK outline PASS utilisation 45.97%, die 2934.8 x 1961.1 um, aspect 1.4965
    CHECK xcheck PASS 0 of 1796 samples of ahb_hreadyout, ahb_hresp, rpt_valid, scan_out with X or Z ...
    CHECK scan_shift PASS 8 of 8 chains shift exactly their length, 6539 flops, icarus

Setup, recovery, the crossings, equivalence, the rtl proof, gate-level simulation,
LVS (including the SRAM's own layout), antennas, routing, power and IR drop pass.
The shift-mode exceptions of review case DR-4 now match this netlist, and shift-mode
hold fails only on the same scan-path endpoints as func mode.

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 05
     - run 06
   * - setup WNS, func ss
     - +0.434 ns
     - +0.253 ns
   * - hold WNS, func ss / tt / ff
     - +0.125 / +0.059 / +0.017 ns
     - +0.160 / +0.010 / -0.025 ns
   * - hold WNS, shift ff
     - -0.934 ns
     - -0.025 ns
   * - acq_clk port skew, ss
     - 1.043 ns
     - 0.621 ns
   * - clock-pin slew, tt
     - 263 ps
     - within 150 ps (112 ps at the worst clock pin)
   * - slew over limit, ss
     - 816 pins (test_mode 3.9 ns)
     - 61 pins (0.93 ns)
   * - DRC (KLayout deck)
     - not run
     - 2 npc.2 markers
   * - placed cells / cell area
     - 54,945 / 467,092 um2
     - 54,975 / 474,301 um2
   * - static IR drop
     - 0.05%
     - 0.05%

Causes and next fixes, each in signoff/pending:

* The acq_clk port registers include every register with an asynchronous reset,
  because ``acq_rst_n`` has a port budget. The clock-tree builder balanced the gated
  subtrees against the ungated register tree only coarsely, so the mean lies below
  most port registers. A balancing step that buffers early groups was tried at the
  clock-tree stage on this run's placement and brought the spread to 0.159 ns there
  (routing added about 0.25 ns before); it is not routed yet.
* The six hold misses are scan-path hops between distant flops. The flow repaired
  them to +0.08 ns on estimated parasitics, and extraction took 0.1 ns more.
* The taps miss is a row that the cut beside the upper snapshot bank starts at
  x = 12.88 um, where tapcell puts its first tap 27.6 um to the east; the seven cells
  there are the bank's tie cells.
* The npc.2 markers are and2_0 cells whose implant abuts a cell in the next row, the
  kind of fault that the closing notes give for conb_1.
* Slew and the two SRAM read outputs over 27.6 fF come from antenna diodes added
  after repair, on long scan and read-data nets.
