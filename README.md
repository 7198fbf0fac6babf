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

![Routed design, release 1.4](runs/release_1_4.png)

## Release 1.4

Release 1.4 is a new full-mask revision with release 1.3's function, register
map, ports, pins, pin order and outline, which gates the clocks of what
idles: every memory is clocked only in the cycles in which it is read or
written, and the sequence queue's entries and the executor's literal and
window pair slots only when they load. It holds the design, flow and
constraints of commit f964ec4, on which `make signoff` ran from a clean
checkout with an empty build folder (`runs/signoff_1_4.rst`); the figures
below come from that run unless a row names another. The commits after it
change no input of the layout or of the sign-off checks: they add that run's
records, pictures and figures.

**Release 1.4 is signed off.** The whole run ended
`SIGNOFF PASS zstd_decoder: 31 passed; not applicable: antenna, levels, record`,
with `frozen` against release 1.3's layout, `equiv`, `rtl`, the mutant bar
(26 of 30) and the planted faults of the project's own checks among the
passes, and `signoff run --release` on the same build ended
`SIGNOFF PASS zstd_decoder: 32 passed; not applicable: antenna, levels`.
`signoff/pending` is empty.

Changes since release 1.3 (commit 12506d5), each from the clock power census
of release 1.3's layout (`runs/census_1_4.rst`) and the layout runs of
release 1.4 (`runs/closure_1_4.rst`; Design review, findings 30 to 43):

- Memory clock gates. A clock gate inside each memory's wrapper, an `ICGx4`
  enabled by the memory's own access enable (the read and the write clock of
  each window bank by their own enables), with `scan_en` as test enable. In
  scan shift every memory is write-protected as before, and the project's
  shift check fails if any memory is enabled (Specification, Memories).
- Register bank gates. Each of the sixteen sequence queue entries, four
  executor literal slots and three window pair slots has a gate of the
  existing `clock_gate` wrapper, enabled by its load condition ORed with the
  core reset, in place of its hold multiplexer. The banks are held as
  registers of their own generate blocks, read through packed arrays.
- Clock tree. Each memory's gate is its clock pin's only load, 5 um out from
  the memory's edge, fed from the tree net that brings the pin to its aim;
  five memories whose inputs have setup slack to spare are clocked 40 ps
  ahead of their registers, which saves hold cells at their inputs. The
  input stream's port registers are fed from the net that brings them to the
  registers' mean arrival.
- Release 1.3's regressions, at their cause. The IR hot spot beside a memory
  came from its clock buffer and delay buffer one site from its edge: the
  gates and delay buffers now stand 5 and 10 um out. The worst slew came
  from a delay cell driving 12.1 fF: no delay cell drives more than 6 fF.
  The worst slew of the first layouts of release 1.4 came from the clock
  muxes' select inverters, left some 80 um from the muxes that the tree
  builder moves to the middle of their sinks (release 1.3 has the same
  placement): the inverters now stand beside the muxes, and the ECO stage
  aims its slew repair at 30% below the limit.
- The `irq` register check reads the memories' pin directions from their
  LEF files; without them its planted fault ended as "can't check" on
  release 1.4's netlist, and the sign-off faults check failed.

Targets of release 1.4, against release 1.3's whole run (commit 12506d5)
and census:

