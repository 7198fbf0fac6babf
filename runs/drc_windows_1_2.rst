DRC windows of release 1.2's patch
==================================

The sign-off command's ``drc`` check runs the kit's deck on a sample of the
die's 378 windows of about 10 um (27 columns by 14 rows), drawn by its seed.
The patch of release 1.2 changed the wiring of 22 nets and removed two, all
in the south-west quarter of the die around spare group 02. The windows that
hold the changed wires were listed with ``scripts/patch_windows.py``
(``--base`` on the base's DEF, so that only wires that the patch added or
removed count) over the patch stage's net list; the two removed nets
(``net2002``, ``_023637_``) were looked up in the base's DEF and lie in
windows (5,0) and (6,0), which the list holds already. Five windows hold
the patch:

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Patch nets in it
     - Run by
   * - (4,0)
     - ``_017695_`` (``port_enable``), ``_029370_`` (the read strobe)
     - seed 6
   * - (5,0)
     - 12 nets, the new ``AO21x1``'s output and ``spare_02_tie0``
     - seed 13
   * - (6,0)
     - ``_029370_``, the ``irq`` register's output
     - seed 13
   * - (5,1)
     - 14 nets: the spare cells' inputs, outputs and tie nets and the
       ``lite_clk`` leaf
     - seed 13
   * - (6,1)
     - the ``lite_clk`` leaf, the two scan nets, the ``NOR2x1``'s output,
       the register's output and ``spare_02_tie1``
     - seed 6

The runs, all on the patched layout of commit a6e240e (the whole run's
build, and the working build, whose DEF is the same byte for byte):

- the whole sign-off run's own draw (record Whole sign-off run of release
  1.2);
- ``signoff run signoff/zstd_decoder.toml --only drc --seed 13 -j 2`` (40 min
  on a shared machine), chosen because seed 13 ran windows (5,0), (6,0) and
  (5,1) on release 1.1's layout;
- ``--only drc --seed 6 -j 2``, chosen because seed 6 ran (4,0) and (6,1) on
  release 1.1's layout.

Each run passed ``drc`` (3 of 3 items) with 0 markers outside the kit's
14 stock classes, as ``scripts/drc_windows.py`` reads their reports:

.. code-block:: text

   whole run (default draw): drc pass, 0 markers outside the stock classes, 32977 stock markers, 76 windows
   --seed 13 (40 min 8 s):   drc pass, 0 markers outside the stock classes, 31862 stock markers, 76 windows
   --seed 6 (42 min 20 s):   drc pass, 0 markers outside the stock classes, 29736 stock markers, 76 windows

``scripts/patch_windows.py`` over the three runs:

.. code-block:: text

   (4,0) run by drc_6
   (5,0) run by drc_13
   (6,0) run by drc_13
   (5,1) run by drc_13
   (6,1) run by drc_6
   5 of 5 patch windows run in 3 runs

Every window of the patch was run at least once, with two seeds; the whole
run's own draw held none of them. The three runs together ran 168 of the
die's 378 windows on the patched layout; the rest of the die was not sought
again for release 1.2, whose base layers and wiring outside these five
windows are release 1.1's (record DRC windows of release 1.1: 270 of 378
windows run on that layout).
