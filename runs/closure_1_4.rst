Release 1.4 layout runs
=======================

Release 1.4 gates the clocks of the memories and of three register banks
(``census_1_4.rst``), taps each memory's gate into the tree in place of
release 1.3's memory clock buffer, and mends release 1.3's two regressions
at their cause, the worst slew twice (runs E and F). These runs were made on working builds, from synthesis on,
at six or eight threads; the same commit's layout comes out byte for byte
at both counts. Hold cells are given for the sessions after the tree
(functional mode), in shift mode and at global route; the ECO stage added
none in any run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - Run
     - Change
     - Hold cells
     - Other results
   * - 1.3
     - Release 1.3 (whole run of 12506d5)
     - 886, 76, 933 (1,895); 967 end at memory inputs
     - 80,988 placed cells without fill (census: 80,997 with the macros)
   * - A
     - Memory gates tapped as ``ICGx4`` 5 um out from the memory's edge,
       delay buffers ahead of them 10 um out; memories with 300 ps of
       setup slack or more in release 1.3 clocked 40 ps ahead of their
       registers' mean; a delay cell drives at most 6 fF (the flow of
       commit 1040e07)
     - 646, 352, 966 (1,964); 178 end at memory inputs
     - 78,506 placed cells without fill. Sign-off on its own out folder
       (``--only slack,electrical,power,ir,clocks``): all passed, setup at
       SS +65.0 ps, hold +4.6 ps, 44.32 mW, IR drop 1.55% (VDD) and 1.39%
       (VSS), worst slew 233.8 ps at a repair buffer's input
   * - B
     - The leaf buffers of the input stream's port registers fed from the
       tree net that brings them to the registers' mean (commit a16208b;
       the first whole run, of db38fd2, rebuilt this layout byte for byte)
     - 490, 497, 687 (1,674); 212 end at memory inputs
     - 78,213 placed cells without fill. Flow setup at SS 56.8 ps before
       the ECO stage, 70.7 after
   * - C
     - The gated queue entries and executor slots held in registers of
       their own generate blocks (commit b10a3f3, below); the whole run of
       a30f371 rebuilt this layout
     - 427, 222, 854 (1,503); 338 end at memory inputs, 440 at output
       ports
     - 78,364 placed cells without fill. Flow setup at SS 62.0 ps before
       the ECO stage, 70.1 after; hold 8.6 ps. Sign-off's worst slew
       278.4 ps at ``u_clock_mux_lite.u_mux/A2`` (below)
   * - D
     - Run C with both clock muxes held at their place on the south edge
       through the tree build (a trial at four threads, not committed)
     - 2,387 cells named by the hold repair in the routed DEF, against
       1,283 in run C; the ECO stage added 103 in ``func`` and 451 in
       ``shift``
     - Flow setup at SS 46.1 ps before the ECO stage. Not taken
   * - E
     - Run C with each mux's select inverter placed on the row above its
       mux after the tree build (commit 5c047ec; a trial at four threads)
     - 1,216 cells named by the hold repair
     - Sign-off on its own out folder (``--only electrical,slack``):
       worst slew 249.9 ps at ``rebuffer618/A``, a ``scan_en`` branch;
       setup at SS +81.0 ps, hold +9.7 ps
   * - F
     - Run E with the ECO stage's slew repair aimed 30% below the limit
       (commit c584d34; a trial at four threads)
     - as run E; the ECO stage added 5 buffers
     - Sign-off on its own out folder: worst slew 217.8 ps at
       ``rebuffer747/A`` at SS, 147.5 ps at TT; setup at SS +81.0 ps,
       hold +9.7 ps

Hold cells of run A
-------------------

Run A took 69 hold cells more than release 1.3 although only 178 of them
end at memory inputs (967 in release 1.3). ``scripts/hold_registers.py``
on its stage DEFs counts the flip-flop pins that its hold cells reach:
``u_input_stream.beat_data`` took 361 after the tree, 168 in the shift-mode
session and 620 at global route, against 252, 0 and 281 in release 1.3.
``scripts/register_arrival.tcl`` on the routed layouts gives the cause:
the 256 ``beat_data`` flip-flops were clocked +13.5 ps after the mean
arrival of the ``clk`` registers at SS and +13.8 ps at FF in run A,
against +1.6 and +2.0 ps in release 1.3. The port budgets count from the
register nearest that mean, so every ``s_axis_tdata`` bit needs delay at
its D pin at the fast corner. Both releases clock them through five
buffers from the clock mux, but run A's tree builder made their branch
differently (six ``BUFx10`` leaves behind a ``BUFx6f``, against five
``BUFx12`` leaves in release 1.3), and it arrived later; why the builder
did so was not traced.

Run B feeds each leaf buffer whose sinks are mostly port registers of the
input stream from the tree net within 80 um that brings them closest to
the mean at the slow corner, and no more than 5 ps after it, taking only
nets that feed buffers alone (Specification, Clock trees). All six moved one
level up, and the flip-flops came to -1.7 ps at SS and +4.3 ps at FF on
average. ``beat_data`` then took 249, 230 and 370 cells, and all hold
cells 1,674. The shift-mode session rose from 352 to 497 cells, 230 of them
at ``beat_data``, which functional repair had left with less in hand; it
was not traced further.

