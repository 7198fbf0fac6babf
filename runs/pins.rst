Bus pins in index order
=======================

Release 1.0 placed the signal pins with the layout tool's pin placer, which
chose each position by wire length: ``s_axis_tdata`` and ``m_axis_tdata``
came out in mixed order, and ``s_axis_tkeep`` in two ranges (y 0.732 to 2.076
and 88.428 to 97.164 um). Release 1.1 places every pin by name in index order
at a pitch of 0.336 um (Integration, section Pins): the west edge carries
``s_axis_tdata`` byte by byte with each byte's ``tkeep`` bit after it from
y = 4.044 um, then ``tlast``, ``tvalid`` and ``tready``; the east edge
``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` and ``tready`` from
y = 4.044 um; the south edge the AXI4-Lite channels and ``irq`` from
x = 30.012 um and the scan ports from x = 250.044 um. The same commit added
the spare cells (Integration, section Spare cells), so the figures below hold
both changes.

Both layouts come from the same synthesized netlist at 8 threads: before is
the build of release 1.0 (commit 8b7699f), after the build of commit 958378c.
Port paths are from ``scripts/port_paths.tcl``, on the global routes (the
design routed globally again and timed on that estimate) and on the final
stage's extraction, in the layout tool's own timer, so the sign-off figures
differ slightly; they are in the record of the whole run.

Worst port paths
----------------

Worst setup slack at the slow corner and worst hold slack at the fast corner
of each streaming port group, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Global route, before
     - Global route, after
     - Extracted, before
     - Extracted, after
   * - ``s_axis_tdata`` setup / hold
     - 388.1 / 22.3
     - 389.2 / 16.5
     - 389.5 / 25.9
     - 388.5 / 18.7
   * - ``s_axis_tkeep`` setup / hold
     - 260.2 / 19.1
     - 308.9 / 20.1
     - 260.8 / 20.8
     - 314.7 / 22.9
   * - ``s_axis_tvalid``, ``tlast`` setup / hold
     - 61.2 / 30.0
     - 96.5 / 21.8
     - 94.5 / 33.3
     - 120.2 / 24.0
   * - to ``s_axis_tready`` setup / hold
     - 68.8 / 109.1
     - 62.8 / 108.1
     - 99.7 / 111.2
     - 99.5 / 101.7
   * - to ``m_axis_tdata`` setup / hold
     - 441.2 / 36.0
     - 451.6 / 33.8
     - 441.4 / 34.9
     - 456.0 / 36.2
   * - to ``m_axis_tvalid``, ``tlast``, ``tuser`` setup / hold
     - 156.5 / 57.4
     - 237.3 / 69.2
     - 194.2 / 56.7
     - 250.0 / 66.9
   * - ``m_axis_tready`` setup / hold
     - 85.6 / 25.5
     - 192.1 / 24.8
     - 132.8 / 27.4
     - 217.3 / 22.8

The handshake inputs gained most: ``s_axis_tvalid`` and ``m_axis_tready``
feed the header parser's state (x about 158, y about 85 um), and the bus
order puts them at the north end of their buses (y 101.148 and 91.404 um),
nearer the header parser than the placer's choice. The data and keep inputs
keep several hundred ps. Hold slack at the data inputs fell by up to 7 ps
(``s_axis_tdata`` 25.9 to 18.7 ps extracted), because each input register
bit now sits at a fixed pin rather than at one the placer moved next to it;
hold at the design's worst endpoint is not at a port.

Routing demand near the edges
-----------------------------

``scripts/edge_congestion.py`` maps the global route's demand on M2 to M6 in
a strip of 9.1 um (four map squares of 2.28 um) along each edge, as the share
of each layer's tracks that the route guides take.

.. list-table::
   :header-rows: 1

   * - Strip
     - Before
     - After
   * - West, mean / peak
     - M2 24 / 64%, M3 32 / 95%, M4 17 / 45%, M5 16 / 61%, M6 5 / 36%
     - M2 24 / 66%, M3 34 / 101%, M4 16 / 46%, M5 17 / 69%, M6 4 / 26%
   * - East, mean / peak
     - M2 14 / 52%, M3 18 / 69%, M4 10 / 46%, M5 8 / 56%, M6 2 / 25%
     - M2 13 / 53%, M3 19 / 77%, M4 10 / 42%, M5 10 / 52%, M6 3 / 31%

The demand is close to what it was: the buses' M4 pins are the same in
number and pitch, and the input and output registers still stand in columns
along their edges. One map square on the west edge (2.3 to 4.6 um from the
edge, y = 52.4 um) reaches 101% of its M3 tracks after and 95% before; the
global router ended with no overflow, and detailed routing ended with no
violation in both layouts.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global route: first-pass overflow, final overflow
     - 1,357 tracks, 0
     - 1,600 tracks, 0
   * - Global route wire length (um)
     - 692,662
     - 707,855
   * - Detailed route: wire length, vias, markers
     - 517,802 um, 894,330, 0
     - 528,763 um, 894,550, 0
   * - Setup ``clk`` / ``lite_clk``, slow, extracted (ps)
     - +39.4 / +312.5
     - +37.4 / +293.1
   * - Hold ``clk`` / ``lite_clk``, fast, extracted (ps)
     - +10.9 / +9.9
     - +11.0 / +12.4
   * - Standard-cell area (um2), utilization
     - 18,462, 54%
     - 18,585, 54%

Wire length grew by 2% from the buses' fixed order. The worst ``clk`` setup
path of the extracted layout is inside the design in both (before, inside the
Huffman table builder; after, inside the match length table builder), not at
a port.
