Specification
=============

``zstd_decoder`` decompresses Zstandard frames in hardware. A frame arrives on
a 256-bit AXI4-Stream, is decoded one block at a time, and leaves as 2,048
bytes on a second 256-bit AXI4-Stream. Software controls the engine and reads
its status and counters through 32-bit AXI4-Lite registers. The block is
implemented flat in ASAP7 with nine SRAM macros and about 48,000 placed
instances, and it runs at 800 MHz at the slow corner on a metal stack that
ends at M7.

The format is that of the Zstandard Compression Format, version 0.4.3. Field
and section names in this manual are that document's. The ports, registers
and error codes are specified in the Interface chapter, and the signals
between units in the Unit interfaces chapter.

Purpose
-------

The engine is one of 32 in a CXL memory expander. The expander keeps cold
pages in reused DDR DIMMs, compressed as independent 2 KiB Zstandard frames by
its own compressor. That compressor never writes dictionaries or checksums.
A block that stays above 80% of its size after compression is stored raw and
never reaches the engine.

At this frame size a decode takes under 2 us, so the miss latency that the
expander sees is set mostly by the wait for a free engine. For that reason the
expander carries twice the number of engines that DRAM bandwidth alone would
need.

Targets
-------

The targets below are the project's requirements. The sizes, budgets and
margins in the rest of this manual are derived from them.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``clk``
     - 800 MHz at SS, 0.63 V, 100 C. Setup uncertainty 30 ps, hold
       uncertainty 8 ps, hold also checked at the fast corner
   * - Register clock ``lite_clk``
     - 400 MHz, divided from ``clk`` and synchronous to it. Setup
       uncertainty 75 ps
   * - Scan clock ``scan_clk``
     - 100 MHz on its own pin
   * - Modes
     - Functional and scan shift, with full scan and clock gating
   * - Port budgets
     - Input stream 560 ps, output stream 500 ps, AXI4-Lite 1.25 ns each way.
       Drivers, loads and the shift-mode budgets are given in the Integration
       chapter
   * - Threshold voltage mix
     - SLVT on at most 32% of cells, LVT unrestricted
   * - Static IR drop
     - Within 3% on each rail, with 4 mW for each 256x128 macro and 2.5 mW
       for every other macro (estimates)
   * - Latency
     - A 2 KiB frame of 700 literals and 120 sequences, with every table
       transmitted, finishes within 1,500 cycles of its first input beat
   * - Size
     - About 48,000 placed instances and nine SRAM macros
   * - Metal stack
     - M1 to M7 for signals and supply, no shapes on M8, M9, V7 or V8

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stream
     - ``input_stream``
     - Accepts beats, checks ``s_axis_tkeep`` and writes the frame into the
       input buffer as 64-bit words
   * - Input buffer port
     - ``input_buffer_port``
     - Shares the input buffer's single port between the writer and ten
       readers. Readers come first, in a fixed order, and each has one read
       outstanding
   * - Header parser
     - ``header_parser``
     - Checks the frame, block, literals section and sequences section
       headers, starts the other units for each block and acts as the frame
       controller. It latches the first error of a frame and aborts it
   * - Huffman table builder
     - ``huffman_table_builder``
     - Builds the weights' FSE table in registers, decodes the weights, sorts
       the symbols by weight eight a cycle and fills both Huffman tables with
       one 128-bit word a cycle
   * - Huffman table ports (2)
     - ``huffman_table_port``
     - Pass the builder's writes to a Huffman table and give its two
       decoders reads on alternate cycles
   * - Literal decoders (4)
     - ``literal_decoder``
     - Each decodes one stream backward at one literal every two cycles, or
       copies raw literals, or writes an RLE byte
   * - Literal buffer port
     - ``literal_buffer_port``
     - Shares the literal buffer between the decoders' writes, which come
       first, and the executor's reads
   * - FSE table builders (3)
     - ``fse_table_builder``
     - Expand a predefined, RLE or transmitted distribution into a decoding
       table, spreading one state a cycle (two in a 512-state table) and
       walking one word a cycle, or keep the table in repeat mode
   * - Sequence decoder
     - ``sequence_decoder``
     - Reads the sequence bitstream backward, retires one sequence every two
       cycles and keeps the three repeat offsets
   * - Sequence queue
     - ``sequence_queue``
     - Holds 16 resolved sequences between the sequence decoder and the
       executor
   * - Executor
     - ``sequence_executor``
     - Copies literals and matches, overlapping matches included,
       ``COPY_BYTES`` bytes a cycle through the history window
   * - Output stream
     - ``output_stream``
     - Packs bytes into 256-bit beats, marks each completed 64-byte line and
       ends the frame
   * - Register bank
     - ``register_bank``
     - AXI4-Lite slave with control, status, counters and the interrupt, on
       ``lite_clk``
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``clock_mux``, ``reset_synchronizer``
     - Every macro, clock gate, clock mux and reset synchronizer is
       instantiated through one of these

Normal operation
~~~~~~~~~~~~~~~~

The input stream writes each beat into the input buffer as four words, one a
cycle, while the header parser reads the headers from the buffer. Once the
literals section header has been checked, the Huffman table builder reads the
tree description (Zstandard Compression Format, section Huffman Tree
Description) and fills both Huffman tables with the same words. When both
tables are full, the header parser reads the jump table and starts the four
literal decoders, one for each stream. Decoders 0 and 1 read table 0 and
decoders 2 and 3 read table 1, on alternate cycles, and all four write their
literals into the literal buffer.

After the sequences section header has been parsed, the three FSE table
builders run in turn, because the three table descriptions follow one another
in the order literal length, offset, match length. Each builder hands the
byte address where its description ended to the next, and the last one starts
the sequence decoder. The sequence decoder then pushes resolved sequences
(repeat offsets already applied) into the queue. Every block ends with one
more queue entry that carries the literals left after the last sequence. A
block with no sequences gets that entry alone, so the executor always
finishes a block.

