Mutants: four attempts at the bar
=================================

The sign-off command draws 30 mutants of the RTL and runs the testbench's
twelve runs against each; the bar is 85% (26 caught). Before these attempts 24
were caught and six survived (5, 7, 12, 13, 14 and 32). The RTL and the draw
stayed as they are. Each attempt below was judged with ``signoff run
--only lock,design,bench,coverage,mutants`` (the figures of the last run are
in the record of the whole run).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Target
     - Result
   * - 1. Frames whose fourth literal stream is the longest, one whose fourth
       stream alone crosses an input word boundary, R = 705 (stream 3 needs
       one literal-buffer word fewer than the others) and R = 9 (stream 3
       empty), held to the model and the installed ``zstd``
     - Survivor 5 (``fetch_stream == 2`` in ``fetch_left`` of the executor)
     - Not caught. The executor fetches decoded literal words, not the
       compressed stream; the format makes stream 3 R - 3S of at most S
       literals, so it never needs more words than the others, and where it
       needs fewer, the mutant's extra fetch waits for decoder 3's written
       count, which never reaches it, until the block's flush. The ports
       logged in every cycle on the mutant equal the design's in all
       twelve runs. The R = 9 frame reached a branch no earlier frame had.
   * - 2. ``s_axis_tready``, ``m_axis_tvalid`` and the AXI4-Lite readies
       and valids checked against the interface chapter in every cycle, and
       an error found while the 64th beat is held through a 1,000-cycle
       source pause
     - Survivor 32 (``gathered_all`` in ``out_ready`` of the output stream)
     - Not caught. ``out_ready`` differs only after the 2,048th byte, and the
       executor checks every entry against 2,048 before it offers a byte.
       The ports equal the design's in every cycle. Each new check failed on
       a planted RTL fault (``tready`` not waiting for the frame to leave or
       for ``enable``, ``tvalid`` between frames, beat 64 not held, the
       AXI4-Lite readies and valids).
   * - 3. A probe in every clock gate cell, checking the specification's
       clock gating rules (Specification, Clock gates and clock muxes) in
       every run
     - Survivors 12 (a gate's test enable inverted) and 13 (``frame_abort``
       inverted in an FSE gate's enable)
     - Caught both (26 of 30 with the probe in the bench), but the sign-off
       command's design check failed the bench: "1 places where the bench
       reaches inside the design: ... bind ICGx1_ASAP7_75t_R". The probe
       moved to ``tb/clock_gate_probe.sv``, outside the sign-off bench, and
       runs with the design's assertions in ``make assertions``, where it
       catches both mutants.
   * - 4. The order at the literal decoders' shared resources, stated in
       the specification (Specification, section Stream 0 timing), and a
       suite of three frames that differ only in the symbols of streams 1
       to 3, held to the model and the installed ``zstd``. The registers
       run sends the suite twice, first beats in even and then in odd
       cycles, reads STREAM0_CYCLES after each frame and requires one value
       within each pass
     - Survivor 14 (decoder 0's write request left out of the winner of the
       literal buffer port)
     - Caught (25 of 30). On the RTL every frame reads 880 in the first pass
       and 879 in the second. On the mutant the first and third frames, in
       which decoder 2 writes each word in the same cycle as decoder 0, read
       881 and 880, and the second frame, in which decoder 2 writes two
       cycles later, reads 880 and 879, so the run fails in both passes.
       The same-cycle writes (all 22 words of stream 0 in the first and
       third frames, none in the second) were seen with an instrumented
       copy of the literal buffer port and the decoders, which is not
       committed. The run also passes in ``make assertions``

Survivor 7 was judged unreachable before any attempt, because its
initial-state bit enters the state only at accuracy logs of 13 and more,
which the table builder rejects with error 10. Survivor 14 was at first
judged the same way. It changes only the order of simultaneous literal
writes, which moves decoder 0's last write by one cycle (``STREAM0_CYCLES``
884 to 885 in the workload run), and no document fixed that order until
attempt 4.

