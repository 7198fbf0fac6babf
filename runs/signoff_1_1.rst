Whole sign-off run of release 1.1
=================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit fcba061 with an empty build folder: synthesis, the
layout to the two ECO sessions, GDS and hand-off views, then the sign-off
command and the project's own checks. It took 83 min 37 s on 15 cores, with
sampled DRC runs of other seeds (record DRC windows of release 1.1) sharing
the machine. The record check wrote the figures to ``runs/signoff.csv``. The
routed DEF of this build is byte for byte the one that the same commit's
layout gave at 8 threads, on which the timing and DRC records of this release
were made. The same build then went through ``signoff run
signoff/zstd_decoder.toml --release`` (below).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN zstd_decoder (not signed off): 29 passed; open: mutants;
   not applicable: frozen, antenna, levels, record

Every check passed except ``mutants``, which is open in ``signoff/pending``
at 25 of 30 caught (83%, the bar is 85%; ``mutants.rst``). Not applicable:
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block) and ``record`` (figures
written, not compared, under ``--record``). ``rebuilt`` now compares the
committed pin table with the one built from this layout and passes.

.. code-block:: text

   PASS  lock         2 of 2      PASS  corners     11 of 11
   PASS  rebuilt      1 of 1      PASS  coverage     3 of 3
   PASS  grid         7 of 7      PASS  macros      19 of 19
   PASS  placement    4 of 4      PASS  routing      6 of 6
   PASS  design      14 of 14     PASS  gatesim     24 of 24
   PASS  size         2 of 2      PASS  drc          3 of 3
   PASS  structure    7 of 7      PASS  power        4 of 4
   PASS  crossings    5 of 5      PASS  ir           2 of 2
   PASS  lvs          7 of 7      OPEN  mutants      1 of 2
   PASS  electrical  13 of 13     PASS  rtl          7 of 7
   PASS  bench       17 of 17     PASS  exceptions   3 of 3
   PASS  parasitics   3 of 3      PASS  constrained 19 of 19
   PASS  equiv        6 of 6      PASS  clocks      13 of 13
   PASS  slack       36 of 36     PASS  sdc         22 of 22
   PASS  goals        2 of 2      PASS  faults      13 of 13

Timing
------

Worst slack of each mode and corner, sign-off's extraction, OCV and
uncertainty included (ps), against release 1.0. Paths through the memories
rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.0
     - Hold 1.1
     - Hold 1.0
   * - ``func`` SS
     - +78.4
     - +53.2
     - +33.0
     - +32.2
   * - ``func`` TT
     - +292.3
     - +261.3
     - +21.6
     - +18.9
   * - ``func`` FF
     - +370.2
     - +352.0
     - +14.0
     - +8.6
   * - ``shift`` SS
     - +4,560.8
     - +4,547.7
     - +28.7
     - +30.1
   * - ``shift`` TT
     - +4,679.7
     - +4,689.1
     - +16.2
     - +20.0
   * - ``shift`` FF
     - +4,746.7
     - +4,768.0
     - +10.7
     - +8.6

The worst setup and the worst hold of the release both improved (+78.4 against
+53.2 ps, and +10.7 against +8.6 ps). Shift-mode hold at SS and TT and
shift-mode setup at TT and FF lie below release 1.0 by 1.4 to 3.8 ps of hold
and 9 to 21 ps of the 4.7 ns of setup at the scan clock's 100 MHz; the record
Timing closure of release 1.1 gives the causes.

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 237.5 ps at
  ``u_fse_table_builder_ml.walk_symbol[1][4]`` pin SE (SS, limit 320 ps),
  against 236.1 ps in release 1.0, a pin of the ``scan_en`` tree.
  Capacitance: worst 10.4 fF of 23.0 fF (FF).
- IR drop (static, sources at the 156 VDD and 162 VSS feed points): VDD
  2.15% (15.0 mV), VSS 2.20% (15.4 mV), limit 3%. Estimate. In release 1.0
  VSS dropped 2.12% (14.9 mV). The worst node is at the same place in both,
  the top of the channel between the two window banks (x 224.6, y 33.5 to
  34.6 um); within 10 um of it the layout holds 1,169 cells against 1,183 in
  1.0, 11 hold buffers against 15, 12 spare cells and 10 clock buffers
  against 7, and the block's power rose by 0.22 mW. The 0.5 mV that the
  worst node lost was not traced further in this release.
- Power at the workload (TT): 63.04 mW, 50.42 mW of it in the macros
  (62.82 mW in 1.0). Estimate.
- DRC: ``gds/wires`` 0 missing, ``gds/cells`` 0 differ, the deck ran 258
  rules in 76 of the 378 windows; 0 markers outside the 14 stock classes
  (32,977 markers in those, not judged).
- LVS (no device extraction in the kit): 0 shorts, 0 of 85,093 nets open,
  0 of 684 ports without a label, 0 n-wells without a tap.
- Size: 73,607 synthesized cells, 83,819 placed cells without fill and taps
  (756 of them spare cells), cell area 12,025 um2, utilization 54.8%, die
  35,912 um2 (goal at most 35,912), wire length 531,290 um, 900,913 vias, no
  router violation.
- Coverage 97.8% of lines and 96.2% of branches; frame latency 1,443 cycles.

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization 54.8%, keep-out, corridor with 49 M5
                           tracks and no shape of the block on M5, 678 pins
                           in index order at 0.336 um, 756 spare cells in 42
                           groups, macros, chains 1630 x 7 and 1631,
                           156 + 162 feed points equal to the configuration's)
   cells 83819: LVT 6242, RVT 72208, SLVT 5369 (6.4%, limit 32%)
   build/pnr/eco.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 30.0 ps, macros 24.8 ps, all 48.8 ps
   power_grid: worst drop 16.92 mV, 2.42% of 0.70 V
   SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns (84 spare flops
                    outside the chains)
   X CHECK PASS: 200 cycles after reset with every control output known
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 6.48 ps (pessimistic)
   shift slow: 1348 port slacks compared, worst difference 6.63 ps (pessimistic)

Against release 1.0: the SLVT share rose from 2.5% to 6.4% with the setup
margin of 30 ps; ``clk`` skew over all sinks at the slow corner rose from
42.8 to 48.8 ps (registers 28.6 to 30.0 ps); the timing models' worst
difference from flat timing rose from 3.69 to 6.63 ps, on the pessimistic
side, where the check's bound is now 10 ps (5 ps on the optimistic side);
the project's own grid analysis reads 16.92 mV against 16.96 mV.

Release run
-----------

``signoff run signoff/zstd_decoder.toml --release -j 8 --out
build/signoff/release`` on the same build and the same checkout, with the new
``runs/signoff.csv``, took 79 min 18 s, with sampled DRC runs and the CI run
of commit fcba061 sharing the machine:

.. code-block:: text

   SIGNOFF FAIL zstd_decoder (not signed off): 30 passed; failed: mutants;
   not applicable: frozen, antenna, levels

Every check that passed in the whole run passed again, ``record`` passed 16
of 16 against the recorded figures, and ``mutants`` failed at 25 of 30
because a release allows no open item. The release goes ahead from this
routed database, not signed off, with the mutant bar as its only open item
under the sign-off command, and the DRC coverage of the whole die open
(record DRC windows of release 1.1).
