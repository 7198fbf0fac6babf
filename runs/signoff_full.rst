Whole sign-off run on the frozen design
=======================================

The design of commit 0be1583 (RTL and outline frozen) was rebuilt from
synthesis to GDS and views with ``make views`` (8 threads, about 4 minutes)
and judged by ``signoff run signoff/zstd_decoder.toml -j 4 --record``
(about 70 minutes, 21 GB in its largest process). Both modes were timed at
the slow, typical and fast corners on the extracted layout.

The run ended SIGNOFF FAIL: 25 checks passed, ``electrical`` and ``drc``
failed and ``mutants`` was open. The two failures were listed in
``signoff/pending`` with their figures after the run, so the same layout now
reads SIGNOFF OPEN; the whole run was not made again.

::

  SIGNOFF FAIL zstd_decoder (not signed off): 25 passed; failed: drc, electrical; open: mutants

Main figures (``runs/signoff.csv``): 82,458 placed cells (11,902 um2), die
35,912 um2, utilization 54.4%, power 63.0 mW at the typical corner on the
workload (50.4 mW of it the macros' stated and Liberty power), static drop
14.1 mV (2.01%), clock latency 445 ps, skew 22.5 ps, port skew 16.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run of the layout at about 01:15, commit 5351067)
     - This run
   * - Setup WNS, ``func`` SS
     - -27.4 ps (``s_axis_tkeep`` into the byte count)
     - +46.8 ps
   * - Worst hold, FF
     - -0.9 ps (``shift``), removal -85.4 ps (``shift``)
     - +3.3 ps in both modes
   * - ``structure``
     - 4 unread address bits not listed
     - pass
   * - ``crossings``
     - ``lite_rst_n`` reached 599 core registers
     - pass
   * - ``electrical``
     - 2 ports without a buffer
     - 11 pins 3.3 ps over the slew limit
   * - ``drc`` V1.S.3
     - 39 markers
     - 46 markers
   * - IR drop
     - not run (workload name)
     - 1.99% VDD, 2.01% VSS
   * - Mutants
     - 22 of 30
     - see below

Four causes were found in the first run and fixed before this one. Synthesis
had merged the reset synchronizer's scan bypass with the flops' asynchronous
clear into an AND of the raw pin and the second stage, so ``lite_rst_n``
reached the register bank in functional mode; the bypass is now built from
kit cells. The byte count took ``s_axis_tkeep`` through a 32-bit population
count and an add in the handshake cycle after the 560 ps input budget; it now
counts from the registered beat. Later setup repairs had removed the hold
buffers on ``rst_n`` in ``shift`` and two port buffers, which the flow now
keeps. The power workload named no testbench run.

Two items stay open. The slew of 11 nets driven by repair buffers reads
323.3 ps against Liberty's 320 ps after extraction, where the routed repair
had met it on its own estimate; a resizing ECO on the routed database is the
next step. V1.S.3 (corner-to-corner spacing of V1 cuts, 30 nm) is in the
kit's KLayout deck but not in the technology LEF, so the router never sees
it; 46 markers were found in the 76 of 378 windows that the deck ran on, so
the whole die holds more. The router's checker and ``routing`` find nothing.

::

  PASS  slack        45 of 45 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 11 pins over; worst rebuffer661/A 0.3233 ns (at most 0.32)
  FAIL  drc          3 of 4 items passed
          fail rule/V1.S.3: 46 of 'Min. corner-to-corner spacing between two V1 instances'
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed

The project's own checks were run on the same layout after the sign-off
run: the floorplan check (54.4% routed utilization without fill, keep-out,
pins, macro orientation and layers pass), the SLVT share (3.0% of 82,458
cells in the final netlist), the GDS layer check (no shape on M8, M9, V7 or
V8), the scan shift (all eight chains flush 64 bits at 10 ns), the clock skew
report and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion min / mean / max (ps)
     - Skew at registers (ps)
   * - ``clk``, slow
     - 250.6 / 259.0 / 274.4
     - 23.8
   * - ``clk``, fast
     - 148.8 / 154.3 / 164.3
     - 15.5
   * - ``scan_clk``, slow
     - 478.1 / 486.6 / 502.0
     - 23.8

Between registers that pass data from ``lite_clk`` to ``clk`` the arrival
differs by -16.5 to +7.5 ps at the slow corner. The macros' clock pins arrive
about 28 ps after the registers' mean at the slow corner. The power grid
script was not run on this layout; sign-off's ``ir`` check gives the drop.
There is no flat timing across a hierarchy, because the block is one level.