The run of attempt 4 ended with the following lines.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 159 s
   OPEN  mutants      1 of 2 items passed, 1058 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before attempt 4
     - After attempt 4
     - Bar
   * - All modules
     - 24 of 30
     - 25 of 30
     - 26 of 30
   * - Control logic
     - 17 of 20
     - 17 of 20
     - 14 of 20

The stream0 test checks only frames with the same stream sizes and the same
source timing. The other parts of the rule (the effect of the sequences
section and of the source on the start of the decoders, and values of
opposite parity) are stated but not tested. The sign-off count is 25 of 30,
one short of the bar, and the row stays in ``signoff/pending`` with the
reasons of the five survivors (5, 7, 12, 13 and 32).

Release 1.2
-----------

The draw follows the sources of release 1.2, whose register bank takes
``irq`` from a register and reads the ID as 0x5A440101. The whole sign-off
run of commit a6e240e (record Whole sign-off run of release 1.2) and the CI
run of the same commit gave the same count:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           note: all: set aside by rule, without proof, and redrawn: 4. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The survivors are the same five (5, 7, 12, 13 and 32) as in release 1.1,
none in the register bank, so no survivor of this draw changes something at
the ports that a new test could catch, and none was added. Mutant 4 (the
header parser's literal type on a failure), which release 1.1's run proved
equivalent, was set aside by the command's rule and drawn again in this run.
The control draw caught 17 of 20 (bar 70%). The row stays in
``signoff/pending``, at 25 of 30, with its reasons brought up to date.

Release 1.3
-----------

Release 1.3 changes no source, testbench or case, so the draw is release
1.2's. The whole sign-off run of commit 12506d5 (record Whole sign-off run
of release 1.3) gave the same count and the same five survivors (5, 7, 12,
13 and 32), with 2 more proved equivalent and 1 set aside; the control draw
caught 17 of 20. The row stays in ``signoff/pending`` at 25 of 30.

Release 1.4
-----------

Release 1.4 changes the four SRAM wrappers, the sequence queue, the
sequence executor and the top level, so the draw follows the new sources.

The first sources of release 1.4 (commit db38fd2) wrote each queue entry
and each executor literal and pair slot as an element of an unpacked array,
under a gated clock of its own. The sign-off command's mutants check, run
alone with its own out folder (``--only mutants -j 6``), caught 24 of 30
(80%) and 15 of 20 control mutants. Its prover tried no survivor for
equivalence, because it could not model the three arrays, which the RTL
reading left as memories with many write clocks (``$mem_v2``); the first
whole run of that commit failed its ``rtl`` check on the same cells
(``closure_1_4.rst``). Commit b10a3f3 holds each entry and slot in a
register of its own generate block, read through a packed array, with the
same function and gates. The bench, the assertions with the clock gating
check and the four-state reset check passed on it, and ``make function``
(``--only lock,design,bench,coverage,mutants -j 8``) then gave:

.. code-block:: text

   all:     26 of 30 caught (87%; bar 85%), 3 more proved equivalent
   control: 17 of 20 caught (85%; bar 70%), 1 more proved equivalent,
            1 set aside by the command's rule and drawn again

