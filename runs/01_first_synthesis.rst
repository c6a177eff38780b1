First synthesis and the lane count
==================================

Run at commit ``a83135d`` (full RTL, before the lane count was set), with the flow's
``flow/synth.tcl`` (Yosys, delay-driven ABC script at 12,715 ps, slow-corner Liberty),
once with ``LANES=32`` and once with ``LANES=16``. From ``synth_stat.txt``::

    LANES=32    59391  2.7E+06 cells
    LANES=16    48777 2.62E+06 cells

A hierarchical count with ABC's default mapping at 32 lanes showed where the cells
go: 32 lanes of 406 cells, two FFT paths of 5,514, the energy unit at 6,661 (two
pipelines of two 21-bit squares), the wipe-off at 2,911, the job FIFO at 1,184 and
the peak unit at 1,306.

Both counts lie above the planned 38,000 placed instances, and 16 lanes come
nearest. LANES was set to 16 in the RTL and in ``flow/settings.mk``. At 16 lanes the
bench measured ``FIGURE satellite_cycles 8193`` and ``FIGURE lanes 16``, which the
locked goal normalises to 4,097 cycles against the 4,200 limit.

After the back-end fixes that followed (commit ``26a694f``), the same script gives
47,807 cells and 344,693 um2 of standard cells at 16 lanes, the figure the outline
was derived from.
