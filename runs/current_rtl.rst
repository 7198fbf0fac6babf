Layout of the current RTL
=========================

The flow was run from a clean build folder on the RTL of this landing, which synthesizes to 73,631
cells (453 more than the first synthesis). Every stage from the floorplan to the hand-off views ran on
8 threads, and the sign-off command then ran on the routed DEF and GDS with 4 jobs.

One path group misses setup at the slow corner, and it misses at every stage, ideal clocks included.
All 16 failing ends are ``u_input_stream.accepted_bytes[*]``, reached from ``s_axis_tkeep``: the count of
kept bytes passes a chain of eight full adders and the accumulation after the 560 ps input budget. The
register that captures it is clocked about 30 ps before the mean arrival that the budget counts from,
which the tree cannot give back within its skew bound.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS clk, slow (ps)
     - TNS (ps)
     - Hold, fast (ps)
   * - Placement, ideal clocks
     - -34.3
     - -317.5
     - not timed
   * - Clock tree, after repair
     - -60.0
     - not recorded
     - +10.0
   * - Global route, after repair
     - -45.0
     - not recorded
     - +10.0
   * - Routed, extracted
     - -28.7
     - -296.5
     - +10.0

The first attempt at shift-mode hold repair on this netlist buffered the ``s_axis_tkeep`` inputs
themselves, because in shift mode every data input is held to zero against scan_clk, and the three
buffers on ``s_axis_tkeep[25]`` took the routed slack to -78.0 ps. The shift session now leaves the data
inputs to the functional repair, which times them against the same trees, and adds 93 buffers on the
resets, ``scan_en`` and the register paths.

The fix belongs in the input stream (a registered count of kept bytes, or the accumulation a cycle later),
not in the flow.

The whole sign-off run on this layout passed lock, design, size, placement, grid, routing, macros, lvs,
equiv, rtl, gatesim, corners, parasitics, clocks, sdc, constrained, exceptions, coverage and bench. Besides the setup miss above it failed on these, three
of them in the flow:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - slack
     - removal of ``rst_n`` at ``u_reset_sync_core.stage1`` in shift mode, -0.085 ns at SS
     - The buffers of the shift session were removed again by the later setup repairs of functional
       mode, which gives the resets no hold check. They are now kept (dont_touch).
   * - slack
     - hold in shift mode at FF, -0.9 ps, 11 ends from ``s_axil_awaddr``
     - The shift session had left out every data input. It now leaves out only the stream inputs, whose
       setup paths are tight.
   * - electrical
     - ``s_axis_tkeep[7]`` and ``s_axis_tkeep[31]`` meet logic with no buffer
     - Setup repair removed the port buffers on the late path. Port buffers are now kept (dont_touch).
   * - structure
     - ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` are never read
     - Left to the configuration (an ``[[allow]]`` entry) or the RTL.
   * - crossings
     - stage 1 of the ``lite_rst_n`` scheme, ``u_register_bank.abort_command``, feeds 599 core registers
     - Left to the RTL.
   * - power, ir
     - not run: ``power.workload`` names no run of the bench
     - Left to the configuration.
   * - drc
     - V1.S.3, corner-to-corner spacing of two V1 cuts without an M2 end-cap (30 nm), 39 markers in the
       76 of 378 windows checked
     - The rule is in the kit's deck but not in the technology LEF, so the router does not see it. Not
       fixed: the rule must be given to the router and the design routed again.

The sign-off command ran for 59 minutes with 4 jobs and took 20.7 GB in its largest process. The
project's own scripts that follow it in ``make signoff`` passed: the floorplan check (54.1% of the core),
the SLVT share (3.2%), the layer check of the GDS, the scan shift through all eight chains, the four-state
reset check, and the grid analysis (worst static drop 2.43% on VSS and 2.37% on VDD). The clock report
gave these arrivals after extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers, slow (ps)
     - Registers, fast (ps)
     - Memories, slow (ps)
   * - clk
     - 259.9 to 285.6, mean 268.4
     - 151.8 to 171.7, mean 159.5
     - 291.9 to 314.6
   * - lite_clk
     - 270.6 to 275.5, mean 274.2
     - 157.3 to 160.3, mean 159.1
     - none
   * - scan_clk (shift)
     - 511.2 to 536.9, mean 519.8
     - 264.7 to 284.7, mean 272.4
     - 543.2 to 565.9

Between registers that exchange data, clk and lite_clk differed by 13.7 ps at most.

With those fixes the flow was run again on the RTL as it then stood (74,231 cells after synthesis), and
the sign-off command's slack and electrical groups were run on it. Electrical passed, and slack failed
only on the same input stream path, -24.7 ps at SS over 16 ends. Shift-mode hold and removal passed at
every corner. The flow read -28.3 ps of setup at the slow corner (TNS -240.3 ps) and +6.2 ps of hold at
the fast corner after extraction.

A last clean run of the flow on the RTL as it stood then (74,318 cells after synthesis) took 3.5 minutes
from synthesis to the views, at most 2.2 GB. It met timing after extraction: setup +30.4 ps for clk and
+194.3 ps for lite_clk at the slow corner, hold +8.8 ps and +16.5 ps at the fast corner. Global routing
had no overflow, the fresh router check found no marker, and the core was 54.4% full without fill. The
sign-off command was not run on this layout, so the V1.S.3 markers above are still expected there.

.. image:: route.png
   :alt: routed layout of the last clean run, M5 to M7 hidden
