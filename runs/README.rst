Cayambe-ACQ runs
================

One row for each run of the flow that decided something. Figures are at the slow
corner (ss_100C_1v60) in mode func unless the row says otherwise. Each deciding run
has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - first synthesis
     - a83135d
     - synthesis
     -
     -
     -
     -
     -
     - 421,343 / 345,000 (32 / 16 lanes)
     - 01_first_synthesis.rst
   * - area mapping
     - 26a694f
     - detailed placement
     - -3.72
     - -157.9
     -
     -
     -
     - 331,000
     - 02_synthesis_mapping.rst
   * - area mapping, Han-Carlson
     - 26a694f
     - detailed placement
     - -2.40
     - -87.7
     -
     -
     -
     - 331,000
     - 02_synthesis_mapping.rst
   * - placement, 16 lanes
     - 19d5b35
     - detailed placement
     - +0.47
     - 0
     - -0.23 (ideal clocks, before repair)
     - 0 (estimate)
     -
     - 341,001
     - 03_placement.rst
   * - first sign-off
     - 8c1098d
     - GDS, whole signoff run
     - -1.86
     - -85.3
     - -0.03 (ss), -0.09 (ff), -3.27 (shift)
     - 0
     - 0 (KLayout deck)
     - 429,015
     - 04_first_signoff.rst
   * - registered job head
     - 44ac50d
     - GDS, signoff without drc
     - +0.434
     - 0
     - +0.125 (ss), +0.017 (ff), -2.11 (shift)
     - 0
     - 0 (router)
     - 467,092
     - 05_registered_job_head.rst
   * - frozen RTL, make signoff from a clean checkout
     - 5fd307f
     - GDS, views, whole signoff run
     - +0.253
     - 0
     - +0.160 (ss), -0.025 (ff, scan paths)
     - 0
     - 2 (KLayout deck, npc.2)
     - 474,301
     - 06_frozen_signoff.rst
   * - clock balance, hold margin 0.15 (trial from run 06's placement)
     - 6be09c1
     - GDS, signoff slack, clocks, electrical, placement, routing, antenna, lvs, drc
     - +0.271
     - 0
     - +0.284 (ss), +0.040 (ff)
     - 0
     - see record
     - 479,535
     - 07_clock_balance_trial.rst
   * - route repair on run 07's routed database (trial)
     - 0719051
     - route repair with an incremental route
     - +0.271 before the round
     - 0
     - +0.040 (ff) before the round
     - 0
     - 1,642 (router, shorts against kept wires)
     - see record
     - 08_route_repair_trial.rst
   * - post-route repair, make signoff from a clean checkout
     - 0719051, resumed at 0aca762
     - GDS, views, whole signoff run, own checks
     - +0.398
     - 0
     - +0.318 (ss), +0.061 (ff)
     - 0
     - 0 (KLayout deck)
     - 481,458
     - 09_closure_signoff.rst
   * - route fix, make signoff-frozen
     - 94ad415 (round), bb9947a (sign-off)
     - GDS, views, whole signoff run, own checks
     - +0.347
     - 0
     - +0.400 (ss), +0.071 (ff)
     - 0
     - 0 (KLayout deck)
     - 482,039
     - 10_route_fix_signoff.rst
   * - SRAM input buffers, make signoff-frozen (run 11b of record)
     - b463bbb (round), ebd028e (sign-off)
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS
     - +0.328
     - 0
     - +0.401 (ss), +0.071 (ff)
     - 0
     - 0 (KLayout deck)
     - 482,284
     - 11_sram_input_signoff.rst
   * - revised-kit ECO on run 11, make eco-signoff (run 12a)
     - 9c04154
     - GDS, views, whole signoff run, own checks; 4 slew pins over
     - +0.154 (revised kit)
     - 0
     - +0.042 (ff)
     - 0
     - 0 (KLayout deck)
     - 483,326
     - 12_eco_signoff.rst
   * - ECO with the route patch, make eco-signoff (run 12b)
     - fd479c6
     - GDS, views, signoff run; machine replaced before DRC and the verdict were read
     - +0.154 (revised kit)
     - 0
     - +0.042 (ff)
     - 0
     - not read
     - 483,329
     - 12_eco_signoff.rst
   * - release run, make signoff, frozen level (run 13)
     - 307a033
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS, --release PASS
     - +0.328
     - 0
     - +0.401 (ss), +0.071 (ff)
     - 0
     - 0 (KLayout deck)
     - 482,284
     - 13_release_signoff.rst
   * - release run, make signoff, ECO level (run 13)
     - 307a033
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS, --release PASS
     - +0.154 (revised kit)
     - 0
     - +0.341 (ss), +0.042 (ff)
     - 0
     - 0 (KLayout deck)
     - 483,329
     - 13_release_signoff.rst
   * - release 1.1 synthesis and trial, 16 lanes (run 14a)
     - 894a33b
     - second global route (36,074 synthesised cells)
     - -0.085
     - -0.085
     - +0.430 (ss), +0.115 (ff)
     - 0
     -
     - 275,632 (synthesis)
     - 14_one_fft_path.rst
   * - release 1.1, frozen level, first build (run 14b)
     - 894a33b
     - route patch stopped on a clock net; then GDS, views, signoff run: clocks failed at tt
     - +0.785
     - 0
     - +0.018 (ff)
     - 0
     - 0 (KLayout deck)
     - 399,520
     - 14_one_fft_path.rst
   * - release 1.1, frozen level, with the route patch's clock mending (run 14c)
     - 2b28ab2 (route patch), 894a33b (the rest)
     - GDS, views, whole signoff run; SIGNOFF PASS
     - +0.783
     - 0
     - +0.160 (ss), +0.018 (ff)
     - 0
     - 0 (KLayout deck)
     - 399,574
     - 14_one_fft_path.rst
   * - release 1.1, ECO level on run 14c's frozen database (run 14c)
     - 2b28ab2 (route patch), 894a33b (the rest)
     - GDS, views, whole signoff run, own checks; SIGNOFF FAIL on electrical (one net, 0.849 ns)
     - +0.183 (revised kit)
     - 0
     - +0.339 (ss), +0.063 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,826
     - 14_one_fft_path.rst
   * - release 1.1, frozen level, halfway rule of the route patch (run 14d)
     - 681a7ce
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS
     - +0.759
     - 0
     - +0.160 (ss), +0.018 (ff)
     - 0
     - 0 (KLayout deck)
     - 399,574
     - 14_one_fft_path.rst
   * - release 1.1, ECO level on run 14d's frozen database (run 14d)
     - 681a7ce
     - GDS, views, whole signoff run, own checks; SIGNOFF FAIL on slack (setup -0.023 at ss)
     - -0.023 (revised kit)
     - -0.023
     - +0.320 (ss), +0.060 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,801
     - 14_one_fft_path.rst
   * - release 1.1, frozen level, route patch with setup sizing (run 14e)
     - 6126010
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS (database as run 14d)
     - +0.759
     - 0
     - +0.160 (ss), +0.018 (ff)
     - 0
     - 0 (KLayout deck)
     - 399,574
     - 14_one_fft_path.rst
   * - release 1.1, ECO level on run 14e's frozen database (run 14e)
     - 6126010
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS
     - +0.076 (revised kit)
     - 0
     - +0.320 (ss), +0.060 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,804
     - 14_one_fft_path.rst
   * - release 1.1 run, make signoff, frozen level (run 15)
     - 1eaf48f
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS, --release PASS (database as run 14e)
     - +0.759
     - 0
     - +0.160 (ss), +0.018 (ff)
     - 0
     - 0 (KLayout deck)
     - 399,574
     - 15_release_signoff.rst
   * - release 1.1 run, make signoff, ECO level (run 15)
     - 1eaf48f
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS, --release PASS (database as run 14e)
     - +0.076 (revised kit)
     - 0
     - +0.320 (ss), +0.060 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,804
     - 15_release_signoff.rst
   * - reset-flag layout, make signoff (run 16)
     - 0f81988 to c31a9a7
     - route patch, 5, 8, 0 and 40 DRC markers over the flow changes; at d8d086d GDS and a partial signoff run (clocks FAIL, 272 ps at tt)
     - +0.199 (route fix)
     - 0
     - +0.015 (ff, route fix)
     - 0
     - 40 (route patch, c31a9a7)
     - 393,445 (own check, d8d086d)
     - 16_reset_flag_layout.rst
   * - release 1.2, frozen level, make signoff (run 17)
     - 2c9c958
     - GDS, whole signoff run; --release PASS (30)
     - +0.358
     - 0
     - +0.051 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,624
     - 17_leaf_mend_signoff.rst
   * - release 1.2, ECO level (run 17)
     - 2c9c958
     - GDS, whole signoff run; --release PASS (31)
     - +0.173
     - 0
     - +0.050 (ff)
     - 0
     - 0 (KLayout deck)
     - 401,653
     - 17_leaf_mend_signoff.rst
   * - antenna repair, make signoff, frozen level (run 18)
     - 7b293ed
     - GDS, views, whole signoff run, own checks; SIGNOFF PASS (29); ECO level stopped in its route repair
     - +0.347
     - 0
     - +0.050 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,951
     - 18_antenna_gates.rst
   * - release 1.3, frozen level (run 19)
     - ccaf366
     - route antenna to views; SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30)
     - +0.347
     - 0
     - +0.050 (ff)
     - 0
     - 0 (KLayout deck)
     - 400,951
     - 19_release_antenna.rst
   * - release 1.3, ECO level (run 19)
     - 4d9bf48, 933b536
     - ECO to views; SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (31)
     - +0.159
     - 0
     - +0.048 (ff)
     - 0
     - 0 (KLayout deck)
     - 402,701
     - 19_release_antenna.rst
