# zstd_decoder

`zstd_decoder` is the Zstandard block decompression engine of a CXL memory
expander. It takes one compressed 2 KiB page at a time on a 256-bit
AXI4-Stream, decodes it (Huffman-coded literals in one or four streams, FSE
sequence tables, matches from a 2 KiB history window) and returns the 2,048
bytes on a second 256-bit AXI4-Stream, with each 64-byte line marked for the
block cache. Software controls it through 32-bit AXI4-Lite registers. The
block is implemented flat in ASAP7 on a metal stack reduced to M1 to M7, at
800 MHz at the slow corner, with nine SRAM macros. The memories are the
kit's example views, which have a typical corner only: its single-port
`fakeram` views stand in for eight of them, since the kit has nothing closer,
and its 1R1W register file `fakeregfile_128x64` serves the two window banks,
with a simulation model of the project's own because the kit's has the wrong
ports.

![Routed design, release 1.2](runs/patch_1_2.png)

![Area of the patch, its wires alone](runs/patch_area_1_2.png)

## Release 1.2

Release 1.2 is a metal-only change of release 1.1 on the spare cells that
1.1 placed: the base layers, the placement, the clock tree (but for one new
sink), the pins and the outline are release 1.1's. It holds the design,
flow and constraints of commit a6e240e, on which `make signoff` ran from a
clean checkout with an empty build folder (`runs/signoff_1_2.rst`); the
figures below come from that run unless a row names another. The commits
after it change no input of the layout or of the sign-off checks: they add
that run's records and the DRC window record of the patch, draw the patch's
picture at a coarser resolution, bring the mutant row's reason in
`signoff/pending` up to date, and give this README and the integration
notes their figures.

**The design is not signed off.** The whole run ended
`SIGNOFF OPEN zstd_decoder (not signed off): 30 passed; open: mutants`:
every check passed, `frozen` and `equiv` against the resynthesized sources
among them, except the mutant bar, which stands open in `signoff/pending`
at 25 of 30 (85% is 26; `runs/mutants.rst`). `signoff run --release` on
the same build ended
`SIGNOFF FAIL zstd_decoder (not signed off): 31 passed; failed: mutants`,
because nothing may be open at a release; its record check found the
figures equal to `runs/signoff.csv`.

Changes since release 1.1 (commit fcba061):

- `irq` comes from a register of `lite_clk`. In 1.1 it was
  `port_enable && |(irq_status & irq_enable)`, an AND-OR of registers that
  could dip when one enabled bit cleared at the edge at which another set
  (Design review, finding 21). The register takes the next state of the
  enabled status bits and the present `port_enable`, so `irq` has its 1.1
  value in every `lite_clk` cycle but the first cycle of a reset, where it
  falls one cycle later: taking the next `port_enable` would need the reset
  synchronizer's first stage, which the crossing check keeps for the second
  stage alone (Interface, section Behaviour). The netlist check
  `scripts/check_irq_register.py` requires a flip-flop of `lite_clk`
  through at most one buffer or inverter before `irq`; it fails release
  1.1's netlist and passes 1.2's.
