Unit interfaces
===============

This chapter fixes the signals between the units of ``zstd_decoder``. Every
unit runs on ``clk`` (or a gated copy of it) and has a synchronous active-low
reset ``rst_n``, driven by the clock domain's reset synchronizer. Shared
constants (error codes, type codes, ``COPY_BYTES``) are in ``zstd_pkg``.

The Huffman table builder, the literal decoders, the FSE table builders and
the sequence decoder run on gated clocks. Each gate is enabled by the unit's
``busy``, its start pulse, ``frame_start``, ``frame_abort`` and the reset. A
unit changes no state while ``busy`` is low, and ``busy`` stays high while
any read of the input buffer that the unit asked for is still pending or in
flight. Otherwise a grant that comes after the unit has finished is never
taken, the port keeps granting it ahead of the writer, and the engine hangs
while the source pauses.

Byte addresses into the input buffer are 12 bits and count from the first
byte of the frame. Byte ``b`` is in word ``b >> 3``, bits ``8*(b & 7) + 7``
down to ``8*(b & 7)`` (little-endian). The same byte order holds for the
literal buffer, the window and both streams.

Frames and blocks are processed one at a time. The engine accepts the first
beat of a frame only when the previous frame has left the output stream. The
header parser starts a block only when the executor has retired the previous
block's last queue entry. Inside a block the units overlap as the
specification's frame schedule shows.

Frame control and errors
------------------------

The header parser is also the frame controller. It owns the error register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Driver
     - Meaning
   * - ``frame_start``
     - 1
     - input_stream
     - Pulse in the cycle in which the first beat of a frame is accepted
   * - ``frame_abort``
     - 1
     - header_parser
     - Pulse. Every unit except input_stream, output_stream and
       register_bank returns to idle in the next cycle. Held tables stay
       valid only for the same frame, and a new frame clears them
   * - ``frame_error``
     - 1
     - header_parser
     - Pulse together with ``frame_abort``. ``frame_error_code`` holds the
       cause until the next frame ends
   * - ``frame_ok``
     - 1
     - header_parser
     - Pulse when every block has been executed, the input ended exactly at
       the end of the last block and 2,048 bytes were produced
   * - ``unit_error``
     - 1 per unit
     - each unit
     - Level or pulse. The header parser maps it to a code (Huffman builder
       9, or 14 with ``huffman_overrun``, FSE builders 10, literal decoders
       and sequence decoder 14, executor ``exec_error_code``) and keeps it
       as described below

Error order. The header parser reports the first error in the order of the
bytes. It finds the errors of the frame header, of each block header and of
the frame's end in that order itself, and each ends the frame at once. A bad
``tkeep`` (15), a truncation and an abort (13) also end it at once. A
truncation is reported as 7, or as 8 when the input is longer than 2,048
bytes, because the first 2,048 bytes then decide the code.

Inside a block each fault goes to the slot of its section, and each slot
keeps its first fault. The units of one slot start one after another in the
order of their bytes, so the first fault in time is also the first in byte
order. The slots are registers and are cleared at each block header.

.. list-table::
   :header-rows: 1

   * - Slot
     - Faults
     - Finished when
   * - Literals
     - Literals header and section size, Huffman table builder, jump table
       and stream sizes, literal decoders
     - Every literal decoder started for the block has given
       ``decoder_done``
   * - Sequences
     - Sequences section header, FSE table builders, sequence decoder
     - The sequence decoder has pushed the block's final queue entry
   * - Execution
     - Executor
     - No later slot waits for it

A slot's fault is released once the block lies within the input
(``input_bytes`` at least ``block_end``) and every earlier slot has finished
without a fault. A block that the input ends inside gives 7 instead, whatever
its slots hold. After a fault in the sequences section header the literal
units still start but ``fse_start`` is not given, so that a fault of the
literals section can still come first. The parser goes on to the next block
only after ``block_done`` and once both earlier slots have finished.

A Block_Size above 2,048 is found at the block header and gives 14 for every
block type, ahead of the block running past the input or the output.

Input stream and input buffer
-----------------------------

