Whole sign-off run of release 1.4
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit f964ec4 with an empty build folder: synthesis of the
current sources, the layout with flow revision 1.4 to its two ECO sessions,
GDS and hand-off views, release 1.3's layout rebuilt in
``build/release_1_3`` for the frozen check, then the sign-off command and
the project's own checks. It took 51 min on 15 cores, and ended with exit
status 0. The record check wrote the figures to ``runs/signoff.csv``. The
routed DEF's SHA-256 is ``69d8866d4584ee79...``, that of the layout runs F
of ``closure_1_4.rst``, made at four threads. Release 1.3's routed DEF of
this build is byte for byte that of its whole run (``ee59336ff03af967...``).
From a second fresh clone of the same commit, ``make release-1.2-layout
THREADS=3`` rebuilt release 1.2's base and patched DEFs byte for byte
(``df6d5e9d268512be...`` and ``9ed557fc3d4dba07...``). The same build then
went through ``signoff run signoff/zstd_decoder.toml --release`` (below).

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
   PASS  faults      18 of 18

``mutants`` caught 26 of 30 (86.7%; the bar is 85%), with survivors 5, 7,
12 and 32, and 17 of 20 control mutants (bar 70%), with survivors 96, 100
and 103 (``mutants.rst``). ``equiv`` compared the final netlist with the
synthesis of the same sources: 303 of 303 outputs, 13,057 of 13,057
registers' next states, 13,046 clocks and resets, and 913 macro inputs
proved equal, with ``scan_en`` at 0. ``rtl`` compared the final netlist with
the sources, with 20 of 40,366 compare points (memory write data inputs of
the FSE tables) resting on 20,000 random cycles rather than a proof, as its
note says. ``frozen`` against release 1.3's routed DEF of the same build: 0
changes of ports, pins, pin order and outline. ``faults`` planted 18
faults, among them ``scan_shift_memory_enabled``,
``clock_gating_memory_edge_dropped`` and ``clock_gating_bank_edge_added``
of release 1.4 and ``irq_register_from_gate``, which failed the first whole
run of release 1.4's final sources (commit 19d8b0e, ``closure_1_4.rst``);
each failed its check as it must.

Timing
------

Worst slack of each mode and corner, sign-off's extraction, OCV and
uncertainty included (ps), against release 1.3. Paths through the memories
rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.4
     - Setup 1.3
     - Hold 1.4
     - Hold 1.3
   * - ``func`` SS
     - +81.0
     - +84.6
     - +24.0
     - +21.8
   * - ``func`` TT
     - +289.2
     - +282.6
     - +14.3
     - +14.4
   * - ``func`` FF
     - +364.2
     - +371.3
     - +9.7
     - +8.5
   * - ``shift`` SS
     - +4,602.0
     - +4,580.4
     - +24.0
     - +21.8
   * - ``shift`` TT
     - +4,715.0
     - +4,693.3
     - +14.3
     - +14.4
   * - ``shift`` FF
     - +4,779.5
     - +4,757.1
     - +9.7
     - +8.5

Setup at SS is 3.6 ps below release 1.3's and 31.0 ps above the target of
+50 ps; hold at FF has 1.2 ps more in hand. The worst paths at SS in
``func``:

.. code-block:: text

   u_sequence_decoder.raw_ll_code[4] -> repeat_offset[0][13]                81.0
   u_fse_table_ll.u_macro -> u_sequence_decoder.stream_left[12]             82.0
   u_sequence_decoder.raw_ll_code[4] -> repeat_offset[0][1]                 87.5

The worst hold paths at FF, the same in both modes (the shift mode's scan
paths and port paths hold more):

.. code-block:: text

   release 1.4, func FF and shift FF
     u_huffman_table_builder.bound_weight[0] -> weight_rank[11][1]           9.7
     u_huffman_table_builder.minus_one_count[0] -> table_size[5]            10.9
     u_fse_table_builder_ll.state[2] -> state[0]                            11.7
   release 1.3, func FF
     u_fse_table_builder_of.walk_symbol[0][4] -> walk_symbol[1][4]           8.5
     u_fse_table_builder_of.state[3] -> zeros_left[0]                        8.5
     u_fse_table_builder_ml.state[0] -> parse_bits[90]                       9.2

