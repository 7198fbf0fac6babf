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

![Routed design, release 1.5](runs/release_1_5.png)

## Release 1.5

Release 1.5 is a new full-mask revision with release 1.4's function, register
map, ports, pins, pin order and outline. It builds the largest FSE tables
fast enough for the frame latency target, reports the error code that the
interface's precedence gives in every faulty frame of the errors suite, and
hands the chip a clock pin skew allowance between `clk` and `lite_clk`. It
holds the design, flow and constraints of commit ec38c13, on which
`make signoff` ran from a clean checkout with an empty build folder
(`runs/signoff_1_5.rst`); the figures below come from that run unless a row
names another. The commits after it change no input of the layout or of
the sign-off checks.

**Release 1.5 is signed off.** The whole run ended
`SIGNOFF PASS zstd_decoder: 31 passed; not applicable: antenna, levels, record`,
with `frozen` against release 1.4's layout, `equiv`, `rtl`, the mutant bars
(26 of 30 and 17 of 20) and the planted faults of the project's own checks
(19, with the new crossing check's) among the passes, and the project's own
checks all passed. `signoff run --release` on the same build ended
`SIGNOFF PASS zstd_decoder: 32 passed; not applicable: antenna, levels`.
`signoff/pending` is empty.

Changes since release 1.4 (commit f964ec4):

- FSE table builders (Design review, finding 44). A 512-state table is
  spread by two cursors that write a whole word a cycle, less-than-one
  states are written as they are decoded, and a second counter for each
  symbol lets one walk pass write both halves of a word. A 512-state build
  takes 800 to 850 cycles from its start, against about 2,100, and a
  256-state build 790 to 830 (Specification, Frame schedule). The second
  counter array costs about 3,500 cells.
- Error order. The header parser keeps the first fault of each section of a
  block (literals, sequences, execution) in a slot of its own and releases a
  slot only once the block lies within the input and every earlier slot has
  finished clean, so a block's errors come out in the order of its bytes
  (Units, Header parser). The Huffman table builder compares its tree
  description with the end of the literals section, and the sequence count
  is checked before the reserved bits of the modes byte.
- Clock pin skew allowance. The chip may deliver `lite_clk` up to 80 ps
  after `clk` or up to 30 ps before it at every corner (Integration,
  Clocks). The functional constraints carry it as inter-clock uncertainty,
  so hold repair, sign-off and the hand-off SDCs keep it, and `make
  crossings` (part of `make signoff`) fails when a crossing's slack falls
  below it (`runs/closure_1_5.rst`).
- Test frames. The workload suite adds a reference and a slowest frame with
  tables at accuracy logs 9, 8 and 9, so `bench_frame_cycles` covers the
  largest tables; the errors suite adds 154 frames on error precedence,
  Block_Size above 2,048, the predefined tables' less-than-one codes and the
  header parser's remaining checks.
- Interface. The interface states what it left open or stated wrongly:
  Block_Size above 2,048 gives 14 at the block header (the reference model
  now agrees), the order of the literals section header's checks, beats of
  a failing block that are already sent, the error beat of a held 64th
  beat, STATUS `busy`, when a register write takes effect, when a frame's
  end reaches the registers, and the output of a frame dropped by `rst_n`.

Targets of release 1.5, against release 1.4's layout and sources:

| Figure | Release 1.4 | Release 1.5 | Target | State |
|---|---|---|---|---|
| Frame latency, workload with tables at logs 9/8/9 (`bench_frame_cycles`) | 2,719 cycles | 1,418 cycles | at most 1,500 | met |
| Frame latency, workload frames at logs 8/7/8 | 1,381 to 1,443 cycles | 1,356 to 1,418 cycles | at most 1,500 | met |
| Error precedence frames of the errors suite (items of the interface's table) | 44 of the 61 first frames wrong | all 219 frames of the suite right | all | met |
| `clk` to `lite_clk` hold at FF, without the allowance | 13.7 ps | 105.3 ps | at least 80 ps (late allowance) | met |
| `lite_clk` to `clk` hold at FF, without the allowance | 65.1 ps | 60.0 ps | at least 30 ps (early allowance) | met |
| Crossings' setup at SS, without the allowance | 250.9 and 257.6 ps | 142.9 and 216.5 ps | at least 30 and 80 ps | met |
| Ports, pins, pin order, outline | | `frozen` against release 1.4's layout, rebuilt in the same run byte for byte: 0 changes | release 1.4's | met |
| Worst setup at SS (`func`) | +81.0 ps | +78.0 ps | at least 0 | met |
| Worst hold, both modes | +9.7 ps (FF) | +7.6 ps (`shift` at FF; `func` +9.6 ps) | at least 0 | met |
| Synthesized cells | 71,062 | 75,347 | | |
| Placed cells without fill | 78,187 | 82,503 | within the limits' 96,000 | met |
| Hold cells, both modes | 1,216 | 1,191 (623, 167, 401) | | |
| Workload power at TT | 44.42 mW (four frames) | 45.71 mW (six frames, two of them at logs 9/8/9) | | estimate |
| Mutants | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 14 of 20 | met |

`make release-1.4`, `make release-1.3`, `make release-1.2` and
`make release-1.1` build those releases' layouts and hand-off views in
`build/release_1_4` to `build/release_1_1` with their own flow revision,
sources and constraints (`rtl/release_1_4`, `rtl/release_1_3` and
`rtl/release_1_1` keep the sources that later releases changed, and
`constraints/release_1_4` the functional constraints of releases 1.1 to
1.4); `make release-1.4-layout`, `make release-1.3-layout` and
`make release-1.2-layout` build the layouts alone. Release 1.4's routed DEF
comes out byte for byte as in its whole run (sha256 69d8866d4584ee79) in
every `make signoff` of release 1.5, which checks the frozen ports, pins,
pin order and outline against it. Releases 1.1 to 1.3 take the same sources
and constraints as before through the new lists, but were not rebuilt in
release 1.5's runs.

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
of commit ec38c13 (`runs/signoff_1_5.rst`, figures in `runs/signoff.csv`),
with release 1.4's in brackets where they differ. Figures that touch the
macros rest on their typical-only views and are estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +78.0 ps at SS (+81.0) | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Clock pin skew | `lite_clk` up to 80 ps late or 30 ps early against `clk` (Integration, Clocks) | crossings' worst margin against the allowance 25.3 ps (hold into `lite_clk` at FF; `make crossings`) | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +7.6 ps (`shift` at FF, `func` +9.6; +9.7) | met |
| Power | workload at the typical corner | 45.71 mW, 34.04 mW of it macros (44.42, on a workload of four frames) | estimate |
| Clock gating | idle units, memories and register banks gated | 43 gates (9 of units, 34 of memories and register banks); the clock gating check of `make assertions` covers each of them in the twelve runs | met |
| Scan shift | 100 MHz, 8 chains | setup +4.53 ns; all 8 chains flush, one lockup latch, no memory enabled | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| `irq` | from a register of `lite_clk` (Design review, finding 21) | the `irq_n` flip-flop through a hold buffer and its port buffer (`check_irq_register.py`) | met |
| ID register | 0x5A440101 | read by the bench | met |
| Frame latency | 1,500 cycles, every frame of the class | 1,418 (`bench_frame_cycles`, tables at logs 8/7/8 and 9/8/9; 1,443) | met |
| SLVT share | at most 32% of cells | 3.9% of the final netlist (3.3%) | met |
| Static IR drop | 3% per rail | 1.44% (10.1 mV) worst rail (1.61%) | met (estimate) |
| Utilization | outline sized from 53% at RTL freeze | 55.3% routed without fill (53.5%), the floorplan check's bound 60% | outline met; the FSE builders' cells raise the figure |
| Die area | at most 35,912 um2 (268 by 134 um) | 35,912 um2 | met |
| Ports, pins, pin order, outline | release 1.4's | `frozen` against release 1.4's layout, rebuilt in the same run: 0 changes | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide, open in the abstract (`runs/corridor.rst`) | met |
| Bus pins | in index order at a fixed pitch (Integration, Pins) | 678 pins in index order at 0.336 um, checked on every layout | met |
| Spare cells | about 1% in the base layers | 756 cells in 42 groups, all free | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 75,347 synthesized, 82,503 placed cells without fill (78,187); cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 220.2 ps against 320 ps (217.8) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes in the 76 windows of the whole run's draw (`runs/signoff_1_5.rst`) | met in the windows run; coverage of the whole die open |
| LVS | traced against the database | 0 shorts, 0 of 83,775 nets open | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked (models within 7.04 ps of flat timing) | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | met |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with finding 44 on the FSE builds; the reference model
and frame generator with their suites, among them the workload frames with
tables at accuracy logs 9, 8 and 9 and the errors suite's 219 frames; the
full RTL with the one-pass FSE table builders and the header parser's error
order; the testbench (twelve runs, all pass, coverage 98.5% of lines and
97.8% of branches); the clock gating check in the simulator run with
assertions; constraints for `func` and `shift` with the clock pin skew
allowance; synthesis, scan insertion, floorplan, power grid, clock trees,
routing, the ECO stage, GDS and hand-off views with their checks;
equivalence, crossings, structure, gate-level runs, timing in both modes at
every corner, slew, DRC in the windows run, LVS, power, IR drop, the frozen
ports, pins and outline against release 1.4, the crossing check against the
allowance, the `irq` register check, the mutant bars and the planted faults
of the project's own checks under the sign-off command. Every target of
release 1.5 is met (the table under Release 1.5), and `signoff/pending` is
empty.

Open: the DRC coverage of the whole die: the whole run's draw ran 76 of the
378 windows of release 1.5's layout, and no seeded draw was run on it. Two
figures of the project's own checks are worse than in release 1.4 although
their checks pass, and neither was fixed: the timing models' worst
difference from flat timing rose from 5.79 to 7.04 ps, on the pessimistic
side, at the setup of `s_axil_rready` in `shift` at the slow corner (bound
10 ps); `u_literal_buffer`'s clock pin is +26.4 ps from its aim at SS
(+16.8 ps in release 1.4), beyond the 20 ps that the tree's tap step holds
it to, because the repairs after that step moved it (the memory still
leads its registers by 13.6 ps, and its timing is met). The FSE builders'
second counter arrays cost about 3,500 cells, which takes the routed
utilization from 53.5% to 55.3%. Found and left as they are: a table
description in RLE mode whose symbol byte lies past the block's end gives
10 in the design and 14 in the reference model, and no suite frame holds
the case (the interface's row "FSE description past the end of the block:
10" can be read either way); a frame whose literals section is read as a
tree description that cannot run past the section, as in a treeless block
whose type is changed to compressed, gives 9 in both, so that kind of frame
tests the tree check and not the section bound; the mutants' control survivors 99, 103
and 113 have reasons from reading the RTL, not proofs (`runs/mutants.rst`).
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
check, the flow through global placement with the floorplan checks
(keep-out, corridor, pin order, spare cells, macros, chains, feed points)
and the equivalence check, and `signoff run --early` on the placed design
(about 15 minutes on 15 cores).

`make signoff` rebuilds release 1.5 from a clean checkout: synthesis, the
layout with flow revision 1.5, GDS and views, and release 1.4's layout for
the frozen check, then runs the whole sign-off (`SIGNOFF_JOBS`, default 4;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and the project's own
checks: floorplan and corridor, pin order, spare cells and scan chains with
the feed-point lists, SLVT share, GDS layers, clock skew with the memory
clock pins, power grid, the crossings against the clock pin skew allowance,
scan shift with the memory enables, four-state reset, the `irq` register,
the abstract and the timing models. The layout's thread count is pinned by
`THREADS` (default 4; the whole run used 8; release 1.5's layout comes out
byte for byte at 4 and at 8, `runs/closure_1_5.rst`). Other targets:
`make synth`, `make place`, `make route`, `make eco` (the routed layout),
`make crossings`, `make census` (cells by origin, power by group and
memory, and the enable shares of the workload, after `make signoff`),
`make release-1.4`, `make release-1.4-layout`, `make release-1.3`,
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
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/release_1_1`, `rtl/release_1_3` and `rtl/release_1_4` keep the sources of those releases that later ones changed; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench, clock gate probe, four-state reset check, scan shift bench |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc`; `constraints/release_1_4` keeps the functional constraints of releases 1.1 to 1.4 |
| `flow/` | Technology script, layout scripts by stage with the metal-only patch, and the writers of the abstract and the hand-off SDCs |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks, the patch plan and the records' scripts |
| `signoff/` | Sign-off configuration with the planted faults, locked limits and the pending list |
| `tests/faults/` | Plant scripts and patches of the planted faults |
| `tests/irq_register/` | Sample netlists of the `irq` register check with the verdict each must give |
| `runs/` | Table of runs and a record of each run that decided something |
