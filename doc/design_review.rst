Design review
=============

The plan was reviewed against the requirements alone, before design work
began: concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that a failing case could show were kept. The
plan was then changed as stated below, and the Specification describes the
changed design. A later change to the architecture or the floorplan is
reviewed in the same way and added to this table.

Each finding is covered by a run of the testbench, an assertion or a flow
check of the project. The testbench runs are ``+test=workload``, ``formats``,
``errors``, ``offsets,residues`` (two tests in one run), ``backpressure``
(with seeds 1 and 2), ``reset_core``, ``reset_lite``, ``registers``,
``command``, ``gated`` and ``source_pause,frame_overlap``. The sign-off
command takes at most twelve runs, so two runs hold two tests each. The runs
are judged under the sign-off command (which builds the testbench without
assertions) and in the four-state simulator with the design's assertions
checked (``make assertions``), and all twelve pass in both. The offsets run
covers ``COPY_BYTES`` at 8 only, because the testbench cannot change the
package constant, and no testbench of the repository runs 4 or 16. On the
routed design of commit 8b7699f, with the monitor corridor, the sign-off
command's gate-level runs from three random starts and from all ones pass on
the synthesized and the final netlist (finding 7), the static drop with
sources at the M7 strap ends is 2.12% on the worse rail (finding 8), and the
final netlist holds 81,214 cells without fill and taps against the 48,000 of
the size table (finding 10). These figures are in the record of that run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Window read after write. A written window word is readable only three
       or four cycles later, and the plan took only offsets below 16 from
       registers. A match with an offset of 16 to 31 at ``COPY_BYTES`` = 8
       (16 to 63 at 16) then copies stale bytes. Example: 16 literals at
       output bytes 256 to 271, then a match of offset 16 and length 32.
     - serious
     - Every offset below the in-flight depth, (D + 1) x ``COPY_BYTES`` plus
       the staging bytes (32 at ``COPY_BYTES`` = 8), is served from the recent
       bytes register. The window wrapper asserts that no read addresses a
       pair whose write is in flight.
     - ``+test=offsets`` (offsets 1 to 64, lengths 8 to 300, every output
       alignment modulo 16, at ``COPY_BYTES`` = 8),
       ``+test=backpressure`` with seeds 1 and 2, and the window wrapper
       assertion in every run
   * - 2
     - Literal buffer words shared by two streams. The buffer has no write
       mask and stream boundaries need not be 8-byte aligned, so a decoder's
       whole-word write destroys its neighbour's literals. Example: with 700
       literals, word 21 holds literals 168 to 174 of stream 0 and literal
       175, the first of stream 1.
     - serious
     - Stream k starts at word k x ceil(S / 8), and the executor moves to the
       next region at the end of each stream.
     - ``+test=residues`` (697 to 704 literals, every residue modulo 8), and
       the assertion in ``literal_buffer_port`` that no word is written twice
       in a block
   * - 3
     - Frame schedule too optimistic. The plan left out the weights' FSE
       table and the sort by weight, counted too few cycles for the sequences
       after stream 0, and let the input writer hold the buffer port. The
       slowest frame of the class (255 weights, all of stream 0's literals in
       the first sequence) ended near cycle 1,550 with a sort of one symbol a
       cycle.
     - serious
     - The schedule is derived again along the critical path, with the sort
       at eight symbols a cycle and the buffer's readers ahead of the writer.
       The slowest frame ends near cycle 1,410 (Frame schedule).
       ``COPY_BYTES`` below 8 is taken only if the workload run meets the
       target with it.
     - ``+test=workload``, which prints ``FIGURE frame_cycles`` and the
       intermediate cycle counts at the chosen ``COPY_BYTES``, read by sign-off as
       ``bench_frame_cycles`` against 1,500
   * - 4
     - Block hand-offs. In a frame of several blocks the next block's table
       builds overwrote tables that the previous block's readers still used.
       A block with no sequences, with literals after its last sequence, or
       with repeat mode never started the executor, and the engine hung.
       Example: base64 text with no matches.
     - serious
     - Frames and blocks are decoded one at a time, so every table and buffer
       belongs to one block of one frame. The sequence decoder starts when
       each of its tables is built or kept, and every block ends with a queue
       entry for its remaining literals.
     - ``+test=formats`` (frames of two and three blocks with new tables,
       treeless literals and repeat mode, blocks with no sequences and with
       trailing literals, under the testbench's watchdog), and the assertions
       in ``huffman_table_port`` and ``fse_table_builder`` that no table is
       written while a reader is busy
   * - 5
     - Port transfer at the first edge of a reset. With synchronous reset a
       ready or valid keeps its value until the next edge, so a beat or an
       AXI4-Lite write is accepted and then dropped, and the write never gets
       its response.
     - serious
     - Every ready and valid at the ports is gated by its domain's reset
       synchronizer output. The synchronizer first asserted at once with
       the pin; finding 14 made the assertion synchronous too.
     - ``+test=reset_core`` and ``+test=reset_lite``: each reset alone, just
       after an edge, with both streams and an AXI4-Lite write in flight. No
       handshake may occur while the reset pin is low, and an access starts
       in the first cycle after release
   * - 6
     - Toggle commands across a reset of one domain. A reset of one side
       alone returned a toggle or its copy to 0, which the core took as a
       command that nobody issued.
     - serious
     - Commands are pulses one ``lite_clk`` cycle long, and control is a
       level sampled when a frame starts.
     - ``+test=command``: a command, then ``lite_rst_n`` alone in mid-frame
       with the frame checked, then ``rst_n`` alone with nothing acting after
       release
   * - 7
     - Clock gates closed during reset. A gated unit with a synchronous reset
       got no clock edge while the reset was held, so it kept its power-up
       values (a valid bit, for example), and gate-level runs from random
       start states failed.
     - serious
     - The reset of each domain is ORed into the functional enable of every
       clock gate of that domain.
     - ``+test=gated`` on RTL and on the netlist from random start states,
       and the four-state simulation with the shortest reset and every unit
       idle
   * - 8
     - Static drop with feeds only at the M7 strap ends. At about 65 mA a
       rail, 3% needs about 15% of M7 for each rail over the busiest columns,
       and the plan put the window banks at mid-height, farthest from the
       feeds.
     - serious
     - Straps of 1.5 um a rail at a 10 um pitch to start, then set from the
       drop map. The window banks are placed against the south edge.
     - Power grid analysis of the first placed design, with sources at the
       M7 strap ends and the stated macro powers, then sign-off's IR drop
       check
   * - 9
     - The FSE table descriptions follow one another (literal length, offset,
       match length), so the three builders cannot all start at the sequences
       section header.
     - minor
     - The builders are chained by the byte address where each description
       ends.
     - ``+test=formats``, with frames that mix transmitted, predefined, RLE
       and repeat modes and descriptions of different lengths
   * - 10
     - The buffer line of the size table was too small. About 900 macro
       input pins at about five hold buffers each need 4,500 cells alone.
     - minor
     - The line is raised to 6,500 and the unit estimates lowered.
       Synthesis sets the real figures.
     - Hold-buffer and placed-instance counts after the first hold repair,
       compared with the size table
   * - 11
     - The macros west of the keep-out fitted with 1 um to spare at 220 by
       110 um.
     - minor
     - The input buffer is moved against the south edge below the keep-out,
       which it clears for die heights of 104 um and more.
     - The floorplan check script and ``check_placement`` at the outline
       frozen at RTL freeze

Second review
-------------

The plan was reviewed a second time against the requirements, and five
cases were worked through it. Each was then run on the design as built, with
the test named in the last column. Where the design already handled the
case, it was left alone and only the test was added.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Backward readers ahead of their input. The plan started the literal
       decoders when the Huffman tables were full and the sequence decoder
       when its tables were ready, with no condition on the bitstream. With
       ten beats of the reference frame in and the source paused for 600
       cycles, the readers would start near cycle 475 on words of the
       previous frame.
     - serious
     - Already in the design. The input buffer grants a read only for a
       word that has been written (the last, partial word once the input
       has ended), so a reader waits for its bytes. A read of a word past
       the end of an ended input is error 7.
     - ``+test=source_pause`` (the reference frame with the source paused
       after several beat counts), and the truncated frames of the errors
       suite
   * - 13
     - The next frame against the current one. If the next frame were
       accepted once the input buffer's readers had finished, its tables
       and literals could overwrite those that the current frame's queued
       sequences still need while the sink stalls, and its header errors
       could end the current frame.
     - serious
     - Already in the design. The first beat of a frame is accepted only
       after the previous frame's last beat has left the output stream, so
       every table, buffer and error belongs to one frame.
     - ``+test=frame_overlap`` (a 700-cycle sink stall at the end of a
       frame, with a good and a bad next frame offered)
   * - 14
     - Reset assertion reaching running neighbours. The synchronizer
       output fell at once with the pin and gated ``m_axis_tvalid`` and
       ``s_axis_tready`` directly, so a fall inside the sink's setup window
       could be seen by some of its registers and not others. The same
       edge reached the synchronous resets and clock gate enables untimed.
     - serious
     - Both synchronizers now assert and release at clock edges. The pin
       reaches only the first stage, and the port gating, synchronous
       resets and clock gate enables are ordinary timed paths.
     - ``+test=reset_core`` and ``+test=reset_lite`` (handshakes change only
       at clock edges), sign-off's crossing check, and the setup and hold
       of the paths from the second stage
   * - 15
     - Faults found after the 64th beat. If beat 64 left as soon as byte
       2,048 was produced, an excess sequence, bits left in a bitstream or
       a bad block header after it could no longer be reported, and a
       damaged page would be delivered as good.
     - serious
     - Already in the design. The 64th beat is held until the frame's
       checks have ended (last block done, every bitstream consumed,
       exactly 2,048 bytes, input ended at the last block), and a fault
       found meanwhile turns it into the error beat. Bits left in the last
       sequence bitstream are found when the last sequence is decoded,
       ahead of its execution, so that fault ends the frame before beat 64
       is complete.
     - Errors suite frames whose fault follows byte 2,048: an excess
       sequence (12), a reserved block type (6) and input that ends (7)
       after a block of 2,048 bytes, each ending with the error beat in
       place of beat 64, and bits left in the last bitstream (14)
   * - 16
     - Recent bytes against pair reads. At ``COPY_BYTES`` = 8 offsets up to
       32 come from the recent bytes, but the window is read in 16-byte
       pairs, so a read of offsets 33 to 47 just behind the output could
       fetch a pair whose upper half is not yet written.
     - serious
     - Already in the design. A pair is written to the window only when
       it is whole, and a read waits until its pair has been written in an
       earlier cycle, which the window assertion checks.
     - Offsets suite frames with offsets 32 to 47 and length 24 at every
       output position modulo 16, and the ``window_read_written``
       assertion


Monitor corridor
----------------

The block obstructed M1 to M7 everywhere but M1 to M4 over the keep-out, and
the stack has nothing above M7, so the chip could not reach the process and
thermal monitor's pins at all. A corridor on M5 was added after the outline
froze (Specification, Keep-out): 2.4 um wide, centred on the keep-out, from
the keep-out's south edge to the die's north edge, with a routing blockage
on M5 and the core M5 straps offset to clear it. The change was reviewed
against the requirements alone, with the geometry, the kit's M5 rules, the
grid and the abstract worked through; the floorplan and grid were rerun with
the change for the review. Its findings, and the change's own case, follow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - No way to the monitor. With M1 to M7 obstructed outside the keep-out
       and nothing above M7, the chip's wires to the monitor's pins inside
       the keep-out have no layer on which to enter.
     - serious
     - The M5 corridor above, 49 M5 tracks wholly inside it. The block
       loses 51 M5 tracks over 77 um; in the layout before the change 24
       nets had 65 um of M5 there, and the global route of the layout with
       the corridor shows no square around it above 60% of its M5 tracks.
     - The floorplan check (blockage, width, centring, no strap, via or
       routed wire of the block on M5 in the corridor), in CI and on the
       routed design; ``runs/corridor.rst``
   * - 18
     - The abstract closed the corridor. The abstract written by the
       layout tool with occupied layers bloated had an M1 to M7 obstruction
       over the whole die, which covered the keep-out on M1 to M4 and the
       corridor on M5; without bloating, the block's own M5 blockage was
       written out as an obstruction over the corridor.
     - serious
     - The project writes the abstract itself, with the obstructions cut
       around the keep-out on M1 to M4 and around the corridor on M5.
     - The abstract check, which compares the abstract's pins and open
       areas with the routed design
   * - 19
     - The monitor's supply from the block's straps. Tapping the block's M5
       straps over the keep-out would put the monitor's current in the
       middle of every strap, where a load drops most (about 2.7 mV a
       milliampere on each rail, against 6.7 mV of margin to the 21 mV
       limit), in no analysis of the block's.
     - major
     - The monitor takes its supply from the chip's own grid down the
       corridor on M5, and draws nothing from the block; the abstract
       shows no supply port over the keep-out. A rail of 16 M5 tracks down
       the corridor has about 44 ohm, which limits the monitor to a few
       tenths of a milliampere.
     - Integration notes, Outline, keep-out and corridor
   * - 20
     - Documents against the change. The integration notes said that the
       block leaves no channel between the keep-out and its edges, and the
       specification's keep-out and power grid sections did not describe the
       corridor or the strap offset.
     - minor
     - Specification (Keep-out, Power grid) and integration notes updated.
     - Reading of the documents

Interrupt output
----------------

Release 1.2 changes the register bank for the finding below. The block's
version in the ID register goes from 1.0 to 1.1 (0x5A440101), so software
can tell the two apart.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - ``irq`` from a gate. In release 1.1 ``irq`` was ``port_enable &&
       |(irq_status & irq_enable)`` formed by gates from several registers.
       With both IRQ_STATUS bits set, a write of IRQ_ENABLE from 01 to 10
       keeps the level high in every cycle, but the gate output dips for the
       skew between the two enable registers' clock-to-output and wire
       delays. The same happens when a write of 1 clears ``done`` in the
       ``lite_clk`` cycle in which a failing frame sets ``error``, both
       enabled. A chip that synchronizes ``irq`` into another clock, or
       takes it as an edge, can see a false interrupt.
     - major
     - ``irq`` is driven from a flip-flop of ``lite_clk`` that takes the
       next state of the enabled status bits and the present
       ``port_enable``, so its value in every cycle is unchanged but for the
       first cycle of a reset, where it falls one cycle later (the next
       ``port_enable`` is the reset synchronizer's first stage, which feeds
       nothing but the second; the crossing check failed a first build that
       took it), and it changes only by the flip-flop's clock-to-output
       delay after an edge.
     - The irq level test at the end of ``+test=registers``, which checks
       ``irq`` after every ``lite_clk`` edge against the level that the
       status and enables give from that edge, in both failing cases at the
       exact edge. A zero-delay simulation cannot show the glitch, so the
       fix itself is covered by the netlist check
       ``scripts/check_irq_register.py``

Clock structure and hold repair
-------------------------------

Release 1.3 is a new layout of the same RTL. Its chains run by clock and by
place, with one lockup latch, the two clock muxes stand side by side, the
memories' clock pins are balanced with the registers, and hold is repaired
with the kit's delay cells and a margin taken from measurement. The plan of
this change was reviewed against the requirements before the layout work,
and the findings below were kept.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A memory clock pin tapped on an upper tree net 80 um away hangs the
       wire to its buffer (8 to 12 fF) on that net. Every register below
       the tap then arrives 5 to 20 ps later than when the tap was chosen.
     - major
     - Only nets driven by the tree's buffers are tapped, within 80 um of
       the memory (doubled up to 320 um while none arrives late enough),
       with the wire length counted in the estimate. The mean arrival of
       the registers is measured again before each tap, and the memories
       are balanced in two rounds. A buffer at the tap point, with the
       long wire its own, was tried first and left the pins up to 70 ps
       late, so the buffer stands beside the memory.
     - The clock tree stage's report of each memory pin after
       legalization, and the memory rows of ``scripts/clock_skew.tcl`` in
       the whole run
   * - 23
     - A tap high in the tree leaves about 115 ps of clock path unshared
       with the registers at the fast corner, and the 5% derate then takes
       about 12 ps of hold at the memory inputs.
     - major
     - The reach of 80 um keeps the taps near the leaves. Candidates are
       ranked by the mean arrival at the slow corner, not by derated slack.
     - Hold at FF and setup at SS at the memory pins in the sign-off
       timing of both modes
   * - 24
     - The two clock pins of a window memory balanced apart can stand 40 ps
       apart, which the read-rotate-write path loses at the slow corner.
     - major
     - All clock pins of one memory on one clock net take one buffer.
     - The clock tree stage's report (``wclk`` and ``rclk`` within 0.2 ps)
       and setup at SS in ``func``
   * - 25
     - One hold margin without a rule either pads every scan hop or lets
       the memory inputs and the crossings fail at sign-off.
     - major
     - The margin is the largest amount by which the flow's extracted hold
       slack exceeds sign-off's on endpoints within 30 ps of the limit,
       7.1 ps at FF on release 1.2, rounded up to 8 ps. The flow times
       with the constraints' derates.
     - The per-endpoint comparison in ``runs/hold_margin.rst`` and hold at
       FF in the sign-off timing of both modes
   * - 26
     - Hold repair that sizes a scan flop down slows its functional output
       into a tight path.
     - major
     - Repair sizes a cell only where the setup slack allows, and the
       delay cells serve the scan hops.
     - Setup at SS in the stage reports and in sign-off
   * - 27
     - With the delay cells free for the whole flow, synthesis, design
       repair or the tree could use them as repeaters.
     - minor
     - The delay cells are allowed only around each hold repair.
     - The census of cell types by class (no delay cell outside hold
       repair)
   * - 28
     - A walk of chain 0 that enters the ``clk`` tree first puts the
       ``clk`` stages ahead of the ``lite_clk`` ones, and the crossing
       then has no latch. A latch counted as a stage adds a cycle to the
       expected shift.
     - minor
     - Chain 0 takes the ``lite_clk`` leaves first, then the ``clk``
       leaves. The latch is not a stage of the chain list.
     - The floorplan check's chain rule (one crossing, from ``lite_clk``
       to ``clk`` through the latch, on chain 0 only), seen to fail by the
       fault ``floorplan_scan_crossing_without_lockup``, and the scan shift
       check
   * - 29
     - With the chains by clock, no scan path crosses the trees but through
       the latch, so moving the ``lite_clk`` mux away from its registers
       adds trunk and gains no path.
     - minor
     - The muxes stay side by side, midway between the ``clk`` and
       ``scan_clk`` pins. Every input is timed against a register with no
       credit for the clock path from its pin to the muxes, so that path
       is kept short in both modes, and in shift mode the data paths
       between the two domains are timed on ``scan_clk`` at both ends
       from one point. The clock tree's power is compared with release
       1.2's.
     - The shift-mode hold cells of the census (``runs/closure_1_3.rst``)
       and the clock tree power of the census

