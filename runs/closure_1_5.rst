Release 1.5 layout runs
=======================

Release 1.5 changes three things that reach the layout: the FSE table
builders spread and walk a table in one pass each (Design review, finding
44), the header parser releases a block's errors in the order of its bytes,
and the functional constraints give the paths between ``clk`` and
``lite_clk`` a clock pin skew allowance. These runs were made on working
builds at four threads, from synthesis on; the flow is that of release 1.4
(revision 1.5 changes no step). Hold cells are given for the session after
the tree (functional mode), the shift session, global route and the ECO
stage.

Crossings of release 1.4
------------------------

Release 1.4's constraints timed the two clock pins as coincident. The chip
makes ``lite_clk`` with a divide-by-two flip-flop, and the kit's
``DFFHQNx1_ASAP7_75t_R`` alone lags its clock by 34.4 ps at FF, 46.4 ps at TT
and 70.7 ps at SS from CLK to QN (OpenSTA on the kit's Liberty, sharp clock,
no load; 53.1, 74.9 and 115.5 ps with a ``BUFx4_ASAP7_75t_R`` after it).
``scripts/crossing_slack.tcl`` on release 1.4's routed layout (its whole
run's DEF, rebuilt byte for byte, sha256 69d8866d4584ee79), worst slack with
each capture clock's own uncertainty and no allowance:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Endpoints
     - Hold, FF (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Setup, SS (ps)
   * - ``clk`` to ``lite_clk``
     - 201
     - 13.7
     - 43.2
     - 436.3
     - 250.9
   * - ``lite_clk`` to ``clk``
     - 1,558
     - 65.1
     - 182.7
     - 451.5
     - 257.6

112 of the 201 ``clk`` to ``lite_clk`` endpoints had less than 80 ps of hold
slack at FF (41 at SS). A divided clock would therefore have broken hold on
the frame counters, the cycle registers and the scan path into the register
bank.

The allowance is 80 ps for a late ``lite_clk`` and 30 ps for an early one,
at every corner. 80 ps covers the divider flip-flop alone at every corner
and the divider with a buffer at FF, where hold is tightest. A late
``lite_clk`` costs hold into ``lite_clk`` and setup into ``clk``, and an
early one the other two, so each check carries its own allowance on top of
the capture clock's uncertainty.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - Run
     - Change
     - Hold cells
     - Other results
   * - 1.4
     - Release 1.4 (whole run of f964ec4)
     - 427, 278, 511, 0 (1,216)
     - Flow setup at SS +81.0 ps (sign-off); crossings as above, below
       the allowance
   * - A
     - Release 1.4's sources with the allowance in the constraints
       (commit 65d20cc)
     - 644, 375, 711, 0 (1,730)
     - Flow setup at SS +70.2 ps, hold +9.0 ps. Crossing hold at FF
       97.2 ps into ``lite_clk`` and 61.2 ps into ``clk``, 17.2 and 31.2 ps
       above the allowance
   * - B
     - Run A with the first FSE builder and error order sources, among them
       a change of the Block_Size check that was later taken back
     - 628, 427, 723, 171 (1,949)
     - Flow setup at SS +69.8 ps, hold +10.9 ps. Crossing hold at FF 114.7
       and 66.6 ps
   * - C
     - The sources of release 1.5 (commit 43625a0)
     - 623, 167, 401, 0 (1,191)
     - Flow setup at SS +69.6 ps, hold +9.5 ps. Crossing hold at FF 105.3
       and 60.0 ps, at SS 201.2 and 162.8 ps. Sign-off on its own out
       folder (``--only``): crossings, frozen, electrical, slack, power and ir
       passed, and the run was stopped before its clocks, sdc, constrained
       and exceptions checks. The whole run of ec38c13 at eight threads
       rebuilt this layout byte for byte (``signoff_1_5.rst``)

The hold cells that the allowance costs are those of run A against release
1.4, about 500 (where they end was not counted). Run C needs
fewer than run A: its layout differs from release 1.4's everywhere, and the
count varies from layout to layout by more than the allowance's share, so
run C's figure is not a saving of the new sources.

Not run: a layout with a late allowance of 115 ps, which would cover the
kit's divider with a ``BUFx4_ASAP7_75t_R`` after it at SS as well. The
integration notes ask the chip to match such a buffer on the way to the
``clk`` pin instead.
