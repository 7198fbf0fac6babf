Outline for 53% utilization
===========================

The first placement (``place_220x110.rst``) filled the 220 um by 110 um core to 79.3% with about
18,100 um2 of cells, taps and macros. At 53% the core must hold 18,100 / 0.53 = 34,150 um2. With the
2.16 um core margin and a die twice as wide as tall, (2H - 4.32)(H - 4.32) = 34,150 gives H = 133.9 um,
so the die was set to 268 um by 134 um (35,912 um2).

Every placement rule of the floorplan follows the outline: the keep-out centre at a third of the width
on the midline, the macros by query against their edges, the pins on their edges. The gap between the
literal length and match length tables and the offset of the window banks grew from 20 um to 24 um with
the width. The power grid and its feed points at both ends of every M7 strap were generated again, 78
straps of VDD and 81 of VSS, in ``floorplan_feed_points.toml`` beside the floorplan database.

::

  utilization 53.1% of 34166 um2 (target 53%, at most 60%)

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization at placement
     - WNS clk, ideal clocks (ps)
     - Worst spot of a trial global route
   * - 220 um x 110 um
     - 79.3%
     - +20.1
     - 118%, 1% of the die over 100%
   * - 268 um x 134 um
     - 53.1%
     - +50.4
     - 106%, 0% of the die over 100%

The trial global route's own report is in tools/excerpts.rst. After the rows around the keep-out were
cut (``route.rst``), the placed design measured 53.0% at global placement. The outline is not frozen,
and ``outline_frozen`` stays 0 until it is.
