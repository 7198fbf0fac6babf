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
   * - ``s_axis_tkeep[31:0]``
     - west
     - M4
     - y 0.732 to 2.076 (5 bits), 88.428 to 97.164 (27 bits)
     - 0.336
     - mixed
   * - ``s_axis_tdata[255:0]``
     - west
     - M4
     - y 2.412 to 88.092
     - 0.336
     - mixed
   * - ``s_axis_tlast``
     - west
     - M4
     - y 97.500
     -
     -
   * - ``s_axis_tready``
     - west
     - M4
     - y 97.836
     -
     -
   * - ``s_axis_tvalid``
     - west
     - M4
     - y 98.172
     -
     -
   * - ``m_axis_tdata[255:0]``
     - east
     - M4
     - y 0.732 to 86.412
     - 0.336
     - mixed
   * - ``m_axis_tlast``
     - east
     - M4
     - y 86.748
     -
     -
   * - ``m_axis_tready``
     - east
     - M4
     - y 87.084
     -
     -
   * - ``m_axis_tuser[1:0]``
     - east
     - M4
     - y 87.420 to 87.756
     - 0.336
     - rising
   * - ``m_axis_tvalid``
     - east
     - M4
     - y 88.092
     -
     -
   * - ``s_axil_araddr[11:0]``
     - south
     - M5
     - x 4.092 to 4.428 (2 bits), 56.508 to 59.532 (10 bits)
     - 0.336
     - mixed
   * - ``s_axil_awaddr[11:0]``
     - south
     - M5
     - x 4.764 to 5.100 (2 bits), 44.748 to 47.772 (10 bits)
     - 0.336
     - mixed
   * - ``s_axil_wvalid``
     - south
     - M5
     - x 25.596
     -
     -
   * - ``s_axil_wstrb[3:0]``
     - south
     - M5
     - x 25.932 to 26.940
     - 0.336
     - falling
   * - ``s_axil_wready``
     - south
     - M5
     - x 27.276
     -
     -
   * - ``s_axil_wdata[31:0]``
     - south
     - M5
     - x 27.612 to 38.028
     - 0.336
     - mixed
   * - ``s_axil_rvalid``
     - south
     - M5
     - x 38.364
     -
     -
   * - ``s_axil_rresp[1:0]``
     - south
     - M5
     - x 38.700 to 39.036
     - 0.336
     - falling
   * - ``s_axil_rready``
     - south
     - M5
     - x 39.372
     -
     -
   * - ``s_axil_rdata[31:0]``
     - south
     - M5
     - x 39.708 to 44.412 (15 bits), 48.780 to 49.452 (3 bits), 50.124 to 51.468 (5 bits), 52.140 (1 bit), 52.812 (1 bit), 53.484 to 55.500 (7 bits)
     - 0.336
     - mixed
   * - ``s_axil_awvalid``
     - south
     - M5
     - x 48.108
     -
     -
   * - ``s_axil_awready``
     - south
     - M5
     - x 48.444
     -
     -
   * - ``s_axil_bresp[1:0]``
     - south
     - M5
     - x 49.788 (1 bit), 53.148 (1 bit)
     - 3.360
     - rising
   * - ``s_axil_bvalid``
     - south
     - M5
     - x 51.804
     -
     -
   * - ``s_axil_bready``
     - south
     - M5
     - x 52.476
     -
     -
   * - ``s_axil_arvalid``
     - south
     - M5
     - x 55.836
     -
     -
   * - ``s_axil_arready``
     - south
     - M5
     - x 56.172
     -
     -
   * - ``irq``
     - south
     - M5
     - x 59.868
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
     - x 248.028
     -
     -
   * - ``scan_en``
     - south
     - M5
     - x 248.364
     -
     -
   * - ``scan_out[7:0]``
     - south
     - M5
     - x 248.700 to 251.052
     - 0.336
     - rising
   * - ``test_mode``
     - south
     - M5
     - x 251.388
     -
     -
   * - ``scan_in[7:0]``
     - south
     - M5
     - x 251.724 to 254.076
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

