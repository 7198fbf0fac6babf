First synthesis and the choice of COPY_BYTES
============================================

The full RTL was synthesized at the slow corner with ``COPY_BYTES`` at 8
(commit 17bc005, ``make synth``). It gave 73,178 cells, of which 13,045 are
registers, and an SLVT share of 5.2%. The specification planned about 41,500
logic cells (48,000 placed instances with the clock tree and hold buffers).

Each unit was also synthesized alone at 1,250 ps to find where the cells go.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Estimate
   * - Input stream, input buffer port and header parser
     - 6,143
     - 4,500
   * - Huffman table builder
     - 19,770
     - 5,500
   * - Huffman table ports (2)
     - 538
     -
   * - Literal decoders (4)
     - 14,524
     - 7,000
   * - Literal buffer port
     - 226
     -
   * - FSE table builders (3)
     - 13,878
     - 8,000
   * - Sequence decoder and queue
     - 7,932
     - 6,000
   * - Executor and output stream
     - 10,190
     - 8,500
   * - Register bank
     - 1,503
     - 2,000

The Huffman table builder is the largest overrun. About 9,000 of its cells
hold the 256-entry symbol list kept sorted by weight as the weights are
decoded, which saves the separate sort step of the schedule. A fill in passes
over the weights would save about 5,500 cells but add 100 to 130 cycles to the
slowest frame, which has less than that in reserve (below).

``COPY_BYTES`` is meant to bring the design nearest 48,000 placed instances
without missing the 1,500-cycle latency. The design is above that count at
every value, so the smallest value that keeps the latency was wanted. The
workload run of the testbench was repeated with ``COPY_BYTES`` at 4 in a
scratch copy of the RTL.

.. list-table::
   :header-rows: 1

   * - COPY_BYTES
     - Executor and output stream cells
     - ``FIGURE frame_cycles``
     - Result
   * - 4
     - 8,759
     - 1,665
     - misses 1,500
   * - 8
     - 10,304
     - 1,443
     - meets 1,500
   * - 16
     - 14,967
     - not run
     - larger

``COPY_BYTES`` stays at 8. The executor cell counts come from the executor
and output stream synthesized alone. The run at 16 was not simulated at the
top level, because it only adds cells.

At 8 the slowest frames of the class end at 1,441 and 1,443 cycles and the
reference frames at 1,381 and 1,405. The testbench's intermediate cycle counts show
where the time goes (slowest frame): Huffman tables full at cycle 640, the
last literal of stream 0 at 1,013, the last sequence at 1,376. The reference
frames end about 300 cycles later than the specification's estimate of 1,100,
because execution after stream 0 takes about 3.6 cycles a sequence rather than
three.
