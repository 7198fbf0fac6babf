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

## Targets and results

The outline (268 by 134 um) is frozen. The RTL was frozen with it and
changed once since, for the reset synchronizers (Design review, finding 14),
and the whole flow was rebuilt. The figures below come from the whole
sign-off run on the routed design of commit 8ca908a
(`runs/signoff_review.rst`, figures in `runs/signoff.csv`), unless a row
names another run. Figures that touch the macros rest on their typical-only
views and are estimates. **The design is not signed off**: the run ended
SIGNOFF OPEN (27 checks passed, `mutants` open at 24 of 30 against a bar of
85%), and that item stands in `signoff/pending` with its figure and the
reasons of its survivors.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +44.7 ps at SS | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +6.7 ps (FF) | met |
| Power | workload at the typical corner | 62.8 mW, 50.4 mW of it macros | estimate |
| Scan shift | 100 MHz, 8 chains | setup +4.6 ns; all 8 chains flush (`scan_shift.sh`) | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | met |
| SLVT share | at most 32% of cells | 3.3% of the final netlist (`slvt_share.tcl`) | met |
| Static IR drop | 3% per rail | 2.04% (14.3 mV) worst rail | met (estimate) |
| Utilization | 53% | 54.0% routed without fill | met |
| Die area | at most 35,912 um2 (268 by 134 um, frozen with the RTL) | 35,912 um2 | met |
| Placed instances | about 48,000 | 81,201 cells in the final netlist, fill aside | over: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 245.7 ps against 320 ps | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes | met |
| Mutants | 85% of 30, 70% of 20 | 24 of 30, 17 of 20 | open |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with the five cases of the second review; the
reference model and frame generator with their suites; the full RTL; the
testbench (twelve runs holding fourteen tests, all pass, coverage 97.6% of
lines and 95.8% of branches); constraints for `func` and `shift`; synthesis, scan insertion, floorplan,
power grid, clock tree, routing with the kit's V1 corner rule, the slew ECO
stage, GDS and hand-off views; equivalence, crossings, structure, gate-level
runs, timing in both modes at every corner, slew, DRC, LVS, power and IR
drop under the sign-off command.

Open, in `signoff/pending` with its figure: the mutant bar, whose six
survivors change nothing at the ports or registers. The cell count is 1.7
times the planned one, the Huffman table builder above all.

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`,
the testbench again with assertions in the simulator, the four-state reset
check, the flow through global placement with the floorplan checks and the
equivalence check, and `signoff run --early` on the placed design (about 20
minutes).

`make signoff` rebuilds the design from a clean checkout to GDS and views,
runs the whole sign-off and the project's own checks (floorplan, SLVT share,
GDS layers, clock skew, power grid, scan shift, four-state reset). Other
targets: `make synth`, `make place`, `make route`, `make gds`, `make views`,
`make cases`.

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is never wrapped or changed; the
synthesis, layout, equivalence and simulation tools named in `tools/`
(`tools/README.rst` gives their versions and the step each runs); OpenROAD
for pictures and DEF checks; KLayout for the GDS merge; Verilator; Python 3
and Debian's `zstd`; the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module a file; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench, four-state reset check, scan shift bench |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Technology script and layout scripts by stage |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
