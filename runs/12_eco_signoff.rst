Revised-kit ECO on the frozen level and its sign-off
====================================================

The revised kit bars five cell groups and raises wire capacitance by 10% on met1 and met2
and by 6% on met3 to met5. The ECO level takes the frozen level's signed-off database (run
11) and repairs it in place under the revised kit; the frozen RTL, scripts and database stay
as they are. This record covers the ECO's trials, its runs and its sign-off.

Kit update
----------

``make kit-revised`` (``flow/kit_update.py``) writes ``build/kit_revised/`` from the
installed kit. Its printout, ``kit_update.rpt``, in short:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - banned by pattern (cells at each of ss, tt, ff)
     - a2111* 7, o2111* 6, dlymetal6s* 3, clkbuf_1 1, clkinv_1 1
     - 18 cells in the ECO's don't-use list
   * - max rules, sum of capacitance entries, met1 / met2
     - 1.10943e-02 / 1.26357e-02
     - 1.22037e-02 / 1.38993e-02 (x1.10)
   * - max rules, met3 / met4 / met5
     - 1.37241e-02 / 1.08549e-02 / 5.81026e-03
     - 1.45475e-02 / 1.15062e-02 / 6.15888e-03 (x1.06)
   * - nom rules, met1 / met2 / met3 / met4 / met5
     - 1.01597e-02 / 1.14154e-02 / 1.28316e-02 / 9.90126e-03 / 5.10206e-03
     - x1.10 / x1.10 / x1.06 / x1.06 / x1.06
   * - min rules, met1 / met2 / met3 / met4 / met5
     - 9.10488e-03 / 1.04112e-02 / 1.13831e-02 / 8.98634e-03 / 4.70311e-03
     - x1.10 / x1.10 / x1.06 / x1.06 / x1.06
   * - flow layer RC, ss, pF/um, met1 / met2 / met3 / met4
     - 1.8750e-04 / 1.4820e-04 / 2.3390e-04 / 1.6120e-04
     - 2.0625e-04 / 1.6302e-04 / 2.4793e-04 / 1.7087e-04
   * - flow layer RC, ff, pF/um, met1 / met2 / met3 / met4
     - 1.5510e-04 / 1.2260e-04 / 1.9350e-04 / 1.3330e-04
     - 1.7061e-04 / 1.3486e-04 / 2.0511e-04 / 1.4130e-04

li1 is unchanged (x1.00) in every table. The isolated-wire fringe entries of each rules file
move by the same factors (``kit_update.rpt`` lists them layer by layer).

The frozen design under the revised kit
---------------------------------------

