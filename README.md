# Gurla-LLTX

Gurla-LLTX is the transmit link layer of the single x8 port of a CXL memory expander.
It packs up to four 16-byte slots a cycle into 256-byte latency-optimized flits, adds a CRC-48 to each 128-byte half and a three-way interleaved FEC to the flit, keeps every flit in an 80-entry replay buffer until the receiver acknowledges it, and stripes the bytes onto eight lanes with SKP ordered sets.
It is built flat in ASAP7 for 1.0625 GHz (941 ps) at the SS corner, with ten 64x256 SRAMs, in a die of 258.39 x 172.26 um.

Four revisions ship: the base, the ECO revision, stepping B and revision B1. The ECO revision carries ECO 1 (the split slot carries only idle) and ECO 2 (the replay headroom field N), patched in that order onto the base's routed database. Stepping B has the ECO revision's function, implemented again from synthesis in the base's footprint for lower power. Revision B1 adds the headroom flag STATUS[7] to stepping B in metal alone, on stepping B's spare cells.

![Cells of the routed base by unit](runs/layout.png)

*Cells of the routed base (run 14) by unit: slot input and packer at the west end, lanes along the east edge, the ten SRAMs in dark gray.*

## Targets and results

Each column holds the sign-off figures of one revision, from the run in its header. ECO 1, the first step of the ECO revision, was signed off on the flow of commit 6ac7685. Setup and hold are the functional mode's slack at SS / TT / FF on extracted wires, with the shift mode's setup at SS.

| Target | Limit | Base, run 14 | ECO revision, run ECO 2e | Stepping B, run B7 | B1, run B1 |
|---|---|---|---|---|---|
| Setup, 5% OCV, 30 ps uncertainty | slack >= 0 at 941 ps | +24.7 / +244.5 / +314.4 ps, shift +4.62 ns | +12.9 / +234.2 / +313.1 ps, shift +4.62 ns | +10.0 / +218.8 / +286.6 ps, shift +4.62 ns | +10.0 / +218.8 / +287.3 ps, shift +4.62 ns |
| Hold, 8 ps uncertainty, both modes | slack >= 0 | +20.7 / +11.8 / +2.8 ps | +21.6 / +12.5 / +3.3 ps | +35.8 / +23.3 / +13.4 ps | +35.5 / +23.3 / +13.4 ps |
| Slew and capacitance | 320 ps, Liberty limits | 0 over, worst slew 302.5 ps | pass | pass | pass |
| Equivalence and gate simulation | pass | pass (4,540 registers) | pass | pass | pass |
| Throughput | at most 4.0 cycles a flit | 4.000 | 4.000 | 4.000 | 4.000 |
| Latency, slot input to last lane beat | at most 9 cycles | 8 largest on the workload, 9 worst case | 8 largest on the workload, 9 worst case | 8 largest on the workload, 9 worst case | 8 largest on the workload, 9 worst case |
| Size | at most 62,000 synthesized cells | 30,957 (36,815 placed) | 30,992 | 30,912 (36,290 placed) | 30,917 (36,290 placed) |
| Change to the frozen design | ECO: at most 300 cells added or moved, footprint, macros, clock tree, grid kept | | ECO 1: 2 added, 1 removed, 16 swapped to SLVT. ECO 2: 44 added, 17 removed. Frozen parts kept | outline, pins and pin order equal to the base's | metal only: no cell added, removed, moved or resized; one spare flop renamed; 16 nets rerouted on M2 to M6; base layers, clock tree, frame, M8 and M9 kept |
| Spare cells | 8 flops and a few dozen gates in each of two places | 2 x (8 flops + 32 gates), within 5.7 and 2.5 um | 4 MODE spare flops hold N, 12 remain | 2 x (8 flops + 32 gates), within 5.7 and 5.6 um (run B6) | 1 mode spare flop and 4 mode spare gates hold the flag, 15 flops and 60 gates remain |
| SLVT share | at most 32% of cells | 0.87% | not measured | 0.37% | 0.37% |
| Utilization | 46% at the floorplan | 47.1% at the floorplan, 49.1% routed | not measured | 48.9% | 48.9% |
| Die area | 44,505 to 44,515 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 | 44,510 um2 |
| Clock | port registers within 47 ps of the mean, slew at TT at most 60 ps | 28.7 ps, 48.6 ps | pass (tree frozen) | 38.1 ps, 52.0 ps | 38.1 ps, 52.0 ps |
| Port delays | 330 to 470 ps, 4 ns on the register port | pass | pass | pass | pass |
| Routing layers | signals on M1 to M7, power on M8 and M9, no marker, open or short | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC, sign-off deck | no marker in the judged rules | 0 | 0 | 0 | 0 |
| LVS, traced | no open or short | pass | pass | pass | pass |
| Static IR drop | at most 3% per rail | VDD 0.76%, VSS 0.75% | VDD 0.76% | 0.89% | 0.89% |
| Power, workload at TT | stepping B at most 40.0 mW | 43.36 mW | 43.37 mW | 39.958 mW | 39.958 mW |
| Coverage of lines and branches | at least 90% | 100%, 100% | pass | pass | 100%, 100% |
| Mutants caught | 85% of 30, 70% of 20 more | 30 of 30, 20 of 20 | pass | pass | 30 of 30, 20 of 20 |
| Own checks | pass | `make checks` | `make eco1-frozen`, `make eco2-frozen` | `make b-checks` | `make b1-checks`, `make b1-frozen` |

