Hand-off views and their checks
===============================

``make views`` writes every hand-off view from the routed database, and
``make check-lef`` and ``make check-model`` check the abstract and the timing
models. Both checks also run in ``make signoff``. The figures below are from
the layout with the monitor corridor (``corridor.rst``), with ``make views
check-lef check-model`` at 4 threads (2 min 48 s for the three targets).

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``zstd_decoder.gds`` (routed layout with the kit's cells)
     - 117,290,526
   * - ``zstd_decoder.lef`` (abstract, written by ``flow/abstract.tcl``)
     - 159,833
   * - ``zstd_decoder.v`` (logical netlist, no taps or fill)
     - 11,174,522
   * - ``zstd_decoder_lvs.v`` (taps, fill, decaps and supplies)
     - 20,744,722
   * - ``zstd_decoder.spef`` (one file: the kit has one extraction rule set)
     - 98,931,686
   * - ``zstd_decoder_func_slow.lib``, ``func_fast``, ``shift_slow``, ``shift_fast``
     - 1,795,221; 1,849,106; 1,867,128; 1,834,864
   * - ``zstd_decoder_func_slow.sdc``, ``func_fast``, ``shift_slow``, ``shift_fast``
     - 205,700; 205,742; 211,776; 211,776
   * - ``tech/``: ``tech.tcl``, ``tech.lef``, ``router.lef``, ``set_rc.tcl``,
       ``rcx.rules``, ``layers.map``, ``asap7.lyt``
     - 4,616; 17,518; 361; 888; 60,450; 371; 5,216

Each timing model and each stand-alone SDC is written in a session of its
own, for one mode at one corner, from the constraints without driving
cells (models) or with them (SDC). The SDC restates every port delay that
the project's constraints give against a reference register as a number
against the clock pin, with that corner's register clock latency included.

Abstract check
--------------

``scripts/check_lef_abstract.py`` compares the abstract with the routed DEF:
every signal pin (682) with its layer and rectangle, the VDD and VSS pins
with the M7 straps, the 318 feed points on those pins, the open areas (the
keep-out on M1 to M4 and V1 to V4, the corridor on M5 and V5, and each pin's
clearance) on all seven metal and six cut layers, and no wire, via or cell
of the routed design inside an open area. On the corridor layout it prints
"pins, supply ports and open areas agree with the routed design". On the
layout before the corridor it failed with 429 faults, all in the corridor
(the VDD and VSS straps at x = 89.808 and 89.520 um, 57 wire segments of 24
nets and 301 via landings on M5, 69 vias on V5), and on a copy of the
abstract edited by hand it failed on a moved pin rectangle, a missing supply
piece, an obstruction over the keep-out, a layer without obstruction and a
pin clearance.

Timing model check
------------------

``scripts/check_timing_model.tcl`` compares, for every data port, the worst
setup and hold slack through the port (port to register, register to port
and port to port) between the flat timing (final netlist, SPEF, the
project's constraints) and the timing model in a wrapper with the hand-off
SDC, at the same mode and corner, with a bound of 5 ps. The clock pins and
the two reset pins are not compared, and the check says so: the resets'
maximum delays ignore clock latency, which the models cannot follow (about
220 ps optimistic for ``rst_n`` at the slow corner), so the integration notes
ask for them to be timed on the netlist.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Slacks compared
     - Worst difference
   * - func, slow
     - 1,342
     - 3.54 ps (``s_axil_arvalid`` setup)
   * - func, fast
     - 1,342
     - 1.24 ps
   * - shift, slow
     - 1,348
     - 3.69 ps
   * - shift, fast
     - 1,348
     - 1.32 ps

With the fast ``func`` model read against the slow flat slacks and the slow
SDC, the check failed with 1,247 faults, the worst 361.89 ps. An output's
delay in the SDC is the number that gives the port's worst path the flat
slack, so on the output side the check tests the models' clock-to-output
delays rather than the SDC's numbers; the input side is independent of the
flat timing.
