Interface
=========

The engine has three interfaces besides its clocks, resets and test pins.
Compressed frames enter on a 256-bit AXI4-Stream slave and decompressed data
leaves on a 256-bit AXI4-Stream master, both on ``clk``. Software reaches the
registers through a 32-bit AXI4-Lite slave on ``lite_clk``. This chapter
specifies what is seen at these ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``lite_clk``
     - 1
     - in
     -
     - Register clock, ``clk`` divided by two, rising with every other rising
       edge of ``clk``
   * - ``lite_rst_n``
     - 1
     - in
     - async
     - Register reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - clk
     - Compressed stream handshake
   * - ``s_axis_tdata``
     - 256
     - in
     - clk
     - Byte i of the beat in bits 8i+7 to 8i. The first byte of a frame is
       byte 0 of its first beat
   * - ``s_axis_tkeep``
     - 32
     - in
     - clk
     - All ones, except on the last beat, where it is contiguous from bit 0
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - Last beat of a frame
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1, 1
     - out, in
     - clk
     - Decompressed stream handshake
   * - ``m_axis_tdata``
     - 256
     - out
     - clk
     - 32 bytes of output, same byte order
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - Last beat of a frame (the 64th, or the beat that reports an error)
   * - ``m_axis_tuser``
     - 2
     - out
     - clk
     - Bit 0: the beat completes a 64-byte line (0 on the error beat). Bit 1:
       the frame failed
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - 1, 1, 12
     - in, out, in
     - lite_clk
     - Write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
     - lite_clk
     - Write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - 1, 1, 2
     - out, in, out
     - lite_clk
     - Write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - 1, 1, 12
     - in, out, in
     - lite_clk
     - Read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - 1, 1, 32, 2
     - out, in, out, out
     - lite_clk
     - Read data
   * - ``irq``
     - 1
     - out
     - lite_clk
     - Interrupt, high while any enabled interrupt status bit is set. Driven
       from a flip-flop of ``lite_clk``
   * - ``scan_clk``
     - 1
     - in
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan shift: both domains run on ``scan_clk`` and the reset
       synchronizers are bypassed
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan_clk
     - Scan chains

Registers
---------

Addresses are byte offsets, and bits 1 and 0 of an address are ignored.
Writes honour ``s_axil_wstrb``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5A440101
     - Block identifier 0x5A44 in bits 31 to 16 and version 1.1 in bits 15
       to 0. Releases 1.0 and 1.1 of the block read 0x5A440100 (version 1.0)
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - Bit 0 ``enable``: a new frame is accepted only while it is 1. It is
       sampled before the first beat of each frame is accepted
   * - 0x008
     - COMMAND
     - WO
     - 0
     - Bit 0 ``abort``: the frame in flight ends with error 13. Bit 1
       ``clear``: the four counters return to 0. Reads return 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - Bit 0 ``busy``: a frame is in flight, from its first input beat until
       its last output beat and its last input beat have both been
       transferred
   * - 0x010
     - LAST_ERROR
     - RO
     - 0
     - Bits 3 to 0: error code of the last failed frame
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - Bit 0 ``done``: a frame ended without error. Bit 1 ``error``: a frame
       failed
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 1 and 0 enable the two status bits onto ``irq``
   * - 0x020
     - FRAME_COUNT
     - RW
     - 0
     - Frames ended without error
   * - 0x024
     - ERROR_COUNT
     - RW
     - 0
     - Frames that failed
   * - 0x028
     - BYTES_IN
     - RW
     - 0
     - Compressed bytes accepted, failed frames included
   * - 0x02C
     - BYTES_OUT
     - RW
     - 0
     - Decompressed bytes sent as data of frames that did not fail
   * - 0x030
     - LAST_LATENCY
     - RO
     - 0
     - Cycles of ``clk`` from the first beat of the last frame to its last
       output beat, counted as the difference between the cycle in which the
       first beat is transferred and the cycle in which the last output beat
       is transferred
   * - 0x034
     - HUFFMAN_CYCLES
     - RO
     - 0
     - Cycles from the first beat of the last frame to its Huffman tables
       being full, in the first block (0 if it had no Huffman build)
   * - 0x038
     - STREAM0_CYCLES
     - RO
     - 0
     - Cycles from the first beat to the last literal of stream 0 written
       (first block, 0 if the frame failed before it; not specified for a
       first block without literals). Frames that differ
       only in the symbols of streams 1 to 3 read the same value, under the
       conditions of the Specification, section Stream 0 timing
   * - 0x03C
     - SEQUENCE_CYCLES
     - RO
     - 0
     - Cycles from the first beat to the last sequence retired by the
       sequence decoder (first block, 0 if it had none or the frame failed
       before it)