The executor pops entries, reads literals from the literal buffer and copies
matches from the history window, and passes bytes to the output stream. It
stalls only while the queue is empty, a literal that it needs has not been
written, or the output stream holds it back. In the four-stream case stream 0 holds the first quarter
of the literals, so the executor follows stream 0 at first and is never held
up by literals once that quarter is done.

Raw and RLE blocks are given to the decoders and the executor as raw or RLE
literals with no sequences. Treeless literals keep the previous block's
Huffman tables, and repeat mode keeps the previous FSE table. Both are valid
only within the same frame.

One frame and one block at a time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine decodes frames and blocks one at a time. The first beat of a new
frame is accepted only after the previous frame has left the output stream
and CONTROL ``enable`` is 1, and the header parser starts a block only after
the executor has retired the previous block's last queue entry. Every table
and buffer therefore belongs to exactly one block of one frame while it is
written or read, and no unit can overwrite data that a unit of an earlier
block or frame still needs.

The rule is stricter than overlapping frames, and the price is throughput,
not latency. A frame's latency is counted from its first accepted beat, so it
does not include the wait. What is lost is the chance to load the next frame's
input while the current frame executes, which is at most the input phase of
about 160 cycles a frame. The expander's spare engines absorb that loss.

Memories
--------

Eight memories use the kit's single-port SRAM views. The history window needs
a read and a write in every cycle, so its two banks use the kit's 1R1W
register file, which has separate read and write clocks and a bit write mask.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Ports
     - Written by
     - Read by
   * - ``u_input_buffer``
     - ``fakeram_256x64``
     - 256 x 64
     - 1RW
     - input stream
     - header parser, Huffman builder, literal decoders, FSE builders,
       sequence decoder
   * - ``u_huffman_table0``
     - ``fakeram_256x128``
     - 256 x 128
     - 1RW
     - Huffman builder
     - literal decoders 0 and 1
   * - ``u_huffman_table1``
     - ``fakeram_256x128``
     - 256 x 128
     - 1RW
     - Huffman builder
     - literal decoders 2 and 3
   * - ``u_literal_buffer``
     - ``fakeram_256x64``
     - 256 x 64
     - 1RW
     - literal decoders
     - executor
   * - ``u_fse_table_ll``
     - ``fakeram_256x64``
     - 256 x 64
     - 1RW
     - literal length builder
     - sequence decoder
   * - ``u_fse_table_ml``
     - ``fakeram_256x64``
     - 256 x 64
     - 1RW
     - match length builder
     - sequence decoder
   * - ``u_fse_table_of``
     - ``fakeram7_256x32``
     - 256 x 32
     - 1RW
     - offset builder
     - sequence decoder
   * - ``u_window_bank0``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 1R1W
     - executor
     - executor
   * - ``u_window_bank1``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 1R1W
     - executor
     - executor

Read data is valid in the cycle after the address. A read of a word that is
written in the same cycle returns the old data. The kit ships no usable
simulation model for the register file, so the project writes its own. Every
macro view is characterized at the typical corner only, and sign-off derates
them by 10%.

From release 1.4 each wrapper clocks its memory through a clock gate of its
own (one for each clock of a register file), enabled by the memory's access
enable, so that a memory's clock has an edge only in the cycles in which it
is read or written, and read data then holds until the next access. In scan
shift the gate is open and the wrapper holds the memory's enables low, so
that no memory is read or written (Clocks, resets and modes, section Clock
gates and clock muxes). A memory's timing at its pins is unchanged: its
enable, address and data arrive in the same cycle as before.

Literal buffer regions
~~~~~~~~~~~~~~~~~~~~~~

The literal buffer has no write mask, so a decoder always writes a whole word
and no word may hold literals of two streams. Each stream therefore starts on
a word of its own. With four streams of regenerated size R, each of streams 0
to 2 holds S = (R + 3) / 4 literals, stream 3 holds R - 3S, and stream k starts
at word k x ceil(S / 8). Because S is at most 512, the four regions fit in the
256 words. The executor moves to the next region at the end of each stream.
For example, at R = 700 the streams hold 175 literals each, take 22 words
each, and start at words 0, 22, 44 and 66.

Table words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents of one word
   * - Huffman table
     - Eight 16-bit entries (symbol and code length) for eight consecutive
       11-bit indexes. The table always has 2,048 entries, and a code of
       length n fills 2^(11 - n) of them
   * - Literal length and match length tables
     - Two 32-bit entries (symbol, bit count and next-state baseline), for
       states s and s + 256 at word s
   * - Offset table
     - One 32-bit entry for state s at word s

The bit fields are given in the Unit interfaces chapter. The largest tables
that the format allows, 512 states for literal length and match length
(accuracy log 9) and 256 for offset (accuracy log 8), fill exactly 256 words.

History window
~~~~~~~~~~~~~~

The window holds the last 2 KiB of output, which is the whole frame. Even
64-bit words are in bank 0 and odd words in bank 1, so an aligned pair of
words, one from each bank, is read and written in every cycle. Unaligned
bytes are selected from two registered pairs. Every ``COPY_BYTES`` value from
4 to 16 therefore has the bandwidth it needs.

A byte written to the window can be read back only some cycles later. If the
read address leads the write by D cycles, the bytes of the last
(D + 1) x ``COPY_BYTES`` output positions, and any bytes held in the write
staging register, are not yet readable. The executor keeps that many recent
bytes in registers, and a match whose offset is below that depth takes its
bytes from them and never from the window. With the planned pipeline the
depth is 32 bytes at ``COPY_BYTES`` = 8 and 64 bytes at 16. The window
wrapper asserts that no read addresses a pair whose write is still in flight.

