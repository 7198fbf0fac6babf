Clock trees for clk and lite_clk
================================

The first tree was built with the kit's buffers from BUFx4f to BUFx12f in LVT, clock wires estimated on
M5 (``set_wire_rc -clock -layer M5``), a skew bound of 40 ps and a slew aim of 50 ps at the slow corner.
The memories' clock pins were taken off the clock net for the build and joined to a leaf net afterwards.
The core tree came out balanced, with latencies of 266 ps to 280 ps, but the register bank's tree, with
290 sinks, was half as deep, at 131 ps to 135 ps (tools/excerpts.rst has the tree builder's report).

Paths from lite_clk to clk registers, the scan chains that cross from the register bank into the core
among them, then lost about 140 ps of hold. Hold repair needed 3,774 buffers, and its worst end before
repair was a scan input at -108.8 ps. The memory pins, hung on the leaf net of the nearest register of
their clock branch, were clocked up to 375 ps (Huffman table 0), because the nearest leaf of the ungated
core clock lay about 90 um away.

Three changes followed. Buffers are added at the root of the lite_clk tree, after its clock mux, until
the mean arrivals at the registers agree within 8 ps. The tree builder first made copies of the clock
muxes, so the added buffers reached only part of the register bank (mean 160.6 ps against 264.2 ps). The
tree is now built without copies of gates (an option of the tree builder, set in tools/), and eight
buffers close the gap. Each memory clock pin gets a buffer of its own beside it, fed from the net one
level above the nearest leaf of its branch.

::

  clock tree: mean arrival at slow, clk 261.6, lite_clk 260.3, 8 buffers at the lite_clk root
  clock tree: mean arrival at fast, clk 158.7, lite_clk 153.2, 8 buffers at the lite_clk root

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean arrival clk / lite_clk, slow (ps)
     - Latest memory clock pin, slow (ps)
     - Hold buffers after the tree
     - Worst hold end before repair (ps)
   * - First
     - 270 / 133
     - 375
     - 3,774
     - -108.8
   * - Balanced, memory pins buffered
     - 261.6 / 260.3
     - 328
     - 2,332
     - not recorded

After the first tree, setup repair left an input path from ``s_axis_tkeep`` 6.5 ps short (TNS -63.4 ps).
After the balanced tree, setup at the slow corner met by 1.0 ps and hold at the fast corner by 10.0 ps,
with estimated wires. The
memories are still clocked up to 60 ps after the latest register, which the hold buffers at their inputs
absorb. Shift mode was not timed by the flow. scan_clk reaches the two clock muxes from one port, but the
tree builder places the muxes apart (at about (117, 78) um and (48, 10) um), so its arrival at the two
trees can differ, and sign-off's shift mode is the check for it.
