Cell census and power split of release 1.2
==========================================

``scripts/census.py`` sorts every instance of the final layout by the stage that added it and by its
class, and splits the workload power over those classes. An instance's stage is the first stage DEF, in
flow order, that holds its name. Its class follows from the name, the cell and that stage, and an instance
that no rule takes stops the script with its name. Clock tree buffers are given their clock by tracing the
final DEF's nets from the ports ``clk`` and ``lite_clk`` through buffers, inverters, the clock muxes
(``u_clock_mux_core.u_mux`` and ``u_clock_mux_lite.u_mux``) and the clock gates. The tree builder put a
root buffer (``clkbuf_0_clk``, ``clkbuf_0_lite_clk``) between each port and its mux, so the trace starts
at the port and not at the mux.

The inputs were the thirteen stage DEFs of the whole run of release 1.2 (commit a6e240e, built from a
clean clone, patched DEF SHA-256 ``9ed557fc3d4dba07...``, record Whole sign-off run of release 1.2) and
the per-instance power that the sign-off command's power check of that run wrote (workload
``test=workload,lite_phase=0``, mode ``func``, corner TT). The census ran as ``make census`` with ``BUILD``
set to a folder that links the layout stages and the sign-off report of the whole run's build folder::

  python3 scripts/census.py floorplan.def global_place.def place_repair_design.def \
      place_repair_timing.def place.def cts_func_tree.def cts_func.def cts.def global_route.def \
      route.def eco_func.def eco.def patch.def --power instances.tsv \
      --limits signoff/zstd_decoder.limits.toml --out-tsv census.tsv

It took 12 s. No stage of the flow was run again.

Cells by origin
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Stage that added it
     - Cells
   * - Memory macros
     - floorplan
     - 9
   * - Clock tree buffers, ``clk``
     - cts_func_tree
     - 378
   * - Clock tree buffers, ``lite_clk``
     - cts_func_tree
     - 20
   * - Clock gates (``ICG``)
     - floorplan
     - 9
   * - Clock muxes (``u_clock_mux_*``, with their select inverters)
     - floorplan
     - 4
   * - Scan flops
     - floorplan
     - 13,041
   * - Synchronizer flops
     - floorplan
     - 4
   * - Logic from synthesis
     - floorplan
     - 59,246
   * - Setup repair, restructured logic (``remap*``)
     - place_repair_timing, cts_func
     - 167, 1,019
   * - Setup repair buffers (``rebuffer*``)
     - place_repair_timing, cts_func
     - 572, 340
   * - Hold repair (``hold*``)
     - cts_func, cts, global_route, eco
     - 2,397, 477, 550, 1,077
   * - Design repair (``rebuffer*`` of timing-driven placement, ``load_slew*``)
     - global_place, place_repair_design
     - 3,241, 26
   * - Port buffers (``input*``, ``output_buffer*``)
     - place_repair_design
     - 366
   * - Spare cells (free, used by the patch)
     - floorplan
     - 667, 5
   * - Spare tie cells
     - floorplan
     - 84
   * - Tie cells (synthesis, design repair beside the macros)
     - floorplan, place_repair_design
     - 2, 127
   * - Placed cells without fill
     -
     - 83,828
   * - Tap cells
     - floorplan
     - 5,194
   * - Fill
     - route, eco
     - 44,979, 813
   * - Decaps
     - route, eco
     - 59,173, 2,596
   * - All instances
     -
     - 196,583

The scan insertion swaps each flop for the kit's scan flop, which holds the multiplexer, so it adds no
cell and the census has no class for it. The patch used five spare cells and left two synthesis cells
(``_094444_``, ``_084699_``) without loads, with their inputs on a spare tie net. Both are counted with the
logic from synthesis. The two ``rebuffer`` classes share a prefix and are told apart by stage: timing-driven
global placement keeps the buffers of its design repair, and setup repair at placement and after the tree
uses the same name.

