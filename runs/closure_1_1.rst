Timing closure of release 1.1
=============================

The bus pins in index order and the spare cells (commit 958378c, record Bus
pins in index order) moved the placement, and sign-off's timing of that
layout fell short of release 1.0 in two places. Each was traced to its path
and mended in the flow (commit bd4cee7). Every layout below comes from the
same synthesized netlist at 8 threads; its timing is sign-off's own
(``signoff run --only slack,electrical,corners,parasitics`` on that build),
worst slack in ps over every path of the mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 (8b7699f), setup / hold
     - 958378c, setup / hold
     - Margins 30 / 12 ps, setup / hold
     - bd4cee7, setup / hold
   * - ``func`` SS
     - +53.2 / +32.2
     - +47.7 / +25.5
     - +71.3 / +33.6
     - +78.4 / +33.0
   * - ``func`` TT
     - +261.3 / +18.9
     - +278.6 / +16.1
     - +273.4 / +20.7
     - +292.3 / +21.6
   * - ``func`` FF
     - +352.0 / +8.6
     - +362.5 / +10.2
     - +355.8 / +11.2
     - +370.2 / +14.0
   * - ``shift`` SS
     - +4,547.7 / +30.1
     - +4,519.6 / +25.5
     - +4,561.0 / +20.1
     - +4,560.8 / +28.7
   * - ``shift`` TT
     - +4,689.1 / +20.0
     - +4,653.5 / +16.1
     - +4,684.4 / +11.6
     - +4,679.7 / +16.2
   * - ``shift`` FF
     - +4,768.0 / +8.6
     - +4,729.8 / +8.4
     - +4,753.2 / +4.4
     - +4,746.7 / +10.7

Setup at SS
-----------

In the layout of 958378c the worst ``clk`` path ran from the offset table's
read port through the sequence decoder's chain of AO cells into
``u_sequence_decoder.raw_ll_extra[2]``, +47.7 ps; the same path had +60.8 ps
in release 1.0. The flow had repaired setup at global route to a margin of
15 ps on the estimate, which its timer reads about 10 ps worse than
sign-off's extraction, and the new placement took 13 ps from this path. The
repairs' setup margin went from 15 to 30 ps (``setup_margin`` in the layout
settings), and the worst path at SS came out at +71.3 ps, then +78.4 ps once
the ECO stage below had run.

Hold in shift mode
------------------

In the layout of 958378c the worst hold path in shift mode at FF ran from
``s_axis_tdata[15]`` into ``u_input_stream.beat_data[15]``, +8.4 ps. Shift
mode times the stream inputs from a reference register whose clock arrives
about 34 ps before the input register's, while the shift-mode hold session
of the clock tree stage left those inputs to the functional repairs, which
time them from another reference. Raising the hold margin to 12 ps alone
left shift hold at FF at +4.4 ps (``s_axis_tdata[39]``). Two changes mended
it:

- The shift-mode hold session repairs the stream inputs too, except
  ``s_axis_tvalid`` and ``m_axis_tready``, whose setup paths into the
  header parser are the tight ones that start at the ports (+96.5 and
  +192.1 ps at global route). With that alone, shift hold at FF was +6.3 ps
  (``s_axis_tlast``) and at SS +9.0 ps (``scan_in[0]``): both paths had been
  repaired before routing, on estimates, and lost their margin to the later
  stages.
- The ECO stage runs in each mode and repairs hold to the 12 ps margin on
  the extracted routes. In functional mode its worst hold was +12.6 ps and
  it had nothing to mend; in shift mode its worst was +8.4 ps, and it
  inserted 1,077 hold buffers and resized 267 cells, most on scan paths
  between 8 and 12 ps, for +0.5% of cell area. Its routing ended with no
  violation, and the route check passed.

The worst hold of every mode and corner is now +10.7 ps (shift, FF) against
+8.6 ps in release 1.0, and the worst setup +78.4 ps against +53.2 ps. Shift
hold at SS and TT and shift setup at TT and FF lie a little below release
1.0 (at most 3.8 ps of hold, and 21 ps of the 4.7 ns of setup at the scan
clock's 100 MHz). The figures of the release are those of its whole run from
a clean checkout.