## Status

All four revisions are signed off; the figures above come from run 14 (flow of commit a0778e6), run ECO 2e (flow of commit 8ddf029), run B7 (commit be08c56) and run B1 (the flow of commit 754a5e2), and runs/signoff.csv records them. Release 1.2, which adds B1, is not declared. On the current machine every released configuration was built again from an empty folder (the 1.2 rebuild, at 3e5c951): the base, ECO 1 and ECO 2 came out equal by checksum to their released databases and passed their release runs, and stepping B passed its release run with all 20 recorded figures and rebuilt its committed views byte-equal, but its final database differs from run B7's by checksum, although a second build here repeats it exactly. B1's first stage therefore refuses it as a start, and B1's release run was not made; the record "Release 1.2 rebuild" gives what was compared and what stays open. RTL freeze is declared, and the two RTL changes since came from findings R9 and R10 of the [Gurla-LLTX Design Review](doc/design_review.rst). What stays open is listed under known weaknesses.

## Releases

The repository carries no tags, so each release is named by its commit.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 4c220e7 | base (run 14) and ECO revision (run ECO 2e), with netlist views | base, ECO 1, ECO 2: SIGNOFF PASS, release runs 30, 30 and 31 checks |
| 1.0.1 | 1db7c18 | the layouts of 1.0, equal by checksum, with corrected hand-off views and scripts | release runs at 9b22a82, base and ECO 1 rebuilt from an empty folder: SIGNOFF PASS, 30, 30 and 31 checks |
| 1.1 | be08c56 | 1.0.1 and stepping B (run B7) | stepping B: SIGNOFF PASS, 31 checks. Base, ECO 1, ECO 2 again: 30, 30 and 31 |
| 1.1 check | 23a87b1 | make signoff from a clean clone of 23a87b1 | SIGNOFF PASS on all four, 30, 30, 31 and 31 checks, 20 of 20 recorded figures each, 3 h 21 min |
| 1.2 | not declared | 1.1 and revision B1 (run B1) | B1's release run waits for a stepping B start equal to run B7's; in the 1.2 rebuild at 3e5c951 the base, ECO 1, ECO 2 and stepping B passed their release runs (30, 30, 31 and 31 checks, 20 of 20 recorded figures each) |

The run records give each release run: 1.0 in "ECO 2 routed against ordinary held wiring", 1.0.1 in "Release 1.0.1: hand-off corrections", and 1.1 and its check in "Stepping B, runs B3 to B7: threshold voltage recovery", and the 1.2 rebuild in "Release 1.2 rebuild".

## Tools