Setup at the slow corner at the enable pin of each of the 43 clock gates,
from ``scripts/gate_paths.tcl`` on the routed layout and its SPEF (the
flow's extraction, not sign-off's): the worst are the memory gates, whose
enables come from the port logic in the same cycle as the address.

.. code-block:: text

   slack_ps  enable pin                                   startpoint
     +212.6  u_input_buffer.u_clock_gate.u_icg/ENA        u_fse_table_builder_ml.state[1]/QN
     +244.0  u_fse_table_ll.u_clock_gate.u_icg/ENA        u_fse_table_builder_ll.walk_symbol[0][3]/QN
     +267.7  u_fse_table_ml.u_clock_gate.u_icg/ENA        u_fse_table_builder_ml.table_log[3]/QN
     +273.1  u_fse_table_of.u_clock_gate.u_icg/ENA        u_fse_table_builder_of.table_log[3]/QN
     +304.4  u_literal_buffer.u_clock_gate.u_icg/ENA      u_sequence_executor.fetch_stream[0]/QN
     +326.9  u_huffman_table0.u_clock_gate.u_icg/ENA      g_decoder[1].u_literal_decoder.literal_count[5]/QN
     +436.9  u_window_bank0.u_clock_gate_read.u_icg/ENA   u_sequence_executor.record_pair[0][1]/QN
     +439.9  u_window_bank1.u_clock_gate_write.u_icg/ENA  u_sequence_executor.written_pairs[0]/QN
     +497.8  u_sequence_queue.g_entry[12].u_clock_gate_entry.u_icg/ENA
                                                          u_reset_sync_core.stage2/QN
     +611.9  u_sequence_executor.g_literal_slot[3].u_clock_gate_literal_slot.u_icg/ENA
                                                          u_reset_sync_core.stage2/QN
     +646.8  u_sequence_executor.g_pair_slot[2].u_clock_gate_pair_slot.u_icg/ENA
                                                          u_reset_sync_core.stage2/QN

The worst, +212.6 ps at ``u_input_buffer``'s gate, runs from the match
length table builder's state through 17 cells to the memory's enable; the
gate's clock pin is 3.7 ps behind its leaf buffer, and the ``ICGx4``'s
setup is 75.3 ps.

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 217.8 ps at ``rebuffer747/A`` (SS,
  limit 320 ps), a buffer of the ``scan_en`` tree, against 276.0 ps in
  release 1.3 and 237.5 ps in release 1.2. Clock pins at TT: worst 34.4 ps
  (limit 60 ps).
- Capacitance: worst 10.14 fF at ``_110738_/Y`` (FF, limit 23.04 fF).
- IR drop (static, sources at the 156 VDD and 162 VSS feed points): VDD
  1.52% (10.6 mV at ``clkbuf_leaf_70__013719_``, (224.4, 34.8) um), VSS
  1.61% (11.2 mV at ``_072985_``, (224.2, 35.1) um), limit 3%, against 2.58%
  and 2.73% in release 1.3. The worst point is still the end of the row stub
  beside a memory at (224.6, 34.0) um, where release 1.3 had the memory's
  clock buffer and delay buffer; the memory's gate now stands 5 um out.
  Estimate.
- Power at the workload (TT): 44.42 mW, 33.66 mW of it in the macros
  (62.85 and 50.42 in release 1.3; ``census_1_4.rst``); clock tree
  2.80 mW, registers 6.31 mW. Estimate.
- DRC: ``gds/wires`` 0 missing, ``gds/cells`` 0 differ, the deck ran 258
  rules in 76 of the 378 windows; 0 markers outside the 14 stock classes
  (35,153 markers in those, not judged). Other seeds: ``drc_windows_1_4.rst``.
- LVS (no device extraction in the kit): 0 shorts, 0 of 79,466 nets open
  (82,268 in release 1.3), 0 of 684 ports without a label, 0 n-wells without
  a tap.
- Size: 71,062 synthesized cells (73,655), 78,187 placed cells without
  fill, taps and macros (80,988), cell area 11,590 um2 (11,759),
  utilization 53.5% (54.0%), die 35,912 um2, wire length 512,894 um
  (520,558), 874,057 vias (891,527), no router violation.
