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

## Release 1.0

Release 1.0 holds the design, flow and constraints of commit 8b7699f, on
which `make signoff` ran from a clean checkout with an empty build folder
(`runs/signoff_release.rst`). The commits after it change no input of the
build: they fix how the abstract check finds its LEF files (commit fac15d5,
run again on the same build) and add that run's records and these figures.

**The design is not signed off.** The whole run ended
`SIGNOFF OPEN zstd_decoder (not signed off): 28 passed; open: mutants`:
every check passed except the mutant bar, which stands open in
`signoff/pending` at 24 of 30 (85% is 26) after three attempts
(`runs/mutants.rst`). Two of the six survivors are
caught by the project's clock gating check in `make assertions`, which the
sign-off bench may not hold because it reaches inside the design; the other
four change nothing at the ports. `signoff run --release` on the same build
ended `SIGNOFF FAIL zstd_decoder (not signed off): 29 passed; failed:
mutants`, because nothing may be open at a release; its record check found
the figures equal to `runs/signoff.csv`.

`make views` builds the hand-off views into `build/views` from the routed
database: the GDS, the LEF abstract (keep-out and monitor corridor left
open), the logical and the LVS netlist, timing models and stand-alone SDCs
for `func` and `shift` at the slow and the fast corner, the SPEF and the
technology script with the files it derives. `make check-lef` and
`make check-model` check the abstract and the timing models
(`runs/views.rst`). The integration notes, titled Integration, tell the
chip's owner how to place, connect, time and sign off the block.

## Targets and results

The outline (268 by 134 um) and the RTL are frozen. The figures below come
from the whole sign-off run of commit 8b7699f (`runs/signoff_release.rst`,
figures in `runs/signoff.csv`) unless a row names another run. Figures that
touch the macros rest on their typical-only views and are estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +53.2 ps at SS | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +8.6 ps (FF, `func` and `shift`) | met |
| Power | workload at the typical corner | 62.8 mW, 50.4 mW of it macros | estimate |
| Scan shift | 100 MHz, 8 chains | setup +4.5 ns; all 8 chains flush (`scan_shift.sh`) | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | met |
| SLVT share | at most 32% of cells | 2.5% of the final netlist (`slvt_share.tcl`) | met |
| Static IR drop | 3% per rail | 2.12% (14.9 mV) worst rail | met (estimate) |
| Utilization | 53% | 54.0% routed without fill | met |
| Die area | at most 35,912 um2 (268 by 134 um, frozen with the RTL) | 35,912 um2 | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide with 49 tracks, open in the abstract (`runs/corridor.rst`) | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 73,607 synthesized, 81,214 placed cells without fill; cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 236.1 ps against 320 ps | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes | met |
| LVS | traced against the database | 0 shorts, 0 of 83,152 nets open | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked | met |
| Mutants | 85% of 30, 70% of 20 | 24 of 30, 17 of 20 | open |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with the monitor corridor's review; the reference model
and frame generator with their suites; the full RTL; the testbench (twelve
runs holding fourteen tests, all pass, coverage 97.8% of lines and 96.2% of branches); the clock gating
check in the simulator run with assertions; constraints for `func` and
`shift`; synthesis, scan insertion, floorplan with the monitor corridor,
power grid, clock tree, routing with the kit's V1 corner rule, the ECO stage,
GDS and hand-off views with their checks; equivalence, crossings, structure,
gate-level runs, timing in both modes at every corner, slew, DRC, LVS, power,
IR drop and the planted faults of the project's own checks under the
sign-off command.

Open, in `signoff/pending` with its figure: the mutant bar (24 of 30). Noted
and left as they are: the cell count is 1.7 times the first estimate, the
Huffman table builder above all (Specification, Size); the memories' views
are typical-only, so macro timing and power are estimates; the monitor's
supply comes down the corridor from the chip's grid, which limits it to a
few tenths of a milliampere (Integration, Outline, keep-out and corridor).

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`,
the testbench again with assertions and the clock gating check in the
simulator, the four-state reset check, the flow through global placement with
the floorplan checks (keep-out, corridor, pins, macros, chains, feed points)
and the equivalence check, and `signoff run --early` on the placed design
(about 20 minutes).

`make signoff` rebuilds the design from a clean checkout to GDS and views,
runs the whole sign-off (`SIGNOFF_JOBS`, default 4; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`) and the project's own checks: floorplan and
corridor with the feed-point lists, SLVT share, GDS layers, clock skew, power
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