Any other offset reads 0 and answers SLVERR for reads and writes. A write to
a read-only register is ignored and answers OKAY. Counters wrap from
0xFFFFFFFF to 0. A write to a counter in the same ``lite_clk`` cycle as its
increment wins, and the increment is lost. A COMMAND ``clear`` in the same
cycle as an increment wins in the same way. A write of 1 to an IRQ_STATUS
bit in the same cycle as the event that sets it leaves the bit set, so no
frame end is lost. A read and a write of one register accepted in the same
cycle return the value before the write. A write takes effect at the
``lite_clk`` edge at which both its address and its data have been accepted,
and a read returns the value before the edge at which its address is
accepted.

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - Magic number is not 0xFD2FB528
   * - 2
     - A reserved bit is set (frame header descriptor bit 3, or the reserved
       bits of the sequences section's Symbol_Compression_Modes)
   * - 3
     - Dictionary ID flag is not 0
   * - 4
     - Content checksum flag is set
   * - 5
     - Window size or frame content size is not 2,048, or the frame ends
       having produced other than 2,048 bytes
   * - 6
     - Reserved block type
   * - 7
     - Input ends (``s_axis_tlast``) before the frame does
   * - 8
     - Input continues past the end of the frame, or past 2,048 bytes
   * - 9
     - Malformed Huffman tree description
   * - 10
     - Malformed FSE table description, or repeat mode with no earlier table
   * - 11
     - Offset of 0, or larger than the bytes produced so far in the frame
   * - 12
     - Output past 2,048 bytes
   * - 13
     - Frame aborted by COMMAND
   * - 14
     - Corrupt block: a bitstream is not exactly consumed, sizes are
       inconsistent, or a field is out of range
   * - 15
     - ``s_axis_tkeep`` pattern other than the one stated above

Behaviour
---------

A frame is one packet on the input stream, ended by ``s_axis_tlast``. The
engine decodes one frame at a time. ``s_axis_tready`` rises for the first
beat of a frame only when the previous frame has left the output stream and
CONTROL ``enable`` is 1. Input beats are then taken at up to one every four
cycles (the buffer is written one 64-bit word a cycle, and readers of the
buffer come first). A good frame gives exactly 64 output beats, the 64th with
``m_axis_tlast``. It is presented only after the frame's input has ended with
``s_axis_tlast`` exactly at the end of its last block.

A frame that fails ends its output with one beat that has ``m_axis_tlast``
and ``m_axis_tuser[1]`` set. That beat carries the bytes produced since the
last full beat, with zero above them, or no bytes (all zero) when there are
none. Beats already sent are not withdrawn. They can hold bytes of the
failing block, because the engine copies a block's matches while its
literals are still being decoded and checked. The rest of the frame's input
is accepted and dropped up to ``s_axis_tlast``, after which the next frame
can start. The error code goes to LAST_ERROR, ERROR_COUNT counts the frame
and IRQ_STATUS ``error`` is set. A good frame increments FRAME_COUNT and sets
IRQ_STATUS ``done``. A frame's end shows in the counters, LAST_ERROR,
IRQ_STATUS and ``irq`` at one rising edge of ``lite_clk``, no later than the
fourth after the later of its last output beat and its last input beat is
transferred. STATUS reads ``busy`` 0 from that edge on.

A frame that fails while its 64th beat is held sends that beat as the error
beat, with its 32 bytes.

Back-pressure on either stream only stalls the engine. ``m_axis_tvalid``,
once high, stays high with stable data until the beat is taken.

The rules on readies and valids hold for their levels in every cycle, whether
or not the other side offers a transfer. ``s_axis_tready`` is low from the
cycle after the beat with ``s_axis_tlast`` is transferred until the frame has
left the output stream, and between frames while CONTROL ``enable`` is 0.
``m_axis_tvalid`` is low from the cycle after a frame's last output beat is
transferred until the next frame's first beat is transferred, and a good
frame's 64th beat is held with ``m_axis_tvalid`` low until the frame's input
has ended.

Resets. Each reset pin is asynchronous and passes through a two-stage
synchronizer of its own clock in both directions, so a reset takes effect
and ends only at rising edges of that clock. The engine enters reset at the
second rising edge of ``clk`` after ``rst_n`` falls, or at the third when
the fall comes within the synchronizer's setup window. From that edge until
it leaves reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and they
change only just after rising edges of ``clk``. A beat transferred at an
edge before the engine enters reset is an ordinary transfer of the frame in
flight. Any frame in flight is dropped without an error beat or
``m_axis_tlast``. The engine leaves reset at the second rising edge of
``clk`` after ``rst_n`` rises, and a beat may be accepted in the first cycle
after it. The first beat accepted then starts a new frame. The register
bank keeps its values, and the frame in flight is not counted.

``lite_rst_n`` acts in the same way on the register bank, at edges of
``lite_clk``. From the second rising edge of ``lite_clk`` after
``lite_rst_n`` falls until the second after it rises, every AXI4-Lite ready
and valid is low, and the registers return to their reset values. A frame
in flight is not disturbed: CONTROL ``enable`` returns to 1, and the
counters miss nothing of a frame that ends after the register bank leaves
reset. An access whose response has not been transferred by the edge at
which the register bank enters reset gets no response. An access may start in the first
``lite_clk`` cycle after the register bank leaves reset.

A reset must be held low for at least two rising edges of its own clock, and
that clock must run while the reset is held, because the registers behind the
reset synchronizer are reset synchronously.

AXI4-Lite. A write needs both its address and its data. The two may come in
either order or together, and the response follows one cycle after both have
been accepted. One write and one read are served at a time.
``s_axil_awready`` is low from the cycle after a write address is accepted,
and ``s_axil_wready`` from the cycle after write data is accepted, until the
write response has been transferred. ``s_axil_bvalid`` is high exactly from
the cycle after both are accepted until the response is transferred.
``s_axil_arready`` is low and ``s_axil_rvalid`` high from the cycle after a
read address is accepted until the read data is transferred.

Interrupt. ``irq`` is the output of a flip-flop clocked by ``lite_clk``. At
each rising edge the flip-flop takes the value that IRQ_STATUS and
IRQ_ENABLE give from that edge on, so in every ``lite_clk`` cycle ``irq`` is
high exactly when a status bit and its enable are both set, cycle for cycle
as in release 1.1, where gates formed the same function from the registers,
but for the first cycle of a reset (below).
``irq`` changes only just after rising edges of ``lite_clk``, by the
flip-flop's clock-to-output delay, and it holds its level without a glitch
when one enabled bit clears at the edge at which another sets (an
IRQ_ENABLE write from 01 to 10 with both status bits set, or a write of 1
to ``done`` at the edge at which a failing frame sets ``error``, both
enabled). The chip can therefore synchronize ``irq`` into another clock or
take it as an edge. Its output delay is timed as a clock-to-output path of
``lite_clk``, and no longer through logic from several registers.

``irq`` falls one ``lite_clk`` cycle after the edge at which the register
bank enters reset (the edge at which its readies and valids fall), at the
edge at which the reset clears the status bits, and it stays low after
release until a status bit and its enable are set again. That first cycle
of a reset is the only one in which ``irq`` differs from release 1.1, where
it fell with the readies and valids: the register would need the reset
synchronizer's first stage to fall with them, and that stage feeds nothing
but the second. The flip-flop has no reset of its own, so from power-up
``irq`` is unknown until the register bank first enters reset. In test
mode, where the synchronizer is bypassed, ``irq`` falls at the first
rising edge of ``lite_clk`` after ``lite_rst_n`` falls, not at once with the
pin.

Abort. A write to COMMAND ``abort`` while no frame is in flight has no effect.
An abort during a frame ends that frame with error 13 within 32 ``clk``
cycles of the write response. An
abort that arrives after the frame's last beat has been presented (the beat
with ``m_axis_tlast``) has no effect, because a presented beat cannot
change. When an abort and an error of the frame are found in the same cycle,
either code may be reported.

