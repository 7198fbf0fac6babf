Integration
===========

``zstd_decoder`` is delivered as a hard block of 268 by 134 um for the
reduced metal stack of ASAP7 (M1 to M7). The expander places it 32 times,
and every instance is the same block with the same views. The chip supplies
the core clock, the register clock divided from it, the scan clock, two
resets, the test signals and power at the M7 feed points. The chip keeps to
the placement and routing rules below, and it reaches its process and thermal
monitor, which sits in a keep-out inside the block, through a corridor on M5.

Outline, keep-out and corridor
------------------------------

The outline is a rectangle of 268 by 134 um (35,912 um\ :sup:`2`), frozen
with the RTL (Specification, section Outline). The core keeps a margin of
2.16 um on every side. The block was built and checked in its unrotated
orientation, and every coordinate in this chapter is measured from its lower
left corner in that orientation.

The chip's process and thermal monitor is placed in a 20 by 20 um keep-out,
centred on the block's horizontal midline a third of the die width from the
west edge (x = 79.333 to 99.333 um, y = 57 to 77 um). Inside the keep-out the
block has no standard cells, macros or M1 rails, and no routing on M1 to M4,
so M1 to M4 there are the chip's. The block's signal routing on M5 to M7 and
its straps on M5, M6 and M7 cross the keep-out.

The monitor is reached through a corridor on M5, 2.4 um wide and centred on
the keep-out (x = 88.133 to 90.533 um), which runs from the keep-out's south
edge to the die's north edge (y = 57 to 134 um). The block draws nothing on
M5 in the corridor. A routing obstruction on M5 keeps its signals out, and
the core grid's M5 straps are offset so that the corridor lies midway between
two strap pairs, about 1.3 um clear on each side. The LEF abstract leaves the
corridor open on M5. 49 M5 tracks lie wholly inside it, and the floorplan
check counts them on every layout. The chip runs the monitor's signals down
the corridor on M5 from the north edge and drops to M4 inside the keep-out.
The corridor was added after the outline froze and was reviewed as a change
of its own (Design review, section Monitor corridor).