Clock gating of memories and register banks
-------------------------------------------

Release 1.4 adds a clock gate to every memory and to three register banks
that hold their value for many cycles (Specification, Clock gates and clock
muxes). The plan of the change, with the census of release 1.3's power by
memory and unit, was reviewed against the requirements before the RTL work,
by a reviewer who had only the requirements and the plan. The findings and
what became of them are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A bank gate enabled by "load or not reset" read with an active-high
       reset stays open in every functional cycle, and with the hold
       multiplexer gone every queue entry takes the decoder's bus at every
       edge.
     - major
     - The reset term is the asserted synchronous reset of the core domain
       (``!rst_n`` of the synchronizer's output), as in the present gates,
       and it is written so in the specification.
     - The testbench (a queue entry loaded at a wrong edge corrupts the
       frame) and the clock gating check, which compares every bank clock
       with the load condition taken from the unit's own signals
   * - 31
     - Delay buffers between a memory's gate and its clock pin move the
       gate's clock pin earlier by their delay, and the gate's enable setup
       then fails on a loop path.
     - major
     - Delay buffers go ahead of the gate, so the gate's clock pin leads
       the memory pin by the gate alone.
     - Setup at SS of the gates' enable pins in the sign-off timing
   * - 32
     - An enable taken a cycle early from a register clocks the memory a
       cycle late and loses accesses; a wider enable breaks the rule that
       the memory is clocked exactly when it is used.
     - major
     - Every memory gate takes the memory's own enable, of the same cycle
       as its address. No early enable is used, since timing did not call
       for one.
     - The clock gating check (missing and extra edges apart) and setup at
       SS of the gates' enable pins
   * - 33
     - The flip-flops behind a bank gate arrive late by the gate's subtree
       when only the gate outputs are balanced, and hold then fails on the
       paths into the queue and on scan hops.
     - major
     - The tree builder balances the flip-flops behind each gate with the
       other registers of the clock.
     - ``scripts/clock_skew.tcl`` over every register sink at SS, TT and
       FF, and hold at FF in both modes
   * - 34
     - Taps made after the build load balanced nets, and a tap aimed at
       the mean of every register misses the memory's own registers at the
       fast corner.
     - major
     - As in release 1.3: only nets driven by tree buffers are tapped, the
       mean is measured again before each tap, in two rounds, and the
       pins are reported at SS and FF.
     - The clock tree stage's report of each memory pin and the memory
       rows of ``scripts/clock_skew.tcl`` at three corners
   * - 35
     - With a gate of its own on each clock pin, a register file's read
       and write clocks can stand apart, and a read of the word being
       written would then depend on their order.
     - major
     - The two gates of a register file share their feed and delay
       buffers and stand side by side. A read of the word being written in
       the same cycle never happens, which the wrapper's assertion checks.
     - The clock tree stage's report (``rclk`` and ``wclk`` of each bank)
       and the wrapper's ``read_during_write`` assertion in ``make
       assertions``
   * - 36
     - Balancing the memory pins as in release 1.3 leaves the hold cells at
       the memory inputs as they were.
     - major
     - Memories whose input paths had 300 ps of setup slack or more get a
       lead of 40 ps over their registers' mean; the FSE tables and the
       input buffer, on tight paths, get none. The rule stands in the
       specification.
     - The census's hold cells ending at memory inputs, and setup at SS at
       the memory pins
   * - 37
     - With the test enable on ``scan_en`` the memories are clocked in
       shift, and without a guard the chains' data writes them.
     - major
     - The test enable stays ``scan_en``, as the clock gate rule of the
       plan has it for every gate. The memories' enables are held low by
       ``scan_en`` inside the wrappers, so a memory is neither read nor
       written in shift. The reviewer's alternative, gates closed in shift,
       was not taken.
     - The scan shift simulation of the final netlist
       (``scripts/scan_shift.sh``), which checks in every shift cycle that
       no memory's enable pins are high, and its planted fault
       (``scan_shift_memory_enabled`` in the sign-off faults check). The
       bench never drives ``scan_en``.
   * - 38
     - The kit's smallest gate drives a memory pin of 25 fF over several
       microns, and the clock slew at the memory breaks the limit.
     - major
     - Memory gates take ``ICGx4``, the drive of release 1.3's memory
       clock buffer. A delay cell never drives more than 6 fF.
     - Slew in the sign-off electrical check, and the worst slew against
       release 1.2's 237.5 ps
   * - 39
     - The workload power counts each memory twice, once in its Liberty
       view and once in the limits' estimate, so broken gates can hide
       inside the target.
     - minor
     - The census reports the Liberty power of each memory clock pin and
       the toggle rate at each pin against its enable share, apart from the
       limits' fixed estimates.
     - The census of release 1.4 (``runs/census_1_4.rst``)
   * - 40
     - The saving rests on the macro views charging every clock edge, and
       the gates' own cost is left out.
     - minor
     - The census subtracts each new gate's cost and says that the
       memories' figures come from their views.
     - The census of release 1.4
   * - 41
     - The IR drop target of 2.20% has no measured step behind it, because
       the trial's hot spot may have moved.
     - minor
     - The gates and delay buffers stand 5 and 10 um out from the
       memory's edge, and the worst instance of the drop is read again.
     - The sign-off IR drop check of the whole run
   * - 42
     - A check that compares a gate's output with its own enable tests the
       cell model and misses wrong wiring, swapped gates and late enables.
     - major
     - The clock gating check compares each memory's clock pin with the
       macro's own enable pin and each bank clock with the load condition
       from the unit's signals, counts every edge, reports missing and
       extra edges apart and requires every gate to be found. A planted
       fault must fail it.
     - ``make assertions`` and its planted faults in the sign-off faults
       check
   * - 43
     - Open points (enable before or after the write guard, the reach of
       the taps, the cell count's basis) are settled differently by RTL,
       flow and checks.
     - minor
     - The gate takes the enable ahead of the guard; the reach is that of
       release 1.3; the cell count is of placed cells without fill, as in
       the census.
     - The specification and the census
   * - 44
     - A frame of the class with the literal length, offset and match
       length tables transmitted at accuracy logs 9, 8 and 9 (700 literals,
       an FSE-compressed tree description of 12 symbols, 120 sequences) ends
       2,747 cycles after its first beat against the target of 1,500. The
       spread of a 512-state table read each word before writing half of
       it, two cycles a state, and the walk made a second pass for the upper
       halves, so each such build took about 2,100 cycles.
     - major
     - Two spread cursors write a whole word of a 512-state table in each
       cycle, less-than-one states are written as they are decoded, and a
       second counter for each symbol lets one walk pass write both halves
       of a word (Frame schedule).
     - ``+test=formats`` (tables at logs 9, 8 and 9, with and without
       less-than-one states) and the latency of ``+test=workload``
   * - 45
     - A slowest frame of the class whose tables at accuracy logs 9, 8 and
       9 also count codes that no sequence uses ends 1,517 cycles after its
       first beat against the target of 1,500. Each builder's walk read and
       wrote every word in two cycles, each repeat flag's zero symbols took
       a cycle apiece, and each symbol of count zero or less than one cost
       the spread a cycle, so the match length build ended near cycle 1,070.
     - major
     - The spread leaves each word's symbols two addresses lower, so the
       walk writes a word in the cycle in which the same address returns the
       symbols of the word two ahead. A repeat flag skips its zero symbols
       in one cycle, and the spread's cursors move straight to the next
       symbol with states of its own. The builds now end by cycle 810 and
       such frames within 1,410 cycles (Frame schedule).
     - The latency of ``+test=workload``, whose suite holds two such frames,
       one with the unused codes at less than one
   * - 46
     - A treeless literals section with no earlier tree whose
       Compressed_Size runs past the block reports 14, and four streams with
       1 to 5 literals ahead of a faulty tree description report 9, against
       the order of the header's fields (Interface, Error precedence). The
       section's end was checked before the treeless case, and the stream
       count only once the tree was built.
     - minor
     - The header parser checks the treeless case and the stream count
       right after the regenerated size, ahead of the section's end, and the
       reference model in the same order.
     - ``+test=errors`` (28 frames of the two cases)
