Cell census and power split of release 1.3
==========================================

``scripts/census.py`` ran, as for release 1.2 (``census_1_2.rst``), on the
twelve stage DEFs of the whole run of release 1.3 (commit 12506d5, built
from a clean clone, routed DEF SHA-256 ``ee59336ff03af967...``, record
Whole sign-off run of release 1.3) and on the per-instance power that the
sign-off command's power check of that run wrote (workload
``test=workload,lite_phase=0``, mode ``func``, corner TT), with the macro
estimates of the limits file added::

  python3 scripts/census.py floorplan.def global_place.def place_repair_design.def \
      place_repair_timing.def place.def cts_func_tree.def cts_func.def cts.def global_route.def \
      route.def eco_func.def eco.def --power instances.tsv \
      --limits signoff/zstd_decoder.limits.toml --out-tsv census.tsv

Release 1.3 has no patch stage, so its final layout is ``eco.def``. Every
instance matched a rule.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - Memory macros
     - 9
     - 9
   * - Clock tree buffers, ``clk`` / ``lite_clk``
     - 378 / 20
     - 364 / 20
   * - Clock gates, clock muxes
     - 9, 4
     - 9, 4
   * - Scan flops, synchronizer flops, latches
     - 13,041, 4, 0
     - 13,042, 4, 1 (the lockup latch)
   * - Logic from synthesis
     - 59,246
     - 58,921
   * - Setup repair, restructured logic
     - 1,186
     - 1,551
   * - Setup repair buffers
     - 912
     - 1,016
   * - Design repair
     - 3,267
     - 2,910
   * - Hold repair
     - 4,501
     - 1,895
   * - Port buffers
     - 366
     - 366
   * - Spare cells (logic, free or used) and spare tie cells
     - 672 (5 used), 84
     - 672 (all free), 84
   * - Tie cells
     - 129
     - 129
   * - Placed cells without fill, macros included
     - 83,828
     - 80,997

Release 1.2 counts 83,819 without the macros, release 1.3 80,988. The
irq flop of release 1.3 is an ordinary scan flop, and its port buffer is
counted with the port buffers.

Hold cells by session
---------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.2
     - Release 1.3
     - 1.3 cells ending at SI, D, memory input, SE, output port, other
   * - After the tree, functional
     - 2,397
     - 886
     - 8, 324, 498, 0, 0, 56
   * - Shift-mode session
     - 477
     - 76
     - 0, 14, 23, 1, 34, 4
   * - Global route, functional
     - 550
     - 933
     - 20, 380, 446, 0, 0, 87
   * - ECO, shift mode
     - 1,077
     - 0
     -
   * - All
     - 4,501
     - 1,895
     -

The ECO stage found every endpoint at or above the 8 ps margin in shift mode
and mended setup in functional mode without a hold cell. Of release 1.3's
hold cells, 1,735 are delay cells (``HB1xp67`` 1,232, ``HB3xp67`` 328,
``HB2xp67`` 171, ``HB4xp67`` 4, over the three sessions) and 160 are
buffers, where repair found a buffer better. Release 1.2 used buffers
alone. The scan inputs took 28 hold cells against 1,281 in release 1.2. The
memory inputs took 967: the memories' Liberty asks for hold at every data
and address pin, and each needs its own cell.

Power
-----

The instance table sums to 37.351 mW, and with the macro estimates of the
limits file (25.5 mW) to 62.851 mW, as the sign-off report gives.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Change (mW)
   * - Macros (estimates)
     - 50.416
     - 50.416
     - 0
   * - Clock tree (buffers, gates, muxes)
     - 3.236
     - 3.140
     - -0.096
   * - Registers
     - 7.625
     - 7.633
     - +0.008
   * - Combinational logic
     - 1.219
     - 1.170
     - -0.049
   * - Repair buffers (design, setup, hold)
     - 0.535
     - 0.483
     - -0.052
   * - Port buffers
     - 0.009
     - 0.009
     - 0
   * - Total
     - 63.042
     - 62.851
     - -0.191
   * - Total without macros
     - 12.626
     - 12.435
     - -0.191

The hold cells draw 0.042 mW in release 1.3 against 0.072 mW in release
1.2. The clock tree has 14 buffers fewer and no memory pin on a long leaf
wire. The registers draw 0.008 mW more, which was not traced further; the
lockup latch draws under 1 uW.
