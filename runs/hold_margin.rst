Hold margin from the flow's slack against sign-off's
====================================================

The flow repairs hold until its own timer reads 12 ps of slack on its own extraction, over the 8 ps hold
uncertainty of the SDC. This record measures how far the flow's hold figures stand from the sign-off
command's on the same layout, endpoint by endpoint, and derives the margin from that.

What was run
------------

The layout is release 1.2's patch (``pnr/patch.odb`` of the whole sign-off run's build) with the flow's
final extraction of it (``pnr/final.spef``). ``scripts/hold_slacks.tcl`` was run in the layout tool with the
corners set up as the ECO stage sets them, that is the slow and fast libraries in one session and the SPEF
read once for each corner, then the mode's SDC with the clock tree marked as built. It writes the worst hold
slack of every endpoint at one corner::

   INPUT=$BUILD/pnr/patch SPEF=$BUILD/pnr/final.spef SDC=constraints/func.sdc CORNER=fast \
       OUTPUT=func_FF_two.tsv

Each mode was run at the fast and the slow corner, with both corners loaded and again with only the corner
reported (``TIMING_CORNERS=fast`` or ``slow``). ``scripts/hold_compare.py`` then joined each table with the
sign-off command's ``timing/MODE/CORNER/sta.tsv`` of the same layout by endpoint pin. Every endpoint
matched in every case (27,180 in ``func``, 40,233 in ``shift``). Differences are the flow's slack minus
sign-off's, so a positive value means the flow is optimistic.

The comparison script failed, as it must, on a flow table with a line without a tab, on a sign-off row
whose slack is no number and on an empty table. The slack script exited 1 on an SDC that constrains no
endpoint, on a corner that is not loaded and without a SPEF. Joined with the other mode's sign-off table,
13,053 endpoints were listed as unmatched.

Results at the fast corner
--------------------------

With both corners loaded, as in the flow:

.. list-table::
   :header-rows: 1

   * - Mode, endpoints
     - Count
     - Min (ps)
     - 1% (ps)
     - 50% (ps)
     - 99% (ps)
     - 99.9% (ps)
     - Max (ps)
   * - func, all
     - 27,180
     - -19.8
     - -10.6
     - +0.8
     - +3.9
     - +6.0
     - +12.3
   * - func, sign-off slack under 30 ps
     - 8,528
     - -2.2
     - +0.1
     - +0.8
     - +2.5
     - +5.7
     - +7.1
   * - shift, all
     - 40,233
     - -34.8
     - -8.9
     - +1.2
     - +8.6
     - +10.3
     - +12.4
   * - shift, sign-off slack under 30 ps
     - 8,569
     - -2.2
     - +0.1
     - +0.8
     - +2.6
     - +5.7
     - +7.1

The worst hold slack read 14.8 ps in the flow against 14.0 ps at sign-off in ``func``, and 12.8 ps against
10.6 ps in ``shift`` (``u_output_stream.beat_valid``, the only endpoint under 12 ps at sign-off).

The most optimistic near-critical endpoints are data inputs of the memories, the same in both modes:

.. code-block:: text

      flow sign-off   diff  endpoint
      33.6     26.5    7.1  u_literal_buffer.u_macro/wd_in[20]
      36.2     29.9    6.3  u_literal_buffer.u_macro/wd_in[7]
      34.9     28.7    6.2  u_literal_buffer.u_macro/wd_in[11]
      35.4     29.2    6.2  u_huffman_table1.u_macro/wd_in[60]
      35.2     29.0    6.2  u_literal_buffer.u_macro/wd_in[15]

Over all endpoints the flow is most optimistic on the chip enables of the Huffman tables
(``u_huffman_table1.u_macro/ce_in``, 63.8 ps against 51.4 ps) and, in ``shift``, on the SE pins of the
register bank, which have about 400 ps of slack. Among the endpoints whose flow slack is under 30 ps, the
largest optimism is 5.2 ps.

The difference comes from extraction. Sign-off runs its own extraction with the kit's rule file and via
resistances of its own, and its fast-corner SPEF holds 13% less net capacitance in total than the flow's (median net 18% less).
The long nets to the memories' data pins therefore arrive earlier at sign-off than in the flow.

Loading one corner or two
-------------------------

At the fast corner the near-critical rows are the same whichever corners are loaded. In ``func``, 594
endpoints moved by up to 4.4 ps either way, nearly all of them port paths (``u_input_stream`` registers,
``m_axis_tdata`` and ``s_axil_rdata``). The SDC sets their budgets against a reference clock pin that it
picks from the clock arrivals of every loaded corner, so the budget depends on which corners are loaded.
The output external delay of ``s_axil_rdata[10]`` read 156.4 ps with both corners loaded and 152.3 ps
with one. Only 10 of these endpoints are under 30 ps in the flow, and none sets the figures above. In ``shift`` 7 endpoints moved, by at most
0.7 ps.

Slow corner
-----------

The flow's worst hold slack at the slow corner was 33.7 ps in ``func`` (sign-off 33.0 ps) and 33.0 ps in
``shift`` with both corners loaded (sign-off 28.7 ps). Optimism there reaches 24.1 ps in ``func`` and
25.9 ps in ``shift``, but only one endpoint is under 30 ps at sign-off (4.4 ps optimistic), so the slow
corner does not bind hold.

Margin
------

An endpoint that the repair leaves at the margin m reads at least m minus the flow's optimism at sign-off.
The largest optimism on near-critical endpoints at the fast corner is 7.1 ps in both modes. Rounded up to
the next whole picosecond this gives a hold repair margin of 8 ps, which covers every near-critical
endpoint of this layout with 0.9 ps to spare. The present 12 ps is 4 ps more than these differences call
for.

This rests on one layout and its own extraction, and the optimism grows with the capacitance of a net, so
a layout with longer nets to the memories can need more. Hold at the chip's top level, where this block is
timed with the others, was not measured. The typical corner was not compared, and the inputs that the ECO
stage leaves out of hold repair in ``shift`` (``s_axis_tvalid`` and ``m_axis_tready``) were timed here like
any other.