Before any change, the ECO's route repair read run 11's database on the revised kit's
extraction (ss and ff, the flow's own OpenRCX session):

- setup +0.075 ns at ss (was +0.328 ns at sign-off on the installed kit), +4.548 ns at ff;
- hold +0.392 ns at ss and +0.039 ns at ff (was +0.071 ns);
- recovery +3.385 ns, removal +0.185 ns at ff;
- 0 slew and load misses against the limits themselves;
- 0 banned instances of 53,308 standard cells.

``make kit-timing`` timed the same database in four sessions of its own, each with its own
extraction (the installed figures equal signoff's run 11b at ss):

.. list-table::
   :header-rows: 1

   * - path group
     - ss setup, installed
     - revised
     - loss
   * - SRAM half-cycle reads
     - +3.280
     - +3.275
     - 0.005
   * - snapshot broadcast to the lanes
     - +2.659
     - +2.400
     - 0.259
   * - replica to the clusters
     - +9.625
     - +9.610
     - 0.015
   * - replica copies to the lanes
     - +3.239
     - +3.011
     - 0.228
   * - accumulator loop
     - +5.712
     - +5.580
     - 0.132
   * - from input ports
     - +1.041
     - +0.964
     - 0.077
   * - to output ports
     - +0.694
     - +0.495
     - 0.199
   * - whole design (grid SRAM read data to the energy write register)
     - +0.328
     - +0.075
     - 0.253

Extracted wire capacitance rose from 406.1 to 441.9 pF at ss (8.8%) and from 335.9 to
365.5 pF at ff. Worst hold at ff moved from +0.041 to +0.042 ns in these sessions. Nothing
failed by class before the ECO: setup, hold, slew, load and banned cells were all within
their limits under the revised kit, so the ECO's work is the margin that repair keeps and
the nets that its own repair and routing leave slow.

Attempts
--------

1. **Trial on run 10's database** (``c5270af``, then ``a182eee``). The route repair ran
   through; the route fix stopped at its first twin: ``dbInst_create`` returned NULL for
   ``clkbuf_twin_0``, a name that the frozen design already has. Twins are now numbered on
   from those in the block (``a182eee``). With that, the trial built the ECO database to its
   views, and ``signoff run --only frozen`` showed 115 placement changes: 19 balance buffers
   removed and 96 resized cells moved by legalisation. ``make eco-changes``
   (``flow/eco_changes.py``) now writes the ``[frozen]`` table with exactly those cells
   excepted, and signoff's frozen check passed with it (7 of 7 items).
2. **Run 12, first make on run 11's database** (``a182eee``). The route repair stopped with
   RSZ-3006: repair wanted a buffer ahead of ``sram_input_buffer8124``, which the frozen
   round had marked dont-touch. ``make eco`` now starts from a copy of the frozen database
   with the marks taken off (``flow/eco_start.tcl``: 256 SRAM read buffers and 30 SRAM input
   buffers), ``55e3de5``.
3. **Run 12a** (``9c04154``): ``make eco`` built the level, ``make eco-changes`` failed as it
   should on the trial's table (``differ: byte 405, line 8``), the new table was committed,
   and ``make eco-signoff SIGNOFF_RECORD=--record`` gave::

       FAIL  electrical   17 of 19 items passed, 185 s
               fail slew/func/ss_100C_1v60: 4 pins over; worst _42305_/A 0.7666 ns (at most 0.75), _43819_/A1 0.7666 ns (at most 0.75)
       PASS  frozen       7 of 7 items passed, 305 s
       PASS  goals        8 of 8 items passed, 0 s
       SIGNOFF FAIL cayambe_acq_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

   All four pins are on one net, ``backend.u_grid.read_data[80]``: the read-data capture
   flop ``backend.u_grid.macro[2].u_sram.port1_read_data[16]_reg`` (``sedfxtp_2``) drives
   0.091 pF of wire 330 um to three loads. The route fix had judged the net on the route
   before it and then routed every net again, which left it slower. Commit ``fd479c6``
   added the route patch stage, which judges on the final route's own extraction with a 10%
   margin, sizes a slow driver up in place (or buffers it at its largest size) and routes
   only the changed cells' nets.
4. **Run 12b** (``fd479c6``, the run of record): the route patch found one driver slower than
   0.675 ns, took it from ``sedfxtp_2`` to ``sedfxtp_4`` in place, and routed its 6 nets
   again with 0 DRC markers and 0 antenna nets. On the frozen level the same stage found
   nothing and passed the database on: the frozen ``final.odb`` rebuilt at ``fd479c6`` is
   byte for byte run 11's (same MD5), so run 11's sign-off stands for it.

The machine that ran 12b was replaced before the end of its sign-off was read, and its build
folder and log went with it. What survives is what the run wrote through ``--record`` into
its clone's ``runs/signoff.csv`` (``eco_changed_pct`` 0.618, setup +0.154 ns, hold +0.042 ns,
102.1 mW, 483,329 um2 of cells): no verdict line, DRC result or own-check result is kept, so
run 12b is not counted as a sign-off. The last lines read from its log before the machine
went showed ``electrical`` 19 of 19, ``frozen`` 7 of 7 and ``lvs`` passed, with ``drc``
still running. Run 13, the release run
(``13_release_signoff.rst``), builds and signs off both levels again from a clean checkout.

What the ECO changed
--------------------

``make eco-changes`` on run 12b's database (``flow/eco_changes.py``, against run 11's
``final.odb``; fill, decap and taps left out of both sides) found the committed ``[frozen]``
table unchanged and counted 110 cells added (63 of them antenna diodes), 20 removed (port
register clock balance buffers), 186 resized and 93 moved: 409 changes, 0.73% of the frozen
level's 55,944 standard cells. signoff's own figures, which keep the new diodes out of
``cells_added`` and in ``placed_cells``, give ``eco_changed_pct`` 0.618.
