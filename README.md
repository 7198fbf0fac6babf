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

![Placed design on the first outline](runs/place_220x110.png)

## Targets and results

Figures are from commit 8e47456 and the runs named (see `runs/runs.rst`).
Placement figures use ideal clocks. The design is not signed off.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | WNS +20.1 ps at placement | place-1 | open: no clock tree or routing yet |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | WNS +298.7 ps at placement | place-1 | open |
| Hold | 8 ps uncertainty, at SS and FF | not measured | | open |
| Scan shift | 100 MHz | setup +4,417 ps, hold -18.6 ps before the tree | place-1 | open |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | testbench workload | met |
| SLVT share | at most 32% of cells | 3.0% | place-1 | met at placement |
| Static IR drop | 3% per rail | not measured | | open |
| Utilization | 53% | 79.3% of 220 x 110 um | place-1 | open: outline to be sized at RTL freeze |
| Placed instances | about 48,000 | 81,485 | place-1 | over, see `runs/first_synthesis.rst` |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the whole run has not been made | | open |

## Closed and open

Closed: the specification and interface documents, the reference model and
frame generator, the full RTL of every unit, the self-checking testbench with
twelve runs (all pass), the constraints of both modes, synthesis, the
floorplan, power grid, scan insertion and placement, the equivalence of the
placed netlist with the RTL, and the early sign-off of the constraints.

Open: clock tree, routing, GDS and the whole sign-off run; the outline at 53%
utilization; the cell count, which is 1.7 times the planned one (the Huffman
table builder above all); coverage. The items that the sign-off command
reports as failing are listed in `signoff/pending`.

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`, the testbench again with assertions in the simulator, the
four-state reset check, the flow through global placement with the floorplan
checks and the equivalence check, and `signoff run --early` on the placed
design. Other targets: `make synth`, `make place`, `make image`, `make cases`.

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is never wrapped or changed; the
synthesis, layout, equivalence and simulation tools named in `tools/`
(`tools/README.rst` gives their versions and the step each runs); OpenROAD
for pictures and DEF checks; Verilator; Python 3 and Debian's `zstd`; the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is a scratch
folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module a file; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench and the four-state reset check |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Technology script and layout scripts by stage |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
