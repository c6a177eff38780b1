Route fix and the frozen level's sign-off
=========================================

Run 09 left 41 slew misses. Commit ``94ad415`` added a second round after the route repair,
on the repaired route's extracted parasitics: an overloaded clock driver gets a twin of the
same cell beside it on the same input, which takes the half of the loads further from it
(no clock buffer is added in series), then repair of slew and load on the extracted
parasitics and once more on placement estimates, so that the nets that repair itself adds
are judged too, hold repair, and every signal net routed again. The round ran in run 09's
clone on its ``route_repair.odb`` (nothing before it changed), then ``make signoff-frozen
SIGNOFF_RECORD=--record`` at ``bb9947a`` finished, streamed and signed off the design.

The round twinned 5 clock drivers, repaired 30 slew misses (19 cells resized, 6 buffers)
and 3 more on estimates (2 resized, 3 buffers), and added 17 hold buffers on estimates.
Routing ended with 0 DRC markers and 0 antenna nets.

A second make (``eco-signoff``, left in the recipe of the run 09 make) started the same
round in the same folder while this one ran; it was stopped by hand before it wrote its
database, and the round's log carries both sessions' lines. The database of record is the
one that the first session wrote, whose make exited cleanly.

Verdict
-------

::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst backend.u_grid.macro[0].u_sram.macro/addr0[8] 0.8815 ns (at most 0.75), backend.u_grid.macro[0].u_sram.macro/addr0[6] 0.8519 ns (at most 0.75)
    PASS  drc          3 of 3 items passed, 1880 s
    SIGNOFF OPEN cayambe_acq (not signed off): 28 passed; open: electrical

Every other check passed, ``lock`` among them. The two pins are the far ends of two
address nets that one ``buf_16`` at x = 2,188 um drives across the 700 um between
``backend.u_grid.macro[0]`` and ``macro[2]``. Each net carries 11 to 22 antenna diodes
(0.22 pF of wire each), which antenna repair put at the SRAM pins after the
placement repair, and its slew is set by the wire, not by the driver, so neither round's
repair_design (which can only resize it, or buffer it on the routed topology) brought
it under 0.75 ns. The cause lies in the shared address bus of the grid SRAMs: each SRAM
needs its own buffer beside its address pins, put in before antenna repair, as the read
outputs got in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 09
     - run 10
   * - setup WNS, ss (func / shift)
     - +0.398 ns
     - +0.347 / +15.817 ns
   * - hold WNS, ss / tt / ff
     - +0.318 / - / +0.061 ns
     - +0.400 / +0.149 / +0.071 ns
   * - acq_clk port registers from the mean, ss
     - 0.432 ns
     - 0.343 ns
   * - register clock-pin slew, tt
     - 123 ps
     - 123 ps
   * - slew misses, ss
     - 41 pins
     - 2 pins
   * - load misses, ss
     - 2 pins
     - 0
   * - DRC (KLayout deck)
     - 0
     - 0
   * - placed cells / cell area
     - 55,818 / 481,458 um2
     - 55,906 / 482,039 um2
   * - utilisation
     - 49.3%
     - 49.3%
   * - power, workload
     - 101.7 mW
     - 101.9 mW
   * - IR drop
     - 0.05%
     - 0.05%

The own checks passed: 0 of 53,278 standard cells banned by the revised kit, 982 hold
buffers (9,933 um2, 2.09% of standard-cell area), outline with the frozen die, X-check,
and the scan shift through all 8 chains and 6,539 flops.

Clock trees
-----------

``make clock-report`` on signoff's extracted parasitics, registers only (times in ns;
port skew is the largest distance of a port register from the clock's mean):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - corner
     - registers
     - insertion min / max / mean
     - skew
     - port skew
   * - acq_clk, func
     - ss / tt / ff
     - 5,624
     - 4.188 / 5.027 / 4.595; 2.339 / 2.826 / 2.574; 1.550 / 1.881 / 1.713
     - 0.838 / 0.487 / 0.331
     - 0.343 / 0.204 / 0.132
   * - hclk, func
     - ss / tt / ff
     - 700
     - 1.706 / 1.812 / 1.767; 0.970 / 1.040 / 1.007; 0.655 / 0.702 / 0.679
     - 0.106 / 0.070 / 0.046
     - 0.051 / 0.033 / 0.023
   * - smp_clk, func
     - ss / tt / ff
     - 215
     - 1.514 / 1.544 / 1.529; 0.858 / 0.876 / 0.868; 0.580 / 0.593 / 0.588
     - 0.030 / 0.018 / 0.013
     - 0.014 / 0.008 / 0.005
   * - scan_clk, scan_hclk, scan_smp_clk, shift
     - ss
     - as above
     - as in func
     - as in func
     - 0.330 / 0.043 / 0.013

Each SRAM's read clock against the mean of its 32 read-data capture registers at ss:
u_grid.macro[0] to [3] +0.049, -0.083, -0.127 and +0.216 ns, psum bank0 and bank1
-0.410 and -0.340 ns, snapshot bank0 and bank1 -0.164 and -0.225 ns. ``make sram-report``
finds all 256 read outputs within the 27.56 fF limit (largest 8.2 fF) and the worst
half-cycle read slack +3.295 ns at ss.