The three proved equivalent are the ones that the first draw had left as
survivors with a reason: 2 (the OF table builder's ``header_pending``
cleared again when already clear), 4 (bit 0 of ``literals_type`` flipped in
the cycle of a failure) and 27 (``state == RUN`` stuck at 1 in the load of
the executor's error code). The survivors are 5, 7, 12 and 32, each with
its reason from earlier releases:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - 5
     - Stream 3 never needs more literal-buffer words than the others, and
       the mutant's extra fetch waits for a written count that never comes.
   * - 7
     - The initial-state bit enters only at accuracy logs of 13 and more,
       which are rejected.
   * - 12
     - ``frame_abort`` inverted in an FSE gate's enable opens the gate in
       idle cycles, which changes power only and is seen only inside the
       design. The project's clock gating check catches it: planted in a
       copy, ``scripts/bench_assertions.sh`` failed all 12 runs ("an edge
       on the gated clock of the literal length table builder ... no frame
       in flight").
   * - 32
     - Output ready after byte 2,048, which the executor never offers.

The mutant bar is met, so its row left ``signoff/pending`` (commit
a30f371). The whole run's count is in ``signoff_1_4.rst``.

Release 1.5
-----------

Release 1.5 changes the FSE table builder, the header parser, the Huffman
table builder and the top level, so the draw moved. ``signoff run --only
lock,design,bench,coverage,mutants -j 6`` on the sources of commit 43625a0,
with the errors suite of 126 frames, gave:

.. code-block:: text

   all:     26 of 30 caught (87%; bar 85%), 3 more proved equivalent
   control: 16 of 20 caught (80%; bar 70%), 3 more proved equivalent,
            1 set aside by the command's rule and drawn again

Survivor 29 is release 1.4's 32 under a new number. Survivor 97 of the
control draw, in the match length table builder, changes only the symbols
written for the less-than-one states of the predefined table (match length
codes 46 to 52), which no frame of the suites decoded. The errors suite
gained frames that decode every less-than-one code of the three predefined
tables (commit e304a33), and the mutant's own testbench binary of that run,
given the new suite, failed the errors run at its first such frame
("LAST_ERROR after errors[126] reads 0000000e, expected 0000000c"), while
the same binary without a mutant passed. The other survivors, with the
reason that reading the RTL gives (none of these was proved):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - 5, 7, 12
     - As in release 1.4, above.
   * - 29
     - Output ready after byte 2,048, which the executor never offers
       (release 1.4's 32).
   * - 99 (control)
     - ``!flush`` stuck at 1 in the executor's ``block_done`` matters only
       when an abort meets the executor's drain, and the header parser has
       then already failed the frame.
   * - 103 (control)
     - Decoder 1's ``read_valid`` inverted in its ``fetch_outstanding``
       delays that flag by one cycle. The decoder takes its data on
       ``read_valid`` itself, so only a cycle-exact check of decoder 1
       would see it; the mutant's errors run passed.
   * - 113 (control)
     - ``block_done_seen`` held at 0 in the cycle of a failure is read only
       in the block-wait state, and the next frame's block launch clears it
       first; the mutant's errors run passed.

The whole run's count, with the final suites, is in ``signoff_1_5.rst``.

Release 1.6
-----------

Release 1.6 changes the FSE table builder and the header parser, so the
draw moved again. ``signoff run --only lock,design,bench,coverage,mutants
-j 6`` on the sources of commit dc1a99f caught 25 of 30, one short of the
bar. The new survivor, 22, forces bit 3 in the offset builder's search for
the first symbol with states, which changes the table only where that
symbol is a code from 16 to 23 (``closure_1_6.rst``). The errors suite
gained frames whose offset tables count only codes of 16 and above (commit
86bf7f4). The same command on the sources of commit cd5f401 gave:

.. code-block:: text

   all:     26 of 30 caught (87%; bar 85%), 3 more proved equivalent
   control: 17 of 20 caught (85%; bar 70%), 3 more proved equivalent,
            2 set aside by the command's rule and drawn again

Survivor 22 is caught in the errors run. The survivors 5, 7, 12 and 31 are
release 1.5's 5, 7, 12 and 29 under the same or a new number, with the
reasons given above. Of the control survivors, 100 is release 1.5's 99, 104
its 103 and 114 its 113, with the reasons in the table above; none was
proved.

Kept sources of earlier releases
--------------------------------

The draws above are of the current sources only. Three one-line faults in
the kept sources of releases 1.1 and 1.5 passed every CI check, since no
stage simulated those sources. The testbench now runs on each earlier
release's sources with the suites it was signed off with, and catches all
three (``release_bench.rst``). No draw was made over the kept sources.

