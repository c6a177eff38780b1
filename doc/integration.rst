Cayambe-ACQ integration notes
=============================

The block is a hard macro of 2,934.80 x 1,961.12 um with its pins on three edges and
its supply on met5. These notes are for the team that places it in the chip. Ports,
registers and reset behaviour are in the Cayambe-ACQ interface document; the figures
here name the run that gave them, and the runs are listed in the run table.

Views and levels
----------------

There are two levels of the same RTL and the same outline:

- the frozen level, built by ``make gds views`` in ``build/cayambe_acq/views``;
- the ECO level, the frozen routed database repaired under the revised kit (banned cells
  and wire capacitance 10% up on met1 and met2, 6% up on met3 to met5), built by ``make
  eco`` in ``build/cayambe_acq_eco/views``. Its Liberty models and SPEF come from the
  revised extraction rules.

The chip takes the ECO level's views. Each level's set holds:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cayambe_acq.gds``
     - the layout, with the kit's cell and SRAM layouts merged in
   * - ``cayambe_acq.lef``
     - the abstract: signal pins, obstructions on li1 to met4 cut back around the
       pins by one pitch of their layer, and the met5 straps as the ``VPWR`` and
       ``VGND`` pins
   * - ``cayambe_acq_ss.lib``, ``cayambe_acq_ff.lib``
     - timing models at ss_100C_1v60 and ff_n40C_1v95, each written in a session with
       only its own corner loaded and from the functional SDC without its driving
       cells, so that no arc includes the input driver
   * - ``cayambe_acq.v``
     - the final netlist
   * - ``cayambe_acq_ss.spef``, ``cayambe_acq_ff.spef``
     - parasitics at both corners, extracted by the flow
   * - ``cayambe_acq_func.sdc``, ``cayambe_acq_shift.sdc``
     - the block-boundary constraints of each mode, with every value resolved
   * - ``pin_order.txt``
     - the north-edge pin order

The SDC stands alone: clocks, uncertainties, derates, drivers, loads, port budgets and
exceptions are written as values, each exception with its reason. The flow reads each
SDC back in a bare OpenSTA session on the Liberty, netlist and SPEF views, reads the LEF
beside the kit's technology LEF in OpenROAD, and opens the GDS in KLayout; the last lines
of each reading are in ``views_read.txt``. No other tool has read the views.

The GDS of each level breaks none of the kit's antenna rules, measured with the cells' and
SRAMs' own layouts (``make check-gds-antenna``, run 19). Release 1.2's views break them on
15 nets each (the worst at a ratio of 12,706 against 5,938 on met4) and should not be used.
The abstract LEF gives the block's pins no antenna areas.

Pins and edges
--------------

The AHB-Lite, system-time and peak-report ports, with ``acq_clk``, ``acq_rst_n``,
``hclk`` and ``hresetn``, sit on the north edge on met2 in the order of
``flow/pin_order.txt``, which follows the fabric neighbour from west to east. The
front-end samples, ``smp_clk`` and ``smp_rst_n`` sit on the west edge on met3, and the
scan ports on the south edge on met2. The east edge has no pins.

Layers, supply and keep-outs
----------------------------

Signals inside the block are routed on met1 to met4; li1 carries only cell and SRAM pin
shapes. Clock nets are given met3 and met4, but the global router keeps that range only for
clock nets that drive no register or SRAM clock pin, and some clock nets lie on met1 and
met2 (run 14, in its record). The abstract therefore blocks li1 to met4 over the
whole die except for the pin openings. The chip must not route across the block below
met5, and should leave the pin edges free of its own cells for at least one routing
pitch so that its router reaches the pins.

met5 carries only the block's horizontal supply straps: ``VPWR`` and ``VGND``
alternate, 1.6 um wide at a 27.2 um pitch, and they are the block's supply pins. Below
them, met4 straps of 1.6 um at a 27.14 um pitch and the met1 rails feed the cells, and
the met5 straps drop onto the SRAMs' own met4 supply strips. The chip's grid joins the
block from above on met5, or through via4 where its own straps cross. Signals of the
chip may pass over the block on met5 only where its own power plan leaves room between
the straps.

The eight SRAMs keep a 2.72 um halo, and each SRAM edge with pins keeps two more rows
free for pin escapes. These keep-outs are inside the block and need nothing from the
chip.

Static IR drop, fed over all the met5 straps at the workload's power (102.9 mW in the ECO
level, 82.9 mW of it in the SRAMs, whose power is an estimate), is 0.049% on each rail in
both levels' sign-off (run 19: 0.874 mV on VPWR, 0.885 mV on VGND, both beside a snapshot
SRAM). The chip's own drop to the straps comes on top.

