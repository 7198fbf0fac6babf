V1 corner spacing at the grid's via stacks
==========================================

The whole sign-off run on the frozen design failed one rule of the kit's KLayout deck, V1.S.3, with 46
markers in the 76 of 378 windows that it ran::

  fail rule/V1.S.3: 46 of 'Min. corner-to-corner spacing between two V1 instances'

The rule keeps two V1 cuts 30 nm apart corner to corner where neither has a 5 nm M2 end cap. The
technology LEF gives V1 only its 18 nm spacing, so the router and its checker saw nothing, and the route
check was clean.

Cause
-----

Every marker lies between the outer cut of a grid via stack and a pin via of a signal net. The core grid
joins each M5 strap to the M1 rails through a stack whose V1 is three cuts at 36 nm pitch on the rail. The
first M2 track above and below a rail lies 45 nm from its centre, so a pin via there stands 27 nm from
the stack's cuts. Where it lies 6 or 12 nm to the side of the outer cut, as at ``(197.63, 48.62)`` um in
the picture, the corners are 27.7 or 29.5 nm apart. A count over the whole die, made on the DEF with a
short KLayout script that is not part of the flow, found 852 such pairs under 30 nm, each 27 nm apart
vertically and 3 to 13 nm to the side.

.. image:: via_spacing.png

The picture shows M1 (blue), M2 (green) and V1 (brown) before the fix on the left and after it on the
right. The rail runs across the middle with the stack's three cuts. On the left the pin via sits on the
first track above the rail, just past the right-hand cut. On the right the pin is reached on the second
track.

A second source showed once the router held the rule. The SE pin of the scan flops (``SDFHx1`` and
``SDFHx2``) holds a V1 cut of its own, and placement left 265 of them (266 on the frozen design) 3 nm to
the side of a stack's cut, 27.2 nm corner to corner. The deck flagged four of these in its windows on the
current RTL, and no route can move them.

Fix
---

The technology script writes ``router.lef`` beside the technology LEF, and the route stage reads it before
detailed routing. It holds a cut class for V1 and a spacing table that asks 30 nm of two cuts that do not
overlap in either direction, and keeps 18 nm for cuts side by side. It asks more than the deck, because it
ignores end caps. The technology LEF handed to integration is unchanged, byte for byte.

Before the detailed route, the route stage also finds every cell whose own V1 cuts stand within 30 nm,
corner to corner, of a cut of the grid, and moves it to the nearest free place within 12 sites and 2 rows
that clears it. Where its row is full it moves one site aside and the legalizer makes room. The nets of
the moved cells are routed globally again. Mirroring the cells in place was tried first and cleared every
cut, but the router then found no access point for 209 pins of their neighbours.

The rule stays in the database, so the route check after the route and after the ECO holds every cut to
it. On a route with the rule and without the moves the check fails with 266 markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, before
     - Frozen design, rule only
     - Frozen design, rule and moves
     - Current RTL, rule only
     - Current RTL, rule and moves
   * - V1.S.3 markers of sign-off's drc (76 windows)
     - 46
     - 0
     - 0
     - 4
     - 0
   * - Pairs of routed and grid V1 cuts under 30 nm, whole die
     - 852
     - 0
     - 0
     - 0
     - 0
   * - Markers of the router's checker with the rule
     - 1,122
     - 266
     - 0
     - 265
     - 0
   * - Cells moved
     - none
     - none
     - 266 (20 by the legalizer)
     - none
     - 265 (32 by the legalizer)

Detailed routing on 6 threads took 19 s without the rule and 16 to 20 s with it. The whole route stage,
the moves included, took 26 s on the frozen design, and its check 3 s. There sign-off drew 65 of its 76
windows at the same places as in the whole run. The markers of the rules that stock blocks also break
(34,702 in the whole run, 34,825 after the fix) are not judged.

On the current RTL with the moves, a second draw of the deck (``--seed 2``) also passed drc, with 21 of
its 76 windows shared with the first, so 131 of the 378 windows have been through the deck since the fix
and the rest of the die has not. LVS, the routing and antenna checks and the rest of sign-off were not run
on these layouts.