Of the 2,397 hold cells after the tree, 50 were inserted by the setup repair and 2,347 by the hold repair
that follows it (``cts.log``). The record Clock trees for clk and lite_clk gives 2,332 for the
balanced tree, and the record Sign-off timing of the first routed layout gives 559 for the shift-mode
session. Both were earlier builds, before the hold
margin was raised to 12 ps and before ``s_axis_tvalid`` and ``m_axis_tready`` were left out of the shift-mode
repair, so their counts are not comparable with these. The differences were not traced further. The 550
cells of the global route stage (13 and 537 in ``global_route.log``) come from its functional hold repair
on the global routes. The functional ECO session found +12.6 ps of hold and had nothing to mend, so its DEF is
the routed DEF byte for byte. The shift ECO session added 1,077, as in the record Timing closure of release 1.1.

Hold repair
-----------

Each hold cell's output is followed through further buffers and inverters to the load pins. A cell whose
loads are of more than one kind is counted as mixed.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Cells
     - SI
     - D
     - Memory input
     - SE
     - Logic input
     - Mixed
     - Cell types
   * - After the tree, functional (cts_func)
     - 2,397
     - 390
     - 694
     - 859
     - 0
     - 306
     - 148
     - BUFx2 1,318, BUFx4 1,079
   * - Shift-mode session (cts)
     - 477
     - 3
     - 346
     - 17
     - 3
     - 108
     - 0
     - BUFx2 385, BUFx4 92
   * - Global route, functional (global_route)
     - 550
     - 382
     - 26
     - 115
     - 0
     - 26
     - 1
     - BUFx2 451, BUFx4 99
   * - ECO, shift (eco)
     - 1,077
     - 506
     - 441
     - 33
     - 1
     - 85
     - 11
     - BUFx2 1,011, BUFx4 66

No hold cell ends at an output port. Logic inputs are mostly inputs of AO32 gates, which in this netlist
mostly drive register D pins. The functional sessions repair the scan paths to SI because their case
analysis on ``scan_en`` is lifted for hold. In the shift-mode session, 336 of the 477 hold cells are driven
(through buffers) by an AO32 gate, and 88 by the stream and register-write inputs (``s_axis_tdata`` 38,
``s_axil_wdata`` 32, ``s_axis_tkeep`` 18).

Power
-----

The power check's instance table sums to 37.542 mW. The sign-off command adds the macro powers that the
limits file states (4.0 mW for each 256x128, 2.5 mW for each other macro, 25.5 mW in all), and the script
does the same, for a total of 63.042 mW, as the sign-off report gives. The memories have typical views only,
so the macro figures are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Classes
     - mW
     - Share (%)
   * - Macros
     - memory macros
     - 50.416
     - 80.0
   * - Clock tree
     - clock tree buffers 3.200, clock gates 0.033, clock muxes 0.003
     - 3.236
     - 5.1
   * - Registers
     - scan flops 7.622, synchronizer flops 0.003
     - 7.625
     - 12.1
   * - Combinational logic
     - logic from synthesis 1.158, restructured by setup repair 0.062
     - 1.219
     - 1.9
   * - Repair buffers
     - design repair 0.377, setup repair 0.086, hold repair 0.072
     - 0.535
     - 0.8
   * - Port buffers
     - port buffers
     - 0.009
     - 0.0
   * - Spare, tie and physical
     - spare cells 0.001, the rest 0
     - 0.001
     - 0.0
   * - Total
     -
     - 63.042
     - 100.0

The clock tree and register groups agree with the sign-off report's clock (3.236 mW) and sequential
(7.626 mW) figures. Its combinational figure (1.764 mW) is the sum of the last four groups. The hold
cells draw 0.050 mW after the tree, 0.003 mW in the shift-mode session, 0.011 mW at the global route and
0.009 mW in the shift ECO, 0.11% of the total in all.

Checks of the script
--------------------

A copy of the patched DEF with ``hold10000`` renamed ``fix10000`` in its components and nets was given as
the final layout, and the script stopped with exit status 1::

  census: no rule matches 1 of the final instances: fix10000 (BUFx4_ASAP7_75t_R, added at patch)

A copy of the instance table without ``hold10001`` stopped it too::

  census: 1 of the final cells have no power in instances.tsv: hold10001

``make census`` on an empty build folder stopped at the first missing stage DEF
(``census: no build/pnr/floorplan.def``). The census was run on release 1.2 only. The name rules for the
repair stages were checked against this build's names and logs, and a later flow that names its cells
otherwise will stop the script until a rule is added.
