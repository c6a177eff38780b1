Synthesis mapping
=================

The 47,807 cells of the delay-driven mapping are 26% above the plan, so ABC's default
(area) script was tried as well, at commit ``26a694f`` with 16 lanes, through the
same floorplan and placement stages. WNS is at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - placed cells
     - WNS (ns)
     - TNS (ns)
   * - ABC default script
     - 35,470
     - 37,550
     - -3.72
     - -157.9
   * - ABC default script, Han-Carlson carry logic
     - 35,767
     -
     - -2.40
     - -87.7
   * - delay-driven script (kept)
     - 47,807
     - 49,215
     - +0.41
     - 0

With the default script the worst paths are ripple carry chains of ``maj3_2`` cells,
for example in the energy unit's saturation compare::

    backend.u_grid.macro[2].u_sram.port1_read_data[16]_reg/Q (sedfxtp_1)   0.922
    _29740_/X (mux4_2)                                                      2.095
    _29742_/X (maj3_2) ... 13 more maj3 ...                                11.881
    backend.saturated[1]_reg/D (sdfrtp_1)                                  14.044
    slack (VIOLATED)                                                       -2.399

Mapping the carry logic to a Han-Carlson prefix tree before ABC did not survive
ABC's area restructuring. The delay-driven script keeps fast adders, and the design
meets timing at placement with it, so the flow keeps it and the cell count stays
above the plan. The excess is recorded in the specification's Size section.
