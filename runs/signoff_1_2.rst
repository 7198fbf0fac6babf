Whole sign-off run of release 1.2
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit a6e240e with an empty build folder: the synthesis of
the base from release 1.1's sources and of the current sources, the base
layout to its two ECO sessions, the patch stage, GDS and hand-off views,
then the sign-off command and the project's own checks. It took 73 min 19 s
on 15 cores, with a sampled DRC run of another seed (record DRC windows of
release 1.2's patch) sharing the machine. The record check wrote the
figures to ``runs/signoff.csv``. The base's routed DEF of this build is byte
for byte that of release 1.1's run (SHA-256 ``df6d5e9d...``, record
Metal-only patch of release 1.2), and its patched DEF is byte for byte the
one of the working build on which the patch's checks and the DRC seed runs
were made (SHA-256 ``9ed557fc3d4dba07...``). The same build then went through
``signoff run signoff/zstd_decoder.toml --release`` (below).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN zstd_decoder (not signed off): 30 passed; open: mutants;
   not applicable: antenna, levels, record

Every check passed except ``mutants``, which is open in ``signoff/pending``
at 25 of 30 caught (83%, the bar is 85%; ``mutants.rst``). ``frozen`` now
applies and passes. Not applicable: ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block) and ``record`` (figures written, not
compared, under ``--record``).

.. code-block:: text

   PASS  lock         2 of 2      PASS  grid         7 of 7
   PASS  design      14 of 14     PASS  routing      6 of 6
   PASS  bench       17 of 17     PASS  power        4 of 4
   PASS  coverage     3 of 3      PASS  ir           2 of 2
   OPEN  mutants      1 of 2      PASS  drc          3 of 3
   PASS  gatesim     24 of 24     PASS  lvs          7 of 7
   PASS  size         2 of 2      PASS  corners     11 of 11
   PASS  equiv        6 of 6      PASS  parasitics   3 of 3
   PASS  rtl          7 of 7      PASS  slack       36 of 36
   PASS  structure    7 of 7      PASS  clocks      13 of 13
   PASS  crossings    5 of 5      PASS  electrical  13 of 13
   PASS  frozen      10 of 10     PASS  sdc         22 of 22
   PASS  placement    4 of 4      PASS  constrained 19 of 19
   PASS  macros      19 of 19     PASS  exceptions   3 of 3
   PASS  rebuilt      1 of 1      PASS  goals        2 of 2
   PASS  faults      14 of 14

``equiv`` compared the patched netlist with the synthesis of release 1.2's
sources: 303 of 303 outputs and 13,046 of 13,046 registers' next states,
clocks and resets proved equal, 913 macro inputs too, with ``scan_en`` at 0.
``frozen`` against release 1.1's routed DEF: 0 changes of ports, base
layers (cells and fill), placement, pins, pin order and outline; the clock
tree's one change is the new sink that ``except`` allows (``spare_02_52``);
0 changes on M7 and V6. Its figures: 0 cells added, removed, resized or
moved, 25 nets rerouted. ``rtl`` compared the final netlist with the
design's sources, with 19 of 40,355 compare points (FSE table macro inputs)
resting on 20,000 random cycles rather than a proof, as its note says (20 of
40,352 in release 1.1). ``faults`` planted 14 faults, the new
``irq_register_from_gate`` among them, and each failed its check.

Timing
------

Worst slack of each mode and corner, sign-off's extraction, OCV and
uncertainty included (ps), against release 1.1. Paths through the memories
rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.2
     - Setup 1.1
     - Hold 1.2
     - Hold 1.1
   * - ``func`` SS
     - +78.4
     - +78.4
     - +33.0
     - +33.0
   * - ``func`` TT
     - +292.5
     - +292.3
     - +21.6
     - +21.6
   * - ``func`` FF
     - +370.7
     - +370.2
     - +14.0
     - +14.0
   * - ``shift`` SS
     - +4,560.8
     - +4,560.8
     - +28.7
     - +28.7
   * - ``shift`` TT
     - +4,679.7
     - +4,679.7
     - +16.5
     - +16.2
   * - ``shift`` FF
     - +4,746.7
     - +4,746.7
     - +10.6
     - +10.7

