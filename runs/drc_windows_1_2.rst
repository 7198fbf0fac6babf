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
     - ``_017695_``, ``_029370_``
     - «W40»
   * - (5,0)
     - 12 nets, the spare group's tie net and the new ID bit's net
     - «W50»
   * - (6,0)
     - ``_029370_``, the ``irq`` register's output
     - «W60»
   * - (5,1)
     - 13 nets: the spare cells' inputs and outputs and the lite_clk leaf
     - «W51»
   * - (6,1)
     - the lite_clk leaf, the scan chain's two nets, the register's output
     - «W61»

The runs, all on the patched layout of commit a6e240e (the whole run's
build, and the working build, whose DEF is the same byte for byte):

- the whole sign-off run's own draw (record Whole sign-off run of release
  1.2);
- ``signoff run signoff/zstd_decoder.toml --only drc --seed 13 -j 2`` (40 min
  on a shared machine), chosen because seed 13 ran windows (5,0), (6,0) and
  (5,1) on release 1.1's layout;
- ``--only drc --seed 6 -j 2``, chosen because seed 6 ran (4,0) and (6,1) on
  release 1.1's layout.

«RESULT»