Run C's sources differ from run B's in the three rewritten banks only,
but synthesis, the tree and the repairs came out differently. The
port registers stayed near the mean (``beat_data`` +0.0 ps at SS, -5.8 ps
at FF; ``m_axis_tdata`` -4.0 ps at both). Global route put 440 hold cells
on the ``m_axis_tdata`` ports, a delay cell and the buffer that takes its
load at each of 256 bits: the path from those registers to the ports is a
clock-to-output and one inverter, which meets the output budget's hold
with little in hand, and run B's extraction passed it where run C's did
not. Hold cells at memory inputs rose from 212 to 338, and the shift-mode
session fell from 497 to 222. The total stayed below release 1.3's 1,895,
so this was not traced further.

First whole run
---------------

The first whole run of release 1.4 (commit db38fd2, run B's layout) was
stopped after its ``rtl`` check failed::

   ERROR rtl    0 of 1 items passed
       error run: read_slang: these cells are in no Liberty file and no
       [[macro]]: $mem_v2

The check reads the RTL as the command's own synthesis does, and its
memory mapping leaves an array as a memory when its elements are written
under different clocks, which each gated entry and slot was. The mutants
check's prover failed on the same cells. Commit b10a3f3 holds each entry
and slot in a register of its own generate block, read through a packed
array, and the RTL reading of the command then leaves no memory. The
checks of the first run that had finished before it was stopped all
passed, among them ``frozen`` against release 1.3's layout, ``equiv``,
``slack`` (setup at SS +77.2 ps, hold at FF +8.3 ps), ``electrical``,
``lvs`` and ``routing``.

Memory clock pins and gates
---------------------------

Each memory's gate is the only load of its clock pin and stands 5 um out
from the memory's edge; the two gates of a register file share their feed.
Run A's IR drop, 1.55% against release 1.3's 2.73%, shows release 1.3's
hot spot gone: no cell that switches every cycle stands next to a memory's
edge. The worst slew, 233.8 ps against 276.0 ps, is at a repair buffer's
input; no delay cell drives more than 6 fF.

Worst slew
----------

The whole run of commit a30f371, run C's layout, read its worst slew,
278.4 ps against the target of 237.5 ps, at the ``A2`` pin of the
``lite_clk`` mux in both modes at SS, at its ``INVx1`` select inverter's
far end. The flow places the two muxes side by side on the south edge
before the tree build, and the placer puts their select inverters near
the ``test_mode`` pin; the tree builder then moves each mux, a placed cell
that drives its clock's net, to the middle of its sinks: the ``clk`` mux to
(122.0, 74.5) um and the ``lite_clk`` mux to (52.2, 8.9) um, with the
inverters left at (135.6, 2.4) and (135.0, 2.4) um. Release 1.3's layout,
rebuilt in the same run, has the same pattern (muxes at (134.6, 75.3) and
(53.0, 9.7) um), so the Specification's sentence that the muxes stand on
the edge was wrong for both releases. The flow's own slew checks did not
see the pin because case analysis holds the select constant in both modes
and the timer gives a constant net no slew; sign-off reads it.

Run D held the muxes at the edge, as the Specification had said, and took
about 1,100 more hold cells (2,387 against 1,283 by name; its ECO stage
added 451 of them in shift mode, run C's none), so the muxes stay
where the tree builder puts them and the Specification now says so. Run E
places each select inverter on the row above its mux once the tree is
built; the next worst pin, 249.9 ps, was the input of a buffer on a long
``scan_en`` branch, which the placement repair had left within the limit
of 320 ps. Run F aims the ECO stage's slew repair at 30% below the limit,
the target less the 6.3% by which sign-off's extraction had read slews
above the flow's, and the worst slew at sign-off fell to 217.8 ps.

Whole run of commit 19d8b0e
---------------------------

The machine was replaced before the whole run of commit a30f371 had
finished, and the run was made again on commit 19d8b0e (a30f371 with the
census script's names for the gated banks), which rebuilt run C's layout
byte for byte. It ended::

   SIGNOFF FAIL zstd_decoder (not signed off): 30 passed; failed: faults;
   not applicable: antenna, levels, record
   FAIL  faults       17 of 18 items passed, 180 s
       fail irq_register_from_gate: the command exited with 2 and did not
       print 'is neither a flip-flop nor a buffer or inverter'

The planted fault moves ``irq`` onto the first gate output net in the
netlist, which in release 1.4's netlist also reaches a write data pin of a
window bank; the ``irq`` register check read no memory pin directions and
stopped with "can't check" (exit 2) instead of failing on the gate. Commit
58a3bc4 lets the check read the memories' LEF files, with samples of both
verdicts in ``make ci``; the faults check on that run's build then passed
18 of 18 (``signoff run ... --only faults`` on its own out folder). Every
other check of that run passed, ``mutants`` at 26 of 30.

What was not run
----------------

Runs A to F were not signed off as a whole. Release 1.4's figures come
from the whole run of commit f964ec4 (``signoff_1_4.rst``).
