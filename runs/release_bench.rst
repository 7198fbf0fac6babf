The testbench on the earlier releases' sources
==============================================

The sources that later releases changed stay under ``rtl/release_1_1``,
``rtl/release_1_3``, ``rtl/release_1_4`` and ``rtl/release_1_5``, and the
Makefile builds each earlier release from its own list of them. Up to
commit be69606 no CI stage simulated those lists: the sign-off command's
bench, coverage and mutants and the four-state runs read only the current
sources of ``design.json``, so a fault in a kept source passed every CI
check. Three one-line faults were seen to do so:

.. list-table::
   :header-rows: 1

   * - Release
     - File and line
     - Fault
   * - 1.1
     - ``rtl/release_1_1/register_bank.sv``, 183
     - ``irq_enable`` comes out of reset as 01 instead of 00
   * - 1.5
     - ``rtl/release_1_5/fse_table_builder.sv``, 215
     - ``table_size`` is ``10'd0 << table_log`` instead of ``10'd1 << table_log``
   * - 1.5
     - ``rtl/release_1_5/header_parser.sv``, 796
     - a two-byte sequences header takes the modes byte from ``field[14:8]``
       instead of ``field[15:8]``, losing the top bit of the literal
       lengths mode

Each one changes what the ports show: the first raises ``irq`` after a good
frame with no interrupt enabled, the second breaks every FSE table, the
third reads an FSE-compressed or repeated literal lengths table as a
predefined or RLE one. The same faults in the current sources (register bank
line 196, FSE table builder line 243, header parser line 791) each made 11
or 12 of the current bench's twelve runs fail in a simulator run outside
CI; what was missing was a run on the kept sources.

The test
--------

``make release-bench`` runs the twelve bench runs of ``design.json`` on
four source lists: release 1.1's, the one list of releases 1.2 and 1.3,
release 1.4's and release 1.5's. Each list was compared file by file with
the RTL at the release's sign-off commit (fcba061, a6e240e, 12506d5,
f964ec4, ec38c13) and is the same.

Each release runs with the suites it was signed off with, not the current
ones: later releases added error frames whose codes the earlier designs
give differently, and corrected eight expected codes in release 1.6.
``scripts/release_suites.py write`` builds each release's eight suites
from the current records named in ``tests/release_bench/suites.txt``, with
the header bytes listed there, and fails unless each suite has the sha256
recorded there for it. ``scripts/release_suites.py record`` generated
that file from the suites at the five sign-off commits. Releases 1.1 to
1.4 ran the first 65 records of the errors suite and the first 4 of the
workload suite; release 1.5 ran the first 211 errors records and 8 more,
with the code of the 8 treeless frames (records 186 to 193) at 14, and
the first 6 workload records.
The other six suites are the current ones in every release.

The testbench is used as it stands in every release but 1.1: release 1.2
changed the identifier to 0x5A440101, and release 1.1's bench is a copy in
the build folder with ``ID_VALUE`` at 0x5A440100, its one changed line. The
bench of release 1.1's sign-off commit also lacked the `irq` level steps
that release 1.2 added, which a zero-delay run of release 1.1 passes.

``make release-bench-samples`` writes each fault of
``tests/release_bench/faults.txt`` into a copy of its file and runs that
release's twelve runs with the copy. A fault is caught when at least one
run reports a failure and every run ends with a verdict. Both targets are
CI stages.

Results
-------

Run on commit 92bfac9 (``make release-bench release-bench-samples``, 66 s
on 15 cores, the simulator at 4 threads, 3 runs at a time):

.. code-block:: text

   release 1.1 (rtl_base.f): 12 of 12 runs pass
   release 1.3 (rtl_1_3.f): 12 of 12 runs pass
   release 1.4 (rtl_1_4.f): 12 of 12 runs pass
   release 1.5 (rtl_1_5.f): 12 of 12 runs pass
   release bench: PASS, 0 runs not passed
   fault 1, release 1.1, rtl/release_1_1/register_bank.sv line 183: ...: caught, 11 of 12 runs fail
   fault 2, release 1.5, rtl/release_1_5/fse_table_builder.sv line 215: ...: caught, 12 of 12 runs fail
   fault 3, release 1.5, rtl/release_1_5/header_parser.sv line 796: ...: caught, 12 of 12 runs fail
   release bench samples: PASS, 0 faults not caught

Fault 1 passes only the ``reset_core`` run. Fault 2 stops every run at the
bench's watchdog. Fault 3 fails all twelve runs.

The checks on bad inputs, each run once on a scratch clone of commit
92bfac9:

- an expected code changed in the list of release 1.5: ``release_suites:
  FAIL, 1.5 errors: sha256 fc05940e8eaafa7e, recorded dc384df9993ff3f3``;
- an unparsed word in the list: the write step fails;
- a fault that changes nothing (``2'b00`` to ``2'b0``): ``MISSED, 0 of 12
  runs fail``, samples FAIL;
- a fault line that does not hold its text: FAIL before any run;
- a fault that does not compile: ``MISSED ... 12 runs without a
  verdict``, samples FAIL;
- the testbench's identifier line not found: FAIL before any run;
- release 1.1 run with the current identifier: the ``reset_lite`` and
  ``registers,stream0`` runs fail, release bench FAIL.

Not done
--------

No mutant draw was made over the kept sources: the three faults above are
the only ones tried on them. The release bench checks function only; it
prints each release's ``FIGURE frame_cycles`` in the logs but holds no
release to a latency. In the run above, ``FIGURE frame_cycles`` was 1,443
for releases 1.1 to 1.4 on their four workload frames and 1,418 for
release 1.5 on its six. The layouts of the earlier releases are checked
only by their own ``make release-*`` targets, as before.
