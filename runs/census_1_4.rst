Clock power census of release 1.3, and release 1.4 against it
============================================================

Release 1.4 gates the clocks of the memories and of three register banks.
The first part of this record is the census that chose the gates, made on
release 1.3's layout before the change; the second part is the same census
on the whole run of release 1.4 and the measured saving against the
estimate.

Release 1.3, before the change
------------------------------

``scripts/census.py`` ran on the twelve stage DEFs of release 1.3's layout
as ``make release-1.3`` rebuilds it (routed DEF SHA-256
``ee59336ff03af967...``, byte for byte that of release 1.3's whole run,
record Whole sign-off run of release 1.3), with the per-instance power of
the sign-off command's power check run on that build alone
(``signoff run ... --only power -D build=build/release_1_3``: 62.851 mW, as
in release 1.3's whole run), its activity file, and the log of the bench's
workload run (``+test=workload +lite_phase=0``, 5,808 cycles of ``clk``)
with ``scripts/enable_duty.sv`` bound in, which counts the cycles in which
each memory's enables and each candidate bank's load condition are high::

  python3 scripts/census.py <twelve stage DEFs> --power instances.tsv \
      --limits signoff/zstd_decoder.limits.toml --activity activity.tcl \
      --duty enable_duty.log --out-tsv census.tsv

The enable shares are the RTL's and hold for both releases, whose function
is the same; the bench's run and the sign-off command's activity agree within
0.1 percentage points on every memory.

Registers and clock tree by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock cell's power is shared among the flip-flops and memory pins behind
it. Units marked gated had a gate of their own in release 1.3.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Registers (mW)
     - Clock tree (mW)
     - Gated in 1.3
   * - ``u_sequence_executor``
     - 1,552
     - 1.471
     - 0.553
     - no
   * - ``u_huffman_table_builder``
     - 3,912
     - 1.479
     - 0.531
     - yes
   * - ``u_header_parser``
     - 984
     - 0.930
     - 0.366
     - no
   * - ``u_sequence_queue``
     - 847
     - 0.799
     - 0.291
     - no
   * - ``u_output_stream``
     - 567
     - 0.547
     - 0.194
     - no
   * - ``u_fse_table_builder_ml``, ``_ll``, ``_of``
     - 847, 677, 636
     - 0.480, 0.374, 0.180
     - 0.197, 0.152, 0.084
     - yes
   * - ``u_input_stream``
     - 404
     - 0.374
     - 0.150
     - no
   * - ``u_sequence_decoder``
     - 434
     - 0.345
     - 0.171
     - yes
   * - ``u_register_bank``
     - 289
     - 0.138
     - 0.071
     - no
   * - Four literal decoders
     - 4 x 470
     - 0.122 to 0.125 each
     - 0.054 to 0.058 each
     - yes

The largest registers are the Huffman table builder's ``sorted_symbol``
(2,048 flip-flops, 0.796 mW), the queue's ``entries`` (832, 0.784 mW), the
executor's ``pair_slot`` (384, 0.355 mW), the FSE builders'
``symbol_counts``, the output stream's ``gather`` and ``m_axis_tdata`` and
the input stream's ``beat_data`` (256 each, 0.24 to 0.26 mW).

Memories
~~~~~~~~

Each memory clock pin draws 2.15 mW of internal power in its view, charged
at every edge whatever the enable. A gate that clocks the pin only in the
cycles in which its enable is high saves that power in the other cycles.

.. list-table::
   :header-rows: 1

   * - Memory, clock pin
     - Pin power (mW)
     - Enable high, sign-off activity (%)
     - Enable high, bench cycles (%)
     - Estimated saving (mW)
   * - ``u_fse_table_ll``, ``clk``
     - 2.157
     - 64.2
     - 64.3
     - 0.772
   * - ``u_fse_table_ml``, ``clk``
     - 2.157
     - 64.2
     - 64.3
     - 0.772
   * - ``u_fse_table_of``, ``clk``
     - 2.156
     - 37.8
     - 37.9
     - 1.341
   * - ``u_huffman_table0``, ``clk``
     - 2.152
     - 41.7
     - 41.7
     - 1.255
   * - ``u_huffman_table1``, ``clk``
     - 2.152
     - 41.7
     - 41.7
     - 1.256
   * - ``u_input_buffer``, ``clk``
     - 2.154
     - 18.4
     - 18.5
     - 1.757
   * - ``u_literal_buffer``, ``clk``
     - 2.154
     - 12.1
     - 12.1
     - 1.894
   * - ``u_window_bank0``, ``rclk`` / ``wclk``
     - 2.154 / 2.154
     - 11.9 / 8.8
     - 12.0 / 8.8
     - 1.896 / 1.964
   * - ``u_window_bank1``, ``rclk`` / ``wclk``
     - 2.154 / 2.154
     - 11.9 / 8.8
     - 12.0 / 8.8
     - 1.896 / 1.964
   * - All eleven clock pins
     - 23.70
     -
     -
     - 16.767

Register banks
~~~~~~~~~~~~~~

The candidates are banks that load in few cycles and hold otherwise. The
saving is the registers' and their clock share's power times the share of
cycles without a load, less the gate's own 5.0 uW.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Registers + clock (mW)
     - Load (% of cycles)
     - Estimated saving (mW)
     - Built
   * - ``u_sequence_queue.entries[0..15]``
     - 16 x 52
     - 16 x 0.067
     - 0.52 to 0.53
     - 0.982
     - yes, a gate per entry
   * - ``u_sequence_executor.pair_slot[0..2]``
     - 3 x 128
     - 3 x 0.164
     - 3.96 to 4.01
     - 0.459
     - yes, a gate per slot
   * - ``u_sequence_executor.literal_slot[0..3]``
     - 4 x 64
     - 4 x 0.080
     - 1.52
     - 0.296
     - yes, a gate per slot
   * - ``u_input_stream.beat_data``
     - 256
     - 0.331
     - 2.20
     - 0.319
     - no
   * - ``u_output_stream.m_axis_tdata``
     - 256
     - 0.324
     - 4.41
     - 0.305
     - no

The census gives 2.361 mW for all five candidates, 1.737 mW for the three
built.

Gates built and gates left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Built: a gate for each of the eleven memory clock pins (16.767 mW
estimated) and one for each queue entry, literal slot and window pair slot
(23 gates, 1.737 mW estimated), 18.504 mW together, which brings the
estimate of 62.851 mW to about 44.3 mW against the target of 53.4 mW.

Left out, with the reason:

- ``u_input_stream.beat_data`` and ``u_output_stream.m_axis_tdata``
  (0.624 mW together). They are the port registers of the two streams,
  whose load conditions come from the ports (``s_axis_tvalid``,
  ``m_axis_tready``) within their budgets, and whose clocks set the block's
  port timing in the timing models and the integration notes. Release 1.4
  keeps every port's timing as in release 1.3, and the target is met
  without them.
- The Huffman table builder, the FSE table builders, the sequence decoder
  and the literal decoders, which release 1.3 already gates by unit
  (Specification, Clock gates and clock muxes). Their banks were not
  measured as candidates.
- The header parser's registers (984 flip-flops in banks of 64 or fewer,
  0.93 mW), the executor's ``history`` (256, 0.236 mW), the output
  stream's ``gather`` and the register bank. Their load shares were not
  measured in this census; they are left for a later release.

