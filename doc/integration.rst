Integration
===========

``zstd_decoder`` is delivered as a hard block for the reduced metal stack of
ASAP7 (M1 to M7). It is placed 32 times in the expander, and every instance is
the same block with the same views. The top level supplies two synchronous
clocks, the scan clock, two resets, the test signals and power at the M7 feed
points, and keeps to the placement and routing rules below.

Hand-off views
--------------

Every view below is built by the project's Makefile from the final routed
database. The macro views (``fakeram_*``, ``fakeregfile_128x64``) and the
standard cells are not part of the hand-off and are taken from the installed
kit.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - Routed GDS
     - The block with its standard cells and macros merged, on M1 to M7 only,
       with no shape on M8, M9, V7 or V8
   * - LEF abstract
     - Outline, signal pins, the VDD and VSS feed points on M7, routing
       obstructions and the keep-out
   * - Netlist
     - Verilog netlist of the routed block, scan chains included
   * - Liberty timing model
     - One for each sign-off corner, slow (SS, 0.63 V, 100 C) for setup and
       fast for hold
   * - SPEF
     - Parasitics extracted from the routed block on the reduced stack
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes
   * - Technology script
     - Derives the reduced stack (technology LEF, RC settings, GDS layer map)
       from the installed kit, for the top level to use as well

The timing model is derived from SRAM views that are characterized at the
typical corner only and derated by 10%, so its macro arcs are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Requirement at the pin
   * - ``clk``
     - 800 MHz
     - Setup uncertainty 30 ps, hold uncertainty 8 ps
   * - ``lite_clk``
     - 400 MHz
     - Divided from ``clk`` outside the block. Its rising edges arrive with
       every other rising edge of ``clk``, and either of the two phases is
       allowed. Setup uncertainty 75 ps, hold uncertainty 8 ps
   * - ``scan_clk``
     - 100 MHz
     - Used only in scan shift, on its own pin

``lite_clk`` enters on its own pin, and the block does not divide ``clk``
itself. The block is timed with the rising edges of ``clk`` and ``lite_clk``
coincident at its pins, and the paths between the two domains lie inside the
block, so they are not in its timing model. The top level must therefore
deliver the two clocks balanced at the pins. The block needs no fixed phase
between them, because every signal that crosses follows the two-cycle rule
of the Specification, section Clock crossing.

Resets
------

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are active low. Each may be asserted at any time, without regard
to its clock, and takes effect at once. Its release is synchronized inside the
block and takes effect on the second rising edge of its clock. The clock of a
domain must run while its reset is held, because the registers behind the
synchronizer have a synchronous reset. The minimum length of a reset is given
in the Interface chapter, section Behaviour.

The two resets are independent. Either may be asserted alone, while the other
domain runs, and the outcome of each at the ports and registers is specified
in the Interface chapter, section Behaviour. In ``func`` both reset pins are
asynchronous inputs. Each is bounded by a maximum delay of one period of its
own clock and checked as a reset crossing.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - ``func``
     - ``shift``
   * - ``test_mode``
     - Selects ``scan_clk`` in both domains and bypasses the reset
       synchronizers
     - 0
     - 1, static
   * - ``scan_en``
     - Scan shift enable, also the test enable of every clock gate
     - 0
     - Timed against ``scan_clk``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Inputs and outputs of the eight scan chains
     - unused
     - Timed against ``scan_clk``

In test mode both clock domains run on ``scan_clk`` through the block's clock
muxes, and the reset pins drive the resets directly, so they are then timed
against ``scan_clk`` like any other input. Every flip-flop outside the two
reset synchronizers is on one of the eight chains. ``test_mode`` is held by
case analysis and not timed, so it must be static in each mode.

Port timing
-----------

The block's ports are timed with the external delays below, each counted from
the rising edge of the port's clock at the block's pins. An input delay is the
time that the top level takes before the pin, and an output delay the time
that it needs after the pin. Hold is checked with external delays of zero.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``clk``
     - ``func``
     - 560 ps
     - 560 ps
   * - ``m_axis_*``
     - ``clk``
     - ``func``
     - 500 ps
     - 500 ps
   * - ``s_axil_*``, ``irq``
     - ``lite_clk``
     - ``func``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - ``func``
     - 625 ps
     - 625 ps
   * - every port
     - ``scan_clk``
     - ``shift``
     - 2.5 ns
     - 2.5 ns

The scan ports have no function in ``func``, and they are given half a core
cycle each way so that every endpoint stays timed.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``,
       ``s_axis_tkeep``, ``s_axis_tlast``
     - west
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - east
   * - ``s_axil_*``, ``irq``
     - south
   * - ``clk``, ``rst_n``, ``lite_clk``, ``lite_rst_n``
     - south, near the middle
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south

The exact pin positions and layers are those of the LEF abstract.

Outline and keep-out
--------------------

The outline is a rectangle of 268 by 134 um (35,912 um\ :sup:`2`), frozen
at RTL freeze. The chip's process and thermal monitor is placed in a 20 by
20 um keep-out, centred on the block's horizontal midline with its centre a
third of the block's width from the west edge (x = 79.3 to 99.3 um, y = 57 to
77 um).

Inside the keep-out the block has:

- no standard cells or macros,
- no routing on M1 to M4,
- no power rails or straps below M5.

The block's own signal routing and power straps on M5 to M7 may cross the
keep-out, so M1 to M4 inside it are left to the monitor. The block provides
no routing channel between the keep-out and its edges.

Metal stack
-----------

The product has no M8 or M9. The block uses M1 to M7 for signals and supply,
and its GDS holds no shape on M8, M9, V7 or V8. Because the block uses every
remaining layer, the top level cannot route over it. The LEF abstract
obstructs M1 to M7 over the whole block, except M1 to M4 over the keep-out.
The top level uses the
same technology script, so that its routing, extraction and grid see the same
stack.

Power
-----

The block's grid has vertical M7 straps for VDD and VSS. Supply enters at feed
points at both ends of every M7 strap, on the north and south edges, where the
chip's M7 straps meet the block. The top level must connect its M7 straps of
the same net to every feed point, at the positions and widths given in the
LEF abstract. The straps start at 1.5 um for each rail at a 10 um pitch, and
their final width is set from the block's drop map.

The block's static IR drop is limited to 3% of the supply on each rail (21 mV
at 0.7 V), measured from its feed points. The drop of the chip's grid up to
the feed points adds to this, because the two are in series. The chip's
IR drop budget must therefore give this block 3% and hold its own share to
what is left. The block's analysis assumes 4 mW for each 256x128 macro and
2.5 mW for every other macro, which are estimates.
