Whole sign-off run of release 1.3
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit 12506d5 with an empty build folder: synthesis of the
current sources, the layout with flow revision 1.3 to its two ECO sessions,
GDS and hand-off views, release 1.2's layout rebuilt in
``build/release_1_2`` for the frozen check, then the sign-off command and
the project's own checks. It took 69 min 51 s on 15 cores. The record check
wrote the figures to ``runs/signoff.csv``. The routed DEF's SHA-256 is
``ee59336ff03af967...``. Release 1.2's base and patched DEFs of this build
are byte for byte those of its release run (``df6d5e9d268512be...`` and
``9ed557fc3d4dba07...``), so ``make release-1.2`` still builds release 1.2.
The same build then went through ``signoff run signoff/zstd_decoder.toml
--release`` (below).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN zstd_decoder (not signed off): 30 passed; open: mutants;
   not applicable: antenna, levels, record

Every check passed except ``mutants``, which is open in ``signoff/pending``
at 25 of 30 caught (83%, the bar is 85%; ``mutants.rst``), with the same
five survivors as release 1.2 (5, 7, 12, 13, 32), 2 more proved equivalent
and 1 set aside by the command's rule. The control logic bar passed at 17
of 20.

.. code-block:: text

   PASS  lock         3 of 3      PASS  grid         7 of 7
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
   PASS  frozen       4 of 4      PASS  sdc         22 of 22
   PASS  placement    4 of 4      PASS  constrained 19 of 19
   PASS  macros      19 of 19     PASS  exceptions   3 of 3
   PASS  rebuilt      1 of 1      PASS  goals        2 of 2
   PASS  faults      15 of 15

``equiv`` compared the final netlist with the synthesis of the same
sources: 303 of 303 outputs, 13,046 of 13,046 registers' next states,
clocks and resets, and 913 macro inputs proved equal, with ``scan_en`` at 0.
``structure`` found the one listed latch (``scan_lockup``). ``frozen``
against release 1.2's patched DEF of the same build: 0 changes of ports,
pins, pin order and outline. ``rtl`` compared the final netlist with the
sources, with 20 of 40,355 compare points (FSE table macro inputs) resting
on 20,000 random cycles rather than a proof, as its note says. ``faults``
planted 15 faults, the new ``floorplan_scan_crossing_without_lockup``
among them, and each failed its check. ``electrical`` found every port
behind a buffer; a first run of the same flow without the new port buffer
of ``irq`` failed it there (``runs/closure_1_3.rst``).

Timing
------

Worst slack of each mode and corner, sign-off's extraction, OCV and
uncertainty included (ps), against release 1.2. Paths through the memories
rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.3
     - Setup 1.2
     - Hold 1.3
     - Hold 1.2
   * - ``func`` SS
     - +84.6
     - +78.4
     - +21.8
     - +33.0
   * - ``func`` TT
     - +282.6
     - +292.5
     - +14.4
     - +21.6
   * - ``func`` FF
     - +371.3
     - +370.7
     - +8.5
     - +14.0
   * - ``shift`` SS
     - +4,580.4
     - +4,560.8
     - +21.8
     - +28.7
   * - ``shift`` TT
     - +4,693.3
     - +4,679.7
     - +14.4
     - +16.5
   * - ``shift`` FF
     - +4,757.1
     - +4,746.7
     - +8.5
     - +10.6

Hold is met everywhere with less in hand, as the margin of 8 ps in place of
12 ps means (``runs/hold_margin.rst``). The worst hold paths at FF, before
and after:

.. code-block:: text

   release 1.2, func FF
     u_fse_table_builder_ll.walk_symbol[0][2] -> walk_word[2]/SI            14.0
     u_fse_table_builder_ll.walk_symbol[1][5] -> walk_symbol[0][1]/SI       14.3
     u_huffman_table_builder.state_one[4] -> state_two[1]/SI                14.4
   release 1.2, shift FF
     m_axis_tready -> u_output_stream.beat_valid/D                          10.6
     u_fse_table_builder_ll.walk_symbol[0][2] -> walk_word[2]/SI            14.0
     u_fse_table_builder_ll.walk_symbol[1][5] -> walk_symbol[0][1]/SI       14.3
   release 1.3, func FF
     u_fse_table_builder_of.walk_symbol[0][4] -> walk_symbol[1][4]           8.5
     u_fse_table_builder_of.state[3] -> zeros_left[0]                        8.5
     u_fse_table_builder_ml.state[0] -> parse_bits[90]                       9.2
   release 1.3, shift FF
     u_fse_table_builder_of.walk_symbol[0][4] -> walk_symbol[1][4]           8.5
     u_fse_table_builder_of.state[3] -> zeros_left[0]                        8.5
     s_axil_wdata[22] -> u_register_bank.bytes_in[22]/D                      8.5

In release 1.2 the worst hold paths were scan hops (QN to SI), which the
chains across leaves and trees made short against their skew; in release
1.3 they are functional paths of the FSE table builders and a register bank
input, at the repair's margin.

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 276.0 ps at ``hold9124/Y`` (SS, limit
  320 ps), against 237.5 ps in release 1.2. That hold cell is a delay cell
  driving 12.11 fF, the worst load of the block, which the repair chose; a
  delay cell is a weak driver. This is a regression against release 1.2 and
  is left open.