Frame schedule
--------------

Latency is counted from the cycle in which a frame's first beat is transferred
to the cycle in which its last output beat is transferred, with the source
always valid and the sink always ready. The target of 1,500 cycles holds for
every frame of the class (2 KiB output, 700 literals in four streams, 120
sequences, an FSE-compressed Huffman tree description and transmitted literal
length, offset and match length tables).

The slowest frame of the class has 255 Huffman weights, the most that a tree
description can carry, and puts all of stream 0's literals into its first
sequence. Its critical path runs through the Huffman build, stream 0 and the
remaining sequences. The cycles in the table are those of the slowest frames
in the testbench's workload run.

.. list-table::
   :header-rows: 1

   * - Step on the critical path
     - Cycles from the first beat
     - Derivation
   * - Headers read
     - 0 to 34
     - The frame header (7 bytes for a single segment with a 2-byte content
       size), the block header (3) and the literals section header (3) are in
       the first beat, and the header parser reads them from the input buffer
       in turn. The tree description starts at byte 13
   * - Weights' FSE table built
     - 34 to 108
     - 64 states (accuracy log 6 at most), spread and ranked at two a cycle.
       Meanwhile the rest of the tree description, at most 128 bytes,
       arrives
   * - Weights decoded
     - 108 to 364
     - One weight a cycle, 255 at most
   * - Symbols sorted by weight
     - 364 to 382
     - 256 symbols at eight a cycle, then the weight bounds
   * - Huffman tables filled
     - 382 to 640
     - 256 words of 128 bits, one a cycle, to both tables at once
   * - Stream 0 decoded
     - 640 to 1,010
     - S = 175 literals at about one every two cycles. Streams 1 to 3
       finish at the same time
   * - Remaining 119 sequences executed
     - 1,010 to 1,405
     - They carry 525 literals and 1,348 match bytes, or about 4 literals
       and 11 match bytes each. At 8 bytes a cycle that is one cycle of
       literals and two of match, and with the waits for window reads 3.2 to
       3.3 cycles a sequence
   * - Last output beat
     - 1,393 to 1,409
     - Packing and the output register

The slowest frame thus ends about 1,410 cycles after its first beat and keeps
about 6% of the budget in reserve. The sequence tables are built off this
path and are ready well before stream 0 ends.

The input buffer is written at 8 bytes a cycle, and its readers come ahead of
the writer. The sequences section header sits after the literals, near byte
650, so the FSE builds begin near cycle 95. Each builder starts when the one
before it has decoded its description, so the three builds overlap and the
match length build ends last.

A build decodes its description at one symbol a cycle, with one cycle for
each repeat flag of a run of zero counts, spreads the symbols over the
states in the format's order and then walks the states in order, replacing
each symbol with its table entry. The memory has a single port, and a read
of the word that is written in the same cycle returns the old word. The
spread leaves the symbols of table word w at address w - 2, so the walk
writes word w in the same cycle as it reads the symbols of word w + 2, one
word a cycle after two reads to start.

A table of up to 256 states holds one state a word, and its spread writes
one state a cycle. A 512-state table holds states s and s + 256 in one word,
and steps k and k + 256 of the spread order fall on such a pair, because the
step is odd. Two cursors, one for each half of the spread order, therefore
write a whole word a cycle without reading it. The second cursor's first
symbol is found before the spread, one symbol with states of its own a
cycle, from the number of less-than-one positions among the first 256 steps,
which is counted as the description is decoded. Less-than-one states are
written as they are decoded, and a step of a 512-state table that meets one
reads the word before writing it. The walk of a 512-state table keeps a
second counter for each symbol, loaded with the symbol's count plus its
states in the lower half, so that one pass writes both halves of each word.
Each cursor holds the next symbol that has states of its own, so a symbol of
count zero or less than one costs the spread no cycle, and a symbol change
costs a cycle only where both cursors change symbol at once.

.. list-table::
   :header-rows: 1

   * - Table
     - Spread cycles
     - Walk cycles
     - Build from its start (workload run)
   * - N states, N up to 256
     - N + 2, plus one for each less-than-one state
     - N + 2
     - 278 to 280 at N = 128, 534 to 561 at N = 256
   * - 512 states
     - 258, plus one for each symbol before the second cursor's first and
       one for each less-than-one state
     - 258
     - 549 to 604

A description takes one cycle a symbol, at most 36, 32 and 53, one for each
repeat flag and a few for input words, and the cursors take one cycle to
start. With the largest accuracy logs that the format allows (9 for literal
length and match length, 8 for offset) the builds of the workload run begin
near cycles 95 to 120, 125 to 165 and 140 to 210 and end by cycle 810, and
the first sequence reaches the executor by cycle 825. The latest match
length build of the class follows from the same counts. Literals coded at
11 bits put the sequences section header near byte 1,110 and cycle 150, the
three descriptions with a zero count before every second symbol take about
220 cycles, and the seek and the spread's extra cycles together come to at
most one for each of the 53 symbols, so that build ends near cycle 940,
still ahead of stream 0. The sequence decoder retires a sequence every two
cycles, faster than the executor uses them, so it runs ahead until the queue
is full and never limits the frame.

The reference frame of the class has about 128 weights and its literals
spread evenly over the sequences. Its Huffman tables are full near cycle 513,
and stream 0 ends near cycle 885. The executor follows stream 0 through the
first 30 or so sequences and completes the rest at about three cycles each,
so the reference frame ends 1,199 to 1,222 cycles after its first beat.

The testbench's workload run sends reference frames and slowest frames of
the class back to back and prints ``FIGURE frame_cycles N``, the longest
latency seen, which sign-off reads as ``bench_frame_cycles``. It also prints
the cycles at which the Huffman tables are full, stream 0's last literal is
written and the last sequence retires, for comparison with the table above.
The same three figures are readable in the HUFFMAN_CYCLES, STREAM0_CYCLES and
SEQUENCE_CYCLES registers.

