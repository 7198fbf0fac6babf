Whole sign-off run of release 1.6
=================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit cd5f401 with an empty build folder: synthesis of the
current sources, the layout with flow revision 1.5 to its two ECO sessions,
GDS and hand-off views, release 1.5's layout rebuilt in ``build/release_1_5``
for the frozen check, then the sign-off command and the project's own
checks. It took 73 min on 15 cores and ended with exit status 2: every check
passed but ``faults``, which found that the project's ``irq`` register check
failed the clean layout ("irq register: FAIL hold11650 (HB1xp67_ASAP7_75t_R)
is neither a flip-flop nor a buffer or inverter"), and the same check failed
among the project's own checks. The shift session's hold repair had put a
hold buffer between the ``irq_n`` flip-flop and the port buffer, and the
check took only one buffer (``closure_1_6.rst``). Commit b1b19ba lets it
follow a chain of buffers and hold buffers.

The same build, with the clone moved to commit b1b19ba, then went through
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` again. No
layout stage ran again, since no input of the layout had changed. It took
62 min and ended with exit status 0. The record check wrote the figures to
``runs/signoff.csv``. The routed DEF's SHA-256 is ``244569d3f1705532...``,
the same as that of a layout of the same sources made at eight threads in
another build folder. Release 1.5's routed DEF of this build is byte for
byte that of its whole run (``6c71ddde782a9be4...``). The same build then
went through ``signoff run signoff/zstd_decoder.toml --release -j 12 --out
build/signoff/release``, which ended ``SIGNOFF PASS zstd_decoder: 32
passed; not applicable: antenna, levels``, its ``record`` check passing 16
of 16 items against ``runs/signoff.csv``.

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

``bench`` ran the twelve runs with the workload suite's eight frames and the
errors suite's 253; ``bench_frame_cycles`` is 1,409. ``mutants`` caught 26
of 30 (bar 85%), with survivors 5, 7, 12 and 31, and 17 of 20 control
mutants (bar 70%), with survivors 100, 104 and 114, as in the ``--only``
run of the same sources (``mutants.rst``). The first run of the build left
102 in place of 114 among the control survivors, with the same counts. ``coverage`` passed with 35 uncovered branch points in its
list; this run printed no line or branch percentages. ``equiv`` compared the
final netlist with the synthesis of the same sources with ``scan_en`` at 0.
``rtl`` compared the final netlist with the sources, with 21 of 43,756
compare points (among them ``u_fse_table_builder_ml.cursor_left[1][0]`` and
``u_input_stream.accepted_bytes``) resting on 20,000 random cycles rather
than a proof, as its note says. ``frozen`` against release 1.5's routed DEF
of the same build: 0 changes of ports, pins, pin order and outline.
``faults`` planted 19 faults, each of which failed its check as it must,
``irq_register_from_gate`` among them.

Timing
------

Worst slack of each mode and corner over register and port paths,
sign-off's extraction, OCV and uncertainty included (ps), against release
1.5. Paths through the memories rest on their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.6
     - Setup 1.5
     - Hold 1.6
     - Hold 1.5
   * - ``func`` SS
     - +82.0
     - +78.0
     - +18.7
     - +20.1
   * - ``func`` TT
     - +259.4
     - +253.6
     - +12.4
     - +13.5
   * - ``func`` FF
     - +318.5
     - +310.7
     - +8.8
     - +9.6
   * - ``shift`` SS
     - +4,506.3
     - +4,534.6
     - +18.7
     - +20.1
   * - ``shift`` TT
     - +4,645.1
     - +4,663.7
     - +12.4
     - +13.5
   * - ``shift`` FF
     - +4,722.9
     - +4,739.2
     - +8.8
     - +7.6

The worst setup path at SS runs from the offset table's read data to
``u_sequence_decoder.raw_ll_extra[0]``. At TT the worst setup path is the
scan input port into ``u_register_bank.last_latency[14]``, a register of
``lite_clk``. The worst hold at FF in both modes is
``u_fse_table_builder_ll.state[3]`` to ``state[0]`` (+8.8 ps).

Crossings against the clock pin skew allowance
----------------------------------------------

``make crossings`` on the same build, worst slack without the allowance and
its margin against it (ps):

.. code-block:: text

   crossing         corner check endpoints  slack allowance  margin
   clk to lite_clk  slow   hold        201  196.7      80.0   116.7
   clk to lite_clk  slow   setup       201  181.2      30.0   151.2
   lite_clk to clk  slow   hold       1556  160.6      30.0   130.6
   lite_clk to clk  slow   setup      1556  271.4      80.0   191.4
   clk to lite_clk  fast   hold        201  100.5      80.0    20.5
   clk to lite_clk  fast   setup       201  352.8      30.0   322.8
   lite_clk to clk  fast   hold       1556   75.6      30.0    45.6
   lite_clk to clk  fast   setup      1556  466.4      80.0   386.4

Electrical and layout
---------------------

- Slew: no pin over the limit; worst 213.7 ps at ``rebuffer51/A`` (SS,
  limit 320 ps), against 220.2 ps in release 1.5.
- Capacitance: worst 9.56 fF at ``_121777_/Y`` (FF, limit 23.04 fF).
- IR drop (static, sources at the 156 VDD and 162 VSS feed points, read
  from the check's voltage files): VDD 1.42% (9.9 mV at ``FILLER_229_2233``,
  (122.9, 64.0) um), VSS 1.35% (9.5 mV at ``clkbuf_0__014849_``, (123.1,
  63.7) um), limit 3%, against 1.44% and 1.29% in release 1.5. Estimate.
- Power at the workload (TT): 45.45 mW on the eight frames of the workload
  suite, against 45.71 mW on six in release 1.5. ``make census`` was not run
  on this build, so the split by group is not given. Estimate.
- DRC: the deck ran in 76 of the 378 windows; 0 markers outside the 14
  stock classes (34,518 markers in those, not judged). No seeded draw was
  run on this layout.
- LVS (no device extraction in the kit): passed its 7 items, with no short
  and no open net; the routed DEF holds 86,090 nets.
- Size: 77,449 synthesized cells (75,347), 84,787 cells in the final
  netlist without fill, taps and macros (82,503), cell area 12,523 um2,
  utilization 56.2% (55.3%), die 35,912 um2, wire length 557,579 um
  (538,892). Hold cells 543 after the tree, 364 in the shift session and
  341 at global route, none in the ECO stage (1,248; release 1.5 1,191).

The project's own checks, same build
------------------------------------

.. code-block:: text

   floorplan check: pass  (utilization 56.2%, keep-out, corridor, pins in
                           index order, 756 spare cells in 42 groups, macros,
                           chains, the lockup latch, feed points)
   cells 84787: LVT 7890, RVT 73464, SLVT 3433 (4.0%, limit 32%)
   build/pnr/eco.gds: no shape on M8, M9, V7, V8
   clock skew, clk slow: registers 54.1 ps, macros 56.4 ps, all 78.0 ps;
              lite_clk slow 2.9 ps (291 sinks), fast 3.1 ps
   memory clock pins against their aim at SS: -17.2 to +2.0 ps
   power_grid: VDD worst drop 15.69 mV, 2.24% of 0.70 V
   crossing_slack: PASS at slow, PASS at fast (table above)
   SCAN SHIFT PASS: 8 chains of 1,771 and 1,772 stages, 14,172 flops,
                    64 pattern bits at 10.0 ns (20196 memory clock edges in
                    shift, 0 of them with an enable not low)
   X CHECK PASS: 200 cycles after reset with every control output known
   irq register: pass (irq <- output_register_buffer0 <- hold11650 <-
                 u_register_bank.irq_n)
   zstd_decoder.lef: pins, supply ports and open areas agree with the routed design
   func slow: 1342 port slacks compared, worst difference 3.52 ps
   func fast: 1342 port slacks compared, worst difference 0.97 ps
   shift slow: 1348 port slacks compared, worst difference 3.57 ps
   shift fast: 1348 port slacks compared, worst difference 1.00 ps

The register skew of ``clk`` at SS is 54.1 ps against 31.4 ps in release
1.5; timing is met, and the cause was not looked into. ``u_literal_buffer``'s
clock pin, +26.4 ps from its aim in release 1.5, is -4.3 ps from it here.