- IR drop (static, sources at the 156 VDD and 162 VSS feed points): VDD
  2.58% (18.1 mV at ``_103122_``), VSS 2.73% (19.1 mV at
  ``memory_clock6780``), limit 3%, against 2.15% and 2.20% in release 1.2.
  The worst point is the same as in release 1.2, at (224.6, 34.0 um), the
  end of a row stub beside a memory, where release 1.2 had one memory clock
  buffer (``memory_clock7759``, 15.4 mV). Release 1.3 has that memory's
  clock buffer and a delay buffer in series there (``memory_clock6780`` and
  ``memory_clock_delay6781``), both switching every cycle into the memory's
  clock pin. This is a regression against release 1.2 and is left open;
  a trial with the buffers 5 and 10 um from the memory's edge read 2.28%
  and 2.18% (``closure_1_3.rst``), not released.
  Estimate.
- Power at the workload (TT): 62.85 mW, 50.42 mW of it in the macros
  (63.04 and 50.42 in release 1.2; ``census_1_3.rst``). Estimate.
- DRC: ``gds/wires`` 0 missing, ``gds/cells`` 0 differ, the deck ran 258
  rules in 76 of the 378 windows; 0 markers outside the 13 stock classes
  (33,525 markers in those, not judged). Other seeds: record DRC windows of
  release 1.3.
- LVS (no device extraction in the kit): 0 shorts, 0 of 82,268 nets open
  (85,096 in release 1.2), 0 of 684 ports without a label, 0 n-wells without
  a tap.
- Size: 73,655 synthesized cells, 80,988 placed cells without fill, taps and
  macros (83,819), cell area 11,759 um2 (12,025), utilization 54.0% (54.8%),
  die 35,912 um2, wire length 520,558 um (531,380), 891,527 vias, no router
  violation.
- Coverage 97.8% of lines and 96.2% of branches; frame latency 1,443 cycles.

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization 54.0%, keep-out, corridor, pins in
                           index order, 756 spare cells in 42 groups, all
                           free, macros, chains 1630, 1630, 1630, 1631,
                           1630, 1630, 1630, 1631, 13042 of 13042 scan flops,
                           1 crossing between the clock trees, through the
                           lockup latch, feed points)
   cells 80988: LVT 6190, RVT 71479, SLVT 3319 (4.1%, limit 32%)
   build/pnr/eco.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 34.4 ps, macros 21.9 ps, all 34.4 ps;
              lite_clk slow 5.1 ps (291 sinks), fast 4.2 ps
   memory clock pins against the registers' mean: -11.0 to +10.9 ps at SS,
              -8.7 to +5.2 ps at FF
   power_grid: worst drop 17.91 mV, 2.56% of 0.70 V
   SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns (13042 scan flops,
                    84 spare flops outside the chains)
   X CHECK PASS: 200 cycles after reset with every control output known
   irq register: pass
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 3.58 ps
   func fast: 1342 port slacks compared, worst difference 4.57 ps
   shift slow: 1348 port slacks compared, worst difference 3.63 ps
   shift fast: 1348 port slacks compared, worst difference 4.53 ps

Against release 1.2: the clock skew over all ``clk`` sinks fell from 48.8
to 34.4 ps, because the memories' clock pins no longer hang up to 38.7 ps
late (this is the cause of release 1.1's rise from 42.8 to 48.8 ps against
release 1.0); over the registers alone it rose from 30.0 to 34.4 ps, inside
the tree builder's bound of 40 ps. ``lite_clk``'s skew rose from 2.1 to
5.1 ps, its tree now running from the muxes on the south edge to the
register bank. The mean arrivals of ``lite_clk`` and ``clk`` are 287.4 and
276.4 ps at SS with extraction, 11.0 ps apart (13.8 ps in release 1.2),
though the layout balanced them to 1 ps on its estimates. The project's own
grid script reads 17.91 mV against 16.92 mV, at the same place as
sign-off's worst point. The timing models' worst differences from flat
timing fell from 5.97 to 4.57 ps. The spare flops outside the chains are 84
(83 in release 1.2, where the patch used one).

Release run
-----------

``signoff run signoff/zstd_decoder.toml --release -j 12 --out
build/signoff/release`` on the same build and the same checkout, with the
new ``runs/signoff.csv``, took 55 min 41 s, with a sampled DRC run of seed 13
sharing the machine for its first half:

.. code-block:: text

   SIGNOFF FAIL zstd_decoder (not signed off): 31 passed; failed: mutants;
   not applicable: antenna, levels

Every check that passed in the whole run passed again, ``frozen`` and
``equiv`` among them, ``record`` passed 16 of 16 against the recorded
figures, and ``mutants`` failed at 25 of 30 because a release allows no open
item. The release's DRC draw was the whole run's 76 windows. Release 1.3
goes ahead from this database, not signed off, with the mutant bar as its
only open item under the sign-off command, the IR drop and slew regressions
against release 1.2 open as stated above, and the DRC coverage of the whole
die open (record DRC windows of release 1.3).
