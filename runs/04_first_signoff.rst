First whole sign-off run
========================

The database was built by ``make gds`` from the placement of run 03 (whole bus ports,
commit ``8c1098d`` for synthesis through placement). Its clock-tree and routing
stages ran from the stage scripts as they stood before their last revision, which
commit ``8c1098d`` holds; the revised scripts moved the wire RC to per-corner values
fitted to extraction and buffered ``scan_en``, and on an earlier placement they gave
+0.476 ns of setup and +0.056 / +0.007 ns of hold at ss / ff after extraction. That
figure is from the flow's own report, not from ``signoff``.

``signoff run signoff/cayambe_acq.toml -j 12`` then ran every check on this
database. Passed: lock, design, drc, goals, bench (12 runs), coverage, mutants, gatesim (24 of
24), size, equiv, structure, crossings, grid, antenna, routing, macros, parasitics,
corners, power, ir, sdc, constrained and exceptions. The project's own checks
(``make check-banned check-hold check-outline check-xcheck check-scan``) passed::

    CHECK banned_cells PASS 30 of 51074 standard cells banned (0.06%, limit 2.0%)
    CHECK hold_buffers PASS 352 hold buffers, 3564.7 of 429015.2 um2 standard-cell area (0.83%, limit below 8.0%)
    CHECK outline PASS utilisation 45.97%, die 2934.3 x 1961.1 um, aspect 1.4963
    CHECK xcheck PASS 0 of 1796 samples of ahb_hreadyout, ahb_hresp, rpt_valid, scan_out with X or Z ...
    CHECK scan_shift PASS 8 of 8 chains shift exactly their length, 6536 flops, icarus

The static drop is 0.05% on each rail, fed over all the met5 straps, which the
closing notes say shows little until real bump or pad positions are given.

What failed, from signoff's own lines::

    fail setup/func/ss_100C_1v60: -1.8624 ns, job_fifo.read_pointer[1]_reg/Q to backend.desc_window[3]_reg/D; 132 of 14661 endpoints miss
    fail recovery/func/ss_100C_1v60: -0.69913 ns, acq_rst_n to backend.u_fft.u_path1.s4_fly_reg/SET_B; 53 of 882 endpoints miss
    fail hold/func/tt_025C_1v80: -0.112 ns ... 14 of 14634 endpoints miss
    fail hold/shift/ss_100C_1v60: -3.2691 ns, capture.sample_fifo.write_gray[1]_reg/Q to capture.sample_fifo.write_pointer_sync.stage[1]_reg/D; 149 endpoints
    fail output_hold/shift/ss_100C_1v60: -0.8942 ns, host.job_ctrl[21]_reg/Q to ahb_hrdata[21]
    fail slew/func/ss_100C_1v60: 7301 pins over; worst ANTENNA_1229/DIODE 3.644 ns (at most 0.75)
    fail port_skew/func/ss_100C_1v60/acq_clk: 0.56128 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 318.36 ps (at most 150), search.wipeoff.sector[1][4]_reg/CLK
    fail taps: 703.8 um (at most 15), from FILLER_597_0 at (5.52, 1629.28) to a tap
    fail registers: 275 of 6579 registers' next states differ from the RTL: search.group0.shift_word[1][0] ...
    fail opens: VPWR is in 5 pieces, the smallest with FILLER_28_12/VPB (11.73, 82.96)
    fail gds/macros: 1 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8

Diagnosis and next fixes, each listed in signoff/pending:

* Setup and recovery: the placement estimate used the technology LEF's wire
  capacitance, about half of what extraction finds, so routed paths came out longer.
  The revised stage scripts estimate with per-corner RC fitted to extraction. The
  36-bit system-time increment is a ripple of small gates and also needs attention.
* Shift-mode hold is review case DR-4: one test clock drives three trees, so the
  crossing endpoints get same-clock hold checks. The shift constraints still lack
  the listed ``set_false_path -hold`` on exactly those endpoints.
* Slew: ``test_mode`` and ``scan_en`` are held by case analysis, so repair left their
  nets unbuffered (6,560 pins on ``scan_en``). The revised cts stage buffers
  ``scan_en``; ``test_mode`` needs the same.
* Taps and the VPWR opens come from filler cells placed in the 10 um strip west of
  the snapshot banks, where the floorplan has no taps; that strip should hold no rows.
* The rtl mismatch on the dump shifter is not understood yet; equiv against the
  synthesised netlist passes, so it lies between the RTL and synthesis as the proof
  reads them, while every gate-level bench run passes.

The kit's KLayout deck (sky130A_mr.drc) found no marker in the GDS, after 1,466 s,
and the throughput goal passed. The run ended::

    SIGNOFF FAIL cayambe_acq (not signed off): 23 passed; failed: rtl, placement, lvs,
    slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Not run: the ECO, and the density rules (not asked of a block).