The monitor takes its supply from the chip's own grid through the corridor:
the chip runs a VDD and a VSS wire down the corridor on M5 beside the
monitor's signals, and the monitor draws nothing from the block. The block's
M5 straps that cross the keep-out (four VSS and VDD pairs, listed with the
pins below for the corridor's clearances) are obstructed in the abstract and
are not supply ports. So the monitor's current is in no analysis of the
block's, and the block's drop is not changed by it (Design review, finding
19). M5 has about 0.46 ohm a square (19.3 ohm a micrometre at its 24 nm
minimum width in the layout's RC settings), so a rail drawn 0.8 um wide (16
tracks) over the 77 um from the north edge to the keep-out's south edge has
about 44 ohm, and each 0.1 mA that the monitor draws drops about 4.4 mV on
it. A monitor that draws more than a few tenths of a milliampere needs a
wider share of the corridor than that.

Metal stack and abstract
------------------------

The product has no M8 or M9. The block uses M1 to M7 for signals and supply,
and its GDS holds no shape on M8, M9, V7 or V8. Because the block uses every
remaining layer, the chip cannot route over it. The LEF abstract obstructs
M1 to M7 and V1 to V6 over the whole die except M1 to M4 and V1 to V4 over
the keep-out, M5 and V5 over the corridor, and a spacing around each pin. The
chip uses the block's technology script and its derived files, so that its
routing, extraction and grid see the same stack.

Pins
----

Compressed data enters on the west edge on M4 and decompressed data leaves on
the east edge on M4. The AXI4-Lite port, ``irq``, the clocks and resets (near
the middle) and the scan pins are on the south edge on M5. The block has no
signal pin on the north edge.

Every bus is placed in index order, rising with the position (northwards on
the west and east edges, eastwards on the south edge), at one pitch of
0.336 um (seven M4 or M5 tracks), so that the chip can draw its buses to the
block once and keep them from one release to the next. The floorplan script
places each pin by name, and the floorplan check fails on any pin that is not
at its place in this order. The order along each edge is:

- West edge, from y = 4.044 um northwards: ``s_axis_tdata`` byte by byte,
  each byte's eight bits in index order followed by its ``s_axis_tkeep`` bit
  (``tdata[7:0]``, ``tkeep[0]``, ``tdata[15:8]``, ``tkeep[1]`` and so on up to
  ``tkeep[31]``), then ``s_axis_tlast``, ``s_axis_tvalid`` and
  ``s_axis_tready``; 291 pins up to y = 101.484 um. A byte and its keep bit
  take nine pins, 3.024 um.
- East edge, from y = 4.044 um northwards: ``m_axis_tdata[0]`` to
  ``m_axis_tdata[255]``, ``m_axis_tuser[0]``, ``m_axis_tuser[1]``,
  ``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready``; 261 pins up to
  y = 91.404 um.
- South edge, from x = 30.012 um eastwards: the AXI4-Lite channels in the
  order AW, W, B, AR and R, each as its valid, its ready and then its fields
  in index order (``awaddr``; ``wdata``, ``wstrb``; ``bresp``; ``araddr``;
  ``rdata``, ``rresp``), then ``irq``; 107 pins up to x = 65.628 um.
- South edge, from x = 250.044 um eastwards: ``scan_clk``, ``test_mode``,
  ``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to
  ``scan_out[7]``; 19 pins up to x = 256.092 um.
- South edge, near the middle: ``clk``, ``rst_n``, ``lite_clk`` and
  ``lite_rst_n``, 0.96 um apart.

The spans follow the data flow. The input register's bytes lie along the
west edge beside their pins and feed the input buffer and the spill register
in the south-west of the core, so the stream input starts near the south
corner; its handshake pins end the bus at the north, on the side of the
header parser, which they reach. The output register's bytes lie along the
east edge and are filled from the window banks in the south-east, so the
stream output starts at the south corner as well, and its handshake again
ends the bus. The AXI4-Lite pins sit over the register bank, and the scan
pins near the south-east corner. Address bits
1 and 0 of ``s_axil_awaddr`` and ``s_axil_araddr`` are not read (Interface,
section Registers). The worst port paths and the routing demand near both
edges with the pins in this order are in the record Bus pins in index order.

The table below is generated from the routed layout by ``make pin-table``,
and sign-off compares it with the table built from each new layout, so it
cannot fall behind the layout. Its order column gives each bus's direction.

.. include:: pin_table.rst

Spare cells
-----------

The block carries spare cells in its base layers for metal-only changes after
tape-out. They stand in 42 groups on a grid of 12 columns and 5 rows over the
core (a grid point that falls in a macro or the keep-out takes a group within
4 um of it or none; 18 points had none). Each group fills two adjacent rows
with cells of the kinds and drive strengths that the design uses, all of the
regular threshold voltage:

- ``INVx1``, ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``,
  ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``OAI22x1`` and a ``TIELOx1`` in the
  first row;
- ``AO21x1``, ``AO22x1`` (with an inverter, the two-input multiplexer, since
  the kit has no multiplexer cell), ``AO221x1``, ``XOR2x2``, two ``SDFHx1``
  flip-flops and a ``TIELOx1`` in the second.

That is 756 cells, about 1% of the design's. Every input of a row's cells,
the flip-flops' clock, data, scan input and scan enable included, is held by
the row's tie-low cell on a net named ``spare_GG_tie0`` or ``spare_GG_tie1``;
outputs are left open. The spare flip-flops are in no scan chain and on no
clock tree, and every spare cell is fixed in place and kept from repair. The
floorplan stage writes the list of spare cells to
``build/pnr/floorplan_spare_cells.tsv``: group, instance (``spare_GG_NN``),
cell, lower left corner in um, orientation and tie net, in tab-separated
columns with a header line, for an ECO script to read. A metal-only change
takes a spare cell's inputs off its tie net, wires them and its output to the
logic to be changed, and leaves the base layers as they are. The floorplan
check holds every spare cell to that list (cell, place, fixed, inputs on its
tie net, nothing on its outputs) on every layout.

Release 1.2 was a metal-only change of release 1.1 that took five spare
cells of group 02 for the ``irq`` register and the ID value
(``runs/patch_1_2.rst``). Release 1.3 is a new full-mask layout of the same
sources, in which those functions are ordinary logic, so all 756 spare cells
are free again in their groups, each on its tie net. Release 1.4 is a new
full-mask layout with the clock gates, release 1.5 one with the new FSE
table builders and error order, and release 1.6 one with the faster FSE
table builders. All three keep the same 756 spare cells free in the same
groups and places.

Power
-----

The block's grid has M1 rails along the rows, vertical straps on M5 and M7
and horizontal straps on M6 (Specification, section Power grid). Each rail
is drawn on M7 as three parallel straps of 0.544 um, 0.16 um apart, which
gives 1.63 um of metal for the planned 1.5 um, because the kit allows no M7
wire wider than 0.64 um. A VDD group and a VSS group repeat every 9.984 um
across the die, 26 groups for VDD and 27 for VSS, and each strap runs the
full die height.

Supply enters at feed points at both ends of every M7 strap, on the north and
south edges, where the chip's M7 straps meet the block: 156 points for VDD
and 162 for VSS. The chip must continue its M7 straps of the same net onto
every strap end at the positions and widths of the M7 table above. The
sign-off configuration (``signoff/zstd_decoder.toml``) lists the same points
as the sources of the drop analysis (``sources.VDD`` and ``sources.VSS``
under ``[power]``), and the floorplan check fails when they differ from the
grid that the flow builds.

The block's static IR drop is limited to 3% of the supply on each rail
(21 mV at 0.7 V), measured from its feed points, with 4 mW assumed for each
256x128 macro and 2.5 mW for every other macro. That 3% is this block's share
only. The drop of the chip's grid up to the feed points adds to it in series,
and the requirements share the chip's limit out between the levels, so the
chip's budget must give this block 3% and hold its own drop to the rest.

The power and drop figures are those of the whole sign-off run of release
1.6 (record Whole sign-off run of release 1.6), and they are estimates,
because the SRAM views are characterized at the typical corner only. In
that run the block drew 45.45 mW in the workload run of eight frames at the
typical corner, which makes about 1.5 W for 32 copies running the workload
at once. In release 1.5, on six frames, 34.04 of its 45.71 mW were drawn in
the macros, 2.92 mW in the clock tree and 6.93 mW in the registers; that
split was not taken again for release 1.6. Each memory is
clocked only in the cycles in which it is read or written, and the
memories' views charge their clock power at every edge, so the figure rests
on that property of the views, and a workload that uses the memories more
draws more. The worst rail dropped 9.9 mV (1.42%, VDD) in sign-off's
analysis, 11.1 mV below the limit, and 15.7 mV (2.24%) in the project's own
grid script, which sets every net to 0.1 transitions a cycle.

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
     - ``clk`` divided by two outside the block, rising edges aligned with
       every other rising edge of ``clk``, either phase. Setup uncertainty
       75 ps, hold uncertainty 8 ps
   * - ``scan_clk``
     - 100 MHz
     - Used only in test mode. Setup uncertainty 30 ps, hold uncertainty 8 ps

``lite_clk`` enters on its own pin, and the block does not divide ``clk``
itself. The two clocks are timed as one family with no clock groups, and
every path between them lies inside the block and is timed within one
``clk`` period. The block needs no fixed phase between them, because every
signal that crosses follows the two-cycle rule of the Specification, section
Clock crossing.

The chip must deliver the two clocks within a pin skew allowance at every
corner: ``lite_clk`` may reach its pin up to 80 ps after ``clk`` reaches its
own, or up to 30 ps before. A divide-by-two ``DFFHQNx1_ASAP7_75t_R``
clocked from the net that drives the ``clk`` pin, and driving the
``lite_clk`` pin itself, lags ``clk`` by 34 ps at FF, 46 ps at TT and 71 ps
at SS (the kit's Liberty, with a sharp clock edge and no load), which the
allowance covers. A buffer after the divider must be matched by one of the
same kind on the way to the ``clk`` pin, because a ``BUFx4_ASAP7_75t_R``
alone adds 19 to 45 ps. The constraints carry the allowance as inter-clock
uncertainty on the paths between the two clocks, on top of the capture
clock's own uncertainty, so the hold repair, the sign-off and the
stand-alone SDCs of the hand-off keep it. The timing models have port arcs
only, so the chip's own timing does not see these paths, and the allowance
is the only condition on them. The crossing paths of release 1.6 keep it
with these margins (``make crossings``, worst slack without the allowance
less the allowance):

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Allowance (ps)
     - Margin at SS (ps)
     - Margin at FF (ps)
   * - ``clk`` to ``lite_clk`` (201 endpoints)
     - hold
     - 80 (late)
     - 116.7
     - 20.5
   * - ``clk`` to ``lite_clk``
     - setup
     - 30 (early)
     - 151.2
     - 322.8
   * - ``lite_clk`` to ``clk`` (1,556 endpoints)
     - hold
     - 30 (early)
     - 130.6
     - 45.6
   * - ``lite_clk`` to ``clk``
     - setup
     - 80 (late)
     - 191.4
     - 386.4

Apart from the allowance, the block is timed with the rising edges of
``clk`` and ``lite_clk`` coincident at its pins. Inside the block, buffers at the root of the
``lite_clk`` tree bring the mean arrival at its registers near that of
``clk``, and every register on a port path is clocked within 30 ps of its
clock's mean arrival, which is what the port budgets assume. The two clock
muxes stand side by side on the south edge, midway between the ``clk`` and
``scan_clk`` pins, and the memories' clock pins are balanced with the
registers of their clock, or clocked 40 ps ahead of them where the
memory's inputs have setup slack to spare (Specification, Clock trees). The
insertion delay from each clock pin to the registers of release 1.6, with
its extraction, is given below as the mean
over the registers and the spread between the earliest and the latest
(``scripts/clock_skew.tcl``, late arrivals with the constraints' derates).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``func``
     - ``clk``
     - 288.6 (255.3 to 309.5)
     - 213.2 (187.2 to 226.3)
     - 172.7 (150.0 to 181.4)
   * - ``func``
     - ``lite_clk``
     - 291.0 (289.2 to 292.1)
     - 213.8 (212.1 to 215.0)
     - 169.5 (167.8 to 170.9)
   * - ``shift``
     - ``scan_clk``
     - 420.7 (387.8 to 441.9)
     - 304.7 (278.9 to 318.1)
     - 240.9 (218.5 to 249.9)

The memory clock pins, through their gates:

.. list-table::
   :header-rows: 1

   * - Memories
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_fse_table_ll``, ``u_fse_table_ml``, ``u_fse_table_of``,
       ``u_input_buffer`` (no lead)
     - 282.7 to 287.8
     - 201.1 to 205.9
     - 157.0 to 162.8
   * - ``u_huffman_table0``, ``u_huffman_table1``, ``u_literal_buffer``,
       ``u_window_bank0``, ``u_window_bank1`` (40 ps lead)
     - 231.5 to 250.6
     - 170.2 to 180.6
     - 135.8 to 142.7

At SS every memory clock pin lies within 17.2 ps of its aim, the mean of
its clock's registers less its lead. The chip's tree must deliver ``clk``
and ``lite_clk`` with these insertion delays in view, and in test mode
``scan_clk`` about 132 ps later than ``clk`` at SS, because its wire from
the pin to the muxes is longer. The figures are those of the whole sign-off
run of release 1.6 (record Whole sign-off run of release 1.6). Inside the
block, the mean arrival of ``lite_clk`` at its registers is 2.4 ps after
that of ``clk`` at SS, and the skew between the registers of crossing
paths lies between -35.8 and +11.0 ps at SS (``scripts/clock_skew.tcl``),
which the block's own timing holds beside the pin skew allowance.

Each unit that can idle has a clock gate of the kit's ``ICGx1`` cell, whose
test enable is ``scan_en``, so every gate is open during a scan shift. Its
functional enable is ORed with its domain's reset, so gated registers take
their reset values. From release 1.4 each memory's clock pin has a gate of
its own, an ``ICGx4`` enabled by that memory's access enable, and the
sequence queue's entries and the executor's literal and window pair slots
are gated by their load conditions (Specification, Clock gates and clock
muxes). In scan shift the memories' gates are open, as every gate is, and
the memories are write-protected: their enables are held low while
``scan_en`` is high. A test that reads a memory after a shift sees the
contents it had before the shift. A clock mux in each domain, an AO22 gate because the kit
has no mux cell, selects ``scan_clk`` when ``test_mode`` is 1. The muxes have
no glitch protection, so ``test_mode`` must change only while ``clk``,
``lite_clk`` and ``scan_clk`` are low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Synchronizer
     - Minimum length
   * - ``rst_n``
     - ``clk`` (every unit except the register bank)
     - ``u_reset_sync_core``
     - Two rising edges of ``clk``
   * - ``lite_rst_n``
     - ``lite_clk`` (the register bank and the AXI4-Lite port)
     - ``u_reset_sync_lite``
     - Two rising edges of ``lite_clk``

Both resets are active low and may be asserted at any time without regard to
their clocks. Each passes through a synchronizer of two flip-flops on its own
clock, with no asynchronous clear, in both directions. The domain enters
reset at the second rising edge of its clock after the pin falls (the third
if the fall comes within the first stage's setup window) and leaves it at the
second rising edge after the pin rises. The clock must run while the reset is
held, because the registers behind the synchronizer have a synchronous reset.

The two resets are independent, and either may be asserted alone while the
other domain runs. The outcome at the ports and registers is specified in the
Interface chapter, section Behaviour, and in short it is this:

- ``rst_n`` alone holds ``s_axis_tready`` and ``m_axis_tvalid`` low while the
  core is in reset, drops any frame in flight without an error beat, and
  returns every unit to idle. The dropped frame's output ends without
  ``m_axis_tlast``, so the consumer of the output stream is reset with
  ``rst_n`` or discards the partial frame. The register bank keeps its values
  and does not count the dropped frame. A beat may be accepted in the first
  ``clk`` cycle after the core leaves reset, and it starts a new frame.
- ``lite_rst_n`` alone holds every AXI4-Lite ready and valid low while the
  register bank is in reset and returns the registers to their reset values.
  A frame in flight is not disturbed, and an access whose response has not
  been transferred when the bank enters reset gets none. An access may start
  in the first ``lite_clk`` cycle after the bank leaves reset.

In ``func`` each reset pin reaches only the first stage of its synchronizer.
It is given an arrival at its clock's edge, a maximum delay of one period of
its own clock (1.25 ns for ``rst_n``, 2.5 ns for ``lite_rst_n``) and no hold
check, and sign-off's crossing check treats it as an asynchronous reset. In
test mode the synchronizers are bypassed, and the pins drive the resets
directly as inputs timed against ``scan_clk``.

Test mode and scan
------------------

Every flip-flop except the four stages of the two reset synchronizers is on
one of eight scan chains, 14,172 flip-flops in all, the ``irq`` register
included. Chains 0, 2, 4 and 6 have 1,771 stages and the others 1,772, as
the floorplan check counts them on release 1.6's layout. Chain 0 holds the 289
``lite_clk`` flip-flops first and then ``clk`` flip-flops, and chains 1 to 7
hold ``clk`` flip-flops only. Between stage 288, the last ``lite_clk`` stage,
and stage 289 of chain 0 stands the lockup latch ``scan_lockup`` (the kit's
``DLLx1``, open while its clock is low), clocked with the last ``lite_clk``
stage. It passes that stage's bit at the falling edge of ``scan_clk``, so
the first ``clk`` stage takes it at the next rising edge whatever the skew
between the two trees. The latch is not a stage and adds no cycle. Within a
chain, the flip-flops follow the clock tree's leaves. Every stage shifts
through the flip-flop's inverted output, so a chain with an odd number of
stages inverts, and ``scan_out[3]`` and ``scan_out[7]`` give the complement
of what entered ``scan_in[3]`` and ``scan_in[7]``. The memories are not on
the chains.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional operation
     - Scan shift
     - Scan capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_clk``
     - unused
     - 1,772 pulses to load and unload every chain
     - one pulse
   * - ``rst_n``, ``lite_rst_n``
     - as the chip's resets
     - 1
     - 1, unless the pattern tests a reset
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - unused
     - chain data
     - unused

A test starts with the clocks stopped, sets ``test_mode`` to 1, and then
alternates shift and capture on ``scan_clk``. ``scan_en`` changes between
pulses of ``scan_clk``, within its 2.5 ns input budget after a rising edge.
In capture the clock gates follow their functional enables. The shift
mode's constraints leave ``scan_en`` free, so capture is timed at 100 MHz on
the same clock, and there is no capture at the functional frequency. To
return to functional operation, the clocks are stopped, ``test_mode`` is set
to 0 and both resets are applied, because the registers hold the last scan
data. In functional operation ``test_mode`` and ``scan_en`` must be held at 0,
which the ``func`` constraints assume by case analysis.

Port timing
-----------

The block's ports are timed with the external delays below. An input delay
is the time that the chip takes before the pin, and an output delay the time
that it needs after the pin. Hold is checked with external delays of zero.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF in both modes.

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
   * - every port but the clocks and ``test_mode``
     - ``scan_clk``
     - ``shift``
     - 2.5 ns
     - 2.5 ns

``irq`` leaves the block from a flip-flop of ``lite_clk`` through buffers
only, the port's output buffer and in release 1.6 a hold buffer in front of
it (from release 1.2; in release 1.1 it came through gates from several
registers), so its output delay is met by a clock-to-output path and
the timing models give it a clock-to-output arc of ``lite_clk``. Its value in
each ``lite_clk`` cycle is that of release 1.1 but for the first cycle of a
reset, where it falls one cycle later, and it holds its level
without a glitch when one enabled interrupt clears at the edge at which
another sets (Interface, section Behaviour).

The scan ports carry nothing in ``func``, and they are given half a core
cycle each way so that every endpoint stays timed. ``test_mode`` is held by
case analysis in both modes and is not timed.

In the block's own constraints each budget counts from the rising edge of the
port's clock as it arrives at the block's registers, through a reference
register whose arrival is the mean of its clock. The hand-off constraints
restate every port delay from the clock pin, with that reference register's
clock latency at the view's corner included in the number, so there is one
file for each mode and corner. The timing models carry the same latency in
their arcs, so a chip timed with them needs no correction. The maximum delays of
``rst_n`` and ``lite_rst_n`` ignore clock latency, which the models hold in
their checks, so those two inputs must be timed on the netlist with the
parasitics.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``, together with a short ``README.txt``. The memories
(``fakeram_*``, ``fakeregfile_128x64``) and the standard cells are not part
of the hand-off and are taken from the installed kit. The slow corner is SS
at 0.63 V and 100 C, and the fast corner FF at 0.77 V and 0 C.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``zstd_decoder.gds``
     - Routed layout with the kit's standard cells merged, shapes on M1 to M7
       only. The kit has no layout for the memories, so their cells are empty
   * - ``zstd_decoder.lef``
     - Abstract with the outline, the signal pins, VDD and VSS on the M7
       straps, and the obstructions given under Metal stack and abstract
   * - ``zstd_decoder.v``
     - Logical netlist of the routed block, scan chains included, without
       taps, fill and decaps
   * - ``zstd_decoder_lvs.v``
     - Physical netlist with taps, fill, decaps and the supply connections,
       for the chip's LVS
   * - ``zstd_decoder_func_slow.lib``, ``zstd_decoder_func_fast.lib``,
       ``zstd_decoder_shift_slow.lib``, ``zstd_decoder_shift_fast.lib``
     - Timing model of one mode at one corner, each written in a session of
       its own
   * - ``zstd_decoder_func_slow.sdc``, ``zstd_decoder_func_fast.sdc``,
       ``zstd_decoder_shift_slow.sdc``, ``zstd_decoder_shift_fast.sdc``
     - Constraints of one mode that stand alone, with port delays from the
       clock pins at that corner
   * - ``zstd_decoder.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the file serves both corners
   * - ``tech/tech.tcl``
     - Technology script that derives the reduced stack from the installed
       kit by removing M8, M9, V7 and V8 and nothing more
   * - ``tech/tech.lef``, ``tech/router.lef``, ``tech/set_rc.tcl``,
       ``tech/rcx.rules``, ``tech/layers.map``, ``tech/asap7.lyt``
     - What the script derives: the technology LEF, the V1 cut spacing rule
       that the kit's deck holds and its technology LEF leaves out, the RC
       settings, the extraction rules, the GDS layer map and the KLayout
       technology

``make check-lef`` compares the abstract with the routed design (pins,
supply ports, open areas and the routing inside them). ``make check-model``
times each model with its hand-off constraints and compares the port slacks
with flat timing of the same mode and corner. ``make pin-table`` writes the
pin tables of this chapter again from the routed design.

Known limits
------------

- The SRAM views are characterized at the typical corner only and derated
  by 10% at both corners, so the memories' timing arcs, the models' arcs
  through them, the power and the IR drop are estimates.
- The memories have no layout in the kit and are empty cells in the GDS.
- The block has 84,787 placed cells in the whole run of release 1.6, fill,
  taps and macros aside and the 756 spare cells included (82,503 in release
  1.5, 78,187 in release 1.4, 80,988 in release 1.3, 83,819 in
  releases 1.1 and 1.2), against
  the first estimate of 48,000 placed instances (Specification, section
  Size). The outline follows the measured cell count.
- The block is signed off: the whole sign-off run of release 1.6 and the
  release run on the same build both passed with nothing pending (record
  Whole sign-off run of release 1.6). The sign-off's DRC runs the kit's deck
  on samples of the die's windows of about 10 um; 76 of the 378 windows were
  run on release 1.6's layout, and the rest of the die was not run.
- The timing models are within 3.6 ps of flat timing at every port, the
  largest difference at the setup of ``s_axil_bready`` at the slow corner
  (record Whole sign-off run of release 1.6).
- Since release 1.2, ``irq`` falls one ``lite_clk`` cycle later than in
  release 1.1 at the first cycle of a reset (Interface, section Behaviour).
- The monitor's supply wires share the corridor's 49 M5 tracks with its
  signals, and their drop, about 44 ohm a rail at 16 tracks, is the chip's
  (Outline, keep-out and corridor).
- The ``clk`` and ``lite_clk`` pins must stay within the pin skew
  allowance, which a divider with an unmatched buffer after it exceeds at
  SS (Clocks).
- ``rst_n`` and ``lite_rst_n`` must be timed on the netlist, not with the
  timing models (Port timing).
- Scan capture runs at the scan clock's 100 MHz only, and the memories have
  no test access of their own.