Stream 0 timing
~~~~~~~~~~~~~~~

The header parser starts the four literal decoders in the same cycle. They
meet at three shared resources, and wherever two of them ask for the same
resource in the same cycle, the lower index goes first.

.. list-table::
   :header-rows: 1

   * - Resource
     - Users
     - Rule
   * - Input buffer port
     - Decoders 0 to 3, the sequence decoder, the literal length, offset
       and match length table builders, the Huffman table builder, the
       header parser, and last the input stream's writes
     - One access a cycle, to the first user in this order whose word has
       been written. A request for a word that has not been written waits
       and holds back no other user
   * - Huffman tables
     - Decoders 0 and 1 read table 0, and decoders 2 and 3 read table 1.
       The Huffman table builder writes both
     - No arbitration. Decoders 0 and 2 may read in the first cycle after
       core reset ends and in every second cycle after it, and decoders 1
       and 3 in the cycles between. The builder writes only while all four
       decoders are idle
   * - Literal buffer port
     - Decoders 0 to 3, then the executor's reads
     - One access a cycle, the lowest decoder index first. A decoder that is
       not granted holds its word, and the executor reads only in a cycle
       with no decoder write

Decoder 0 comes first at each of them, so once it has started no other unit
holds it back. The decoders start only after the header parser has read the
sequences section header, which follows the literals section, and every byte
of stream 0 is in the input buffer by then. The cycles from the start of the
decoders to the last word of stream 0 written therefore depend only on the
bytes of stream 0, their place in the 64-bit input words, the regenerated
size and the parity of the start cycle.

STREAM0_CYCLES adds the cycles from the first beat to the start of the
decoders. These depend on the bytes before stream 0, on the literals
section's compressed size, which places the sequences section header, on the
sequences section and on the cycles in which the source presents its beats.
The sequences section counts because the FSE table builders and the sequence
decoder read the input buffer ahead of the Huffman table builder and the
header parser.

Two frames whose first blocks differ only in the symbols of streams 1 to 3,
with the same stream sizes, therefore read the same STREAM0_CYCLES when the
source presents their beats in the same cycles counted from each first beat,
and both first beats come an even number of cycles after the end of core
reset, or both an odd number. Frames of opposite parity can read values that
differ, because decoder 0 then meets its table slot one cycle earlier or
later.

The rule does not cover decoders 1 to 3. Each of them can wait at the input
buffer port and at the literal buffer port for every decoder of a lower
index, so the cycles in which streams 1 to 3 are written depend on each
other's contents. The executor's literal reads wait for every decoder write,
and back-pressure on the output stream stalls only the executor and never
reaches the decoders. STREAM0_CYCLES records the first block alone. Raw and
RLE literals and single-stream Huffman literals use decoder 0 alone.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - every unit except the register bank
   * - ``lite_clk``
     - 2.5 ns
     - register bank and the AXI4-Lite port
   * - ``scan_clk``
     - 10 ns
     - every scanned flip-flop in scan shift

Clock crossing
~~~~~~~~~~~~~~

``lite_clk`` is divided from ``clk`` outside the block, and its rising edges
arrive at the block with every other rising edge of ``clk``. Either of the two
phases can occur. The two clocks are timed together as synchronous clocks,
with no clock groups and no synchronizers between them. Every crossing path is
timed as an ordinary path within one ``clk`` period, with the chip's pin skew
allowance (Integration, section Clocks) as inter-clock uncertainty, and the
two-cycle rule below makes the sampling independent of the phase.

Because either ``clk`` edge can be the one that coincides with a ``lite_clk``
edge, the crossing follows these rules:

- A core signal that the register bank must see is held for at least two
  ``clk`` cycles. The frame end event is high for exactly two cycles, so
  exactly one ``lite_clk`` edge samples it, and the values that go with it
  stay stable until the next event.
- Control that the core follows, such as CONTROL ``enable``, is a level that
  the core samples when a frame starts.
- A command that the core must act on once is a pulse one ``lite_clk`` cycle
  long, which is exactly two ``clk`` cycles for either phase. The core acts
  in the first cycle in which it is high.

A reset of either domain can therefore clear a command but never create one.

Resets
~~~~~~

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``lite_rst_n`` for ``lite_clk``. Each enters through a reset synchronizer
(``u_reset_sync_core``, ``u_reset_sync_lite``) of two flip-flops with no
asynchronous clear, so the domain enters reset on the second rising edge of
its clock after the pin falls and leaves it on the second after the pin
rises. Registers behind it use a synchronous reset, because the kit's scan
flip-flops have no reset pin.

Every ready and valid at the ports (``s_axis_tready``, ``m_axis_tvalid`` and
the AXI4-Lite readies and valids) is gated by its domain's synchronizer
output. The gate and the registers behind the port see the same registered
reset, so no port can complete a transfer while the logic behind it is in
reset, and a neighbour sees the handshakes change only at clock edges.
``irq`` is the output of a flip-flop of ``lite_clk`` that takes the next
state of ``|(irq_status & irq_enable)`` and the present ``port_enable``. The
next ``port_enable`` would be the synchronizer's first stage, which must feed
nothing but the second, so ``irq`` falls one cycle after the edge at which
the register domain enters reset, together with the status bits that the
reset clears. It holds its level without a glitch when one enabled bit
clears as another sets. The raw pin reaches only the first synchronizer
stage, the first stage feeds only the second, and every path from the
synchronizer output, to the port gating, the synchronous resets, the clock
gate enables and the interrupt flip-flop, is timed as an ordinary path of
its clock. Synchronizing the assertion costs up to three cycles of
latency before the domain is in reset, which nothing relies on.

