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

![Routed design](runs/route.png)

## Release 1.1

Release 1.1 holds the design, flow and constraints of commit fcba061, on
which `make signoff` ran from a clean checkout with an empty build folder
(`runs/signoff_1_1.rst`); the figures below come from that run unless a row
names another. The commits after it change no input of the build: they add
that run's records, the DRC window record with its script, and the figures
of this README and of the integration notes.

**The design is not signed off.** The whole run ended
`SIGNOFF OPEN zstd_decoder (not signed off): 29 passed; open: mutants`:
every check passed except the mutant bar, which stands open in
`signoff/pending` at 25 of 30 (85% is 26) after four attempts
(`runs/mutants.rst`). `signoff run --release` on the same build ended
`SIGNOFF FAIL zstd_decoder (not signed off): 30 passed; failed: mutants`,
because nothing may be open at a release; its record check found the
figures equal to `runs/signoff.csv`.

Changes since release 1.0 (commit 8b7699f):

- Bus pins in index order. Every port is placed by name at a pitch of
  0.336 um: `s_axis_*` on the west edge byte by byte with each byte's
  `tkeep` bit after it, then `tlast`, `tvalid`, `tready`; `m_axis_*` on the
  east edge with `tuser`, `tlast`, `tvalid`, `tready` after the data; the
  AXI4-Lite channels, `irq` and the scan ports on the south edge. The
  integration notes give each bus's order, start and pitch; the floorplan
  check fails on a pin out of place; the pin table is compared by sign-off
  with the one built from each layout. Port paths and edge congestion before
  and after: `runs/pins.rst`.
- Spare cells. 756 cells (about 1%) in 42 groups on a 12 by 5 grid over the
  core: inverters, buffers, NAND, NOR, AOI, OAI, AO (the multiplexer, with
  an inverter) and two scan flip-flops a group, inputs on tie-low cells,
  outputs open, fixed, out of the scan chains and clock trees. Their list is
  written to `build/pnr/floorplan_spare_cells.tsv` for ECO scripts, and the
  floorplan check holds the layout to it (Integration, Spare cells). No
  check of the sign-off command failed on them.
- Survivor 14. The specification now states the order where the four
  literal decoders meet (lowest index first at the input buffer port and
  the literal buffer port; fixed phases at the Huffman tables) and what it
  fixes for STREAM0_CYCLES (Specification, Stream 0 timing). The new
  `stream0` test, in the `registers` run, sends three frames that differ only
  in streams 1 to 3 and requires one STREAM0_CYCLES in each parity of the
  start cycle; it catches survivor 14 (25 of 30). The current RTL passes it.
- Timing closure. The pins and spare cells cost the worst setup path 13 ps;
  the repairs' margins went to 30 ps for setup and 12 ps for hold, shift
  mode repairs hold at the stream inputs too, and the ECO stage repairs hold
  on the extracted routes in each mode (`runs/closure_1_1.rst`).
- The timing model check has a 10 ps bound for a pessimistic model and keeps
  5 ps for an optimistic one; the models are 6.6 ps pessimistic at
  `s_axil_arvalid` (3.7 ps in 1.0).
- DRC windows: sampled runs with further seeds, recorded in
  `runs/drc_windows.rst` (DRC row below).

`make views` builds the hand-off views into `build/views` from the routed
database: the GDS, the LEF abstract (keep-out and monitor corridor left
open), the logical and the LVS netlist, timing models and stand-alone SDCs
for `func` and `shift` at the slow and the fast corner, the SPEF and the
technology script with the files it derives. `make check-lef` and
`make check-model` check the abstract and the timing models
(`runs/views.rst`). The integration notes, titled Integration, tell the
chip's owner how to place, connect, time and sign off the block.

## Targets and results