``input_stream`` accepts beats, checks ``tkeep`` (all ones on every beat but
the last, contiguous from bit 0 on the last, otherwise error 15), splits each
beat into four 64-bit words and hands them to ``input_buffer_port``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (input_stream)
     - Meaning
   * - ``write_valid``, ``write_ready``
     - 1, 1
     - out, in
     - One word per handshake
   * - ``write_address``
     - 8
     - out
     - Word address, from 0 at each frame
   * - ``write_data``
     - 64
     - out
     - Word, bytes beyond the frame's end are zero
   * - ``input_bytes``
     - 12
     - out
     - Bytes of the frame written into the buffer so far, saturating at
       2,048. A frame longer than 2,048 bytes raises ``input_overflow``
   * - ``input_done``
     - 1
     - out
     - Level, set once the beat with ``s_axis_tlast`` has been written,
       cleared at the next ``frame_start``
   * - ``input_overflow``
     - 1
     - out
     - Level, the frame has more than 2,048 bytes (error 8)
   * - ``keep_error``
     - 1
     - out
     - Level, a bad ``tkeep`` pattern was seen (error 15)
   * - ``accept_frame``
     - 1
     - in
     - Level from the header parser: the engine is idle and enabled, so the
       first beat of a new frame may be accepted
   * - ``discard``
     - 1
     - in
     - Level from the header parser after an error: beats are accepted and
       dropped up to and including the one with ``s_axis_tlast``

``input_buffer_port`` serves ``READERS`` (10) readers and the writer on the
buffer's single port. Readers have priority over the writer, in the order of
their index (``zstd_pkg::READER_*``: literal decoders 0 to 3, sequence
decoder, FSE builders LL, OF, ML, Huffman builder, header parser).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``read_request[i]``
     - 1
     - Held until granted, then dropped for at least the cycle of the grant
       response. One request outstanding per reader
   * - ``read_address[i]``
     - 8
     - Word address, stable while requested
   * - ``read_grant[i]``
     - 1
     - Combinational in the cycle in which the address goes to the memory.
       A request for a word that has not been written is not granted until
       it is. A word is written once ``input_bytes`` covers its first byte
       and either covers all eight bytes or ``input_done`` is set
   * - ``read_valid[i]``
     - 1
     - One cycle after the grant, when ``read_data`` (64, shared) is valid
   * - ``truncated``
     - 1
     - Level: some request waits for a word past the end of a frame whose
       input is done (error 7)

Header parser outputs
---------------------

