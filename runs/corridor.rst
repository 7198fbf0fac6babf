Monitor corridor on M5
======================

The block's abstract obstructed M1 to M7 everywhere except M1 to M4 over the
keep-out, and the stack ends at M7, so the chip could not reach the process
and thermal monitor. A corridor on M5 was added to the floorplan
(Specification, Keep-out; Design review, Monitor corridor): a routing
blockage on M5 2.4 um wide, centred on the keep-out (x = 88.133 to 90.533 um),
from the keep-out's south edge to the die's north edge (y = 57 to 134 um), and
the core M5 straps offset from 1.0 to 3.31 um so that the corridor lies
midway between two strap pairs (86.400 to 86.808 and 91.824 to 92.232 um).
M6, M7 and the feed points are unchanged.

Two layouts from the same synthesized netlist (the RTL as frozen, 8 threads,
``make views``) were compared: the layout before the change, and the layout
with the corridor. Timing and area are the layout tool's own figures after
its extraction (``final.log``); sign-off figures follow in the record of the
whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the corridor
   * - Setup, ``clk``, slow corner (ps)
     - +30.2
     - +39.4
   * - Setup, ``lite_clk``, slow corner (ps)
     - +291.9
     - +312.5
   * - Hold, worst, fast corner (ps)
     - +9.8 (``clk``)
     - +9.9 (``lite_clk``)
   * - Global route: first-pass overflow, final overflow
     - 1,905 tracks, 0
     - 1,357 tracks, 0
   * - Detailed route: wire length, vias, markers
     - 519,309 um, 887,924, 0
     - 517,802 um, 894,330, 0
   * - ECO stage
     - nothing to mend
     - nothing to mend
   * - Design area, utilization
     - 18,451 um2, 54%
     - 18,462 um2, 54%
   * - M5 in the corridor (floorplan check)
     - 14 grid shapes and 183 routed shapes (24 nets)
     - none; 49 M5 tracks lie wholly inside it

Congestion around the corridor
------------------------------

``scripts/corridor_congestion.py`` reads the global route's guides and prints
the share of a layer's tracks taken in squares of 2.28 um around the
keep-out; ``|`` marks the squares that the corridor touches (the two columns
also hold 1.5 um and 0.65 um of M5 outside it). M5, before (left) and with the
corridor (right), from y = 50 um to the north edge; ``.`` is below 10%, a
digit the tens of percent:

.. code-block:: text

                    ||                    ||         
     132.2 ....................  ....................
     130.0 ....1...............  .....1..............
     127.7 ....111......11.....  ....12......1.......
     125.4 ....122....1121.....  ....121....111.1....
     123.1 ....121111.311......  ....12111..22.11....
     120.8 ....122111.3211.....  ....12111..3311.....
     118.6 ....111..1.4321.....  .....1111..3411.....
     116.3 ....1111.113321.....  ....11111..3411.....
     114.0 ....12111113121.....  ...11111...3311.....
     111.7 ....121....1111.....  ...11111...11.1.....
     109.4 ....11..............  ....21......1.......
     107.2 ....11..............  ....11..............
     104.9 ....1........2......  ....1.......11......
     102.6 ....1......2132.....  ....1......2222.....
     100.3 ....1......2142.....  ....1......2232.....
      98.0 ....2......31411....  ....2......22221....
      95.8 ....2......31312....  ....2......22113....
      93.5 ....1....1.21212....  ....1...1..22112....
      91.2 ....1.1121.111221...  ....11.22..12.231...
      88.9 ....112221.1.1121...  ....11122...1.12....
      86.6 ....111321...1......  ....11132......1....
      84.4 .....12221...1......  ....11132..........1
      82.1 .....1122211.1112221  ....11132..111111212
      79.8 ....12222212.2224343  ....13222..111223534
      77.5 ....121.1..111135352  ....121.....11133534
      75.2 ....13......1.135453  ....12......1.124544
      73.0 ....23.........24452  ....22.........13534
      70.7 ....23.........14342  ....22.........13533
      68.4 ....23.........14342  ....22..........3422
      66.1 ....22........113231  ....21.........12421
      63.8 ....12........113231  ....2.......1.112421
      61.6 ....21..1...1.124331  ....2.......1.123422
      59.3 ....22..1...11236452  ....2.......1.234533
      57.0 ....12..1...11235443  ....111.....2.234524
      54.7 ....221.1..112234332  ....13111..12.223513
      52.4 ....2322222112224332  ....1323322121233513
      50.2 ....3343332112124331  ...12434422111233422

The block's M5 in the corridor moved to the columns beside it, where no square
went above 40%; the busiest squares of the window (the M5 and M4 columns
east of the keep-out, toward the literal buffer and the executor) are
unchanged, with a peak of 61% before and 59% after on M5 (76% and 77% on M4).
The routed picture (``corridor.png``: M4 in green, M5 in red, x = 74 to
105 um, y = 50 to 134 um, the layout with the corridor) shows the corridor's
blockage as the dark column with no M5 wire in it.

Checks seen to fail
-------------------

- The floorplan check on the routed layout before the change fails with 244
  faults: no M5 blockage over the corridor, the VSS strap at x = 89.520 um in
  it, and 183 routed shapes of the block on M5 there.
- The feed-point comparison failed on a copy of the flow with the M7 straps
  moved by 64 nm (``m7_offset`` 2.080 in place of 2.016): "the VDD sources in
  signoff/zstd_decoder.toml differ from the feed points in
  .../floorplan_feed_points.toml", and the same for VSS.
