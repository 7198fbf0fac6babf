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

![Routed design, release 1.3](runs/release_1_3.png)

## Release 1.3

Release 1.3 is a new full-mask layout of the same sources as release 1.2,
with its function, ports, pins, pin order and outline. It takes out the hold
repair and clock cells that release 1.2's layout spent on its own clock
structure. It holds the design, flow and constraints of commit 12506d5,
on which `make signoff` ran from a clean checkout with an empty build folder
(`runs/signoff_1_3.rst`); the figures below come from that run unless a row
names another. The commits after it change no input of the layout or of the
sign-off checks: they add that run's records, pictures and figures, and
bring the mutant row's reason in `signoff/pending` up to date.

**The design is not signed off.** The whole run ended
`SIGNOFF OPEN zstd_decoder (not signed off): 30 passed; open: mutants`:
every check passed, `frozen` against release 1.2's layout and `equiv`
among them, except the mutant bar, which stands open in `signoff/pending`
at 25 of 30 (85% is 26; `runs/mutants.rst`). `signoff run --release`
on the same build ended
`SIGNOFF FAIL zstd_decoder (not signed off): 31 passed; failed: mutants`,
because nothing may be open at a release.

Changes since release 1.2 (commit a6e240e), each from the census of
release 1.2's final netlist and its worst paths (`runs/census_1_2.rst`,
`runs/closure_1_3.rst`; Design review, findings 22 to 29):

- Scan chains by clock and by place. Chain 0 holds the 289 `lite_clk`
  flip-flops and then `clk` flip-flops, and chains 1 to 7 hold `clk`
  flip-flops only, so the chains cross between the trees once, through the
  lockup latch `scan_lockup` (`DLLx1`). After the trees are built, each
  chain is ordered again by clock leaf (Specification, Scan chains). The
  floorplan check holds the chains to one crossing through the latch.
- The two clock muxes stand side by side midway between the `clk` and
  `scan_clk` pins, and the port buffer on the `scan_clk` wire is held at a
  strong size, so that the clock path from a pin to the muxes, which no
  register shares, is short in both modes.
- The memories' clock pins are balanced with their clock's registers: every
  pin within 11.0 ps of the registers' mean arrival at SS (up to 38.7 ps
  late in release 1.2). `clk` skew over all its sinks fell from 48.8 to
  34.4 ps at SS, which traces release 1.1's rise from 42.8 ps to the
  late memory pins.
- Hold is repaired with the kit's delay cells, to a margin of 8 ps in place
  of 12 ps, derived from the flow's extracted hold slack against sign-off's
  on release 1.2 (`runs/hold_margin.rst`). Setup is mended on the extracted
  routes in the ECO stage.
- `irq`, which the flip-flop now drives with the scan input of the next
  stage on the same net, has a port buffer of its own.

