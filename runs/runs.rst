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
   * - place-2 (268 x 134 um)
     - detailed placement
     - +50.4
     - 0
     - n/a
     - none predicted
     - n/a
     - 77,399 placed cells, 53.1%
     - ``outline.rst``
   * - cts-1
     - clock tree, repair with estimated wires
     - -6.5
     - -63.4
     - +9.9 at the fast corner
     - n/a
     - n/a
     - 3,774 hold buffers
     - ``clock_tree.rst``
   * - cts-3 (trees balanced)
     - clock tree, repair with estimated wires
     - +1.0
     - 0
     - +10.0 at the fast corner
     - n/a
     - n/a
     - 2,332 hold buffers
     - ``clock_tree.rst``
   * - route-1
     - detailed route, fill failed
     - n/a
     - n/a
     - n/a
     - 0
     - 3,302
     - n/a
     - ``route.rst``
   * - route-2
     - routed, filled, extracted
     - +26.9
     - 0
     - +10.7 at the fast corner
     - 0
     - 0 (6 in a fresh check)
     - n/a
     - ``route.rst``
   * - route-3
     - routed, filled, extracted, GDS and views
     - +33.5
     - 0
     - +8.2 at the fast corner
     - 0
     - 0
     - 54.3% without fill
     - ``route.rst``
   * - route-4 (shift hold, output buffers)
     - routed, filled, extracted, GDS and views
     - +29.9
     - 0
     - +9.6 at the fast corner
     - 0
     - 0
     - 54% without fill
     - ``shift_hold.rst``
   * - route-5 (current RTL)
     - routed, filled, extracted, GDS and views, sign-off
     - -28.7
     - -296.5
     - +10.0 at the fast corner
     - 0
     - 0
     - 78,302 placed cells, 54% without fill
     - ``current_rtl.rst``
   * - route-6 (port and shift buffers kept)
     - routed, filled, extracted, GDS and views, sign-off slack and electrical
     - -28.3
     - -240.3
     - +6.2 at the fast corner
     - 0
     - 0
     - 74,231 cells after synthesis
     - ``current_rtl.rst``
   * - route-7 (latest RTL, default build)
     - routed, filled, extracted, GDS and views
     - +30.4
     - 0
     - +8.8 at the fast corner
     - 0
     - 0
     - 74,318 cells after synthesis, 54.4%
     - ``current_rtl.rst``
   * - signoff-full (frozen design)
     - routed, GDS, whole sign-off run
     - +46.8
     - 0
     - +3.3 at the fast corner
     - 0
     - 46 (V1.S.3, deck only)
     - 82,458 placed cells, 11,902 um2
     - ``signoff_full.rst``
   * - v1-rule (frozen design, router's V1 rule)
     - routed again with the rule, ECO, GDS, sign-off drc, slack and electrical
     - +46.6
     - 0
     - +3.2 at the fast corner
     - 0
     - 0 (V1.S.3 none in 76 windows; 266 flop pin cuts by the router's rule)
     - 3 inverters resized by the ECO
     - ``via_spacing.rst``, ``eco_slew.rst``
   * - route-8 (current RTL, router's V1 rule)
     - routed, ECO with nothing to mend, GDS and views, sign-off drc, slack and electrical
     - +43.5
     - 0
     - +4.4 at the fast corner
     - 0
     - 4 (V1.S.3 at flop pin cuts)
     - 73,607 cells after synthesis, 54%
     - ``via_spacing.rst``
   * - eco-1 (frozen design, flops moved off the grid's V1 cuts)
     - routed again, ECO, GDS, sign-off drc, slack and electrical
     - +49.5
     - 0
     - +4.5 at the fast corner
     - 0
     - 0
     - 266 flops moved, 3 inverters resized by the ECO
     - ``via_spacing.rst``, ``eco_slew.rst``
   * - route-9 (current RTL, flops moved off the grid's V1 cuts)
     - routed, ECO with nothing to mend, GDS and views, sign-off drc, slack and electrical
     - +43.2
     - 0
     - +3.2 at the fast corner
     - 0
     - 0
     - 265 flops moved
     - ``via_spacing.rst``, ``eco_slew.rst``
   * - signoff-full-2 (reset synchronizers, router's V1 rule, ECO stage)
     - routed, GDS, whole sign-off run
     - +43.2
     - 0
     - +3.2 at the fast corner
     - 0
     - 0 (only the stale pending row failed)
     - 73,607 cells after synthesis, 11,772 um2
     - ``signoff_review.rst``
   * - signoff-full-3 (design repair with ``scan_en`` free)
     - routed, GDS, whole sign-off run
     - +44.7
     - 0
     - +6.7 at the fast corner
     - 0
     - 0
     - 73,607 cells after synthesis, 11,769 um2
     - ``signoff_review.rst``
   * - route-10 (monitor corridor on M5, M5 straps offset)
     - routed, ECO with nothing to mend, GDS and views; sign-off slack and electrical
     - +53.2 (sign-off; +39.4 in the flow)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 73,616 cells after synthesis
     - ``corridor.rst``, ``views.rst``
   * - signoff-full-4 (release 1.0, clean checkout of 8b7699f)
     - synthesis to GDS and views, whole sign-off run, own checks
     - +53.2
     - 0
     - +8.6 at the fast corner
     - 0
     - 0
     - 73,607 cells after synthesis, 81,214 placed, 11,780 um2
     - ``signoff_release.rst``
   * - route-11 (bus pins in index order, 756 spare cells; 958378c)
     - routed, ECO with nothing to mend, GDS and views; sign-off partial run of the layout checks
     - +47.7 (sign-off; +37.4 in the flow)
     - 0
     - +8.4 (sign-off, shift at FF)
     - 0
     - 0
     - 82,163 placed cells
     - ``pins.rst``, ``closure_1_1.rst``
   * - route-12 (setup margin 30 ps, hold margin 12 ps)
     - routed, GDS and views; sign-off slack and electrical
     - +71.3 (sign-off; +56.0 in the flow)
     - 0
     - +4.4 (sign-off, shift at FF)
     - 0
     - 0
     - n/a
     - ``closure_1_1.rst``
   * - route-13 (shift-mode hold at the stream inputs; hold ECO in both modes; bd4cee7)
     - routed, two ECO sessions, GDS and views; sign-off slack and electrical
     - +78.4 (sign-off; +68.6 in the flow)
     - 0
     - +10.7 (sign-off, shift at FF)
     - 0
     - 0
     - 83,819 cells in the final netlist
     - ``closure_1_1.rst``
   * - patch-1 (release 1.2 on the spare cells; a6e240e)
     - base rebuilt byte for byte, patch of 5 spare cells, 22 nets routed again, GDS and views; whole sign-off run
     - +78.4 (sign-off)
     - 0
     - +10.6 (sign-off, shift at FF)
     - 0
     - 0
     - 83,819 cells in the final netlist, none added
     - ``patch_1_2.rst``, ``signoff_1_2.rst``
   * - release-1.3 (chains by clock and leaf, lockup latch, muxes side by side, memory clocks balanced, delay cells, hold margin 8 ps; 12506d5)
     - new layout from synthesis, two ECO sessions, GDS and views; release 1.2 rebuilt byte for byte; whole sign-off run
     - +84.6 (sign-off; +69.5 in the flow)
     - 0
     - +8.5 (sign-off, both modes at FF)
     - 0
     - 0
     - 80,988 cells in the final netlist, 1,895 hold cells (4,501)
     - ``closure_1_3.rst``, ``census_1_3.rst``, ``signoff_1_3.rst``
   * - gates-A (memory gates 5 um out, delay buffers 10 um out, 40 ps leads, delay cells at most 6 fF; 1040e07)
     - new layout from synthesis, two ECO sessions; sign-off slack, electrical, power, ir and clocks on their own out folder
     - +65.0 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - n/a
     - 78,506 placed cells without fill, 1,964 hold cells
     - ``closure_1_4.rst``
   * - gates-B (port register leaves fed at the registers' mean; a16208b)
     - new layout from synthesis, two ECO sessions; first whole sign-off run stopped at its ``rtl`` error
     - +77.2 (sign-off; +70.7 in the flow)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - n/a
     - 78,213 placed cells without fill, 1,674 hold cells
     - ``closure_1_4.rst``
   * - gates-C (gated banks as registers of their own generate blocks; b10a3f3, rebuilt by a30f371 and 19d8b0e)
     - new layout from synthesis, two ECO sessions; whole sign-off run of 19d8b0e failed on ``faults`` alone
     - +90.7 (sign-off; +70.1 in the flow)
     - 0
     - +6.2 (sign-off, shift at FF)
     - 0
     - 0
     - 78,364 placed cells without fill, 1,503 hold cells; worst slew 278.4 ps
     - ``closure_1_4.rst``
   * - gates-D (muxes held on the edge through the tree build; trial, not committed)
     - two ECO sessions
     - +69.8 (flow, after the ECO stage)
     - 0
     - +10.5 (flow)
     - 0
     - n/a
     - 2,387 hold cells by name (1,283 in gates-C); not taken
     - ``closure_1_4.rst``
   * - gates-E (select inverters beside the muxes; 5c047ec, trial)
     - two ECO sessions; sign-off slack and electrical on their own out folder
     - +81.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - n/a
     - worst slew 249.9 ps
     - ``closure_1_4.rst``
   * - gates-F (ECO slew repair 30% below the limit; c584d34, trial)
     - two ECO sessions; sign-off slack and electrical on their own out folder
     - +81.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - n/a
     - worst slew 217.8 ps
     - ``closure_1_4.rst``
   * - release-1.4 (memory and register bank clock gates, gates tapped at their aims with 40 ps leads, select inverters beside the muxes, ECO slew repair; f964ec4)
     - new layout from synthesis, two ECO sessions, GDS and views; release 1.3 rebuilt byte for byte; whole sign-off run and release run
     - +81.0 (sign-off; +71.8 in the flow)
     - 0
     - +9.7 (sign-off, both modes at FF)
     - 0
     - 0
     - 78,187 placed cells without fill, 1,216 hold cells (1,895); 44.42 mW (62.85)
     - ``closure_1_4.rst``, ``census_1_4.rst``, ``signoff_1_4.rst``
   * - 1.5-A (release 1.4's sources with the clock pin skew allowance; 65d20cc)
     - new layout from synthesis, two ECO sessions
     - +70.2 (flow)
     - 0
     - +9.0 (flow, FF)
     - 0
     - 0
     - 1,730 hold cells; crossing hold at FF 17.2 ps above the 80 ps allowance
     - ``closure_1_5.rst``
   * - release-1.5 (one-pass FSE table builders, error order, clock pin skew allowance; ec38c13)
     - new layout from synthesis, two ECO sessions, GDS and views; release 1.4 rebuilt byte for byte; whole sign-off run and release run
     - +78.0 (sign-off; +69.6 in the flow)
     - 0
     - +7.6 (sign-off, ``shift`` at FF)
     - 0
     - 0
     - 82,503 placed cells without fill, 1,191 hold cells (1,216); 45.71 mW on six workload frames
     - ``closure_1_5.rst``, ``signoff_1_5.rst``
   * - release-1.6 (FSE builds with a one-word-a-cycle walk, literals header check order; cd5f401, checks of b1b19ba)
     - new layout from synthesis, two ECO sessions, GDS and views; release 1.5 rebuilt byte for byte; whole sign-off run and release run
     - +82.0 (sign-off; +71.8 in the flow)
     - 0
     - +8.8 (sign-off, both modes at FF)
     - 0
     - 0
     - 84,787 placed cells without fill, 1,248 hold cells (1,191); 45.45 mW on eight workload frames
     - ``closure_1_6.rst``, ``signoff_1_6.rst``
