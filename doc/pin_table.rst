The tables below are generated from the routed layout by ``make pin-table``, which runs
``tclsh scripts/pin_table.tcl`` on its DEF, and they are not edited by hand. Positions are
pin and strap centres in um from the lower left corner of the die, along the pin's edge.
Every signal pin is a rectangle at the die edge of 0.084 x 0.024 um on M4 or 0.024 x 0.084 um on M5
(width x height).
The bit order of a bus is rising when the index grows with the position, falling when it shrinks,
and mixed otherwise, in which case each bit's position is given by the LEF abstract.

.. list-table:: Signal pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pitch (um)
     - Bit order
   * - ``s_axis_tdata[255:0]``
     - west
     - M4
     - y 4.044 to 100.140, groups of 8 bits every 3.024 um
     - 0.336
     - rising
   * - ``s_axis_tkeep[31:0]``
     - west
     - M4
     - y 6.732 to 100.476, one bit every 3.024 um
     - 3.024
     - rising
   * - ``s_axis_tlast``
     - west
     - M4
     - y 100.812
     -
     -
   * - ``s_axis_tvalid``
     - west
     - M4
     - y 101.148
     -
     -
   * - ``s_axis_tready``
     - west
     - M4
     - y 101.484
     -
     -
   * - ``m_axis_tdata[255:0]``
     - east
     - M4
     - y 4.044 to 89.724
     - 0.336
     - rising
   * - ``m_axis_tuser[1:0]``
     - east
     - M4
     - y 90.060 to 90.396
     - 0.336
     - rising
   * - ``m_axis_tlast``
     - east
     - M4
     - y 90.732
     -
     -
   * - ``m_axis_tvalid``
     - east
     - M4
     - y 91.068
     -
     -
   * - ``m_axis_tready``
     - east
     - M4
     - y 91.404
     -
     -
   * - ``s_axil_awvalid``
     - south
     - M5
     - x 30.012
     -
     -
   * - ``s_axil_awready``
     - south
     - M5
     - x 30.348
     -
     -
   * - ``s_axil_awaddr[11:0]``
     - south
     - M5
     - x 30.684 to 34.380
     - 0.336
     - rising
   * - ``s_axil_wvalid``
     - south
     - M5
     - x 34.716
     -
     -
   * - ``s_axil_wready``
     - south
     - M5
     - x 35.052
     -
     -
   * - ``s_axil_wdata[31:0]``
     - south
     - M5
     - x 35.388 to 45.804
     - 0.336
     - rising
   * - ``s_axil_wstrb[3:0]``
     - south
     - M5
     - x 46.140 to 47.148
     - 0.336
     - rising
   * - ``s_axil_bvalid``
     - south
     - M5
     - x 47.484
     -
     -
   * - ``s_axil_bready``
     - south
     - M5
     - x 47.820
     -
     -
   * - ``s_axil_bresp[1:0]``
     - south
     - M5
     - x 48.156 to 48.492
     - 0.336
     - rising
   * - ``s_axil_arvalid``
     - south
     - M5
     - x 48.828
     -
     -
   * - ``s_axil_arready``
     - south
     - M5
     - x 49.164
     -
     -
   * - ``s_axil_araddr[11:0]``
     - south
     - M5
     - x 49.500 to 53.196
     - 0.336
     - rising
   * - ``s_axil_rvalid``
     - south
     - M5
     - x 53.532
     -
     -
   * - ``s_axil_rready``
     - south
     - M5
     - x 53.868
     -
     -
   * - ``s_axil_rdata[31:0]``
     - south
     - M5
     - x 54.204 to 64.620
     - 0.336
     - rising
   * - ``s_axil_rresp[1:0]``
     - south
     - M5
     - x 64.956 to 65.292
     - 0.336
     - rising
   * - ``irq``
     - south
     - M5
     - x 65.628
     -
     -
   * - ``clk``
     - south
     - M5
     - x 132.540
     -
     -
   * - ``rst_n``
     - south
     - M5
     - x 133.500
     -
     -
   * - ``lite_clk``
     - south
     - M5
     - x 134.460
     -
     -
   * - ``lite_rst_n``
     - south
     - M5
     - x 135.420
     -
     -
   * - ``scan_clk``
     - south
     - M5
     - x 250.044
     -
     -
   * - ``test_mode``
     - south
     - M5
     - x 250.380
     -
     -
   * - ``scan_en``
     - south
     - M5
     - x 250.716
     -
     -
   * - ``scan_in[7:0]``
     - south
     - M5
     - x 251.052 to 253.404
     - 0.336
     - rising
   * - ``scan_out[7:0]``
     - south
     - M5
     - x 253.740 to 256.092
     - 0.336
     - rising

.. list-table:: Supply straps on M7, fed at both ends
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Centres, x (um)
     - Ends, y (um)
   * - VDD
     - 78
     - 0.544
     - 26 groups of 3, at 9.168, 9.872, 10.576 and every 9.984 up to 258.768, 259.472, 260.176
     - 0.000 and 134.000
   * - VSS
     - 81
     - 0.544
     - 27 groups of 3, at 4.176, 4.880, 5.584 and every 9.984 up to 263.760, 264.464, 265.168
     - 0.000 and 134.000

The core grid's M5 straps that cross the keep-out (x 79.333 to 99.333, y 57.000 to 77.000) are listed below. They are the block's own, obstructed in the abstract and offered to nothing outside it; they are listed for the corridor's clearances.
The monitor corridor on M5 (x 88.133 to 90.533, y 57.000 to 134.000) holds none of them.
The nearest strap edges are 1.325 um west and 1.291 um east of it.

.. list-table:: The block's M5 straps over the keep-out
   :header-rows: 1

   * - Net
     - Centre, x (um)
     - Width (um)
     - Over the keep-out, y (um)
   * - VSS
     - 81.084
     - 0.120
     - 57.000 to 77.000
   * - VDD
     - 81.372
     - 0.120
     - 57.000 to 77.000
   * - VSS
     - 86.460
     - 0.120
     - 57.000 to 77.000
   * - VDD
     - 86.748
     - 0.120
     - 57.000 to 77.000
   * - VSS
     - 91.884
     - 0.120
     - 57.000 to 77.000
   * - VDD
     - 92.172
     - 0.120
     - 57.000 to 77.000
   * - VSS
     - 97.260
     - 0.120
     - 57.000 to 77.000
   * - VDD
     - 97.548
     - 0.120
     - 57.000 to 77.000

