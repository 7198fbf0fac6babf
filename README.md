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

![Routed design, release 1.6](runs/release_1_6.png)

## Release 1.6

Release 1.6 is a new full-mask revision with release 1.5's function,
register map, ports, pins, pin order and outline. It builds the FSE tables
in about half the time, so that every frame of the class meets the frame
latency target also where its tables count codes that no sequence uses,
and it reports the literals section header's faults in the order of its
fields again. It holds the design, flow and constraints of commit
b1b19ba. `make signoff` ran on the build of commit cd5f401, made from a
clean checkout with an empty build folder, and again on the same build
after commit b1b19ba, which changes only the project's `irq` register check
(`runs/signoff_1_6.rst`); the figures below come from that build unless a
row names another. The commits after b1b19ba change no design source, no
layout step and no sign-off check: they add records and documents, and two
CI stages that run the testbench on the earlier releases' kept sources
(`runs/release_bench.rst`).

**Release 1.6 is signed off.** The whole run on the build ended
`SIGNOFF PASS zstd_decoder: 31 passed; not applicable: antenna, levels, record`,
with `frozen` against release 1.5's layout, `equiv`, `rtl`, the mutant bars
(26 of 30 and 17 of 20) and the planted faults of the project's own checks
among the passes, and the project's own checks all passed. `signoff run
--release` on the same build ended
`SIGNOFF PASS zstd_decoder: 32 passed; not applicable: antenna, levels`.
`signoff/pending` is empty.

Changes since release 1.5 (commit ec38c13):

- FSE table builders (Design review, finding 45). The spread leaves the
  symbols of table word w two addresses lower, so the walk writes a word in
  the cycle in which the same address returns the symbols of the word two
  ahead, one word a cycle instead of one every two. A repeat flag of the
  description skips its zero symbols in one cycle, and the spread's cursors
  move straight to the next symbol with states of its own. The builds take
  534 to 604 cycles from their start, against 800 to 1,070, and the
  slowest frames are limited by stream 0 and the executor again
  (Specification, Frame schedule).
- Literals header (Design review, finding 46). The header parser checks
  treeless literals with no earlier tree and four streams with fewer than 6
  literals right after the regenerated size, ahead of the section's end
  and the tree description, and the reference model does the same.
- Test frames. The workload suite adds two slowest frames at accuracy logs
  9, 8 and 9 whose tables also count codes that no sequence uses, one with
  those codes at less than one. The errors suite adds 20 frames of the two
  literals header cases, corrects the expected code of 8 treeless frames
  to 9, and adds 14 frames whose offset table counts only codes of 16 and
  above.
- The `irq` register check follows a chain of buffers, hold buffers
  included, since the hold repair of release 1.6 put a hold buffer in front
  of the `irq` port buffer (Integration, Ports).
- Interface. STREAM0_CYCLES is not specified after a first block without
  literals (Interface, Registers).

Targets of release 1.6, against release 1.5's layout and sources:

| Figure | Release 1.5 | Release 1.6 | Target | State |
|---|---|---|---|---|
| Frame latency, workload (`bench_frame_cycles`) | 1,517 cycles | 1,409 cycles | at most 1,500 | met |
| Frame latency, slowest frames at logs 9/8/9 counting unused codes | 1,517 and 1,517 cycles | 1,393 and 1,409 cycles | at most 1,500 | met |
| Frame latency, other workload frames | 1,356 to 1,418 cycles | 1,199 to 1,401 cycles | at most 1,500 | met |
| Literals header frames of the errors suite (treeless past the block, four streams of 1 to 5 literals before a bad tree) | 28 of 28 wrong | all 253 frames of the suite right | all | met |
| Ports, pins, pin order, outline | | `frozen` against release 1.5's layout, rebuilt in the same run byte for byte: 0 changes | release 1.5's | met |
| Worst setup at SS (`func`) | +78.0 ps | +82.0 ps | at least 0 | met |
| Worst hold, both modes | +7.6 ps (`shift` at FF) | +8.8 ps (both modes at FF) | at least 0 | met |
| Crossings' hold at FF, without the allowance | 105.3 and 60.0 ps | 100.5 and 75.6 ps | at least 80 and 30 ps | met |
| Synthesized cells | 75,347 | 77,449 | | |
| Placed cells without fill | 82,503 | 84,787 | within the limits' 96,000 | met |
| Hold cells, both modes | 1,191 (623, 167, 401) | 1,248 (543, 364, 341) | | |
| Workload power at TT | 45.71 mW (six frames) | 45.45 mW (eight frames) | | estimate |
| Mutants | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 14 of 20 | met |

`make release-1.5`, `make release-1.4`, `make release-1.3`,
`make release-1.2` and `make release-1.1` build those releases' layouts and
hand-off views in `build/release_1_5` to `build/release_1_1` with their own
flow revision, sources and constraints (`rtl/release_1_5`,
`rtl/release_1_4`, `rtl/release_1_3` and `rtl/release_1_1` keep the
sources that later releases changed, and `constraints/release_1_4` the
functional constraints of releases 1.1 to 1.4); `make release-1.5-layout`,
`make release-1.4-layout`, `make release-1.3-layout` and
`make release-1.2-layout` build the layouts alone. Release 1.5's routed DEF
comes out byte for byte as in its whole run (sha256 6c71ddde782a9be4) in
every `make signoff` of release 1.6, which checks the frozen ports, pins,
pin order and outline against it. Releases 1.1 to 1.4 take the same sources
and constraints as before through the new lists, but were not rebuilt in
release 1.6's runs.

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
on the build of commit cd5f401 with the checks of commit b1b19ba
(`runs/signoff_1_6.rst`, figures in `runs/signoff.csv`), with release 1.5's
in brackets where they differ. Figures that touch the
macros rest on their typical-only views and are estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +82.0 ps at SS (+78.0) | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Clock pin skew | `lite_clk` up to 80 ps late or 30 ps early against `clk` (Integration, Clocks) | crossings' worst margin against the allowance 20.5 ps (hold into `lite_clk` at FF; `make crossings`; 25.3) | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +8.8 ps (both modes at FF; +7.6) | met |
| Power | workload at the typical corner | 45.45 mW on the workload of eight frames (45.71 on six) | estimate |
| Clock gating | idle units, memories and register banks gated | 43 gates (9 of units, 34 of memories and register banks); the clock gating check of `make assertions` covers each of them in the twelve runs | met |
| Scan shift | 100 MHz, 8 chains | setup +4.51 ns; all 8 chains flush, one lockup latch, no memory enabled | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| `irq` | from a register of `lite_clk` (Design review, finding 21) | the `irq_n` flip-flop through a hold buffer and its port buffer (`check_irq_register.py`) | met |
| ID register | 0x5A440101 | read by the bench | met |
| Frame latency | 1,500 cycles, every frame of the class | 1,409 (`bench_frame_cycles`, tables at logs 8/7/8 and 9/8/9, also counting unused codes; 1,418 on six frames, 1,517 on release 1.5's sources with the eight) | met |
| SLVT share | at most 32% of cells | 4.0% of the final netlist (3.9%) | met |
| Static IR drop | 3% per rail | 1.42% (9.9 mV) worst rail (1.44%) | met (estimate) |
| Utilization | outline sized from 53% at RTL freeze | 56.2% routed without fill (55.3%), the floorplan check's bound 60% | outline met; the FSE builders' cells raise the figure |
| Die area | at most 35,912 um2 (268 by 134 um) | 35,912 um2 | met |
| Ports, pins, pin order, outline | release 1.5's | `frozen` against release 1.5's layout, rebuilt in the same run: 0 changes | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide, open in the abstract (`runs/corridor.rst`) | met |
| Bus pins | in index order at a fixed pitch (Integration, Pins) | 678 pins in index order at 0.336 um, checked on every layout | met |
| Spare cells | about 1% in the base layers | 756 cells in 42 groups, all free | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 77,449 synthesized, 84,787 placed cells without fill (82,503); cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 213.7 ps against 320 ps (220.2) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes in the 76 windows of the whole run's draw (`runs/signoff_1_6.rst`) | met in the windows run; coverage of the whole die open |
| LVS | traced against the database | 0 shorts, no net open (86,090 nets) | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked (models within 3.57 ps of flat timing; 7.04) | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | met |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with findings 45 and 46 on the FSE builds and the
literals header's check order; the reference model and frame generator
with their suites, among them the workload frames whose tables count codes
that no sequence uses and the errors suite's 253 frames; the full RTL with
the FSE table builders that walk a word a cycle and the header parser's
check order; the testbench (twelve runs, all pass, coverage of lines and
branches as in `runs/signoff_1_6.rst`); the clock gating check in the
simulator run with assertions; constraints for `func` and `shift` with the
clock pin skew allowance; synthesis, scan insertion, floorplan, power grid,
clock trees, routing, the ECO stage, GDS and hand-off views with their
checks; equivalence, crossings, structure, gate-level runs, timing in both
modes at every corner, slew, DRC in the windows run, LVS, power, IR drop,
the frozen ports, pins and outline against release 1.5, the crossing check
against the allowance, the `irq` register check, the mutant bars and the
planted faults of the project's own checks under the sign-off command;
the testbench on the kept sources of releases 1.1 to 1.5, each with the
suites it was signed off with, all 48 runs passing, and the three one-line
faults of those sources that no CI stage caught before, now each caught
(`make release-bench`, `make release-bench-samples`, run on commit
92bfac9, `runs/release_bench.rst`).
Every target of release 1.6 is met (the table under Release 1.6), and
`signoff/pending` is empty.

Open: the DRC coverage of the whole die: the whole run's draw ran 76 of the
378 windows of release 1.6's layout, and no seeded draw was run on it. The
register skew of `clk` at SS rose from 31.4 to 54.1 ps in the new layout,
with timing met, and was not looked into. The FSE builders' cells take the
routed utilization to 56.2%, against the floorplan check's bound of 60%.
The `irq` register check accepts a chain of buffers since this release,
because the layout put a hold buffer on the `irq` path; that path's shift
mode hold at FF is 32.6 ps with the buffer, and was not tried without it.
No mutant draw was made over the kept sources of the earlier releases;
only those three faults were tried on them.
Found and left as they are: a table description in RLE mode whose symbol
byte lies past the block's end gives 10 in the design and 14 in the
reference model, and no suite frame holds the case (the interface's row
"FSE description past the end of the block: 10" can be read either way);
a frame whose literals section is read as a tree description that cannot
run past the section, as in a treeless block whose type is changed to
compressed, gives 9 in both, so that kind of frame tests the tree check
and not the section bound; the mutants' control survivors have reasons
from reading the RTL, not proofs (`runs/mutants.rst`); the latest match
length build of the class is counted (Specification, Frame schedule), not
run, and the formats suite, being locked, holds no frame whose tables
count high codes that no sequence uses beyond those of the workload suite.
Noted from earlier releases and unchanged: the clock muxes stand where the
tree builder moves them, in the middle of their sinks; the memories' views
are typical-only, so macro timing and power are estimates; the stream port
registers are not gated; the timing models cannot follow the resets'
maximum delays; the cell count is well above the first estimate
(Specification, Size); the monitor's supply comes down the corridor from
the chip's grid.

## Use

The test command, which CI runs:

    make ci

It checks the test frames against the model and the installed `zstd`, runs
`signoff run signoff/zstd_decoder.toml --only lock,design,bench,coverage,mutants`,
the testbench again with assertions and the clock gating check in the
simulator, the four-state reset check, the samples of the `irq` register
check, the testbench on the kept sources of releases 1.1 to 1.5 with the
suites each was signed off with and the one-line faults in those sources
that it must catch (`runs/release_bench.rst`), the flow through global placement with the floorplan checks
(keep-out, corridor, pin order, spare cells, macros, chains, feed points)
and the equivalence check, and `signoff run --early` on the placed design
(CI on commit be69606 took 22 minutes on 15 cores; the release bench's
two stages took 66 s more on commit 92bfac9).

`make signoff` rebuilds release 1.6 from a clean checkout: synthesis, the
layout with flow revision 1.5, GDS and views, and release 1.5's layout for
the frozen check, then runs the whole sign-off (`SIGNOFF_JOBS`, default 4;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and the project's own
checks: floorplan and corridor, pin order, spare cells and scan chains with
the feed-point lists, SLVT share, GDS layers, clock skew with the memory
clock pins, power grid, the crossings against the clock pin skew allowance,
scan shift with the memory enables, four-state reset, the `irq` register,
the abstract and the timing models. The layout's thread count is pinned by
`THREADS` (default 4; the whole run used 8, and release 1.6's layout came
out byte for byte in two runs at 8 threads, `runs/closure_1_6.rst`; it was
not built at 4). Other targets:
`make synth`, `make place`, `make route`, `make eco` (the routed layout),
`make crossings`, `make census` (cells by origin, power by group and
memory, and the enable shares of the workload, after `make signoff`),
`make release-1.5`, `make release-1.5-layout`, `make release-1.4`,
`make release-1.4-layout`, `make release-1.3`,
`make release-1.3-layout`, `make release-1.2`, `make release-1.2-layout`,
`make release-1.1`, `make gds`, `make views`, `make check-lef`,
`make check-model`, `make pin-table`, `make assertions`, `make cases`.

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
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/release_1_1`, `rtl/release_1_3`, `rtl/release_1_4` and `rtl/release_1_5` keep the sources of those releases that later ones changed; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench, clock gate probe, four-state reset check, scan shift bench |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc`; `constraints/release_1_4` keeps the functional constraints of releases 1.1 to 1.4 |
| `flow/` | Technology script, layout scripts by stage with the metal-only patch, and the writers of the abstract and the hand-off SDCs |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks, the patch plan and the records' scripts |
| `signoff/` | Sign-off configuration with the planted faults, locked limits and the pending list |
| `tests/faults/` | Plant scripts and patches of the planted faults |
| `tests/release_bench/` | The earlier releases' suites as records of the current ones (generated by `scripts/release_suites.py`) and the one-line faults of their kept sources |
| `tests/irq_register/` | Sample netlists of the `irq` register check with the verdict each must give |
| `runs/` | Table of runs and a record of each run that decided something |