Error precedence. Each frame reports the first error that the engine finds,
in the order of the bytes: the frame header fields in the order of the
Zstandard frame header, then for each block its header, literals section,
sequences section and execution. The cases below settle what that order
leaves open.

.. list-table::
   :header-rows: 1

   * - Case
     - Code
   * - Frame header descriptor with several faults: reserved bit, then
       dictionary flag, then checksum flag
     - 2, 3, 4
   * - Unused bit (bit 4) of the descriptor set
     - accepted
   * - Block_Size above 2,048 (Block_Maximum_Size), for every block type,
       found at the block header ahead of the block running past the input
       or the output
     - 14
   * - A block whose Block_Size runs past the end of the input, whatever its
       units report
     - 7
   * - An error of the execution (offset, output size) in a block whose
       literal or sequence decoding also fails; the execution error waits
       until the block's decoders have finished
     - 14
   * - A sequences section header fault in a block whose literals section
       is also faulty
     - the literals section's
   * - Input longer than 2,048 bytes, with no earlier error in its first
       2,048 bytes
     - 8
   * - Bytes after the last block, with fewer than 2,048 bytes produced
     - 8
   * - Literals section header with several faults: a regenerated size
       above 2,048, then treeless literals with no earlier tree, then four
       streams with fewer than 6 literals
     - 14, 9, 14
   * - Treeless literals with no earlier tree in the frame
     - 9
   * - Four streams with fewer than 6 literals, a jump table stream size of
       0, a regenerated size above 2,048, bytes left in a block whose
       sequence count is 0, more than 2,048 sequences, a sequences section
       header that runs past the end of the block
     - 14
   * - FSE description past the end of the block, offset code above 31, RLE
       symbol out of range
     - 10
   * - Sequence count 0 written in the two-byte form
     - accepted, with no modes byte
   * - ``s_axis_tkeep`` of 0 on the last beat
     - 15

BYTES_IN counts, for every accepted beat, the bytes whose ``s_axis_tkeep``
bit is set, including the discarded rest of a failed frame and bytes past
2,048, up to 65,535 bytes a frame.
