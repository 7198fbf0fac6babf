Sign-off timing of the first routed layout
==========================================

The third route (``route.rst``) was given to the sign-off command's layout and timing groups with its
own DEF and GDS. Placement, grid, routing and macros passed. Every setup check passed, and hold in
``func`` passed at all three corners. Two faults were left.

In ``shift`` the resets and ``scan_en`` are inputs timed against scan_clk, with a hold budget of zero from
the mean clock arrival, and reach the reset synchronizers and the scan flops' SE pins through little
more than their port buffers. Functional mode holds ``scan_en`` by case analysis and gives the resets no
hold check, so the flow had never repaired these paths. The worst was the removal check of
``lite_rst_n`` at ``u_reset_sync_lite.stage2``, whose register sits behind the eight delay buffers at the
lite_clk root.

.. list-table::
   :header-rows: 1

   * - Check in shift mode
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - removal, lite_rst_n to the lite_clk synchronizer
     - -0.081
     - -0.062
     - -0.047
   * - hold, scan_en to SE (49, 40 and 85 endpoints)
     - -0.016
     - -0.012
     - -0.011

A second session after the tree now reads the shift constraints alone and repairs hold and removal at
both corners. It found 395 endpoints under the 10 ps margin (worst -61.6 ps with estimated wires) and
added 559 buffers. After the repair, with estimated wires, hold read +25.9 ps at the slow corner and
+10.0 ps at the fast corner for scan_clk, and the removal checks +27.8 ps at the fast corner. The flow
does not time shift mode after the route.

The electrical group also failed on four outputs that gates drive straight (``irq``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid``, each gated by a reset synchronizer). Placement now puts a buffer
on every output whose driver is neither a buffer, an inverter nor a register.

With both changes the functional timing after the route was:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slack, slow (ps)
     - Hold slack, fast (ps)
   * - clk
     - +29.9
     - +9.6
   * - lite_clk
     - +224.4
     - +12.1