Shift-mode hold at FF lost 0.1 ps. Its worst path is the same as in 1.1
(``m_axis_tready`` into ``u_output_stream.beat_valid``, through the same
cells with the same delays). The port's budget counts from the register
nearest the mean arrival of the clock's sinks; the spare flop is one sink
more, and the reference became ``u_fse_table_builder_ml.walk_other[0][10]``
in place of ``u_fse_table_builder_ll.symbol_counts[21][6]``, 0.1 ps earlier.
The load of ``rebuffer763`` on the shared scan clock path also reads
0.015 fF more, which was not traced. The clock tree is frozen in a
metal-only change, so the 0.1 ps is left as it is, 10.6 ps above zero.

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 237.5 ps at
  ``u_fse_table_builder_ml.walk_symbol[1][4]`` pin SE (SS, limit 320 ps), as
  in 1.1. Capacitance: worst 10.35 fF of 23.04 fF (FF). Every port meets a
  buffer.
- IR drop (static, sources at the 156 VDD and 162 VSS feed points): VDD
  2.15% (15.0 mV), VSS 2.20% (15.4 mV), limit 3%, as in 1.1. Estimate.
- Power at the workload (TT): 63.04 mW, 50.42 mW of it in the macros, as in
  1.1. Estimate.
- DRC: ``gds/wires`` 0 missing, ``gds/cells`` 0 differ, the deck ran 258
  rules in 76 of the 378 windows; 0 markers outside the 14 stock classes
  (32,977 markers in those, not judged). Its draw held none of the patch's
  five windows; the seed runs did (record DRC windows of release 1.2's
  patch).
- LVS (no device extraction in the kit): 0 shorts, 0 of 85,096 nets open
  (85,093 in 1.1: the patch made five nets and removed two), 0 of 684 ports
  without a label, 0 n-wells without a tap.
- Size: 73,655 synthesized cells of release 1.2's sources (73,607 of 1.1's),
  83,819 placed cells without fill and taps (756 of them spare cells, five
  now used and two new), cell area 12,025 um2, utilization 54.8%, die 35,912
  um2, wire length 531,380 um (531,290 in 1.1), 900,973 vias, no router
  violation.
- Coverage 97.8% of lines and 96.2% of branches; frame latency 1,443 cycles.

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization 54.8%, keep-out, corridor with 49 M5
                           tracks and no shape of the block on M5, 678 pins
                           in index order at 0.336 um, 756 spare cells in 42
                           groups of which the patch lists 5 used and 2 new,
                           macros, chains 1631, 1630 x 6 and 1631, 13042 of
                           13042 scan flops, 156 + 162 feed points equal to
                           the configuration's)
   cells 83819: LVT 6242, RVT 72208, SLVT 5369 (6.4%, limit 32%)
   build/pnr/patch.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 30.0 ps, macros 24.8 ps, all 48.8 ps;
              lite_clk slow 2.1 ps (291 sinks), fast 1.8 ps
   power_grid: worst drop 16.92 mV, 2.42% of 0.70 V
   SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns (13042 scan flops,
                    83 spare flops outside the chains)
   X CHECK PASS: 200 cycles after reset with every control output known
   irq register: pass  (irq <- rebuffer2002 BUFx6f <- spare_02_52 SDFHx1 QN)
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 5.81 ps (pessimistic)
   shift slow: 1348 port slacks compared, worst difference 5.97 ps (pessimistic)

Against release 1.1: ``lite_clk`` has one sink more (291) and its skew at
the fast corner rose from 1.7 to 1.8 ps, from the new sink on a leaf of the
frozen tree; every other figure is the same, or better (the timing models'
worst difference from flat timing fell from 6.48 and 6.63 ps to 5.81 and
5.97 ps).

Release run
-----------

``signoff run signoff/zstd_decoder.toml --release -j 12 --out
build/signoff/release`` on the same build and the same checkout, with the new
``runs/signoff.csv``, took 60 min 52 s, with a sampled DRC run of seed 6 and
the CI run of the records' commit sharing the machine:

.. code-block:: text

   SIGNOFF FAIL zstd_decoder (not signed off): 31 passed; failed: mutants;
   not applicable: antenna, levels

Every check that passed in the whole run passed again, ``frozen`` and
``equiv`` among them, ``record`` passed 16 of 16 against the recorded
figures, and ``mutants`` failed at 25 of 30 because a release allows no open
item. Release 1.2 goes ahead from this patched database, not signed off,
with the mutant bar as its only open item under the sign-off command, and
the DRC coverage of the whole die open (records DRC windows of release 1.1
and DRC windows of release 1.2's patch).