| Figure (sign-off command and project's scripts) | Release 1.3 | Release 1.4 | Target of 1.4 | State |
|---|---|---|---|---|
| Workload power at TT | 62.85 mW | 44.42 mW (-29.3%) | at most 53.4 mW | met |
| Memories (views and estimates) | 50.42 mW | 33.66 mW | | |
| Registers and clock tree | 10.77 mW (7.63 and 3.14) | 9.12 mW (6.31 and 2.80) | below 10.77 mW | met |
| Saving of the gates built, measured against the census's estimate | | 18.43 mW against 18.50 mW; every gate group within 7.2% | within 10%, or traced | met |
| Static IR drop, worst rail | 2.73% (VSS) | 1.61% (VSS; VDD 1.52%) | at most 2.20% | met |
| Worst slew | 276.0 ps | 217.8 ps | at most 237.5 ps | met |
| Hold cells, both modes | 1,895 | 1,216 | at most 1,895 | met |
| Hold cells at memory inputs | 967 | 419 | fewer than 967 | met |
| Placed cells without fill | 80,988 | 78,187 | at most 80,988 | met |
| Spare cells free in their 1.1 groups | 756 | 756 | all 756 | met |
| Worst setup at SS (`func`) | +84.6 ps | +81.0 ps | at least +50 ps | met |
| Setup and hold in every mode and corner | met (hold +8.5 ps at FF) | met (hold +9.7 ps at FF) | met | met |
| Frame latency | 1,443 cycles | 1,443 cycles | no worse | met |
| SLVT share of the final netlist | 4.1% | 3.3% | no worse | met |
| DRC, markers outside the stock classes in the windows run | 0 | 0 | no worse | met |
| LVS | 0 shorts, 0 opens | 0 shorts, 0 opens | no worse | met |
| `equiv`, `frozen` against the previous release | pass | pass (against release 1.3) | no worse | met |
| Die area | 35,912 um2 | 35,912 um2 | no worse | met |
| Own checks | all pass | all pass; `clk` register skew 39.5 ps (34.4), timing models within 5.79 ps of flat timing (4.57) | no worse, or each regression fixed at its cause | all pass; the two figures worse are open (Closed and open) |
| Mutants | 25 of 30, 17 of 20 | 26 of 30, 17 of 20 | row stays under 26 of 30 | met; row removed |


The power by memory and by group, the measured saving against the census's
estimate and the hold cells by what they feed are in `runs/census_1_4.rst`.

`make release-1.3`, `make release-1.2` and `make release-1.1` build those
releases' layouts and hand-off views in `build/release_1_3`,
`build/release_1_2` and `build/release_1_1` with their own flow revision and
sources (`rtl/release_1_3` and `rtl/release_1_1` keep the sources that
changed); `make release-1.3-layout` and `make release-1.2-layout` build the
layouts alone. Release 1.3's routed DEF comes out byte for byte as in its
whole run in every `make signoff` of release 1.4, which checks the frozen
ports, pins, pin order and outline against it; release 1.2's base and
patched DEFs came out byte for byte from a fresh clone of commit f964ec4
(`runs/signoff_1_4.rst`).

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
of commit f964ec4 (`runs/signoff_1_4.rst`, figures in `runs/signoff.csv`),
with release 1.3's in brackets where they differ. Figures that touch the
macros rest on their typical-only views and are estimates.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock `clk` | 800 MHz at SS, 0.63 V, 100 C, setup uncertainty 30 ps | setup WNS +81.0 ps at SS (+84.6) | met |
| Register clock `lite_clk` | 400 MHz, setup uncertainty 75 ps | met at every corner | met |
| Hold | 8 ps uncertainty, at SS and FF | worst +9.7 ps (`func` and `shift` at FF; +8.5) | met |
| Power | workload at the typical corner | 44.42 mW, 33.66 mW of it macros (62.85) | estimate |
| Clock gating | idle units, memories and register banks gated | 43 gates (9 of units, 34 of memories and register banks); the clock gating check of `make assertions` covers each of them in the twelve runs | met |
| Scan shift | 100 MHz, 8 chains | setup +4.60 ns; all 8 chains flush, 13,042 flops, one lockup latch, no memory enabled in 18,645 memory clock edges | met |
| Port budgets | 560 ps in, 500 ps out, 1.25 ns AXI4-Lite | inside `slack` and `sdc`, both pass | met |
| `irq` | from a register of `lite_clk` (Design review, finding 21) | the `irq_n` flip-flop through its port buffer (`check_irq_register.py`) | met |
| ID register | 0x5A440101 | read by the bench | met |
| Frame latency | 1,500 cycles | 1,443 (`bench_frame_cycles`) | met |
| SLVT share | at most 32% of cells | 3.3% of the final netlist (4.1%) | met |
| Static IR drop | 3% per rail | 1.61% (11.2 mV) worst rail (2.73%) | met (estimate) |
| Utilization | 53% | 53.5% routed without fill (54.0%) | met |
| Die area | at most 35,912 um2 (268 by 134 um) | 35,912 um2 | met |
| Ports, pins, pin order, outline | release 1.3's | `frozen` against release 1.3's layout, rebuilt in the same run: 0 changes | met |
| Monitor keep-out and corridor | 20 um square; a way for the chip to the monitor | keep-out clear on M1 to M4; M5 corridor 2.4 um wide, open in the abstract (`runs/corridor.rst`) | met |
| Bus pins | in index order at a fixed pitch (Integration, Pins) | 678 pins in index order at 0.336 um, checked on every layout | met |
| Spare cells | about 1% in the base layers | 756 cells in 42 groups, all free | met |
| Placed instances | about 48,000 (first estimate), corrected to the measured size (Specification, Size) | 71,062 synthesized, 78,187 placed cells without fill (80,988); cell ceiling of the limits 96,000 | over the estimate: see `runs/first_synthesis.rst` |
| Slew | Liberty limits | worst 217.8 ps against 320 ps (276.0) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock classes in any window run; 214 of the 378 windows run in the whole run and four seeded draws (`runs/drc_windows_1_4.rst`) | met in the windows run; coverage of the whole die open |
| LVS | traced against the database | 0 shorts, 0 of 79,466 nets open | met |
| Hand-off views | GDS, LEF, netlists, Liberty, SPEF, SDC, technology | built by `make views`; abstract and models checked (models within 5.79 ps of flat timing) | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | met |

## Closed and open

Closed: the specification, interface and integration documents and the
design review table, with the review of release 1.4's clock gating; the
reference model and frame generator with their suites; the full RTL with
the memory and register bank gates; the testbench (twelve runs holding
fifteen tests and the `irq` level check, all pass, coverage 97.8% of lines
and 96.2% of branches); the clock gating check in the simulator run with
assertions, which covers every new gate and fails on its two planted
faults; constraints for `func` and `shift`; synthesis, scan insertion with
chains by clock and by leaf and the lockup latch, floorplan with the
monitor corridor, bus pins in index order and spare cells, power grid,
clock trees with the memory gates tapped at their aims, routing with the
kit's V1 corner rule, the ECO stage in both modes with its slew repair, GDS
and hand-off views with their checks; equivalence, crossings, structure,
gate-level runs, timing in both modes at every corner, slew, DRC in the
windows run, LVS, power, IR drop, the frozen ports, pins and outline
against release 1.3, the `irq` register check, the mutant bar and the
planted faults of the project's own checks under the sign-off command.
Every target of release 1.4 is met (the table under Release 1.4) but two
figures of the project's own checks, below, and `signoff/pending` is
empty.

Open: the DRC coverage of the whole die: the sign-off command's sampled
draws ran 214 of the 378 windows of release 1.4's layout
(`runs/drc_windows_1_4.rst`). Two figures of the project's own checks are
worse than in release 1.3 although their checks pass, and neither was fixed:
the `clk` skew over the registers rose from 34.4 to 39.5 ps at SS, inside
the tree builder's bound of 40 ps (its ends are the input stream's control flops, on leaf buffers that release 1.4 feeds from higher in the tree with the port registers, and the literal length table builder's flops; `runs/signoff_1_4.rst`); the timing models' worst
difference from flat timing rose from 4.57 to 5.79 ps, on the pessimistic
side, at the setup of `s_axil_awvalid` (bound 10 ps). Noted and left as they
are: hold at TT has 0.1 ps less in hand than in release 1.3 (+14.3 against
+14.4 ps); `u_literal_buffer`'s clock pin is the farthest from its aim,
+16.8 ps at SS (limit 20 ps) and +21.9 ps at FF; the clock muxes stand where
the tree builder moves them, in the middle of their sinks, not on the south
edge as the flow first places them (releases 1.3 and 1.4; holding them on
the edge took about 1,100 more hold cells, `runs/closure_1_4.rst`); the
memories' views are typical-only, so macro timing and power are estimates,
and the memory power saving rests on the views charging every clock edge;
the port registers of the two streams (`beat_data`, `m_axis_tdata`,
0.66 mW) are not gated, to keep every port's timing; the header parser's
and the register bank's registers were not measured as gate candidates;
the timing models cannot follow the resets' maximum delays; the cell count
is 1.6 times the first estimate, the Huffman table builder above all
(Specification, Size); the monitor's supply comes down the corridor from the
chip's grid, which limits it to a few tenths of a milliampere (Integration,
Outline, keep-out and corridor).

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

