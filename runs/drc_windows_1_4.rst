DRC windows of release 1.4
==========================

The sign-off command's ``drc`` check runs the kit's deck on a sample of 76
of the die's 378 windows of about 10 um (27 columns by 14 rows), drawn by
its seed. Release 1.4 is a new layout, so every window holds new wiring.
Six runs were made on the whole run's build of commit f964ec4, each with
its own out folder, and ``scripts/drc_windows.py --def build/pnr/eco.def``
placed each run's samples on the window grid. The four seeded runs shared
the machine with the release run or with the test command; each took 14
to 24 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Verdict
     - Markers outside / inside the stock classes
   * - Whole run (default draw)
     - 76
     - pass
     - 0 / 35,153
   * - ``--only drc --seed 13 -j 2 --out build/signoff/drc_13``
     - 76
     - pass
     - 0 / 33,490
   * - ``--only drc --seed 29 -j 3 --out build/signoff/drc_29``
     - 76
     - pass
     - 0 / 34,459
   * - ``--only drc --seed 41 -j 3 --out build/signoff/drc_41``
     - 76
     - pass
     - 0 / 33,778
   * - ``--only drc --seed 53 -j 3 --out build/signoff/drc_53``
     - 76
     - pass
     - 0 / 33,093
   * - Release run (default draw)
     - 76, the whole run's
     - pass
     - 0 / 35,153

Together they ran 214 of the 378 windows at least once (56.6%): 182 of
them hold no macro and 7 are at least half covered by one. Of the 164
windows not run, 61 are at least half covered by a macro, which the check
reads as its LEF pins alone. No run found a marker outside the stock
classes. The coverage of the whole die stays open: 80 windows without a
macro were not run on this layout.

.. code-block:: text

   map, north up, '#' run, '.' not run:
     ..#.....##..##......##.....
     ..##.........##....#####...
     ####....###.###########....
     ####....###.#######.##..#..
     ###.#.#.##.###############.
     ##.#...######.##..##.####..
     ####......####..#########..
     ####...#..##############...
     ###....####.##.############
     #####..#....##...####.####.
     ####..##....##...###.#..###
     ..#...##....##.#.###.######
     ...###.#...###.#.###..#...#
     ...#####.......#......#...#

Windows not run, as (column, row) from the south-west corner:

.. code-block:: text

   (0,0) (1,0) (2,0) (8,0) (9,0) (10,0) (11,0) (12,0) (13,0) (14,0) (16,0)
   (17,0) (18,0) (19,0) (20,0) (21,0) (23,0) (24,0) (25,0) (0,1) (1,1)
   (2,1) (6,1) (8,1) (9,1) (10,1) (14,1) (16,1) (20,1) (21,1) (23,1) (24,1)
   (25,1) (0,2) (1,2) (3,2) (4,2) (5,2) (8,2) (9,2) (10,2) (11,2) (14,2)
   (16,2) (20,2) (4,3) (5,3) (8,3) (9,3) (10,3) (11,3) (14,3) (15,3) (16,3)
   (20,3) (22,3) (23,3) (5,4) (6,4) (8,4) (9,4) (10,4) (11,4) (14,4) (15,4)
   (16,4) (21,4) (26,4) (3,5) (4,5) (5,5) (6,5) (11,5) (14,5) (4,6) (5,6)
   (6,6) (8,6) (9,6) (24,6) (25,6) (26,6) (4,7) (5,7) (6,7) (7,7) (8,7)
   (9,7) (14,7) (15,7) (25,7) (26,7) (2,8) (4,8) (5,8) (6,8) (13,8) (16,8)
   (17,8) (20,8) (25,8) (26,8) (3,9) (5,9) (7,9) (10,9) (26,9) (4,10)
   (5,10) (6,10) (7,10) (11,10) (19,10) (22,10) (23,10) (25,10) (26,10)
   (4,11) (5,11) (6,11) (7,11) (11,11) (23,11) (24,11) (25,11) (26,11)
   (0,12) (1,12) (4,12) (5,12) (6,12) (7,12) (8,12) (9,12) (10,12) (11,12)
   (12,12) (15,12) (16,12) (17,12) (18,12) (24,12) (25,12) (26,12) (0,13)
   (1,13) (3,13) (4,13) (5,13) (6,13) (7,13) (10,13) (11,13) (14,13)
   (15,13) (16,13) (17,13) (18,13) (19,13) (22,13) (23,13) (24,13) (25,13)
   (26,13)