- Coverage 97.8% of lines and 96.2% of branches; frame latency 1,443 cycles.

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization 53.5%, keep-out, corridor, pins in
                           index order, 756 spare cells in 42 groups, all
                           free, macros, chains 1630, 1630, 1630, 1631,
                           1630, 1630, 1630, 1631, 13042 of 13042 scan flops,
                           1 crossing between the clock trees, through the
                           lockup latch, feed points)
   cells 78187: LVT 6222, RVT 69418, SLVT 2547 (3.3%, limit 32%)
   build/pnr/eco.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 39.5 ps, macros 39.5 ps, all 57.7 ps;
              lite_clk slow 3.0 ps (291 sinks), fast 2.6 ps
   memory clock pins against their aim at SS: -7.2 to +16.8 ps (aim: the
              registers' mean, less 40 ps for the five memories with a lead)
   power_grid: worst drop 17.62 mV, 2.52% of 0.70 V
   SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns (13042 scan flops,
                    84 spare flops outside the chains; 18645 memory clock
                    edges in shift, 0 of them with an enable not low)
   X CHECK PASS: 200 cycles after reset with every control output known
   irq register: pass
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 5.73 ps
   func fast: 1342 port slacks compared, worst difference 1.26 ps
   shift slow: 1348 port slacks compared, worst difference 5.79 ps
   shift fast: 1348 port slacks compared, worst difference 1.28 ps

Against release 1.3: the SLVT share fell from 4.1% to 3.3%. The ``clk``
skew over the registers rose from 34.4 to 39.5 ps at SS, inside the tree
builder's bound of 40 ps. ``scripts/register_arrival.tcl`` on the routed
layouts of both releases, with the flow's extraction (arrivals midway
between early and late, against the mean of the ``clk`` registers), puts
the two ends at the input stream's control flops (``beat_index``,
``beat_valid``, ``spill_valid``: -18.7 ps at SS, against -0.2 to -3.4 ps in
release 1.3), which share leaf buffers with the port registers that release
1.4 feeds from a tree net higher up, and at the literal length table
builder's flops (up to +15.7 ps, against +5.8 ps), behind its unit gate.
This was not mended. The skew over all
``clk`` sinks rose from 34.4 to 57.7 ps, because five memories are clocked
40 ps ahead of their registers on purpose (Specification, Clock trees); the
memory clock pins lie -7.2 to +16.8 ps from their aims at SS (-11.0 to
+10.9 ps from the registers' mean in release 1.3, which had no lead), and
``u_literal_buffer`` is the farthest, +16.8 ps at SS and +21.9 ps at FF.
The mean arrival at the ``clk`` registers rose from 276.4 to 298.6 ps at SS
and that of ``lite_clk`` from 287.4 to 305.0 ps; the two means are 6.4 ps
apart (11.0 ps in release 1.3). ``lite_clk``'s skew fell from 5.1 to
3.0 ps. The project's own grid script reads 17.62 mV against 17.91 mV, at
(77.1, 48.3) um, a different place from sign-off's worst point, because it
sets every net to 0.1 transitions a cycle. The timing models' worst
difference from flat timing rose from 4.57 to 5.79 ps, at the setup of
``s_axil_awvalid`` at the slow corner, on the pessimistic side (bound
10.0 ps). The spare flops outside the chains are 84, as in release 1.3.

Release run
-----------

``signoff run signoff/zstd_decoder.toml --release -j 12 --out
build/signoff/release`` on the same build and the same checkout, with the
new ``runs/signoff.csv``, took 40 min, with a sampled DRC run of seed 13
sharing the machine for most of it:

.. code-block:: text

   SIGNOFF PASS zstd_decoder: 32 passed; not applicable: antenna, levels

Every check that passed in the whole run passed again, ``frozen``,
``equiv``, ``rtl`` and ``faults`` among them; ``mutants`` passed at 26 of
30 and ``record`` 16 of 16 against the recorded figures. The release's DRC
draw was the whole run's 76 windows (0 markers outside the stock classes).
Release 1.4 is signed off from this database.
