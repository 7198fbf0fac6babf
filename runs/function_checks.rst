Testbench, coverage and mutants under the sign-off command
==========================================================

The sign-off command's function checks were run on the full RTL at commit
f28aca2 (``make function``, with ``coverage`` run on its own the same day).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, ``bench_frame_cycles`` 1,443
   * - coverage
     - lines 97.5% (2,620 of 2,686), branches 95.5% (1,327 of 1,389)
   * - mutants, all modules
     - 22 of 30 caught (73%, bar 85%), 2 proved equivalent, 1 set aside
   * - mutants, control logic
     - 17 of 20 caught (85%, bar 70%)

The first mutant run did not start. The mutant netlist is built from the RTL
as Yosys reads it, and in that netlist only byte 0 of each literal word
survived: the variable part-select write that packs literals in
``literal_decoder`` became a 64-bit bitwise mux with an 8-bit select. The
testbench found it at once (``beat 0 byte 1 is 00, expected 60``). Each unit
was then run alone through the same Yosys steps inside the RTL testbench to
find the module, and the packing was rewritten as a loop over the eight byte
lanes, which every tool reads alike.

The survivors of the draw over all modules are in the executor's stream
fetch (``fetch_stream == 2``), the sequence decoder's initial literal length
state, the input buffer port's grant of a partly written last word, two clock
gate enables (the OF builder's test enable and the LL builder's abort term),
the test-mode bypass of the register reset synchronizer, the literal buffer
arbiter's decoder 0 term and the output packer's ready. The mutant check
stands in ``signoff/pending`` until better tests catch at least four more.

The assertions of the design review are checked by ``make assertions``, which
runs the twelve runs in the four-state simulator; the sign-off bench builds
without assertions. It was seen to fail on a planted assertion in
``literal_buffer_port``.