- The ID register reads 0x5A440101 (version 1.1 of the block).
- The base stages build release 1.1's routed database from the sources of
  1.1 (`rtl/release_1_1` keeps 1.1's register bank) byte for byte; its DEF's
  SHA-256 is recorded in `runs/patch_1_2.rst`. `scripts/eco_plan.py`
  compares the base netlist with the synthesis of the current sources by
  simulation and plans a circuit of spare cells for each changed point;
  `flow/patch.tcl` takes the nearest free spare cells by query, clocks the
  flop from the nearest `lite_clk` leaf, stitches it into scan chain 0,
  ties off the two cells left without loads as new spare cells and routes
  the 22 touched nets again. Five spare cells are used (group 02: `SDFHx1`,
  `AO22x1`, `NOR2x1`, `INVx1`, `AO21x1`); masks M1 to M6 and V1 to V5 change,
  M7 and V6 do not (Integration, Spare cells; `runs/patch_1_2.rst`).
- The sign-off configuration compares the final netlist with the
  resynthesized sources (`equiv`) and freezes ports, base layers,
  placement, clock tree (the new sink listed), pins, pin order, outline and
  the masks M7 and V6 against release 1.1's routed database (`frozen`).
- DRC windows of the patch: `runs/drc_windows_1_2.rst`.

Release 1.1 stays buildable: `make release-1.1` builds its layout and
hand-off views in `build/release_1_1` from the same base stages.

`make views` builds the hand-off views into `build/views` from the routed
database: the GDS, the LEF abstract (keep-out and monitor corridor left
open), the logical and the LVS netlist, timing models and stand-alone SDCs
for `func` and `shift` at the slow and the fast corner, the SPEF and the
technology script with the files it derives. `make check-lef` and
`make check-model` check the abstract and the timing models
(`runs/views.rst`). The integration notes, titled Integration, tell the
chip's owner how to place, connect, time and sign off the block.

## Targets and results

The outline (268 by 134 um) is frozen, and the base layers are release
1.1's. Figures from the whole sign-off run of commit a6e240e
(`runs/signoff_1_2.rst`, figures in `runs/signoff.csv`), with release 1.1's
in brackets where they differ. Figures that touch the macros rest on their
typical-only views and are estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +78.4 ps at SS | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +10.6 ps (`shift` at FF; +10.7) | met; 0.1 ps from the new clock sink, left as it is |
| Power | workload at the typical corner | 63.0 mW, 50.4 mW of it macros | estimate |
| Scan shift | 100 MHz, 8 chains | setup +4.56 ns; all 8 chains flush, 13,042 flops (13,041) | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| `irq` | from a register of `lite_clk` (Design review, finding 21) | `spare_02_52` through the port buffer (`check_irq_register.py`) | met |
| ID register | 0x5A440101 | read by the bench | met |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | met |
| SLVT share | at most 32% of cells | 6.4% of the final netlist (`slvt_share.tcl`) | met |
| Static IR drop | 3% per rail | 2.20% (15.4 mV) worst rail | met (estimate) |
| Utilization | 53% | 54.8% routed without fill | met |
| Die area | at most 35,912 um2 (268 by 134 um) | 35,912 um2 | met |
| Metal-only change | base layers, placement, clock tree, pins and outline of 1.1 | `frozen` passes: 0 cells added, removed, resized or moved, 25 nets rerouted, M7 and V6 unchanged | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide with 49 tracks, open in the abstract (`runs/corridor.rst`) | met |
| Bus pins | in index order at a fixed pitch (Integration, Pins) | 678 pins in index order at 0.336 um, checked on every layout | met |
| Spare cells | about 1% in the base layers | 756 cells in 42 groups; 5 used by the patch, 667 logic cells and 84 tie cells free, 2 new | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 73,655 synthesized (73,607), 83,819 placed cells without fill, spare cells included; cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 237.5 ps against 320 ps | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes in any window run; the patch's 5 windows all run (seeds 13 and 6) (`runs/drc_windows_1_2.rst`); 270 of the die's 378 windows run at least once on 1.1's layout (`runs/drc_windows.rst`) | met in the windows run; coverage of the whole die open |
| LVS | traced against the database | 0 shorts, 0 of 85,096 nets open (85,093) | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked, `irq` with a clock-to-output arc | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 17 of 20 | open |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with the monitor corridor's review and the `irq`
finding; the reference model and frame generator with their suites; the
full RTL; the testbench (twelve runs holding fifteen tests and the `irq`
level check, all pass, coverage 97.8% of lines and 96.2% of branches); the
clock gating check in the simulator run with assertions; constraints for
`func` and `shift`; synthesis, scan insertion, floorplan with the monitor
corridor, bus pins in index order and spare cells, power grid, clock tree,
routing with the kit's V1 corner rule, the ECO stage in both modes, the
metal-only patch of release 1.2 with its frozen check, GDS and hand-off
views with their checks; equivalence with the resynthesized sources,
crossings, structure, gate-level runs, timing in both modes at every corner,
slew, DRC in the windows run, LVS, power, IR drop, the pin table against the
layout, the `irq` register check and the planted faults of the project's
own checks under the sign-off command.

Open, in `signoff/pending` with its figure: the mutant bar (25 of 30).
The DRC coverage of the whole die is open: the sign-off command's sampled
draws ran 270 of the 378 windows of release 1.1's layout in eleven runs, and
108 were never run (`runs/drc_windows.rst`); for release 1.2 only the
windows of the patch were sought. Noted and left as they are: in release
1.2, `irq` falls one `lite_clk` cycle later than in 1.1 at the first cycle
of a reset, because the next `port_enable` is the reset synchronizer's
first stage; the new clock sink cost shift-mode hold at FF 0.1 ps and
`lite_clk` skew at FF 0.1 ps (`runs/signoff_1_2.rst`); the patch's read
strobe runs partly on M6, so M6 and V5 change with M1 to M5 and V1 to V4
(a route bounded at M5 was not tried); the plan script's check of a patch
is by simulation, and the proof is the sign-off command's `equiv`. From
release 1.1, still as they were: against release 1.0 the IR drop rose from
2.12% to 2.20%, the worst slew from 236.1 to 237.5 ps, `clk` skew over all
sinks from 42.8 to 48.8 ps, and shift-mode hold at SS and TT by up to
3.8 ps (`runs/signoff_1_1.rst`, `runs/closure_1_1.rst`); the timing models
are up to 6.0 ps pessimistic at the AXI4-Lite read inputs; the cell count is
1.7 times the first estimate, the Huffman table builder above all
(Specification, Size); the memories' views are typical-only, so macro
timing and power are estimates; the monitor's supply comes down the corridor
from the chip's grid, which limits it to a few tenths of a milliampere
(Integration, Outline, keep-out and corridor).

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`,
the testbench again with assertions and the clock gating check in the
simulator, the four-state reset check, the flow through global placement with
the floorplan checks (keep-out, corridor, pin order, spare cells, macros, chains, feed points)
and the equivalence check, and `signoff run --early` on the placed design
(about 25 minutes; 23 minutes for commit a6e240e on a shared machine).

`make signoff` rebuilds release 1.2 from a clean checkout: the base to
release 1.1's routed database, the metal-only patch, GDS and views,
runs the whole sign-off (`SIGNOFF_JOBS`, default 4; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`) and the project's own checks: floorplan and
corridor, pin order and spare cells with the feed-point lists, SLVT share, GDS layers, clock skew, power
grid, scan shift, four-state reset, the `irq` register, the abstract and the
timing models. The
layout's thread count is pinned by `THREADS` (default 4). Other targets:
`make synth`, `make place`, `make route`, `make eco` (release 1.1's routed
database), `make synth-1.2`, `make patch`, `make release-1.1`, `make gds`,
`make views`,
`make check-lef`, `make check-model`, `make pin-table`, `make assertions`,
`make cases`.

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is never wrapped or changed; the
synthesis, layout, equivalence and simulation tools named in `tools/`
(`tools/README.rst` gives their versions and the step each runs); OpenROAD
for pictures and DEF checks; KLayout for the GDS merge and the abstract
check; Verilator; Python 3 and Debian's `zstd`; the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is a scratch folder and is
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, design review, integration notes with the generated pin table |
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/release_1_1` keeps release 1.1's register bank for the base layers; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench, clock gate probe, four-state reset check, scan shift bench |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Technology script, layout scripts by stage with the metal-only patch, and the writers of the abstract and the hand-off SDCs |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks, the patch plan and the records' scripts |
| `signoff/` | Sign-off configuration with the planted faults, locked limits and the pending list |
| `tests/faults/` | Plant scripts and patches of the planted faults |
| `runs/` | Table of runs and a record of each run that decided something |
