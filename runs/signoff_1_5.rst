Whole sign-off run of release 1.5
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit ec38c13 with an empty build folder: synthesis of the
current sources, the layout with flow revision 1.5 to its two ECO sessions,
GDS and hand-off views, release 1.4's layout rebuilt in
``build/release_1_4`` for the frozen check, then the sign-off command and
the project's own checks. It took 76 min on 15 cores and ended with exit
status 0. The record check wrote the figures to ``runs/signoff.csv``. The
routed DEF's SHA-256 is ``6c71ddde782a9be4...``, that of run C of
``closure_1_5.rst``, made at four threads. Release 1.4's routed DEF of this
build is byte for byte that of its whole run (``69d8866d4584ee79...``).
The same build then went through ``signoff run signoff/zstd_decoder.toml
--release -j 12 --out build/signoff/release`` (65 min), which ended
``SIGNOFF PASS zstd_decoder: 32 passed; not applicable: antenna, levels``,
its ``record`` check passing 16 of 16 items against ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS zstd_decoder: 31 passed; not applicable: antenna, levels,
   record

Every check passed, and ``signoff/pending`` is empty. ``antenna`` does not
apply, because the kit has no antenna rules; ``levels``, because no macro is
a hardened block of the project's; ``record``, because the run wrote the
figures rather than compared them.

.. code-block:: text

   PASS  lock         3 of 3      PASS  grid         7 of 7
   PASS  design      14 of 14     PASS  routing      6 of 6
   PASS  bench       17 of 17     PASS  power        4 of 4
   PASS  coverage     3 of 3      PASS  ir           2 of 2
   PASS  mutants      2 of 2      PASS  drc          3 of 3
   PASS  gatesim     24 of 24     PASS  lvs          7 of 7
   PASS  size         2 of 2      PASS  corners     11 of 11
   PASS  equiv        6 of 6      PASS  parasitics   3 of 3
   PASS  rtl          7 of 7      PASS  slack       36 of 36
   PASS  structure    7 of 7      PASS  clocks      13 of 13
   PASS  crossings    5 of 5      PASS  electrical  13 of 13
   PASS  frozen       4 of 4      PASS  sdc         22 of 22
   PASS  placement    4 of 4      PASS  constrained 19 of 19
   PASS  macros      19 of 19     PASS  exceptions   3 of 3
   PASS  rebuilt      1 of 1      PASS  goals        2 of 2
   PASS  faults      19 of 19

``bench`` ran the twelve runs with the workload suite's six frames and the
errors suite's 219; ``bench_frame_cycles`` is 1,418 (workload latencies
1,356, 1,414, 1,378 and 1,418 for the frames with tables at accuracy logs
8, 7 and 8, and 1,387 and 1,418 for those at 9, 8 and 9). ``mutants``
caught 26 of 30 (86.7%; the bar is 85%), with survivors 5, 7, 12 and 29,
and 17 of 20 control mutants (bar 70%), with survivors 99, 103 and 113
(``mutants.rst``). Coverage was 98.5% of lines (2,760 of 2,803) and 97.8%
of branches (1,407 of 1,439). ``equiv`` compared the final netlist with the
synthesis of the same sources: 303 of 303 outputs, 13,951 of 13,951
registers' next states, 13,940 clocks and resets, and 913 macro inputs
proved equal, with ``scan_en`` at 0. ``rtl`` compared the final netlist with
the sources, with 28 of 43,048 compare points (the second spread cursor's
``cursor_left`` registers of the literal length and match length table
builders) resting on 20,000 random cycles rather than a proof, as its note
says. ``frozen`` against release 1.4's routed DEF of the same build: 0
changes of ports, pins, pin order and outline. ``faults`` planted 19
faults, among them ``crossing_slack_allowance_raised`` of release 1.5
("is below the allowance of 400 ps"); each failed its check as it must.

Timing
------

Worst slack of each mode and corner over register and port paths,
sign-off's extraction, OCV and uncertainty included (ps), against release
1.4. Paths through the memories rest on their typical-only views and are
estimates. The crossings between ``clk`` and ``lite_clk`` carry the clock
pin skew allowance.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.5
     - Setup 1.4
     - Hold 1.5
     - Hold 1.4
   * - ``func`` SS
     - +78.0
     - +81.0
     - +20.1
     - +24.0
   * - ``func`` TT
     - +253.6
     - +289.2
     - +13.5
     - +14.3
   * - ``func`` FF
     - +310.7
     - +364.2
     - +9.6
     - +9.7
   * - ``shift`` SS
     - +4,534.6
     - +4,602.0
     - +20.1
     - +24.0
   * - ``shift`` TT
     - +4,663.7
     - +4,715.0
     - +13.5
     - +14.3
   * - ``shift`` FF
     - +4,739.2
     - +4,779.5
     - +7.6
     - +9.7

