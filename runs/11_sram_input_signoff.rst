SRAM input buffers and the frozen level's sign-off
==================================================

Run 10 left two grid SRAM address pins over the slew limit at ss:
``backend.u_grid.macro[0].u_sram.macro/addr0[8]`` at 0.88 ns and ``addr0[6]`` at 0.85 ns,
against 0.75 ns. One ``buf_16`` drives each net 700 um to two SRAMs, with antenna diodes
at both ends, and the edge is set by the wire, so neither post-route repair round (which
can resize the driver, or buffer the routed topology) brought it down. This is the third
attempt on these pins, and the first that changes the net's structure.

The fix
-------

Commit ``b463bbb`` put a step into the route fix round, ahead of its repair: every SRAM
signal input whose edge on the repaired route's extracted parasitics is slower than
``SRAM_INPUT_SLEW`` (0.45 ns, 60% of the limit) gets a ``buf_4`` beside its pin, so
that the pin sees a short net and the long wire ends at the buffer's input. A buffer on
one pin of a shared net is judged before the next pin of that net, since it can bring
the others under the threshold. Before the run, a probe on run 10's database
(``report`` of every SRAM input's driver distance, edge and slack on signoff's ss
parasitics) found the SRAM inputs with at least 7.5 ns of setup slack and 0.9 ns of hold
slack, so a buffer's delay costs nothing there.

A trial of the step on run 10's repaired route buffered 34 inputs and showed that
``global_connect`` skips cells that are marked dont-touch: the marks now go on after it
(``58dd6cd`` onwards). Commit ``a182eee`` numbers clock-driver twins on from the twins
already in the block, which the ECO level needs; the frozen level has none at that point,
so its names are unchanged.

The run
-------

Run 11 ran in a clone made at ``b463bbb`` with its build folder copied from run 10's
(every stage up to the route repair unchanged, so their stamps held). The first make was
stopped by hand in the route fix to take ``a182eee``; the clone was pulled to ``a182eee``
and ``make signoff-frozen SIGNOFF_RECORD=--record BACKEND_THREADS=8`` rebuilt the route
fix, finish, GDS and views, and ran the sign-off. That sign-off (run 11a) failed on one
item only: ``electrical: nothing fails under the pending row cayambe_acq:electrical:*:
remove the row``. The row went in ``ebd028e``, the clone was pulled to it, and the same
make with ``SIGNOFF_CORES=6`` (run 11b, the run of record) signed off the same database.

The round twinned 5 clock drivers, put 30 buffers beside SRAM inputs (7 address
pins of ``u_grid.macro[0]``, 9 more grid SRAM pins, 10 of the psum banks and 4 of
snapshot bank 0), repaired 27 slew misses (19 cells resized, 6 buffers) and 3 more on
estimates (2 resized, 3 buffers), and added 17 hold buffers. Routing ended with 0 DRC
markers and 0 antenna nets.

Verdict
-------

Run 11b, from signoff's own lines::

    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        42 of 42 items passed, 273 s
    PASS  clocks       22 of 22 items passed, 394 s
    PASS  drc          3 of 3 items passed, 1762 s
    SIGNOFF PASS cayambe_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, ``lock`` among them; frozen, rebuilt, levels and faults have nothing
to judge at this level, and record was renewed by ``--record``. Run 11a gave the same
figures on the same database. The frozen level is signed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 10
     - run 11
   * - setup WNS, ss (func / shift)
     - +0.347 / +15.817 ns
     - +0.328 / +15.802 ns
   * - hold WNS, ss / tt / ff
     - +0.400 / +0.149 / +0.071 ns
     - +0.401 / +0.150 / +0.071 ns
   * - acq_clk port registers from the mean, ss / tt / ff
     - 0.343 ns at ss
     - 0.348 / 0.212 / 0.135 ns
   * - register clock-pin slew, tt
     - 123 ps
     - 125 ps
   * - slew misses, ss
     - 2 pins (worst 0.88 ns)
     - 0 (worst 0.438 ns, ``search.psum.bank0.macro/addr1[6]``)
   * - load misses, ss
     - 0
     - 0 (SRAM read outputs: worst 8.4 fF at tt against 27.56 fF)
   * - DRC (KLayout deck)
     - 0
     - 0
   * - placed cells / cell area
     - 55,906 / 482,039 um2
     - 55,944 / 482,284 um2
   * - utilisation
     - 49.3%
     - 49.3%
   * - power, workload
     - 101.9 mW
     - 101.9 mW
   * - IR drop, VPWR / VGND
     - 0.05%
     - 0.049% / 0.049% (0.885 mV)

The worst setup path at ss is the grid SRAM read data into the energy write register
(``backend.u_grid.macro[0].u_sram.port1_read_data[17]_reg`` to
``backend.energy_wr_data0[6]_reg``), as in run 10.

The own checks passed: 0 of 53,308 standard cells banned by the revised kit, 982 hold
buffers (9,933 um2, 2.09% of standard-cell area), the outline with the frozen die, the
X-check, and the scan shift through all 8 chains and 6,539 flops.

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
     - 4.187 / 5.034 / 4.594; 2.341 / 2.832 / 2.576; 1.551 / 1.885 / 1.714
     - 0.846 / 0.492 / 0.334
     - 0.348 / 0.212 / 0.135
   * - hclk, func
     - ss / tt / ff
     - 700
     - 1.707 / 1.820 / 1.768; 0.970 / 1.045 / 1.007; 0.655 / 0.704 / 0.679
     - 0.113 / 0.075 / 0.049
     - 0.053 / 0.038 / 0.026
   * - smp_clk, func
     - ss / tt / ff
     - 215
     - 1.517 / 1.541 / 1.529; 0.861 / 0.874 / 0.868; 0.583 / 0.592 / 0.588
     - 0.023 / 0.013 / 0.009
     - 0.010 / 0.006 / 0.004
   * - scan_clk, scan_hclk, scan_smp_clk, shift
     - ss
     - as above
     - as in func
     - as in func
     - 0.342 / 0.044 / 0.010

Each SRAM's read clock against the mean of its 32 read-data capture registers at ss:
``u_grid.macro[0]`` to ``[3]`` +0.054, -0.096, -0.118 and +0.207 ns, psum bank0 and
bank1 -0.413 and -0.341 ns, snapshot bank0 and bank1 -0.167 and -0.226 ns. ``make
sram-report`` finds all 256 read outputs within the 27.56 fF limit and the worst
half-cycle read slack +3.280 ns at ss.
