First routes at 268 um by 134 um
================================

The first detailed route of the new outline ended with 3,302 violations left, and fill failed. Three
faults were behind it, each in a fixed shape that the router could not move.

* 2,988 cut spacing markers on V6, all on supply nets over the macros. The macro grid joined M6 and M7
  where the core grid already had, and its thin via arrays stood 8 nm from the core grid's. The macro
  grid now stops at M6.
* 314 spacing, end-of-line and corner markers on M4 at the pins of window bank 0, the only fakeregfile
  turned to face east. An M5 track crossed its 24 nm pins, and the router reached them through vias at
  the macro's edge, next to the macro's own M4 rails. Every macro is now moved by whole sites, the way
  its pins face, until no M5 track crosses its pin column (window bank 0 moved 0.216 um east).
* Fill found no filler cell for the rows next to SLVT cells, because rows take the implant of their
  cells. Fill now uses the decap and filler cells of all three threshold flavours.

The second route was clean for the router, but a fresh check of the database found six markers left
out of the router's count, all metal spacing between VDD and the routing blockage on M3 and M4 at the
lower edge of the keep-out, at x = 84.4, 89.8 and 95.2 um (tools/excerpts.rst). They were the via stacks from the M5 straps down to the rail of the row just below the keep-out, whose
M3 and M4 pads stood 18 nm from the routing blockage. Rows within one row height of the keep-out are now
cut with it, and the third route had no marker in either count.

.. list-table::
   :header-rows: 1

   * - Route
     - Router violations
     - Markers of a fresh check
     - Fill
   * - First
     - 3,302
     - not run
     - failed
   * - Macro grid to M6, macros off the M5 tracks, fill in three flavours
     - 0
     - 6
     - 107,644 cells
   * - Rows cut one row height around the keep-out
     - 0
     - 0
     - 107,531 cells

Timing of the third route, with parasitics extracted by the kit's rules:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slack, slow (ps)
     - Hold slack, slow (ps)
     - Hold slack, fast (ps)
   * - clk
     - +33.5
     - +27.4
     - +8.2
   * - lite_clk
     - +266.5
     - +43.0
     - +10.2

Mean clock arrival at the registers (midway between early and late, extracted) was 243.9 ps for clk
and 249.3 ps for lite_clk at the slow corner, and 146.3 ps and 146.4 ps at the fast corner. The clk
registers spread from 235.7 ps to 283.8 ps at the slow corner. Global routing had no overflow, and
check_antennas found nothing, as the kit states no antenna rule. The GDS held no shape on M8, M9, V7 or
V8. Shift mode, static drop and the decks (DRC and LVS) were not run on this layout by the flow.