A reset of the core domain alone drops any frame in flight and returns every
unit to idle. The register bank keeps its values and does not count the
dropped frame. A reset of the register domain alone returns the registers to
their reset values and does not disturb a frame in flight, because the core
samples CONTROL only when a frame starts and acts only on command pulses. The
outcome seen at the ports and registers is specified in the Interface
chapter, section Behaviour.

Clock gates and clock muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit that can idle has a clock gate (``u_clock_gate_<unit>``), built from
the kit's ``ICGx*`` cells inside ``clock_gate``. The gate latches its enable
while the clock is low, so the gated clock has a rising edge at a ``clk`` edge
exactly when the enable was high in the cycle before that edge. The functional
enable of every gate is ORed with its domain's reset, so that every gated
register is clocked while the reset is held and takes its reset value. The
test enable is driven by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Unit
     - Functional enable
   * - ``u_clock_gate_huffman``
     - Huffman table builder
     - Busy, started, frame abort, core reset
   * - ``g_decoder[k].u_clock_gate_decoder``
     - Literal decoder k
     - Busy, started, frame abort, core reset
   * - ``g_fse_gate[t].u_clock_gate_fse``
     - FSE table builder t (literal length, offset, match length)
     - Busy, started, frame start, frame abort, core reset
   * - ``u_clock_gate_sequence``
     - Sequence decoder
     - Busy, started (by the match length builder's done), frame start,
       frame abort, core reset

A unit is busy from its start until it has finished its part of the block.
It stays busy while it waits for input, a read grant or room in the next
unit. Frame start is the cycle in which a frame's first beat is transferred,
and frame abort is the cycle after the header parser has found an error or
an abort command, in which every unit drops the frame. In functional mode
(``scan_en`` low) the gated clocks therefore follow these rules:

- While the core domain is in reset, every gated clock runs in every cycle.
- While no frame is in flight, every gated clock is stopped. This holds from
  the ``clk`` edge at which a frame's last output beat (the 64th, or the error
  beat) is transferred, or from the edge after the one at which the core
  domain leaves reset, up to the edge at which the next frame's first beat is
  transferred. It covers a pause of the source between frames and the input
  of a failed frame that is dropped after its error beat.
- The clocks of the FSE table builders and the sequence decoder have an edge
  at the edge that takes a frame's first beat, at which these units clear
  their state of the frame.
- In a block, each unit's clock runs in one unbroken span, from the edge
  after its start to the edge at which it finishes. The Huffman table
  builder's span ends at the edge at which both tables are full, and literal
  decoder 0's at the edge at which its last literal is written. Outside its
  span, the frame start and a frame abort, a unit's clock has no edge, so
  during a pause of the source only the units that wait for the missing input
  are clocked.
- The literal decoders start after the Huffman tables are full, the literal
  length builder after the sequences section header has arrived, and the
  offset builder, the match length builder and the sequence decoder no
  earlier than the unit before them in that order.

From release 1.4 each memory and three register banks have gates of their
own, also instances of ``clock_gate`` with ``scan_en`` as test enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Functional enable
   * - ``u_<memory>.u_clock_gate``
     - the clock pin of each single-port memory
     - the memory's enable
   * - ``u_window_bank<n>.u_clock_gate_read``, ``u_clock_gate_write``
     - the read and the write clock of each register file
     - the read enable, the write enable
   * - ``u_sequence_queue.g_entry[k].u_clock_gate_entry``
     - queue entry k (52 flip-flops, 16 entries)
     - a push into entry k, core reset
   * - ``u_sequence_executor.g_literal_slot[i].u_clock_gate_literal_slot``
     - literal slot i (64 flip-flops, 4 slots)
     - a literal word written into slot i, core reset
   * - ``u_sequence_executor.g_pair_slot[i].u_clock_gate_pair_slot``
     - window pair slot i (128 flip-flops, 3 slots)
     - a window read returning into slot i, core reset

A memory's clock therefore has a rising edge at a ``clk`` edge exactly when
the memory's enable (for a register file, the enable of that port) was high
in the cycle before, which is when the memory samples it. The memories'
enables come from their port logic in the same cycle as the address, as in
release 1.3, and no enable is taken a cycle early. A memory's gate has no
reset term, because a memory holds no state that reset defines, and its
enable is low while the core domain is in reset. A register bank behind a
gate has no hold multiplexer: it loads at every edge of its gated clock, so
its clock has an edge exactly in the cycles in which it loads, and while the
core domain is in reset, when it loads values that nothing reads. Reset here
is the asserted synchronous reset of the core domain, the output of its
synchronizer, which reaches the gates as an ordinary timed path.

With ``scan_en`` high every gate is open, so in scan shift every gated clock
follows ``scan_clk``. A memory is then clocked by ``scan_clk``, and its
enables are held low by ``scan_en`` inside its wrapper, so that the chains'
data reaches no memory and a memory is neither read nor written in shift.
Its contents and read data hold through a shift.

A clock mux in each domain (``u_clock_mux_core``, ``u_clock_mux_lite``)
selects ``scan_clk`` when ``test_mode`` is 1.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``lite_clk``
     - through the synchronizers
   * - ``shift``
     - 1
     - timed against ``scan_clk``
     - ``scan_clk`` in both domains
     - synchronizers bypassed, the pins drive the resets directly

Every flip-flop outside the two reset synchronizers is on one of eight scan
chains.

Clock trees
~~~~~~~~~~~