The block descriptor is stable from ``block_start`` until the next
``block_start``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``block_start``
     - 1
     - Pulse, the descriptor below is new
   * - ``block_last``
     - 1
     - Last_Block flag
   * - ``block_end``
     - 12
     - Byte address one past the block's content
   * - ``literals_type``
     - 2
     - ``LITERALS_*``. A raw block is given as raw literals and an RLE block
       as RLE literals, each with no sequences
   * - ``literals_size``
     - 12
     - Regenerated size, 0 to 2,048
   * - ``literals_four``
     - 1
     - Four streams
   * - ``literals_start``
     - 12
     - Byte address of the raw literals, the RLE byte, or the Huffman tree
       description
   * - ``literals_end``
     - 12
     - Byte address one past the literals section
   * - ``huffman_start``
     - 1
     - Pulse, Huffman builder reads its description at ``literals_start``
   * - ``sequence_count``
     - 12
     - Number_of_Sequences (more than 2,048 is error 14)
   * - ``sequences_start``
     - 12
     - Byte address after the sequences section header (the first table
       description)
   * - ``ll_mode``, ``of_mode``, ``ml_mode``
     - 2 each
     - ``TABLE_*``
   * - ``fse_start``
     - 1
     - Pulse to the LL builder, after which the builders chain
   * - ``decoder_start[k]``
     - 1 each
     - Pulse to literal decoder k, with ``decoder_mode`` (2),
       ``decoder_first[k]`` (12, the stream's first byte),
       ``decoder_last[k]`` (12, the stream's last byte),
       ``decoder_count[k]`` (12, literals to write) and
       ``decoder_base[k]`` (8, first literal buffer word).
       For four streams of regenerated size R, S = (R + 3) / 4, streams 0 to
       2 have S literals, stream 3 has R - 3S, and stream k starts at word
       k x ceil(S / 8). Raw and RLE literals use decoder 0 alone
   * - ``input_release``
     - 1
     - Level, no reader needs the input buffer any more for this frame

The header parser issues ``decoder_start`` once the Huffman tables are full
(or at once for treeless, raw and RLE literals). It reads the jump table
itself, at ``huffman_tree_end``.

Huffman table builder
---------------------

Inputs ``huffman_start``, ``literals_start``, ``literals_end``. Outputs
``huffman_done`` (pulse), ``huffman_tree_end`` (12, byte address after the
tree description, stable after done), ``huffman_error``, ``huffman_overrun``
and ``huffman_busy``. A tree description that runs past ``literals_end``
raises ``huffman_error`` with ``huffman_overrun`` once its header byte is
read, and nothing past that byte is read. It writes the same word to both
tables: ``table_write`` (1), ``table_address`` (8), ``table_data`` (128).

Table format. The tables always have 2,048 entries, indexed by the next 11
bits of the stream (the most significant bit first, as the bits are read
from the stream). Entry ``i`` is bits ``16*(i & 7) + 15`` down to
``16*(i & 7)`` of word ``i >> 3``: bits 7 to 0 are the symbol and bits 11 to
8 the code length (1 to 11). Bits 15 to 12 are zero. A code of length n
covers 2^(11 - n) consecutive entries.

``huffman_table_port`` (one per table) muxes the builder's writes and two
decoders' reads. Decoder ``2t`` reads table ``t`` in cycles where ``phase``
is 0 and decoder ``2t + 1`` where it is 1. ``phase`` toggles every cycle
from reset. Read data is valid in the cycle after the address.

Literal decoders
----------------

Each ``literal_decoder`` decodes one stream backward (Huffman), or copies raw
literals forward, or writes an RLE byte. Inputs are the header parser's
``decoder_*`` signals for its index, its table read data and input buffer
reader port. Outputs:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``literal_write``, ``literal_write_ready``
     - 1, 1
     - Request and grant of one literal buffer word write
   * - ``literal_address``
     - 8
     - Word address
   * - ``literal_data``
     - 64
     - Word. The last word of a stream holds zero above its last literal
   * - ``literals_written``
     - 12
     - Literals of this stream in the buffer so far, a multiple of 8 until
       the stream's last word is written
   * - ``decoder_done``
     - 1
     - Pulse when the last word is written
   * - ``decoder_error``
     - 1
     - The stream's padding is wrong, or the stream is not exactly consumed
   * - ``decoder_busy``
     - 1
     - Active

``literal_buffer_port`` grants the four decoders' writes and the executor's
reads on the literal buffer's single port. Decoder writes have priority, the
lowest index first, and a decoder that is not granted holds ``literal_write``
with its address and word until it is. The executor's read is granted only in
a cycle with no decoder write.

Sequence tables
---------------

``fse_table_builder`` is instantiated three times (LL, OF, ML). Inputs
``start`` (pulse), ``mode`` (2), ``address`` (12, first byte of its
description). Outputs ``done`` (pulse), ``end_address`` (12, stable after
``done``), ``accuracy_log`` (4), ``error``, ``busy``, and the table's memory
port. The LL builder's ``done`` and ``end_address`` are the OF builder's
``start`` and ``address``, and so on. The ML builder's pair starts the
sequence decoder. Repeat mode keeps the table and its accuracy log and ends
at once, with ``end_address`` equal to ``address``. Repeat in the first
block that uses the table is error 10.

Table word format. A literal length or match length word at address ``a``
holds state ``a`` in bits 31 to 0 and state ``a + 256`` in bits 63 to 32. An
offset word holds state ``a`` in bits 31 to 0. Each 32-bit entry has the
symbol in bits 7 to 0, the number of bits in bits 11 to 8 and the next-state
baseline in bits 24 to 16. Other bits are zero.

The builder passes the sequence decoder's lookups through to its memory when
it is idle: ``lookup_enable``, ``lookup_address`` (8) in, and the memory's
read data goes straight to the sequence decoder.

Sequence decoder and queue
--------------------------

``sequence_decoder`` starts at the ML builder's ``done``, reads its bitstream
backward from ``block_end - 1`` down to the ML builder's ``end_address``, and
pushes one queue entry a sequence, then one final entry for the literals left
after the last sequence (``match_length`` 0, ``last`` 1). A block with no
sequences gets the final entry alone. It keeps the three repeat offsets
across the blocks of a frame and sets them to 1, 4 and 8 at
``frame_start``.

Queue entry (``sequence_queue``, 16 entries, valid and ready on both sides):

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``literal_length``
     - 17
     - Literals to copy first
   * - ``match_length``
     - 17
     - Bytes to copy from the window
   * - ``offset``
     - 17
     - Resolved offset (repeat offsets already applied), 0 in a final entry
   * - ``last``
     - 1
     - Final entry of the block

Errors: the bitstream's padding is wrong or the stream is not exactly
consumed, or the literal lengths exceed ``literals_size`` (error 14).

Executor and output
-------------------

``sequence_executor`` pops entries, reads literals through
``literal_buffer_port`` (stalling until ``literals_written`` of the stream
covers them), copies matches through the two window banks, and sends bytes
to ``output_stream``: ``out_valid``, ``out_ready``, ``out_data``
(``8*COPY_BYTES``) and ``out_count`` (number of valid low bytes, 1 to
``COPY_BYTES``). It pulses ``block_done`` after the ``last`` entry, keeps
``frame_bytes`` (12 bits, saturating at 2,048) and raises ``exec_error``
with ``exec_error_code`` 11 (offset larger than the bytes produced in the
frame, or 0 in a sequence) or 12 (more than 2,048 bytes).

``output_stream`` packs bytes into 256-bit beats. It holds the frame's 64th
beat until ``frame_ok``. On ``frame_error`` it sends the bytes it holds (zero
above them, or an all-zero beat when it holds none) with ``m_axis_tlast``
and ``m_axis_tuser[1]`` set. ``m_axis_tuser[0]`` is set on beats 1, 3, ...,
63 (counting from 0) of a frame that has not failed.

Register bank crossing
----------------------

``clk`` and ``lite_clk`` are synchronous (``lite_clk`` is ``clk`` divided by
two, with either phase), so the signals below cross without synchronizers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``core_busy``
     - 1
     - core to lite
     - A frame is in flight
   * - ``frame_end_event``
     - 1
     - core to lite
     - High for exactly two ``clk`` cycles when a frame ends
   * - ``frame_error_code``
     - 4
     - core to lite
     - 0 for a good frame, stable from the event to the next one
   * - ``frame_in_bytes``, ``frame_out_bytes``
     - 12, 12
     - core to lite
     - Bytes accepted and bytes sent in data of the frame, stable likewise
   * - ``frame_latency``
     - 16
     - core to lite
     - Cycles from the first beat to the last output beat, stable likewise
   * - ``frame_huffman_cycles``, ``frame_stream0_cycles``, ``frame_sequence_cycles``
     - 16 each
     - core to lite
     - Cycles from the first beat to the Huffman tables being full, to
       literal decoder 0's last write, and to the sequence decoder's last
       queue entry, in the frame's first block (0 where the block has none),
       stable likewise
   * - ``control_enable``
     - 1
     - lite to core
     - Level. The core accepts a new frame only while it is 1
   * - ``abort_command``
     - 1
     - lite to core
     - High for one ``lite_clk`` cycle. The core acts on its first cycle

Top-level instances
-------------------

Each wrapper holds its macro as ``u_macro``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Module and ports
   * - Units
     - ``u_input_stream``, ``u_input_buffer_port``, ``u_header_parser``,
       ``u_huffman_table_builder``, ``u_huffman_table_port0`` and ``1``,
       ``u_literal_decoder0`` to ``3``, ``u_literal_buffer_port``,
       ``u_fse_table_builder_ll``, ``_of`` and ``_ml``,
       ``u_sequence_decoder``, ``u_sequence_queue``,
       ``u_sequence_executor``, ``u_output_stream``, ``u_register_bank``
     - One module for each unit
   * - Single-port memory wrappers
     - ``u_input_buffer``, ``u_huffman_table0`` and ``1``,
       ``u_literal_buffer``, ``u_fse_table_ll``, ``u_fse_table_ml``,
       ``u_fse_table_of``
     - ``sram_256x64``, ``sram_256x128``, ``sram_256x32`` (``clk``,
       ``enable``, ``write``, ``address``, ``write_data``, ``read_data``)
   * - Window bank wrappers
     - ``u_window_bank0`` and ``1``
     - ``sram_128x64_1r1w`` (``clk``, ``read_enable``, ``read_address``,
       ``read_data``, ``write_enable``, ``write_address``, ``write_data``,
       ``write_mask``)
   * - Clock gates
     - ``u_clock_gate_<unit>``, at the top
     - ``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
   * - Clock muxes
     - ``u_clock_mux_core``, ``u_clock_mux_lite``
     - ``clock_mux`` (``functional_clk``, ``test_clk``, ``select``,
       ``clk_out``)
   * - Reset synchronizers
     - ``u_reset_sync_core``, ``u_reset_sync_lite``
     - ``reset_synchronizer`` (``clk``, ``async_rst_n``, ``test_mode``,
       ``sync_rst_n``)
