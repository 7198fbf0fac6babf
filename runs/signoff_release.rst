Whole sign-off run of release 1.0
=================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit 8b7699f with an empty build folder: synthesis, the
layout to the ECO stage, GDS and hand-off views, then the sign-off command
and the project's own checks. It took 83 min 56 s on 15 cores, with the CI
run of the commit before it sharing the machine for its first 25 minutes.
The record check wrote the figures to ``runs/signoff.csv``. The same build
then went through ``signoff run signoff/zstd_decoder.toml --release``
(below).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN zstd_decoder (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, record

Every check passed except ``mutants``, which is open in ``signoff/pending``
at 24 of 30 caught (80%, the bar is 85%; ``mutants.rst``). Not applicable:
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no
hardened block) and ``record`` (figures written, not compared, under
``--record``).

.. code-block:: text

   PASS  lock         2 of 2      PASS  corners     11 of 11
   PASS  grid         7 of 7      PASS  macros      19 of 19
   PASS  placement    4 of 4      PASS  routing      6 of 6
   PASS  size         2 of 2      PASS  coverage     3 of 3
   PASS  structure    7 of 7      PASS  gatesim     24 of 24
   PASS  design      14 of 14     PASS  power        4 of 4
   PASS  crossings    5 of 5      PASS  drc          3 of 3
   PASS  lvs          7 of 7      PASS  ir           2 of 2
   PASS  equiv        6 of 6      OPEN  mutants      1 of 2
   PASS  bench       17 of 17     PASS  exceptions   3 of 3
   PASS  parasitics   3 of 3      PASS  constrained 19 of 19
   PASS  electrical  13 of 13     PASS  clocks      13 of 13
   PASS  slack       36 of 36     PASS  sdc         22 of 22
   PASS  rtl          7 of 7      PASS  goals        2 of 2
   PASS  faults      10 of 10

Timing
------

Worst slack of each mode and corner, sign-off's extraction, OCV and
uncertainty included (ps). Paths through the memories rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +53.2 (``entry_literals[16]`` to ``check_match_end[12]``)
     - +32.2
   * - ``func`` TT
     - +261.3
     - +18.9
   * - ``func`` FF
     - +352.0
     - +8.6 (``spill_data[13]`` to the input buffer's ``wd_in[13]``)
   * - ``shift`` SS
     - +4,547.7
     - +30.1
   * - ``shift`` TT
     - +4,689.1
     - +20.0
   * - ``shift`` FF
     - +4,768.0
     - +8.6

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 236.1 ps at ``rebuffer589/A`` (SS,
  limit 320 ps). Capacitance: worst 11.8 fF of 23.0 fF at SS.
- IR drop (static, sources at the 156 VDD and 162 VSS feed points): VDD
  2.11% (14.8 mV), VSS 2.12% (14.9 mV), limit 3%. Estimate.
- Power at the workload (TT): 62.82 mW, 50.42 mW of it in the macros.
  Estimate.
- DRC: ``gds/wires`` 0 missing, ``gds/cells`` 0 differ, the deck ran 258
  rules in 76 of the 378 windows; 0 markers outside the 13 stock classes
  (35,002 markers in those, not judged).
- LVS (no device extraction in the kit): 0 shorts, 0 of 83,152 nets open,
  0 of 684 ports without a label, 0 n-wells without a tap.
- Size: 73,607 synthesized cells, 81,214 placed cells without fill and taps,
  cell area 11,780 um2, utilization 54.0%, die 35,912 um2 (goal at most
  35,912), wire length 517,802 um, 894,330 vias, no router violation.
- Coverage 97.8% of lines and 96.2% of branches; frame latency 1,443 cycles.

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization, keep-out, corridor with 49 M5 tracks
                           and no shape of the block on M5, pins, macros,
                           chains 1630 x 7 and 1631, 156 + 162 feed points
                           equal to the configuration's)
   cells 81214: LVT 4587, RVT 74625, SLVT 2002 (2.5%, limit 32%)
   build/pnr/eco.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 28.6 ps, macros 18.7 ps, all 42.8 ps
   power_grid: worst drop 16.96 mV, 2.42% of 0.70 V
   SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns
   X CHECK PASS: 200 cycles after reset with every control output known
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 3.54 ps, bound 5.0 ps
   shift slow: 1348 port slacks compared, worst difference 3.69 ps, bound 5.0 ps

The abstract check of this run read the routed DEF with the technology LEF
given by a relative path, which KLayout looks for beside the DEF; it did not
find it and left out the vias that it defines, with 894,388 warnings, so the
routed shapes in the open areas were judged without those vias. Commit
fac15d5 gives the reader absolute paths and stops on a LEF it cannot find;
the fixed check, run afterwards on this build, read every via without a
warning and passed. The floorplan check, which reads the same DEF through
the layout database, had found no via with M5 in the corridor.

Release run
-----------

``signoff run signoff/zstd_decoder.toml --release -j 8`` on the same build
and the same checkout, with the new ``runs/signoff.csv``, took 76 minutes:

.. code-block:: text

   SIGNOFF FAIL zstd_decoder (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, levels

Every check that passed in the whole run passed again, ``record`` passed 16
of 16 against the recorded figures, and ``mutants`` failed at 24 of 30
because a release allows no open item. The release goes ahead from this
routed database, not signed off, with the mutant bar as its only open item.
