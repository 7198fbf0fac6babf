Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner in ``func`` mode with OCV and uncertainty. Rows before the clock tree
use ideal clocks, so their hold column is empty. Area is the standard-cell
area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 73,178
     - ``first_synthesis.rst``
   * - place-1 (220 x 110 um)
     - detailed placement
     - +20.1
     - 0
     - n/a
     - none predicted
     - n/a
     - 77,383 placed cells
     - ``place_220x110.rst``
