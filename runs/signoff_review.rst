Sign-off after the second plan review
=====================================

The second review of the plan (Design review, section Second review) led to
one change of the RTL, and the sign-off items left open by the whole run on
the frozen design were closed in the flow. This record covers both and the
two whole sign-off runs that followed.

Reset synchronizers
-------------------

The reset synchronizers asserted at once with the pin, through the
flip-flops' asynchronous clear, and their output gated ``s_axis_tready``,
``m_axis_tvalid`` and the AXI4-Lite readies and valids directly. A neighbour
could see those fall anywhere in its cycle, and the same edge reached the
synchronous resets and clock gate enables without a timing check. The
synchronizers are now two plain flip-flops, so assertion and release both
happen at clock edges.

Three follow-ups came with it. The placed-design check found the two first
stages' D pins unconstrained, because the pins no longer reach a clear pin
with its recovery check; each reset pin now has an arrival at its clock's
edge besides its maximum delay. The reset that the units see is unknown until
the second clock edge in a four-state run, and four concurrent assertions
fired at the first edge; they are now held off while the reset is not 1.
Synthesis gives 73,607 cells (74,318 before).

Timing of the reset paths on the route of the changed RTL, with the flow's
extraction at the slow corner::

  s_axis_tready (output)    from u_reset_sync_core.stage2   slack 229.6 ps
  m_axis_tvalid (output)    from u_reset_sync_core.stage2   slack 268.5 ps
  s_axil_bvalid (output)    from u_reset_sync_lite.stage2   slack 819.5 ps
  u_reset_sync_core.stage1/D  from rst_n (max delay 1,250 ps) slack 1,093.6 ps

Sign-off's crossing check lists each pin with its first stage alone::

  func  lite_rst_n  asynchronous  u_reset_sync_lite.stage1  reset/rst_n
  func  rst_n       asynchronous  u_reset_sync_core.stage1  reset/rst_n

Slew, V1 spacing and the design repair
--------------------------------------

The slew misses were on the ``scan_en`` tree, which the timer of the layout
steps leaves without a slew while case analysis holds it, and the V1.S.3
markers came from a rule that the technology LEF does not carry. Both are
recorded in *Slew ECO on the routed design* and *V1 corner spacing at the
grid's via stacks*. After the first whole run below, the design repair on
the global routes was also given ``scan_en`` free, as the placement repair
already was, so that the tree is repaired before the ECO stage looks at it.
That repair resized one cell and added two buffers on one net, and the ECO
stage then had nothing to mend.

Whole runs
----------

Both runs used ``signoff run signoff/zstd_decoder.toml -j 4 --record``
after ``make views`` on 8 threads.

The first, on commit 1ea5425, ended::

  SIGNOFF FAIL zstd_decoder (not signed off): 25 passed; failed: drc, electrical; open: mutants

Both failures were the pending rows themselves::

  fail pending/slew/func/SS: nothing fails under the pending row zstd_decoder:electrical:slew/func/SS: remove the row
  fail pending/rule/V1.S.3: nothing fails under the pending row zstd_decoder:drc:rule/V1.S.3: remove the row

The three rows were removed, and the second run, on commit 8ca908a with the
repair change, ended open on the mutant bar alone (79 minutes)::

  SIGNOFF OPEN zstd_decoder (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (commit 0be1583)
     - First run (commit 1ea5425)
     - Second run (commit 8ca908a)
   * - Setup slack, ``func`` SS / TT / FF (ps)
     - +46.8 / +262.2 / +349.1
     - +43.2 / +277.1 / +363.5
     - +44.7 / +262.7 / +353.8
   * - Hold slack, ``func`` SS / TT / FF (ps)
     - +26.4 / +17.9 / +3.3
     - +26.0 / +15.8 / +9.0
     - +23.1 / +16.0 / +9.1
   * - Hold slack, ``shift`` SS / TT / FF (ps)
     - +8.3 / +6.6 / +3.3
     - +16.1 / +10.3 / +3.2
     - +20.9 / +13.5 / +6.7
   * - Worst slew, slow corner (ps, limit 320)
     - 323.3, 11 pins over
     - 271.5 (``u_clock_gate_huffman.u_icg/SE``)
     - 245.7 (``rebuffer589/A``)
   * - V1.S.3 markers in the windows checked
     - 46
     - 0
     - 0
   * - Static drop, worst rail
     - 2.01%
     - 2.04% (14.3 mV)
     - 2.04% (14.3 mV)
   * - Power, workload at TT
     - 63.0 mW
     - 62.8 mW
     - 62.8 mW
   * - Cell area
     - 11,902 um2
     - 11,772 um2
     - 11,769 um2
   * - Mutants caught
     - 24 of 30
     - 24 of 30
     - 24 of 30
   * - Verdict
     - FAIL (drc, electrical), mutants open
     - FAIL (stale pending rows), mutants open
     - OPEN, mutants only

The project's own checks passed on the layouts of both runs: floorplan
(54.0% routed utilization without fill), SLVT share (3.2% of 81,207 cells
in the first, 3.3% of 81,201 in the second), GDS layers (no shape on M8,
M9, V7 or V8), scan shift (eight chains, 64 pattern bits at 10 ns),
four-state reset check, clock skew and the power grid script (17.0 mV,
2.43%, with its own sources at every strap end).

The mutants stay open at 24 of 30. The six survivors of the changed RTL's
draw change nothing that a port or register shows, as the pending row says,
and the header parser's literal type held on a failure, a survivor of the
earlier draw, is now proved equivalent by the command.
