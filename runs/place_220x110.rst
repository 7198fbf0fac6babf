Placement on the first outline
==============================

The first placement of the full design used the specification's first
outline of 220 by 110 um (commit 17bc005, ``make place``). It reached
detailed placement with positive slack on every clock but filled the core to
79.3%, far above the 53% target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 81,485 (77,383 cells, 4,093 taps and end caps, 9 macros)
   * - Utilization (cells, taps, macros over the core)
     - 79.3% of 22,769 um2
   * - Scan
     - 13,041 scan flops on 8 chains of 1,630 or 1,631 stages
   * - WNS ``clk`` / ``lite_clk``
     - +20.1 ps / +298.7 ps, TNS 0 (ideal clocks)
   * - SLVT share
     - 3.0% after repair
   * - Congestion
     - 118% of easy capacity at the worst spot, (196, 16) um beside the
       window banks; 1% of the die above 100%

The worst paths run from ``u_fse_table_builder_ml`` state to the ML table's
write data (+20.1 ps, 37 cells with two ripple adders) and from
``s_axis_tkeep`` into the accepted-byte count of the input stream (+25.2 ps).
The sequence decoder's table-read loop had about +45 ps in an earlier run.

The placement is legal and the floorplan check passes except for the
utilization, which it only notes while the outline is not frozen. The cell
count is 1.7 times the planned one, so the outline must grow to about 268 by
134 um for 53%. A trial at 264 by 132 um gave 54% at the floorplan, 55% after
placement and +52 ps on ``clk``.

No clock tree, hold repair or routing was run on this outline.

.. image:: place_220x110.png
   :width: 600