Release 1.4, after the change
-----------------------------

The same command ran on the twelve stage DEFs of release 1.4's whole run
(commit f964ec4, from a clean clone, routed DEF SHA-256
``69d8866d4584ee79...``, ``signoff_1_4.rst``) with that run's power check
and activity, and the bench's workload run again (``make census`` on its
build). The instance table sums to 18.924 mW, and with the macro estimates
of the limits file (25.5 mW) to 44.424 mW, as the sign-off report gives.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Change (mW)
   * - Macros (views and estimates)
     - 50.416
     - 33.661
     - -16.755
   * - Clock tree (buffers, gates, muxes)
     - 3.140
     - 2.804
     - -0.336
   * - Registers
     - 7.633
     - 6.311
     - -1.322
   * - Combinational logic
     - 1.170
     - 1.189
     - +0.019
   * - Repair buffers (design, setup, hold)
     - 0.483
     - 0.451
     - -0.032
   * - Port buffers
     - 0.009
     - 0.009
     - 0
   * - Total
     - 62.851
     - 44.424
     - -18.427 (-29.3%)
   * - Registers and clock tree
     - 10.773
     - 9.115
     - -1.658

Measured saving against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory pin's power in release 1.4 is its view's internal power with the
gate, as the census prints it for each pin; a bank's is the sum of its
registers and their clock share over its entries or slots, from the
census's register bank table.

.. list-table::
   :header-rows: 1

   * - Gates
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Saving (mW)
     - Estimate (mW)
     - Difference
   * - Eleven memory clock pins (views' internal power)
     - 23.698
     - 6.947
     - 16.751
     - 16.767
     - -0.1%
   * - Queue entries, registers and clock share
     - 1.073
     - 0.108
     - 0.965
     - 0.982
     - -1.7%
   * - Literal slots, registers and clock share
     - 0.320
     - 0.035
     - 0.285
     - 0.296
     - -3.7%
   * - Window pair slots, registers and clock share
     - 0.493
     - 0.067
     - 0.426
     - 0.459
     - -7.2%
   * - All gates built
     - 25.584
     - 7.157
     - 18.427
     - 18.504
     - -0.4%

Every measured saving lies within 10% of its estimate, so none was traced
further. The whole block fell by 18.427 mW, 0.077 mW less than the
estimate: the 34 new gates draw 0.058 mW between them (the clock gates'
class rose from 0.045 to 0.103 mW), the trees below the gates added 101
clock buffers (465 for ``clk`` against 364), and the other units'
registers and clock shares moved by a few microwatts each with the new
trees. The memory pins' power follows their enable shares:
``u_fse_table_ll`` keeps 64.3% of its clock power, the window banks' write
clocks 8.8%.

The units that were not changed draw what they drew in release 1.3, within
4% (the Huffman table builder 2.016 mW against 2.010, the output stream
0.743 against 0.741; the header parser 1.338 against 1.296, most of it in
its share of the clock tree). The sequence queue fell from 1.090 to
0.126 mW and the executor from 2.023 to 1.340 mW. The left-out port
registers ``beat_data`` and ``m_axis_tdata`` draw 0.336 and 0.324 mW, as
before.

Cells and hold cells
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Placed cells without fill (the nine memories included; 80,988 and
       78,187 without them)
     - 80,997
     - 78,196
   * - Logic from synthesis
     - 58,921
     - 55,095
   * - Clock tree buffers, ``clk`` / ``lite_clk``
     - 364 / 20
     - 465 / 23
   * - Clock gates
     - 9
     - 43
   * - Hold cells after the tree, in the shift-mode session, at global
       route
     - 886, 76, 933 (1,895)
     - 427, 278, 511 (1,216)
   * - Hold cells ending at memory inputs
     - 967
     - 419 (74, 5, 340)
   * - Spare cells, free / tie
     - 672 / 84
     - 672 / 84

The memories clocked 40 ps ahead take fewer hold cells at their inputs, as
planned; the shift-mode session took 202 more cells than release 1.3's,
222 of the 278 at D pins (the functional hold repair had left less in hand
at them), and global route took 422 fewer.