The flow places the two clock muxes side by side on the lowest row, midway
between the ``clk`` pin and the ``scan_clk`` pin on the south edge (at
x = 191 um), before the trees are built. The tree builder then moves each
mux, as a placed cell that drives its clock's net, to the middle of its
sinks, and the layout holds it there: in release 1.6 the ``clk`` mux stands
at (140.7, 63.7) um and the ``lite_clk`` mux at (46.6, 9.2) um (in release
1.5 at (134.6, 69.4) and (46.8, 10.0)). The path from each clock pin to its
mux, which no register shares, is timed in both modes with the port budgets
counted from the registers' mean arrival. A trial layout that held both
muxes at the edge through the tree build took about 1,100 more hold cells
(2,387 against 1,283 in the layout it started from), and was not taken
(record Release 1.4 layout runs). The port buffer and any inverter on the
``scan_clk`` wire take
strong sizes and keep them through later repair, because functional mode
leaves that wire untimed and repair would size them down.

From release 1.4 each mux's select inverter (``u_select_inverter``, the
only load of its output, the mux's ``A2`` pin) is placed on the row above
its mux once the tree is built, and held there. The placer had left both
near the pins, some 80 um from the moved muxes, where the ``INVx1`` gave
the block's worst slew in release 1.3 and in the first layout of release
1.4. The select is constant in each mode, so this changes no timed path.

Each tree is built from its mux with a skew bound of 40 ps and a slew aim of
50 ps at the slow corner. Buffers at the ``lite_clk`` root bring the mean
arrival at its registers to within 8 ps of that of ``clk`` on the layout's
estimates, after the memories are tapped. The tree builder builds a tree below every
gate of a unit or a register bank and balances the flip-flops behind it with
the other registers of the clock.

The memories' clock gates are left out of the build, because the tree
builder would put the memories on a tree of their own. Each gate drives its
memory's clock pin alone, takes the kit's ``ICGx4`` for the pin's 25 fF, and
stands 5 um out from the memory's edge beside the pin, the two gates of a
register file side by side. After the build, each memory's gates are fed
from the tree net, within 80 um, whose arrival brings the memory's clock
pins closest to their aim at the slow corner. The reach doubles, up to
320 um, while no net within it arrives late enough. The aim is the mean
arrival of the clock's registers, less the memory's lead below, within
10 ps, and the limit 20 ps. Where even the latest net within reach leaves
the pins early, up to three delay buffers go ahead of the gates, 10 um and
more out from the memory's edge. The two gates of a register file share
their feed and their delay buffers, so its read and write clock pins arrive
together. The mean moves a little with each tap, so the memories are
balanced twice. The memories' Liberty gives no insertion delay of their own,
so none is counted. The gates, and the delay buffers that switch in every
cycle, stand away from the memory's edge because release 1.3's memory clock
buffer and delay buffer one site from a memory's edge made its worst static
drop.

.. list-table::
   :header-rows: 1

   * - Memories
     - Lead
     - Reason
   * - ``u_huffman_table0``, ``u_huffman_table1``, ``u_literal_buffer``,
       ``u_window_bank0``, ``u_window_bank1``
     - 40 ps
     - Their input paths kept 323 ps of setup slack or more at the slow
       corner in release 1.3, and their inputs need 66 ps of hold at the
       fast corner (50 ps in the memories' Liberty, 8 ps of uncertainty and
       the 8 ps hold margin), which a flip-flop's clock-to-output and wire
       cover only in part
   * - ``u_input_buffer``, ``u_fse_table_ll``, ``u_fse_table_ml``,
       ``u_fse_table_of``
     - none
     - Their input paths kept 87 to 141 ps of setup slack at the slow
       corner in release 1.3, and the FSE tables lie on the fixed loops

The port budgets count from the register nearest the mean arrival of the
clock's registers, so a register that captures an input port and is clocked
later than that mean needs delay at its D pin at the fast corner. From
release 1.4 each leaf buffer of the input stream's port registers
(``beat_data``, 256 flip-flops, and ``beat_keep``, 32) is fed, after the
memories are tapped, from the tree net within 80 um that brings its
flip-flops closest to the mean at the slow corner, and no more than 5 ps
after it; only nets that feed buffers alone are taken.

Hold is repaired to a margin of 8 ps over the 8 ps hold uncertainty of the
constraints, with the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
no other step may use. A delay cell drives at most 6 fF, so a larger load
(two memory inputs of 5 fF each, say) moves behind a buffer after each
repair. On release 1.2 the flow's extracted hold slack
exceeded the sign-off timing's by at most 7.1 ps at the fast corner on the
endpoints within 30 ps of the limit, and the margin is that figure rounded up.

From release 1.4 the ECO stage, on the routed layout, repairs every pin whose
slew is over 70% of the Liberty limit of 320 ps (224 ps), with the case
analysis of ``test_mode`` and ``scan_en`` lifted, so that nets that the
constraints hold constant are repaired too: sign-off reads slews without
it, and its extraction had read slews up to 6.3% above the flow's. The aim
is release 1.2's worst slew, 237.5 ps, less that 6.3%.

Scan chains
~~~~~~~~~~~

The eight chains differ in length by at most one stage. Chain 0 holds every
``lite_clk`` flip-flop and then ``clk`` flip-flops, and chains 1 to 7 hold
``clk`` flip-flops only, so the chains cross between the trees exactly once.
At that crossing a lockup latch (``scan_lockup``, the kit's ``DLLx1``,
transparent while its clock is low) is clocked from the leaf of the last
``lite_clk`` stage. It holds that stage's bit for half a ``scan_clk`` period,
so the first ``clk`` stage cannot take the new bit in the same edge, however
the two trees are skewed. The latch is not a stage: a shift of 1,742 pulses
loads and unloads every chain.

After global placement the flip-flops of each clock are put in serpentine
order over bands 5 um tall and cut into the chains. After the trees are
built, each chain keeps its flip-flops and is ordered again by clock leaf:
the leaves in the depth-first order of the tree, so that leaves with one
parent follow each other, and the flip-flops of a leaf by nearest neighbour.
A shift path therefore joins flip-flops of one leaf or of neighbouring
leaves. Every stage shifts through the flip-flop's inverted output.

Timing of the fixed loops
-------------------------