The sign-off is the installed `signoff` command, which this project needs but does not contain.
Only its verdict SIGNOFF PASS counts as signed off.
The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` and its `yosys-abc`, Verilator and Icarus Verilog.
`make model` also needs the Debian package rumur.

## Building

| Command | What it does |
|---|---|
| `make bench`, `make mutants` | sign-off's design and testbench checks on the RTL, and with mutants |
| `make model` | reference model self-check and both Murphi models, outside CI |
| `make place`, `make grt`, `make final` | the base's flow: synthesis to global placement, clock tree and global routing, detailed routing to GDS |
| `make eco1`, `make eco2` | each ECO step from its patched RTL to GDS, on the routed database before it |
| `make checks`, `make check-floorplan`, `make early` | own checks (scan shift, four-state reset, SLVT share, targets), floorplan check, early sign-off |
| `make worst-paths` | worst setup and hold paths on the last sign-off run's wires |
| `make pictures`, `make power-estimate`, `make estimate-gap` | pictures, a stage's workload power estimate, and the global-route estimate against sign-off's wires |
| `make b1`, `make b1-checks`, `make b1-frozen` | revision B1 from stepping B's final database to GDS, its own checks, and its macro and supply-shape check |
| `make views` | hand-off views of the four revisions (GDS, LEF, netlist, SPEF, SDC, Liberty) |
| `make signoff` | every stage from a clean checkout, the release runs of the base, ECO 1, ECO 2, stepping B and B1, own checks, worst paths and frozen checks |

A flow or check command prefixed with `b-` (`make b-final`, `make b-checks`) runs on stepping B in build/b.
The Integration Notes list the ECO steps' other make targets.
Each flow stage reruns only when the content of its inputs changes, and saves its database under build/flow/results.
The flow runs on 8 threads, detailed routing on 14, the ECO route stage on 12 and stepping B's routed swap on 4, fixed in the Makefile, eco/eco.mk and eco/b1.mk so that a run repeats exactly.
The block is flat, so no flat-timing script stands beside sign-off.

The test command that CI runs is `make ci`.
It runs sign-off's function checks with coverage and mutants, the syntheses, the failing case of B1's bench, the ECO netlist checks, and the placements of the base and stepping B with their floorplan and scan checks and `signoff run --early`. Each step logs to build/ci.

## Known weaknesses

- ECO 2's netlist proof covers the points whose logic it changes. The other 7,056 rest on random patterns and sign-off's equivalence.
- ECO 2's route stage takes about an hour (4,101 s in run ECO 2e), as the router meets held wires across the die.
- The ECO route stage lists markers on one routed net alone without judging them. ECO 2 leaves 6, which sign-off passes.
- Why a third round of run ECO 2d left the same corner spacings was not found.
- The own checks are not run on the ECO revision, so its SLVT share and utilization are not measured.
- The SRAM has a typical-only timing view and no layout, so its timing at SS and FF and the macro power are estimates.
- B1's patch routes each touched net again whole, so a 12-pin copy of the core reset has new wires along its whole length.
- B1's taps were found by random simulation, which accepted one wrong net that only the step netlist's proof rejected.
- Stepping B built on the current machine differs from run B7's final database by checksum, in bytes that no recorded figure, view or picture shows; where it first differs is not known, since run B7's stage checksums were not recorded.
- Power and static drop in a held core reset, which opens every clock gate and clocks all ten macros (30.6 mW for the macros, Gurla-LLTX Integration Notes, Power), were not analysed.
- Two detailed routes at once do not fit in 47 GiB: run `make signoff` serially, as it is written.

## Documents

| Document | Content |
|---|---|
| [Gurla-LLTX Interface](doc/interface.rst) | ports, flit format, CRC and FEC, replay rules and registers |
| [Gurla-LLTX Plan](doc/plan.rst) | units, pipeline, clocks, floorplan, power and budgets |
| [Gurla-LLTX Integration Notes](doc/integration.rst) | placement, timing, views, revisions and ECO steps |
| [Gurla-LLTX Design Review](doc/design_review.rst) | review findings and the tests that cover them |
| [Runs](runs/index.rst) | run table and records |

The LEF, Liberty and SDC views are committed under views/base, views/eco, views/b and views/b1. The GDS, netlist and SPEF are built under build/views, and build/ is not committed.