The outline (268 by 134 um) and the RTL are frozen. Figures from the whole
sign-off run of commit fcba061 (`runs/signoff_1_1.rst`, figures in
`runs/signoff.csv`), with release 1.0's in brackets where they differ.
Figures that touch the macros rest on their typical-only views and are
estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +78.4 ps at SS (+53.2) | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +10.7 ps (`shift` at FF; +8.6) | met |
| Power | workload at the typical corner | 63.0 mW, 50.4 mW of it macros (62.8) | estimate |
| Scan shift | 100 MHz, 8 chains | setup +4.56 ns; all 8 chains flush (`scan_shift.sh`) | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | met |
| SLVT share | at most 32% of cells | 6.4% of the final netlist (`slvt_share.tcl`; 2.5%) | met |
| Static IR drop | 3% per rail | 2.20% (15.4 mV) worst rail (2.12%, 14.9 mV) | met (estimate); 0.08 points above 1.0, not traced |
| Utilization | 53% | 54.8% routed without fill (54.0%) | met |
| Die area | at most 35,912 um2 (268 by 134 um, frozen with the RTL) | 35,912 um2 | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide with 49 tracks, open in the abstract (`runs/corridor.rst`) | met |
| Bus pins | in index order at a fixed pitch (Integration, Pins) | 678 pins in index order at 0.336 um, checked on every layout | met |
| Spare cells | about 1% in the base layers | 756 cells in 42 groups, listed for ECO | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 73,607 synthesized, 83,819 placed cells without fill, spare cells included (81,214); cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 237.5 ps against 320 ps (236.1) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes in any window run; 270 of the die's 378 windows run at least once in the whole run's draw and ten more seeds, 108 never (`runs/drc_windows.rst`) | met in the windows run; coverage of the whole die open |
| LVS | traced against the database | 0 shorts, 0 of 85,093 nets open | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 17 of 20 | open |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with the monitor corridor's review; the reference model
and frame generator with their suites; the full RTL; the testbench (twelve
runs holding fifteen tests, all pass, coverage 97.8% of lines and 96.2% of
branches); the clock gating check in the simulator run with assertions;
constraints for `func` and `shift`; synthesis, scan insertion, floorplan
with the monitor corridor, bus pins in index order and spare cells, power
grid, clock tree, routing with the kit's V1 corner rule, the ECO stage in
both modes, GDS and hand-off views with their checks; equivalence,
crossings, structure, gate-level runs, timing in both modes at every corner,
slew, DRC in the windows run, LVS, power, IR drop, the pin table against the
layout and the planted faults of the project's own checks under the sign-off
command.

Open, in `signoff/pending` with its figure: the mutant bar (25 of 30).
The DRC coverage of the whole die is open: the sign-off command's sampled
draws ran 270 of the 378 windows in eleven runs, and 108 were never run
(`runs/drc_windows.rst`). Noted and left as they are: against release 1.0 the IR drop rose
from 2.12% to 2.20%, the worst slew from 236.1 to 237.5 ps, `clk` skew over
all sinks from 42.8 to 48.8 ps, and shift-mode hold at SS and TT by up to
3.8 ps, all within their limits and not traced further in this release
(`runs/signoff_1_1.rst`, `runs/closure_1_1.rst`); the timing models are up to
6.6 ps pessimistic at the AXI4-Lite read inputs; the cell count is 1.7
times the first estimate, the Huffman table builder above all
(Specification, Size); the memories' views are typical-only, so macro
timing and power are estimates; the monitor's supply comes down the
corridor from the chip's grid, which limits it to a few tenths of a
milliampere (Integration, Outline, keep-out and corridor).

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`,
the testbench again with assertions and the clock gating check in the
simulator, the four-state reset check, the flow through global placement with
the floorplan checks (keep-out, corridor, pin order, spare cells, macros, chains, feed points)
and the equivalence check, and `signoff run --early` on the placed design
(about 25 minutes; 26 minutes for commit fcba061 on a shared machine).

`make signoff` rebuilds the design from a clean checkout to GDS and views,
runs the whole sign-off (`SIGNOFF_JOBS`, default 4; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`) and the project's own checks: floorplan and
corridor, pin order and spare cells with the feed-point lists, SLVT share, GDS layers, clock skew, power
grid, scan shift, four-state reset, the abstract and the timing models. The
layout's thread count is pinned by `THREADS` (default 4). Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make views`,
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
| `rtl/` | SystemVerilog RTL, one module a file; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench, clock gate probe, four-state reset check, scan shift bench |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Technology script, layout scripts by stage, and the writers of the abstract and the hand-off SDCs |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration with the planted faults, locked limits and the pending list |
| `tests/faults/` | Plant scripts and patches of the planted faults |
| `runs/` | Table of runs and a record of each run that decided something |
