Metal-only patch of release 1.2
===============================

Release 1.2 changes two functions of the register bank (``irq`` from a
register of ``lite_clk``; the ID register reads 0x5A440101) in metal only, on
the spare cells that release 1.1 placed. This record is of the patch stage
of commit a6e240e (``make patch``, 8 threads), built in the working build
folder, and of the checks run on it there; earlier builds of the patch are
named where they taught something. The whole sign-off run of the same
commit from a clean checkout rebuilt the same base and patched DEFs byte
for byte (patched DEF SHA-256 ``9ed557fc3d4dba07615e796b26962f91...``;
record Whole sign-off run of release 1.2).

Base
----

The base stages synthesize release 1.1's sources (``rtl/release_1_1`` holds
the three that release 1.2 changes) and rebuild release 1.1's routed,
repaired and filled database. Its DEF is the same byte for byte as that of
the release 1.1 run from a clean checkout of commit fcba061:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/pnr/eco.def``, release 1.1 base
     - ``df6d5e9d268512be71c60bf42ffcc4ba491752d65ab04096c4c32795109eb471``
   * - ``build/synth/zstd_decoder.v``, base synthesis
     - the same as release 1.1's synthesis (compared with ``cmp``)

``make release-1.1`` builds release 1.1's views from the same stages in a
build folder of its own.

Changed points
--------------

``scripts/eco_plan.py`` writes the base's netlist against the synthesis of
the current sources (73,572 cells) and simulates both on 12,288 patterns:
8,192 random ones with ones at probabilities of 1/2, 1/32 and 31/32, and
4,096 that count through the low twelve bits of every input bus, with
``scan_en`` low and ``test_mode`` free. It found three changed points::

    eco_plan: 3 changed points: port irq, new u_register_bank.irq_n, register u_register_bank.s_axil_rdata[0]

and planned five spare cells over nets of the base, each circuit held to
24 more pattern sets before it was taken (20 candidates for the ID bit
failed there)::

    gate g2 AO22x1   A1=_049486_ A2=_049481_ B1=_049484_ B2=_049480_   next states of irq_status[1], irq_enable[1], irq_status[0], irq_enable[0]
    gate g3 NOR2x1   A=g2 B=0                                          the complement (B stays on the tie net)
    flop f1 SDFHx1   D=g3                                              holds irq_n; QN is irq
    gate g4 INVx1    A=_032149_                                        _032149_: some bit of s_axil_araddr[11:2] is set
    gate g5 AO21x1   A1=_029370_ A2=g4 B=_047016_                       read strobe, address 0, old D of s_axil_rdata[0]
    port irq: the output buffer rebuffer2002 takes f1's QN

The next states of the status and enable bits are already low whenever
``port_enable`` is, through their synchronous reset, so the plan needs no
gate for ``port_enable``. The patched netlist then matched the new
synthesis at all 311 outputs and 13,046 registers on those patterns. The first plan of the ID bit took a net
that agreed with the address-0 decode on every sampled read but is set at
word addresses 8 to 11 too; the sign-off command's equivalence check failed
it (``s_axil_rdata[0]``), and the plan script now counts through every bus
value and holds each circuit to the further pattern sets. A later build
took the next ``port_enable`` from the lite_clk reset synchronizer's first
stage, so that ``irq`` would fall at reset entry exactly as in release 1.1;
the sign-off command's crossing check failed it (``stage 1 of 2
(u_reset_sync_lite.stage1) must feed one flip-flop of its own clock and
nothing else``), and the register now takes the present ``port_enable``,
which makes ``irq`` fall one cycle later at reset entry (Interface, section
Behaviour). With the present plan, ``signoff run --only
equiv,crossings,frozen,bench`` passes.

Spare cells
-----------

``flow/patch.tcl`` takes for each planned cell the free spare of its cell
nearest to the places that it joins, from the floorplan's spare list and the
database. All five came from group 02, south of the register bank:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Use
   * - ``spare_02_36``
     - ``INVx1``
     - 57.159, 15.255
     - address 0 from the nonzero decode
   * - ``spare_02_47``
     - ``AO21x1``
     - 57.240, 15.525
     - new D of ``s_axil_rdata[0]``
   * - ``spare_02_48``
     - ``AO22x1``
     - 57.645, 15.525
     - enabled status bits, next state
   * - ``spare_02_42``
     - ``NOR2x1``
     - 58.914, 15.255
     - complement of the next ``irq``
   * - ``spare_02_52``
     - ``SDFHx1``
     - 61.047, 15.525
     - the ``irq`` register

