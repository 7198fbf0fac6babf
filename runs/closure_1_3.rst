Release 1.3 layout runs
=======================

Release 1.3 takes out the hold repair and clock cells that release 1.2's
layout spends on its own clock structure (``runs/census_1_2.rst``). These
runs were made on the working build, from placement on, at eight threads,
while the flow changes were made. Each row names what changed since the row
above and what it gave, as the layout logs and ``scripts/census.py`` count
it. Hold cells are given for the sessions after the tree (functional mode),
in shift mode, at global route and in the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - Run
     - Change
     - Hold cells
     - Other results
   * - 1.2
     - Release 1.2 (whole run of a6e240e)
     - 2,397, 477, 550, 1,077 (4,501)
     - Memory clock pins hung one level above a leaf
   * - A
     - Chains by clock with the lockup latch, ordered again by leaf after
       the tree; muxes side by side where the placer put the ``clk`` mux,
       at the ``clk`` pin (134, 2 um); memories tapped within 40 um;
       delay cells; hold margin 8 ps
     - 726, 300, 511, 0
     - Scan inputs no longer need hold cells (3 of 1,537). The literal
       buffer's clock 68 ps after the registers' mean, with two tree nets
       in reach. Flow setup at SS 49.7 ps
   * - B
     - Reach 80 um; inverters on the ``scan_clk`` wire and the muxes sized
       up
     - 727, 421, 240, 0
     - Memories within 12 ps. Repair sized the inverters down again
   * - C
     - The ``scan_clk`` wire's cells held; setup mended in the ECO stage
     - 729, 423, 291, 0
     - Flow setup at SS 49.7 to 71.3 ps (5 cells). Repair put a weak
       buffer on the held wire: the mux output 105 ps after the pin at FF
   * - D
     - Muxes midway between the ``clk`` and ``scan_clk`` pins (191, 2 um)
     - 862, 228, not counted
     - Memories up to 36 ps off: several tapped one upper net, and no net
       within 80 um of ``u_huffman_table0`` arrived late enough
   * - E
     - Reach doubled while no net in it arrives late enough; wire length
       in the tap estimate; up to three delay buffers; the ``scan_clk``
       nets held unbuffered
     - 804, 513 (stopped there)
     - Memories within 16.3 ps. The bare 59 um wire gave the mux a slow
       input: its output 130 ps after the pin at FF
   * - F
     - E with one strong buffer halfway along the held wire
     - 807, 479 (stopped there)
     - The mux output still 119 ps after the pin at FF
   * - G
     - E without holding the nets (kept)
     - 804, 142, 368, 216 (1,530)
     - Memories within 16.3 ps of the mean at SS. Flow setup at SS
       45.7 ps before the ECO stage, 70.1 after
   * - H
     - G with a port buffer for ``irq`` and ``lite_clk`` balanced after
       the memory taps (the whole run of release 1.3, commit 12506d5)
     - 886, 76, 933, 0 (1,895)
     - Memories from -11.0 to +10.9 ps of the mean at SS with extraction.
       Sign-off setup at SS +84.6 ps (``signoff_1_3.rst``)

Causes and fixes
----------------

The scan paths took 772 of release 1.2's hold cells after the tree and at
global route, and 506 in the shift-mode ECO, because the chains joined
flip-flops of any leaf and of both trees. With the chains by clock and by
leaf, and the lockup latch at the one crossing, 16 hold cells of run G end
at scan inputs.

The memory inputs took 859 hold cells after the tree in release 1.2, with
the memory clocks late against their launching registers. With the pins
balanced, 415 still end at memory inputs after the tree and 272 at global
route: the memories' Liberty asks for hold at every input, and each bit of
a memory's data and address needs its own cell.

In shift mode, every input is timed from the register nearest the mean
arrival of ``scan_clk``, with no credit for the clock path that the two
share, so the derate of the whole unshared path costs hold at every input
bit. The ``scan_clk`` path from its pin to the muxes is longer than the
``clk`` path in functional mode, so the inputs that functional repair had
already mended needed more in shift mode (``s_axis_tdata`` to the input
stream above all). Placing the muxes midway between the two pins shared
that path's length out between the modes (run D). Run G, with run E's
memory balancing, needed 142 cells in shift mode; the memory taps change the
loads of the tree near the inputs, and the difference from run D was not
traced further. Holding the wire against repair made it slower, because the
layout's estimate of an unbuffered signal wire of 59 um gives the mux a slow
input (runs E and F).

The margin of 8 ps comes from ``runs/hold_margin.rst``. The delay cells
serve the same endpoints with the same count of cells as buffers: on run
D's shift-mode session, with ``HB1xp67`` barred the repair put in 199
``BUFx2`` cells and 29 delay cells for the same 228. On release 1.2's
database after the tree, the shift-mode session took 328 cells with the
delay cells allowed against 477 with buffers alone, because each delay cell
gives more delay than a buffer.

Run G went through part of the sign-off command on its own out folder
(``--only timing,power,equiv,structure,crossings``): equiv, structure with
the listed latch, crossings, slack and corners passed, setup at SS +75.3 ps,
hold at FF +10.9 ps in ``func`` and +6.3 ps in ``shift``, workload power
62.80 mW. ``electrical`` failed on one port: ``irq`` met logic with no
buffer, because synthesis maps ``irq = !irq_n`` onto the flip-flop's
inverted output, and that net also carries the next stage's scan input.
Run H gives such an output a buffer of its own (``flow/place.tcl``). A
first whole run with that buffer (commit 4dc58b8, stopped once its layout
was read) showed the memory taps moving the mean arrival of ``clk`` by 8 ps
after the ``lite_clk`` root buffers were set, so that the two means ended
15 ps apart on the layout's estimates; run H sets those buffers after the
taps, and they end 1 ps apart.

IR drop after release
---------------------

The whole run's static drop rose to 2.73% on VSS and 2.58% on VDD (2.20%
and 2.15% in release 1.2), at the end of a row beside a memory where a
memory clock buffer and its delay buffer stood one site from the memory's
edge (``signoff_1_3.rst``). As a trial, not released, the flow of commit
12506d5 was run again from placement on a copy of the whole run's build
with those buffers placed 5 and 10 um from the memory's edge, and the
sign-off command's ``power`` and ``ir`` checks ran on it with their own out
folder: VSS 2.28% (16.0 mV at ``_103069_``), VDD 2.18% (15.3 mV at
``clkbuf_leaf_82__013719_``), both still at (224, 31 um), and 62.82 mW. The
cause is confirmed, and the rest of the drop there is the clock tree's own
leaf. The project's own grid script, which sets every net to 0.1
transitions a cycle and so sees no clock hot spot, read 17.89 mV against
17.91 mV. The change is not in release 1.3, because its whole run and
release run could not be made again in this round.

What was not run
----------------

Runs D, E and F were stopped once the counts above were known, and their
later stages were not counted. The runs before G were not signed off.