Two loops are fixed by the architecture. The sequence decoder retires a
sequence every two cycles. Its first cycle reads the three FSE tables at the
current states, and its second extracts each state's bits from the bitstream,
adds the baseline and selects the next state, which is the next read address.
Each literal decoder takes a literal every two cycles. Its first cycle reads
the Huffman table at the next 11 bits, and its second advances the bit
position and forms the next index.

In both loops the second cycle starts at the SRAM's outputs and ends at its
address inputs. At the slow corner the 1,250 ps period loses 30 ps to setup
uncertainty and 50 ps to the SRAM's setup, which leaves 1,170 ps. The SRAM's
clock to output time of 218 ps is derated by 10% to 240 ps, because its views
are typical only, so 930 ps remain. On-chip variation adds 5% to the delay of
the logic's cells and wires, which leaves 886 ps. About 850 ps of logic is
planned, and the rest covers the derated clock branches to the macro and to
the flip-flops. The SRAM figures come from the typical-only views, so this
budget is an estimate.

The third critical path is the executor's read-rotate-write path for short
offsets. Offsets below the in-flight depth take their bytes from the recent
bytes register and never from the window, which keeps the macro read out of
the path. Long paths found in trial synthesis are fixed in the RTL rather than
left to the flow.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle twice as wide as it is tall, sized so that cells,
taps and macros fill 53% of the core. The macro areas are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 2
     - 2,809
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 4
     - 2,809
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - 351
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 562
   * - Total
     -
     - 9
     - 6,531

The cells are estimated at 48,000 instances of 0.13 um\ :sup:`2` on average,
or 6,240 um\ :sup:`2`. Together with the macros that is 12,771 um\ :sup:`2`,
and 53% utilization needs 24,100 um\ :sup:`2`. A 2:1 rectangle of that area is
219.5 by 109.8 um, so the first runs use 220 by 110 um. With the core margin
of 2.16 um that the floorplan keeps on every side, the core is 215.7 by
105.7 um, and the same estimate fills 56% of it. The average cell area is an
assumption. The outline is frozen at RTL freeze from the synthesized cell area
by the same rule, with the core margin included.

The first synthesis gave 73,178 cells, 1.7 times the estimate, and the first
placement on 220 by 110 um filled the core to 79%. Cells, taps and macros
then took about 18,100 um\ :sup:`2`, so 53% needs a core of 34,150
um\ :sup:`2`. With the 2.16 um margin and a die twice as wide as tall,
(2H - 4.32)(H - 4.32) = 34,150 gives H = 133.9 um. The outline is therefore
268 by 134 um (35,912 um\ :sup:`2` of die), and the placed design fills 53.1%
of its core. This is the outline at RTL freeze.

Keep-out
~~~~~~~~

The chip's process and thermal monitor takes a 20 um square, centred on the
horizontal midline with its centre a third of the die width from the west
edge. At 268 by 134 um it spans x = 79.3 to 99.3 um and y = 57 to 77 um. The
keep-out carries a hard placement blockage, routing blockages on M1 to M4,
and no power rails or straps below M5.

The block obstructs M1 to M7 everywhere else, and the stack has nothing above
M7, so the chip reaches the monitor through a corridor on M5 that the block
leaves open: 2.4 um wide, centred on the keep-out (x = 88.133 to 90.533 um),
from the keep-out's south edge to the die's north edge (y = 57 to 134 um),
which carries no pins. A routing blockage on M5 keeps the block's signals
out of it, and the core grid's M5 straps are offset so that the corridor lies
midway between two strap pairs. The corridor holds 49 M5 tracks. The chip
runs the monitor's signals and its supply down the corridor on M5 from its
own grid north of the block, and drops to M4 inside the keep-out, where M1
to M4 are the chip's; the monitor draws nothing from the block's straps, so
the block's drop is not changed by it. The corridor was added after the
outline froze and has its own row in the Design review.

Macro placement
~~~~~~~~~~~~~~~

