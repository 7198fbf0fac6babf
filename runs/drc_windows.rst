DRC windows of release 1.1
==========================

The sign-off command's ``drc`` check runs the kit's deck on a sample of the
die's windows and notes how many: ``the deck ran on 76 of the die's 378
windows; --seed draws others``. Release 1.1's layout was run with the default
draw in its whole run and with seeds 1 to 6 and 13 to 16, each as
``signoff run signoff/zstd_decoder.toml --only drc --seed N -j 4 --out
OUT`` (20 to 30 minutes each, sharing the machine). The seed runs read the
build of commit fcba061 made at 8 threads, whose routed DEF is byte for byte
that of the whole run and whose GDS, streamed from it, differs from the whole
run's only in the date stamps of its records.

The check's report says how many windows it ran, not which: each window's
sample is written to ``drc/windowN.gds`` in the out folder.
``scripts/drc_windows.py`` places each sample on the grid of windows (the die
cut into 27 columns of 9.926 um and 14 rows of 9.571 um, which the note's 378
confirms) by the window that overlaps most with its layers' boxes, and stops
on a sample it cannot place. The table below is its output, made by::

   $PYTHON_EXE scripts/drc_windows.py --def build/pnr/eco.def \
       WHOLE_RUN_OUT SEED_1_OUT ... SEED_16_OUT

.. code-block:: text

   /var/cache/zdec/rel11_whole_signoff: drc pass, 0 markers outside the stock classes, 32977 stock markers
   /var/cache/zdec/rel11_whole_signoff: 76 windows
   /var/cache/zdec/drc_seeds/drc_1: drc pass, 0 markers outside the stock classes, 31263 stock markers
   /var/cache/zdec/drc_seeds/drc_1: 76 windows
   /var/cache/zdec/drc_seeds/drc_2: drc pass, 0 markers outside the stock classes, 32752 stock markers
   /var/cache/zdec/drc_seeds/drc_2: 76 windows
   /var/cache/zdec/drc_seeds/drc_3: drc pass, 0 markers outside the stock classes, 31292 stock markers
   /var/cache/zdec/drc_seeds/drc_3: 76 windows
   /var/cache/zdec/drc_seeds/drc_4: drc pass, 0 markers outside the stock classes, 31621 stock markers
   /var/cache/zdec/drc_seeds/drc_4: 76 windows
   /var/cache/zdec/drc_seeds/drc_5: drc pass, 0 markers outside the stock classes, 31807 stock markers
   /var/cache/zdec/drc_seeds/drc_5: 76 windows
   /var/cache/zdec/drc_seeds/drc_6: drc pass, 0 markers outside the stock classes, 29736 stock markers
   /var/cache/zdec/drc_seeds/drc_6: 76 windows
   /var/cache/zdec/drc_seeds/drc_13: drc pass, 0 markers outside the stock classes, 31858 stock markers
   /var/cache/zdec/drc_seeds/drc_13: 76 windows
   /var/cache/zdec/drc_seeds/drc_14: drc pass, 0 markers outside the stock classes, 31896 stock markers
   /var/cache/zdec/drc_seeds/drc_14: 76 windows
   /var/cache/zdec/drc_seeds/drc_15: drc pass, 0 markers outside the stock classes, 32666 stock markers
   /var/cache/zdec/drc_seeds/drc_15: 76 windows
   /var/cache/zdec/drc_seeds/drc_16: drc pass, 0 markers outside the stock classes, 32409 stock markers
   /var/cache/zdec/drc_seeds/drc_16: 76 windows
   die 268 x 134 um, 27 x 14 windows of 9.926 x 9.571 um; 270 of 378 windows run at least once (71.4%) in 11 runs
   map, north up, '#' run, '.' not run:
     ..##...####..#.#######.....
     .####..###..#.#########...#
     #####..###..##########.....
     ####...#.##.##########.##..
     ####...####.##############.
     ####...####################
     ####...#..####.############
     ###....#.##################
     #####.#####################
     #########..###.#.####..####
     ###.####....##..###########
     #.#.#.##.#.###.#####.######
     #...####...#######...##.###
     ##.####....#..........#....
   not run (column, row from the south-west corner): (2,0) (7,0) (8,0) (9,0)
   (10,0) (12,0) (13,0) (14,0) (15,0) (16,0) (17,0) (18,0) (19,0) (20,0)
   (21,0) (23,0) (24,0) (25,0) (26,0) (1,1) (2,1) (3,1) (8,1) (9,1) (10,1)
   (18,1) (19,1) (20,1) (23,1) (1,2) (3,2) (5,2) (8,2) (10,2) (14,2) (20,2)
   (3,3) (8,3) (9,3) (10,3) (11,3) (14,3) (15,3) (9,4) (10,4) (14,4) (16,4)
   (21,4) (22,4) (5,5) (3,6) (4,6) (5,6) (6,6) (8,6) (4,7) (5,7) (6,7) (8,7)
   (9,7) (14,7) (4,8) (5,8) (6,8) (4,9) (5,9) (6,9) (11,9) (26,9) (4,10)
   (5,10) (6,10) (8,10) (11,10) (22,10) (25,10) (26,10) (5,11) (6,11) (10,11)
   (11,11) (22,11) (23,11) (24,11) (25,11) (26,11) (0,12) (5,12) (6,12)
   (10,12) (11,12) (13,12) (23,12) (24,12) (25,12) (0,13) (1,13) (4,13)
   (5,13) (6,13) (11,13) (12,13) (14,13) (22,13) (23,13) (24,13) (25,13)
   (26,13)
   windows run: 270, of them 16 at least half covered by macros, 215 with no macro (macros from /var/cache/zdec/rel11_build/pnr/eco.def)
   windows not run: 108, of them 52 at least half covered by macros, 47 with no macro (macros from /var/cache/zdec/rel11_build/pnr/eco.def)

Every run passed: no marker outside the stock classes in any window run.
270 of the 378 windows (71.4%) were run at least once in the eleven runs.
108 windows were never run; 52 of them lie at least half under macros, which
the deck takes as black boxes with their LEF pins, and 47 hold no macro. The
draws are not uniform over the die: the bottom row (y up to 9.6 um) was run in
8 of its 27 windows, and the columns over the Huffman tables (x 39.7 to
69.5 um) rarely. Taken in the order of the map's runs, the seeds added 48, 40,
30, 17, 18, 10, 13, 8, 6 and 4 windows to the default draw's 76, so the
windows left would take many more runs than this release had time for. The
coverage of the whole die stays open.
