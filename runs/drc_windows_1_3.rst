DRC windows of release 1.3
==========================

The sign-off command's ``drc`` check runs the kit's deck on a sample of 76
of the die's 378 windows of about 10 um (27 columns by 14 rows), drawn by
its seed. Release 1.3 is a new layout, so every window holds new wiring.
Three runs were made on the whole run's build of commit 12506d5, each with
its own out folder, and ``scripts/drc_windows.py --def build/pnr/eco.def``
placed each run's samples on the window grid:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Verdict
     - Markers outside / inside the stock classes
   * - Whole run (default draw)
     - 76
     - pass
     - 0 / 33,525
   * - ``--only drc --seed 13 -j 2 --out build/signoff/drc_13`` (36 min)
     - 76
     - pass
     - 0 / 32,080
   * - Release run (default draw)
     - 76, the whole run's
     - pass
     - 0 / 33,525

Together they ran 132 of the 378 windows at least once (34.9%): 111 of them
hold no macro and 3 are at least half covered by one. Of the 246 windows not
run, 65 are at least half covered by a macro, which the check reads as its
LEF pins alone. No run found a marker outside the stock classes. The
coverage of the whole die stays open: 151 windows without a macro were not
run on this layout.

.. code-block:: text

   map, north up, '#' run, '.' not run:
     ..#......#.....#...#.......
     ...............###.##.#....
     .##.....#...#.####..##.....
     ###.....###.#######.##.....
     #.#.....##..###..#.##.##...
     .#.....#...#...#..#....#...
     .#.#......###..####.##.#.##
     #......#..####..#.#.##.#.#.
     ..#.......#....##.##.####.#
     #####.......##...##....###.
     ..#...#.....##...#...#..###
     .....#.#.........###.###.##
     ....##.....##..#...#..#....
     .....##......#........#....
