Slew ECO on the routed design
=============================

The whole sign-off run on the frozen design found 11 pins at up to 323.3 ps against the 320 ps limit of
the kit's Liberty, at the slow corner in both modes. All of them are on one net of the ``scan_en`` tree::

  fail slew/func/SS: 11 pins over; worst rebuffer661/A 0.3233 ns (at most 0.32)

``scan_en`` reaches the net through ``input5225``, ``rebuffer2`` and ``rebuffer631`` (BUFx3, fanout 18).
The net ``net656`` is driven by ``rebuffer656``, an INVx1 in RVT, and feeds five INVx2 and five INVx4 spread
over 8 um by 16 um near (219, 24) um. It holds 30.1 um of wire (M2 7.8, M3 14.9, M4 5.1, M5 2.4) and 16.3
to 20.9 fF, 4.5 fF of it wire, in the parasitics that sign-off extracted.

Cause
-----

The repairs of the flow had never judged this net. Functional mode holds ``scan_en`` at 0 by case
analysis, and the timer of the layout steps gives a net that is held constant no slew at its driver (see
the README of the tools folder). Sign-off times it as if it switched. In shift mode ``scan_en`` is free,
but that session repairs hold only. With the case analysis lifted, the flow's own estimate reads more than
sign-off does, so the estimate was not at fault:

.. list-table::
   :header-rows: 1

   * - Parasitics, slew at ``rebuffer661/A`` at the slow corner
     - ``scan_en`` held at 0
     - ``scan_en`` free
   * - Estimate from the global routes
     - 24 ps (wire only)
     - 335.9 ps
   * - Extraction by the flow
     - 26 ps (wire only)
     - 335.7 ps
   * - Sign-off's extraction, in the flow's timer
     - 25 ps (wire only)
     - 323.1 ps

Sign-off's timer gave 323.3 ps with ``scan_en`` held. Over the 4,157 pins above 150 ps in sign-off's
parasitics, its slew was 0.89 to 1.063 times that of the flow's extraction (median 0.97).

Fix
---

A new stage between route and final (``flow/eco.tcl``, ``make eco``) extracts the routed design, reads
the parasitics for each corner, lifts every case analysis, and lists the slew, capacitance and fanout
misses. Where a pin is within 7% of its slew limit, over its capacitance limit or over its fanout limit,
the stage repairs with a slew margin of 7%, which covers the 6.3% seen above. Cells that the repair left
alone are locked while the placement is legalized, the nets of every new, resized or moved cell lose their
wires and are routed again, and the rows are filled anew. The stage writes ``eco.odb`` and ``eco.def``,
extracts again, reports, and stops if setup or hold gained a miss. With nothing to mend it writes the
routed design unchanged. Final, GDS, views, the project's checks in ``make signoff`` and the sign-off
configuration now take the ECO's output, and final reads the parasitics once for each corner.

On the layout of the frozen design, routed again with the V1 rule and the moves of the scan flops (see
*V1 corner spacing at the grid's via stacks*), 11 pins read up to 332.3 ps before the repair. The repair
swapped ``rebuffer1``, ``rebuffer554`` and ``rebuffer656``, the three inverters that drive the slowest
nets of the tree, from INVx1 RVT to INVx1 SLVT. Six nets were routed again, and the route check was clean
(see the log excerpts of the tools folder). The stage took 26 s on 6 threads, and its route check 2 s.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``--only slack,electrical``)
     - Whole run on the frozen design
     - After the new route and the ECO
   * - Worst slew, slow corner
     - 323.3 ps (``rebuffer661/A``)
     - 287.5 ps (``rebuffer258/A``)
   * - Pins over the limit, ``func`` and ``shift``
     - 11 and 11
     - 0 and 0
   * - Setup slack, worst (``func`` SS)
     - +46.8 ps
     - +49.5 ps
   * - Hold slack, worst (FF)
     - +3.3 ps
     - +4.5 ps

The ECO touched only the ``scan_en`` tree, and the flow's own figures did not move in it (setup +30.7 ps
at the slow corner, hold +9.4 ps at the fast one, before and after), so the change of sign-off's setup and
hold figures comes with the new route.

The same flow on the current RTL took 4 minutes 41 seconds from synthesis to views on 6 threads, and 1
minute 55 seconds from the route on. There the ECO stage found nothing to mend, in 12 s, and sign-off
gave a worst slew of 271.5 ps (``u_clock_gate_huffman.u_icg/SE``), setup +43.2 ps and hold +3.2 ps. Both
pending slew rows failed there only for having nothing left under them.

The repair on the global routes still judges limits with the case analysis in place, so the ECO stage is
what catches such nets. The whole sign-off run was not made on either layout. Of its checks only slack and
electrical, and drc for the V1 rule, were run, so power, static drop, LVS, the routing and antenna
checks and the bench on the new netlists are unchecked here.
