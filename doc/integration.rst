Cayambe-ACQ integration notes
=============================

The block is a hard macro of 2,934.80 x 1,961.12 um with its pins on three edges and
its supply on met5. These notes are for the team that places it in the chip. Ports,
registers and reset behaviour are in the Cayambe-ACQ interface document.

Pins and edges
--------------

The AHB-Lite, system-time and peak-report ports, with ``acq_clk``, ``acq_rst_n``,
``hclk`` and ``hresetn``, sit on the north edge on met2 in the order of
``flow/pin_order.txt``, which follows the fabric neighbour from west to east. The
front-end samples, ``smp_clk`` and ``smp_rst_n`` sit on the west edge on met3, and the
scan ports on the south edge on met2. The east edge has no pins.

Routing inside the block uses met1 to met4. met5 carries only the block's
horizontal supply straps (``VPWR`` and ``VGND``, 27.2 um pitch), which are its supply
pins, so the chip's grid joins the block from above on met5 or through via4 where
its own straps cross. Signals of the chip may pass over the block on met5 only where
the chip's own power plan allows it.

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

Each input is assumed to be driven by ``sky130_fd_sc_hd__buf_2`` and each output to
drive 20 fF. The three clocks are asynchronous to each other, and the block holds
every crossing inside itself. The chip must release each reset synchronously to its
own clock and hold it low for at least 489 ns.

Test
----

In scan shift the tester drives one 25 MHz clock into ``acq_clk``, ``hclk`` and
``smp_clk`` with ``test_mode`` and ``scan_en`` high and the resets high. The eight
chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 5 hold the acq_clk
flops (936 or 937 each), chain 6 the hclk flops (700) and chain 7 the smp_clk flops
(215). ``flow/constraints/cayambe_acq_shift.sdc`` times the shift mode.

Views
-----

``make views`` builds the hand-off views in ``build/cayambe_acq/views``: the GDS, the
abstract LEF, Liberty timing models at ss and ff (each written in a session with only
its own corner loaded), the netlist, SPEF at both corners, the SDC of each mode and the
north-edge pin order. The SDC stands alone: clocks, uncertainties, derates, drivers,
loads, port budgets and exceptions are written as values, each exception with its
reason, and the flow reads each SDC back in a bare OpenSTA session on the views. The
LEF covers li1 to met4 with obstructions cut back around the signal pins, and gives the
met5 straps as the ``VPWR`` and ``VGND`` pins. The Liberty models are estimates in one
respect: the SRAMs have only a typical view, which the SDC derates by 10% at both
corners.

The views of record come from the frozen level (run 10), which is not yet signed off.
The revised-kit ECO level will write the same set under ``build/cayambe_acq_eco/views``,
with the Liberty and SPEF under the revised extraction rules. The static IR drop of the
frozen level is 0.05% per rail with the grid fed over all its met5 straps.