The worst setup path at SS runs from the match length table's read data to
``u_sequence_decoder.stream_left[12]``. At TT and FF the worst setup paths
are now the scan input port into ``u_register_bank.held_data[28]``, a
register of ``lite_clk``, which carries the early allowance of 30 ps on
top of ``lite_clk``'s 75 ps. The worst hold at FF in ``shift`` is the port
path ``s_axis_tdata[77]`` to ``u_input_stream.beat_data[77]`` (+7.6 ps), and
in ``func`` ``u_huffman_table_builder.window_top[1]`` to
``limit_word[3]`` (+9.6 ps).

Crossings against the clock pin skew allowance
----------------------------------------------

``make crossings`` on the same build, worst slack without the allowance and
its margin against it (ps):

.. code-block:: text

   crossing         corner check endpoints  slack allowance  margin
   clk to lite_clk  slow   hold        201  201.2      80.0   121.2
   clk to lite_clk  slow   setup       201  142.9      30.0   112.9
   lite_clk to clk  slow   hold       1556  162.8      30.0   132.8
   lite_clk to clk  slow   setup      1556  216.5      80.0   136.5
   clk to lite_clk  fast   hold        201  105.3      80.0    25.3
   clk to lite_clk  fast   setup       201  349.5      30.0   319.5
   lite_clk to clk  fast   hold       1556   60.0      30.0    30.0
   lite_clk to clk  fast   setup      1556  436.0      80.0   356.0

Release 1.4's layout had 13.7 ps of hold into ``lite_clk`` at FF, below the
allowance (``closure_1_5.rst``).

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 220.2 ps at ``max_cap10819/A`` (SS,
  limit 320 ps), against 217.8 ps in release 1.4. Clock pins at TT: worst
  38.3 ps (limit 60 ps).
- Capacitance: worst 11.18 fF at ``remap8920/Y`` (FF, limit 23.04 fF).
- IR drop (static, sources at the 156 VDD and 162 VSS feed points): VDD
  1.44% (10.1 mV at ``input5925``, (2.4, 59.7) um), VSS 1.29% (9.0 mV at
  ``clkbuf_1_1__f__014613_``, (164.8, 68.0) um), limit 3%, against 1.52% and
  1.61% in release 1.4. Estimate.
- Power at the workload (TT): 45.71 mW, 34.04 mW of it in the macros,
  clock tree 2.92 mW, registers 6.93 mW, combinational logic 1.33 mW,
  repair buffers 0.48 mW (``make census``). Release 1.4 drew 44.42 mW on a
  workload of four frames; the workload now holds two more, with tables at
  accuracy logs 9, 8 and 9, so the figures are not a like-for-like
  comparison. Estimate.
- DRC: ``gds/wires`` 0 missing, ``gds/cells`` 0 differ, the deck ran 258
  rules in 76 of the 378 windows; 0 markers outside the 12 stock classes
  (33,789 markers in those, not judged). No seeded draw was run on this
  layout.
- LVS (no device extraction in the kit): 0 shorts, 0 of 83,775 nets open,
  0 of 684 ports without a label, 0 n-wells without a tap.
- Size: 75,347 synthesized cells (71,062), 82,503 cells in the final
  netlist without fill, taps and macros (78,187), cell area 12,222 um2,
  utilization 55.3% (53.5%), die 35,912 um2, wire length 538,892 um
  (512,894). Hold cells 623 after the tree, 167 in the shift session and
  401 at global route, none in the ECO stage (1,191; release 1.4 1,216).

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization 55.3%, keep-out, corridor, pins in
                           index order, 756 spare cells in 42 groups, macros,
                           chains, the lockup latch, feed points)
   cells 82503: LVT 6783, RVT 72492, SLVT 3228 (3.9%, limit 32%)
   build/pnr/eco.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 31.4 ps, macros 47.1 ps, all 65.8 ps;
              lite_clk slow 2.5 ps (291 sinks), fast 2.8 ps
   memory clock pins against their aim at SS: -15.5 to +26.4 ps
   power_grid: VDD worst drop 16.32 mV, 2.33% of 0.70 V
   crossing_slack: PASS at slow, PASS at fast (table above)
   SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns (19866 memory
                    clock edges in shift, 0 of them with an enable not low)
   X CHECK PASS: 200 cycles after reset with every control output known
   irq register: pass
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 6.95 ps
   func fast: 1342 port slacks compared, worst difference 1.59 ps
   shift slow: 1348 port slacks compared, worst difference 7.04 ps
   shift fast: 1348 port slacks compared, worst difference 1.65 ps

Against release 1.4: the ``clk`` skew over the registers fell from 39.5 to
31.4 ps at SS. Two figures are worse and were not mended: the timing
models' worst difference from flat timing rose from 5.79 to 7.04 ps, on the
pessimistic side, at the setup of ``s_axil_rready`` (bound 10 ps); and
``u_literal_buffer``'s clock pin is +26.4 ps from its aim at SS (+16.8 ps in
release 1.4), beyond the 20 ps to which the tree's tap step holds it,
because the repairs after that step moved it. The memory still leads its
registers' mean by 13.6 ps, and its paths meet timing in every mode and
corner.
