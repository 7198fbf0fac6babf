Mutants: three attempts at the bar
==================================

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

Survivors 7 and 14 were judged unreachable before any attempt: the
initial-state bit of 7 enters the state only at accuracy logs of 13 and
more, which the table builder rejects with error 10, and 14 changes only the
order of simultaneous literal writes, which moves decoder 0's last write by
one cycle (``STREAM0_CYCLES`` 884 to 885) and which no document fixes.

The sign-off count stays at 24 of 30, and the row stays in
``signoff/pending`` with these reasons.
