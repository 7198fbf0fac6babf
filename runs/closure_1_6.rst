Release 1.6 runs
================

Release 1.6 changes two units: the FSE table builders, which build a table
in about half the time, and the header parser, which checks the literals
header's faults in the order of its fields again. The layout takes the
flow, constraints, floorplan and outline of release 1.5 (flow revision 1.5).

Frame latency with tables that count unused codes
-------------------------------------------------

The frame latency target holds for every frame of the class, and a
transmitted distribution may give counts to codes that no sequence uses.
Slowest frames of the class with tables at accuracy logs 9, 8 and 9 whose
distributions also count 10 to 30 codes drawn up to each table's largest
code (``reference_frame(seed, slowest=True, logs=(9, 8, 9), unused=(10,
30))`` of the frame generator) ended 1,486 to 1,517 cycles after their first
beat on release 1.5 (seeds 300 to 307), and 1,482 to 1,517 with the unused
codes at less than one (seeds 300 to 315). The two frames of 1,517 cycles
(seeds 302 and 310) joined the workload suite, so ``bench_frame_cycles`` of
release 1.5's sources is 1,517.

An instrumented copy of the builder (not committed) gave the match length
build of seed 302 on release 1.5, in cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Of which
   * - Description
     - 76
     - 43 symbol steps, 8 repeat flags, 11 zero symbols one a cycle, 8 to
       return from a run, 4 word merges, 2 waits for input
   * - Seek of the second cursor
     - 7
     -
   * - Spread
     - 278
     - 256 words, 22 for symbols without states and both cursors changing
   * - Walk
     - 512
     - 256 words, a read and a write each

The build began 200 cycles after the first beat and ended near 1,073; the
sequences then took 3.3 cycles each and the last beat followed at 1,517.
The literal length and offset builds, which run ahead of it, had the same
walk.

Attempts
~~~~~~~~

Both were judged with the workload test of the testbench on frames of the
kind above (eight with counted unused codes, and sixteen each with all
codes counted, with the unused codes at less than one, and with both).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Slowest frames of the kind
   * - 1
     - A repeat flag skips its zero symbols in one cycle (their counts read
       as zero through a valid bit cleared at the start), and each spread
       cursor holds the next symbol with states of its own, so zero and
       less-than-one symbols cost the spread no cycle
     - 1,445 to 1,467 (counted unused codes), 1,481 (all codes counted),
       1,491 and 1,493 (with less-than-one codes). Met, but within 1% of
       the target, with the walk unchanged
   * - 2
     - Attempt 1, and the walk writes one word a cycle: the spread leaves
       the symbols of table word w at address w - 2, so the walk writes word
       w in the cycle in which the same address returns (old data on a
       write, Specification, Memories) the symbols of word w + 2
     - 1,391 to 1,410 for every kind, limited by stream 0 and the executor.
       The match length build ends by cycle 810

Attempt 2 is release 1.6. With the workload suite of eight frames the
testbench prints ``FIGURE frame_cycles 1409`` (1,517 on release 1.5's
sources), and the builds take 534 to 604 cycles from their start against
800 to 1,070.

Order of the literals header's faults
-------------------------------------

Release 1.5 checked a literals section's end against the block before the
treeless case, and four streams with fewer than 6 literals only once the
tree was built, so a treeless section with no earlier tree whose
Compressed_Size runs past the block gave 14 instead of 9, and four streams
of 1 to 5 literals ahead of a faulty tree description gave 9 instead of
14. The header parser now checks both right after the regenerated size, as
release 1.4 did, and the reference model in the same order. The errors
suite's 8 treeless frames expected the model's old 14; they now expect 9,
and 20 frames of the two cases joined the suite. On release 1.5's sources
all 28 fail, on release 1.6's all pass.

Mutants
-------

The builder's new search for the next symbol with states moved the draw.
``signoff run --only lock,design,bench,coverage,mutants -j 6`` on the
sources of commit dc1a99f caught 25 of 30 (bar 26), with a new survivor:

.. code-block:: text

   survivor 22 (all): rtl/fse_table_builder.sv:144: bit 3 of the value after
   'found = 6'(i);' stuck at 1 in 'found = 6'(i);', in the logic of
   u_fse_table_builder_of.cursor_next

It is the offset builder's search for the first symbol with states. Bit 3
of the result is forced only where no code below 8 has states, and it
changes the result only where the first code with states lies between 16
and 23, so no valid frame, whose offsets stay below code 12, meets it.
Frames whose offset table counts only codes of 16 and above, with a first
sequence that takes one (offset 65,533 or more, error 11), joined the
errors suite. The mutant's own testbench binary of that run, given them,
failed the errors run at the first ("LAST_ERROR after errors[239] reads
0000000e, expected 0000000b"), and the same binary without a mutant passed.

Frames whose tables count codes up to every last code from 12 to 31 were
also written for the formats suite, but that suite is locked, and the lock
check failed on it, so they were taken out again.

Layout
------

A layout from synthesis at eight threads on the sources of commit 9201f62
(the RTL of release 1.6) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (whole run)
     - Release 1.6
   * - Synthesized cells
     - 75,347
     - 77,449
   * - Worst setup after the ECO stage, flow (ps)
     - +69.6
     - +71.8
   * - Worst hold after the ECO stage, flow (ps)
     - +9.0
     - +9.0
   * - Sign-off setup and hold, ``--only slack,electrical`` (ps)
     - +78.0, +7.6
     - +82.0, +8.8

The ECO stage added 4 cells and touched 54 to take setup from +39.6 to
+71.8 ps. The router left 0 markers and 0 wiring faults.