Data flows from west to east, and the macros are placed along that flow. Every
macro is found by a query on its master name. All macros have their signal
pins on M4 on one face, which is the west face in the unrotated view, so a
macro whose pins face east is mirrored about its vertical axis (``MY``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Pins face
   * - Input buffer
     - Against the south edge, directly below the keep-out
     - West, toward the input stage and the Huffman builder
   * - Huffman tables 0 and 1
     - Back to back against the north edge, west of the keep-out
     - West (table 0) and east (table 1), toward their decoders
   * - Literal buffer
     - Against the north edge, east of the keep-out
     - Toward the executor
   * - FSE tables (LL, ML, OF)
     - Against the south edge, east of the input buffer, around the sequence
       decoder
     - Toward the sequence decoder
   * - Window banks 0 and 1
     - Against the south edge in the east third, short of the east pins,
       facing each other across one channel
     - East (bank 0) and west (bank 1), toward the executor, which sits
       between them and the literal buffer

The input buffer is 42 um tall and the keep-out's lower edge is at half the
die height less 10 um, so the buffer clears the keep-out for any die height
of 104 um or more. The Huffman tables are 84 um tall and reach below the
keep-out's lower edge, so they sit west of it, and at the first outline they
leave a channel of about 5 um to its west edge. The window banks draw the most
current for their area and sit against the south edge, close to the feed
points. Macro channels are wide enough for about five hold buffers on every
macro input pin.

Pins
~~~~

Compressed data enters on the west edge and decompressed data leaves on the
east edge. The AXI4-Lite port, ``irq``, the scan pins, and the clocks and
resets near the middle, are on the south edge. The pin table is given in the
Integration chapter. The input stream's register stage sits at the west pins
and only 64-bit words travel further, so the 256-bit input bus stays west of
the keep-out. The output packing stage sits at the east pins for the same
reason.

Power grid
----------

The grid has rails on M1, vertical straps on M5 and M7, and horizontal straps
on M6. Macro grids connect the M5 straps to the macros' M4 supply pins. Supply
enters at feed points at both ends of every M7 strap on the north and south
edges, where the chip's M7 straps meet the block, and these points are the
power sources in sign-off's IR drop analysis. Over the keep-out the M1 rails
are cut, and only the straps on M5 to M7 cross it. The M5 straps start 3.31
um from the core's west edge, which puts the monitor corridor (Keep-out)
midway between two pairs, about 1.3 um clear of each.

The block is estimated to draw about 65 mA on each rail at the typical corner
(0.7 V). The macros account for 25.5 mW of that (4 mW for each 256x128 and
2.5 mW for each of the seven others, about 36 mA), and the remaining 29 mA is
the estimate for the cells and the clock tree. The limit of 3% is 21 mV.

The drop at the middle of a strap fed at both ends, with current I drawn
evenly along its length L, is I x R x L / (8 W), where R is the sheet
resistance and W the width. M7 has 0.4 ohm a square. Applied to the whole
rail over the die height of 110 um, the total M7 width of one rail must be at
least 0.065 x 0.4 x 110 / (8 x 0.021) = 17 um, which is 7.7% of the die width.
The columns over the Huffman tables and the window banks draw up to about 1.6
times the average current, and M6, M5, the vias and the M1 rails add their own
drop in series. The first runs therefore use about twice the average share,
with straps of 1.5 um for each rail at a 10 um pitch (15% of M7 for each
rail), and the width is then set from the drop map of the placed design. The
kit allows no M7 wire wider than 0.64 um, so each strap is drawn as three
parallel wires. The
current figures rest on the estimated macro powers and are estimates.

Technology and metal stack
--------------------------

The product drops M8 and M9 to cut mask cost. The project's technology script
derives the reduced stack from the installed kit by removing M8, M9, V7 and V8
from routing, extraction and the power grid, and changes nothing else, so the
kit's rule decks still apply. It writes a technology LEF, the RC settings and
a GDS layer map without those layers, and every later step of the flow reads
them. Signals and the grid share M1 to M7.

Sizing parameter
----------------

``COPY_BYTES`` (in ``zstd_pkg``) is the number of bytes that the executor
copies a cycle. It starts at 8 and may be set from 4 to 16 after the first
synthesis, to come nearest the size target, because it moves the size more
than any other choice. It changes only the executor and the output
packing. A value below 8 is accepted only if the workload run still meets the
latency target.

The design is above 48,000 placed instances at every value, so the smallest
value that meets the latency target was wanted. At 4 the workload run
measured 1,665 cycles, which misses 1,500, so ``COPY_BYTES`` is 8 (1,409
cycles).

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (estimate)
   * - Input stream, buffer port and header parser
     - 4,500
   * - Huffman table builder
     - 5,500
   * - Literal decoders
     - 7,000
   * - FSE table builders
     - 8,000
   * - Sequence decoder and queue
     - 6,000
   * - Executor and output stream (``COPY_BYTES`` = 8)
     - 8,500
   * - Register bank and wrappers
     - 2,000
   * - Clock tree, repair and hold buffers
     - 6,500
   * - Total placed instances
     - 48,000

The buffer line allows for about 900 driven macro input pins, each needing
about 50 ps of hold (a figure from the typical-only views), at about five hold
buffers each, plus the clock tree. Every figure in the table is an estimate
until the first synthesis, after which ``COPY_BYTES`` is set to come nearest
48,000 placed instances.

The first synthesis counted 73,178 cells (each unit synthesized alone: input
side 6,143, Huffman table builder 19,770, literal decoders 14,524, FSE
builders 13,878, sequence decoder and queue 7,932, executor and output
stream 10,190, register bank 1,503, ports 764). The Huffman table builder
keeps its 256 symbols sorted by weight as the weights are decoded, which
removes the sort step from the schedule and costs about 9,000 cells. A fill
in passes over the weights would save about 5,500 cells but add 100 to 130
cycles to the slowest frame, which has 57 cycles in reserve. The design is
therefore larger than planned, and the outline follows the cell count.

The planned size is therefore corrected to the measured one: about 74,000
synthesized cells (73,607 for the RTL as frozen) and about 81,000 placed
cells, fill and taps aside (81,214 in the whole sign-off run of commit
8b7699f, with the monitor corridor), against the first estimate of 48,000
placed instances.
The Huffman table builder's 19,770 cells are 27% of the first synthesis, for
the sorted symbol list above, and it is the largest part of the overrun
(14,270 cells over its estimate of 5,500). The cell ceiling of the sign-off
limits, 96,000 cells, stays as it is. From release 1.1 the layout also holds
756 spare cells for metal-only changes (Integration, section Spare cells),
which the placed count of its whole run includes. Release 1.3 places 80,988 cells,
fill, taps and macros aside and the spare cells included, 2,831 fewer than
release 1.2, most of them hold cells (record Whole sign-off run of release
1.3). Release 1.4 places 78,187, 2,801 fewer than release 1.3: 71,062
synthesized cells against 73,655 (the gated banks have no hold
multiplexers), 55,095 logic cells from synthesis in the layout against
58,921, and 1,216 hold cells against 1,895 (record Whole sign-off run of
release 1.4). Release 1.5 places 82,503, 4,316 more than release 1.4:
75,347 synthesized cells against 71,062, most of the difference in the
second counter arrays of the literal length and match length table
builders (Frame schedule), and 1,191 hold cells (record Whole sign-off run
of release 1.5). Release 1.6 places 84,787, 2,284 more than release 1.5:
77,449 synthesized cells against 75,347, most of the difference in the
table builders' search for the next symbol with states and the count
valid bits, and 1,248 hold cells (record Whole sign-off run of release
1.6).