| Figure (project's scripts) | Release 1.2 | Release 1.3 | Target of 1.3 |
|---|---|---|---|
| Hold cells, both modes | 4,501 (2,397 after the tree, 477 shift session, 550 global route, 1,077 shift ECO) | 1,895 (886, 76, 933, 0) | at most 2,250 |
| Hold cells, shift mode | 1,554 (477 and 1,077) | 76 (76 and 0) | at most 200 |
| Memory clock pins against their registers' mean at SS | +13.9 to +38.7 ps | -11.0 to +10.9 ps | within 20 ps |
| Workload power at TT | 63.04 mW (12.63 mW without macros) | 62.85 mW (12.44 mW without macros) | lower than 63.04 mW |
| Placed cells without fill | 83,819 | 80,988 | lower than 83,819 |
| Spare cells free in their 1.1 groups | 751 (5 used by the patch) | 756 | all 756 |
| Worst setup at SS | +78.4 ps | +84.6 ps | at least +68.4 ps |

The power by group, the cells by class and stage, and the hold cells by what
they feed are in `runs/census_1_3.rst`.

`make release-1.2` and `make release-1.1` build those releases' layouts and
hand-off views in `build/release_1_2` and `build/release_1_1` with their own
flow revision; release 1.2's routed base and patched DEF come out byte for
byte as in its release run (`runs/signoff_1_3.rst`).

`make views` builds the hand-off views into `build/views` from the routed
database: the GDS, the LEF abstract (keep-out and monitor corridor left
open), the logical and the LVS netlist, timing models and stand-alone SDCs
for `func` and `shift` at the slow and the fast corner, the SPEF and the
technology script with the files it derives. `make check-lef` and
`make check-model` check the abstract and the timing models
(`runs/views.rst`). The integration notes, titled Integration, tell the
chip's owner how to place, connect, time and sign off the block.

## Targets and results

The outline (268 by 134 um) is frozen. Figures from the whole sign-off run
of commit 12506d5 (`runs/signoff_1_3.rst`, figures in `runs/signoff.csv`),
with release 1.2's in brackets where they differ. Figures that touch the
macros rest on their typical-only views and are estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +84.6 ps at SS (+78.4) | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +8.5 ps (`func` and `shift` at FF; +10.6) | met, with the smaller repair margin |
| Power | workload at the typical corner | 62.85 mW, 50.42 mW of it macros (63.04) | estimate |
| Scan shift | 100 MHz, 8 chains | setup +4.58 ns; all 8 chains flush, 13,042 flops, one lockup latch | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| `irq` | from a register of `lite_clk` (Design review, finding 21) | the `irq_n` flip-flop through its port buffer (`check_irq_register.py`) | met |
| ID register | 0x5A440101 | read by the bench | met |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | met |
| SLVT share | at most 32% of cells | 4.1% of the final netlist (6.4%) | met |
| Static IR drop | 3% per rail | 2.73% (19.1 mV) worst rail (2.20%) | met (estimate); a regression, open |
| Utilization | 53% | 54.0% routed without fill (54.8%) | met |
| Die area | at most 35,912 um2 (268 by 134 um) | 35,912 um2 | met |
| Ports, pins, pin order, outline | release 1.2's | `frozen` against release 1.2's layout, rebuilt in the same run: 0 changes | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide, open in the abstract (`runs/corridor.rst`) | met |
| Bus pins | in index order at a fixed pitch (Integration, Pins) | 678 pins in index order at 0.336 um, checked on every layout | met |
| Spare cells | about 1% in the base layers | 756 cells in 42 groups, all free | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 73,655 synthesized, 80,988 placed cells without fill (83,819); cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 276.0 ps against 320 ps (237.5) | met; a regression, open |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes in any window run; 132 of the 378 windows run in the whole run and seed 13 (`runs/drc_windows_1_3.rst`) | met in the windows run; coverage of the whole die open |
| LVS | traced against the database | 0 shorts, 0 of 82,268 nets open | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked (models within 4.57 ps of flat timing) | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 17 of 20 | open |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with the review of release 1.3's clock structure and
hold repair; the reference model and frame generator with their suites; the
full RTL; the testbench (twelve runs holding fifteen tests and the `irq`
level check, all pass, coverage 97.8% of lines and 96.2% of branches); the
clock gating check in the simulator run with assertions; constraints for
`func` and `shift`; synthesis, scan insertion with chains by clock and by
leaf and the lockup latch, floorplan with the monitor corridor, bus pins in
index order and spare cells, power grid, clock trees with the memory clock
pins balanced, routing with the kit's V1 corner rule, the ECO stage in both
modes, GDS and hand-off views with their checks; equivalence, crossings,
structure, gate-level runs, timing in both modes at every corner, slew,
DRC in the windows run, LVS, power, IR drop, the frozen ports, pins and
outline against release 1.2, the `irq` register check and the planted
faults of the project's own checks under the sign-off command. Of the
targets of release 1.3, every one is met (the table under Release 1.3).

Open, in `signoff/pending` with its figure: the mutant bar (25 of 30).
Open against release 1.2, and left as they are in this release: the static
IR drop rose from 2.20% to 2.73%, at the same row stub beside a memory
where release 1.2 was worst, because that memory's clock buffer now has a
delay buffer in series beside it, both switching every cycle (a trial
with those buffers 5 and 10 um from the memory's edge read 2.28%, not
released; `runs/closure_1_3.rst`); the worst slew rose
from 237.5 to 276.0 ps, at a delay cell of the hold repair that drives the
block's largest load (12.1 fF); hold is met with less in hand (+8.5 ps at
FF against +10.6), as the smaller repair margin means; the `clk` registers'
skew rose from 30.0 to 34.4 ps at SS while the skew over all sinks fell
from 48.8 to 34.4 ps (`runs/signoff_1_3.rst`). The DRC coverage of the whole
die is open: the sign-off command's sampled draws ran 132 of the
378 windows of release 1.3's layout (`runs/drc_windows_1_3.rst`). Noted
and left as they are: the memory inputs still take 967 of the 1,895 hold
cells, because the memories' Liberty asks for hold at every pin; the flow
balances the `lite_clk` and `clk` mean arrivals to 1 ps on its estimates,
and they are 11.0 ps apart with extraction; the timing models cannot follow
the resets' maximum delays; the memories' views are typical-only, so macro
timing and power are estimates; the cell count is 1.7 times the first
estimate, the Huffman table builder above all (Specification, Size); the
monitor's supply comes down the corridor from the chip's grid, which
limits it to a few tenths of a milliampere (Integration, Outline, keep-out
and corridor).

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`,
the testbench again with assertions and the clock gating check in the
simulator, the four-state reset check, the flow through global placement with
the floorplan checks (keep-out, corridor, pin order, spare cells, macros, chains, feed points)
and the equivalence check, and `signoff run --early` on the placed design
(about 25 minutes).

`make signoff` rebuilds release 1.3 from a clean checkout: synthesis, the
layout with flow revision 1.3, GDS and views, and release 1.2's layout for
the frozen check, then runs the whole sign-off (`SIGNOFF_JOBS`, default 4;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and the project's own
checks: floorplan and corridor, pin order, spare cells and scan chains with
the feed-point lists, SLVT share, GDS layers, clock skew with the memory
clock pins, power grid, scan shift, four-state reset, the `irq` register,
the abstract and the timing models. The layout's thread count is pinned by
`THREADS` (default 4; the records' runs used 8). Other targets:
`make synth`, `make place`, `make route`, `make eco` (the routed layout),
`make census` (cells by origin and power by group, after `make signoff`),
`make release-1.2`, `make release-1.1`, `make gds`, `make views`,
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