The flop is clocked from ``clknet_leaf_7__013718_``, the ``lite_clk`` leaf
whose buffer is nearest (1.1 um), and stitched into scan chain 0 ahead of
stage 1,100 (``u_register_bank.last_latency[10]``, 0.8 um away), taking that
stage's scan enable and scan input; chain 0 now has 1,631 stages and the
scan flop count is 13,042. The AND-OR that drove ``irq`` (``_094444_``,
``AO33x2``) and an inverter that fed only it (``_084699_``, ``INVx1``) drive
nothing now: they stay in place with their inputs on ``spare_02_tie0`` and
are listed as new spare cells. Left free: 667 of the 672 logic spare cells
(41 each of ``INVx1``, ``NOR2x1``, ``AO21x1`` and ``AO22x1``, 42 each of
``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``AOI21x1``,
``OAI21x1``, ``OAI22x1``, ``AO221x1`` and ``XOR2x2``, and 83 ``SDFHx1``) and the 84
tie cells. The stage writes the list of used, free and new spare cells to
``build/pnr/patch_spares.tsv``.

Routing and masks
-----------------

The stage destroys the wires of the 22 nets whose connections changed and
removes the two nets left without loads, routes the 22 again incrementally,
runs fill (nothing to add, since no cell moved) and checks the result: the
router ended with 0 violations and the route check found 0 markers and 0
wiring faults. No cell was added, moved, resized or removed.
``scripts/mask_changes.py`` compared the wiring of the base and the patched
DEF::

    mask_changes: build/pnr/eco.def against build/pnr/patch.def: 196583 and 196583 components, 0 added, removed, moved or swapped
    M1  changed  24 nets
    M2  changed  25 nets
    M3  changed  25 nets
    M4  changed  16 nets
    M5  changed  8 nets
    M6  changed  1 nets   _029370_
    V1  changed  24 nets
    V2  changed  25 nets
    V3  changed  16 nets
    V4  changed  8 nets
    V5  changed  1 nets   _029370_
    unchanged: M7 V6

M1 to M3 and V1 to V2 change because every new connection leaves a cell pin
on M1 (the enclosure of its V1) and runs locally on M2 and M3. M4, M5, V3 and
V4 change for the longer nets, which the router took up to M4 and M5 (16 and
8 nets): among them the read strobe, the old D net of ``s_axil_rdata[0]``
and the next-state nets, which run from their drivers to the spare group.
The read strobe (``_029370_``), which gains a load in the spare group, was
routed again partly on M6, so M6 and V5 change too. M7 and V6 are
unchanged, and the sign-off configuration freezes them. An earlier build of
the patch, whose routes differed, left M6 and V5 unchanged as well; holding
them would take a patch route bounded at M5, which was not tried. Every
changed net is one of the patch's own (the 22 routed and the two removed);
no other net's wiring moved, so the router changed no mask only as a side
effect.

Checks on the patched layout
----------------------------

In the working build folder, on the patched layout:

- ``signoff run --only frozen``: 12 of 12 items pass (ports, base layers,
  placement, clock tree with the one new sink under ``except``, pins, pin
  order, outline, and the layers M7 and V6).
- ``signoff run --only slack,electrical,clocks`` on the first build of the
  patch (four spare cells; the flop's data from the reset synchronizer's
  first stage, and the ID bit wrong): slack 36 of 36 and electrical 13 of 13
  passed. The timing of the present layout is that of the whole run (record
  Whole sign-off run of release 1.2).
- ``scripts/check_irq_register.py --clock lite_clk`` on the final netlist::

      irq <- rebuffer2002 BUFx6f_ASAP7_75t_R Y <- spare_02_52 SDFHx1_ASAP7_75t_R QN (clock cone of 20 cells from lite_clk, scan_clk, test_mode)
      irq register: pass

  and on release 1.1's final netlist, where it fails as it should::

      irq <- rebuffer2002 BUFx6f_ASAP7_75t_R Y <- _094444_ AO33x2_ASAP7_75t_R Y
      irq register: FAIL _094444_ (AO33x2_ASAP7_75t_R) is neither a flip-flop nor a buffer or inverter

- The floorplan check with the patch's spare list passes (``spare cells: the
  patch lists 5 used and 2 new``; ``scan chains: 1631, 1630, 1630, 1630,
  1630, 1630, 1630, 1631 stages, 13042 of 13042 scan flops``). Without the
  list it fails the patched layout with 27 faults (the taken spares off their
  tie nets, the new spares on a tie net, one scan flop more than counted).
- Scan shift: ``SCAN SHIFT PASS: 8 chains, 64 pattern bits at 10.0 ns``,
  with the chain list that the patch stage writes.

Pictures
--------

``runs/patch_1_2.png`` shows the patched layout, from the whole run's build.
``runs/patch_area_1_2.png`` shows the area from x = 45 to 75 um and y = 0 to
24 um around spare group 02 with the wires of the patch's 22 nets alone (M6,
M7, V5 and V6 hidden); it was drawn by ``make build/pnr/patch_area.png`` of
the commit after a6e240e, which draws it at 0.03 um a pixel in place of
0.02, from the working build, whose patched DEF is the whole run's.