Timing
------

Every port is budgeted against the mean arrival of its clock at the registers
behind it. The hand-off SDC states this with ``-reference_pin`` on the register of each
clock whose arrival lies nearest that mean in the routed block. The budgets left outside
the block are:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ahb_*``, ``hresetn``
     - hclk
     - 8.7 ns
     - 8.7 ns
   * - ``st_*``, ``acq_rst_n``
     - acq_clk
     - 5.1 ns
     -
   * - ``rpt_*``
     - acq_clk
     - 5.7 ns
     - 5.7 ns
   * - ``fe_*``, ``smp_rst_n``
     - smp_clk
     - 33 ns
     -

The clocks are acq_clk at 78.6432 MHz (12.715 ns), hclk at 52 MHz (19.230 ns) and
smp_clk at 16.368 MHz (61.094 ns). They are asynchronous to each other, within the
rates of the Cayambe-ACQ interface, section Capture, and the block holds every crossing
inside itself. Each input is assumed to be driven by ``sky130_fd_sc_hd__buf_2`` and each
output to drive 20 fF.

Clock insertion delay from each clock port to the registers (ns, min / max / mean), on the
ECO level's extracted parasitics under the revised kit (run 19, ``make clock-report``), for
a top that balances its own tree to the block:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - ss
     - tt
     - ff
   * - acq_clk
     - 4,642
     - 4.296 / 5.079 / 4.608
     - 2.416 / 2.840 / 2.588
     - 1.615 / 1.874 / 1.720
   * - hclk
     - 704
     - 1.713 / 1.896 / 1.825
     - 0.979 / 1.086 / 1.044
     - 0.660 / 0.727 / 0.702
   * - smp_clk
     - 215
     - 1.547 / 1.604 / 1.583
     - 0.877 / 0.913 / 0.899
     - 0.593 / 0.617 / 0.608

In shift mode the one test clock reaches the same registers with the same insertion. The
frozen level's insertion is up to 0.15 ns shorter (run 19, in its record).

The SRAMs have only a typical view in the kit. The flow reads it at both corners and the
SDC derates its cells by 10% (late 1.10, early 0.90), so every path through an SRAM, in
the block's own sign-off and in the Liberty models, is an estimate of the slow and fast
corners, not a characterised figure.

Resets
------

Each reset (``acq_rst_n``, ``hresetn``, ``smp_rst_n``) is asserted asynchronously and
must be released synchronously to its own clock. Each must be held low for at least
489 ns and at least 8 cycles of each of the three clocks, with all three clocks
running, which covers the three-stage synchronisers of the other domains. Resets may
overlap in any way.

Test
----

In scan shift the tester drives one 25 MHz clock into ``acq_clk``, ``hclk`` and
``smp_clk`` with ``test_mode`` and ``scan_en`` high and the resets high. The eight
chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 5 hold the acq_clk
flops (773 or 774 each), chain 6 the hclk flops (704) and chain 7 the smp_clk flops
(215). In capture, ``scan_en`` is low and ``test_mode`` stays high, which bypasses the
reset synchronisers. Capture pulses one clock port at a time, because the crossings
between the three trees are not timed for a pulse on all three. In functional mode
both are tied low by the chip.
``flow/constraints/cayambe_acq_shift.sdc`` times the shift mode.

What the ECO changed
--------------------

The ECO level is the frozen database repaired in place under the revised kit (run 19):
no port, pin, pin order, outline or macro moved, the logic is the frozen netlist's up to
sizes and buffers, and signoff's frozen check holds every other cell in its frozen place.
Against the frozen level's 44,237 standard cells (fill, decap and taps left out of both
counts), ``make eco-changes`` counts:

- 398 cells added: 359 antenna diodes from the repair rounds' antenna repair, 30 signal
  buffers (``buf_4`` to ``buf_16``) from their slew, load and setup repair, and 9 clock
  buffers (7 ``clkbuf_4`` and 2 ``clkbuf_16``); the route repair's balance step put 5
  balance buffers into port-register groups;
- 1 cell removed: a port-register balance buffer that the balance step took out of its
  group;
- 190 cells resized, most one drive up, and 81 cells moved to the nearest free sites;
- in all 670 changes, 1.51% of the frozen cells, against the 5% that the ECO may change
  (signoff's own count, which leaves the diodes out of the added cells, gives 0.697%).

No instance of a banned cell is left (0 of 41,561 standard cells, ``make check-banned`` in
run 19). The views of the
ECO level differ from the frozen level's in the cells above, their routing, and the revised
extraction behind the Liberty models and SPEF.