`make signoff` rebuilds release 1.4 from a clean checkout: synthesis, the
layout with flow revision 1.4, GDS and views, and release 1.3's layout for
the frozen check, then runs the whole sign-off (`SIGNOFF_JOBS`, default 4;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and the project's own
checks: floorplan and corridor, pin order, spare cells and scan chains with
the feed-point lists, SLVT share, GDS layers, clock skew with the memory
clock pins, power grid, scan shift with the memory enables, four-state
reset, the `irq` register, the abstract and the timing models. The layout's
thread count is pinned by `THREADS` (default 4; the records' runs used 8;
release 1.4's layout comes out byte for byte at 4 and at 8). Other targets:
`make synth`, `make place`, `make route`, `make eco` (the routed layout),
`make census` (cells by origin, power by group and memory, and the enable
shares of the workload, after `make signoff`), `make release-1.3`,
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
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/release_1_1` and `rtl/release_1_3` keep the sources of those releases that later ones changed; `sim/` holds the macro simulation models |
| `tb/` | Top-level testbench, clock gate probe, four-state reset check, scan shift bench |
| `model/` | Reference decoder and frame generator; `tests/cases/` holds the generated suites |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Technology script, layout scripts by stage with the metal-only patch, and the writers of the abstract and the hand-off SDCs |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks, the patch plan and the records' scripts |
| `signoff/` | Sign-off configuration with the planted faults, locked limits and the pending list |
| `tests/faults/` | Plant scripts and patches of the planted faults |
| `tests/irq_register/` | Sample netlists of the `irq` register check with the verdict each must give |
| `runs/` | Table of runs and a record of each run that decided something |
