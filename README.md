# Gurla-LLTX

Gurla-LLTX is the transmit link layer of a CXL memory expander's single x8 port.
It packs up to four 16-byte slots a cycle into 256-byte latency-optimized flits, adds a CRC-48 to each 128-byte half and a three-way interleaved FEC to the flit, keeps every flit in an 80-entry replay buffer until the receiver acknowledges it, and stripes the bytes onto eight lanes with SKP ordered sets.
It is built flat in ASAP7 for 1.0625 GHz (941 ps) at the SS corner, with ten 64x256 SRAMs.

![Routed block](runs/layout.png)

Cells of the routed block from run 14, by unit: the slot input (orange) and packer (yellow) at the west end, the encoder's stage registers (green) around its XOR trees, the replay buffer (blue), the lane register (magenta) along the east edge, the register port (red), other logic in gray, the ECO spare cells in black beside the MODE register (east) and the pointer and ready logic (west), and the ten SRAMs in dark gray.
runs/routed.png shows the routed GDS on M4 to M7, and runs/congestion.png the congestion at global routing.

Three revisions ship: the base; the ECO revision, which carries ECO 1 (the split-slot rule) and ECO 2 (the replay headroom field N) built in that order on the base's routed database; and stepping B (release 1.1), which carries the ECO revision's function, implemented again from synthesis in the base's footprint for lower power.
doc/integration.rst gives how they differ at the ports and registers (stepping B as the ECO revision).

The base is **signed off**: the full sign-off run on run 14's GDS (the flow of commit a0778e6, recorded in runs/signoff.csv) ends with SIGNOFF PASS, 28 checks passed and nothing pending (runs/r11-signoff-pass.rst).
The table gives each target of the base against its measured figure and the run that measured it.

| target | limit | measured | where |
|---|---|---|---|
| Setup with 5% OCV and 30 ps uncertainty, extracted | 941 ps, slack >= 0 | func +24.7 ps (SS), +244.5 ps (TT), +314.4 ps (FF); shift +4.62 / +4.71 / +4.76 ns; TNS 0 | run 14 (a0778e6), sign-off slack |
| Hold, 8 ps uncertainty, extracted | slack >= 0 | +20.7 ps (SS), +11.8 ps (TT), +2.8 ps (FF), in both modes | run 14, sign-off slack |
| Slew, capacitance | at most 320 ps, Liberty limits | 0 pins over; worst slew 302.5 ps at SS | run 14, sign-off electrical |
| Equivalence, RTL match, gate simulation | pass | pass (4,540 registers) | run 14, sign-off equiv, rtl and gatesim |
| Throughput | at most 4.0 cycles a flit | 4.000, and 14 slots in every full-load flit | sign-off bench, `+test=workload` and `+test=full_load` |
| Latency, slot input register to last lane beat | at most 9 cycles | 8, and at most 9 at every accepted slot of every run | sign-off bench and goal |
| Size | ceiling 62,000 synthesized cells | 30,957 synthesized, 36,815 placed | run 14, sign-off size and placement |
| ECO spare cells | 8 flops and a few dozen gates in each of two places | 2 x (8 flops + 32 gates), within 5.7 and 2.5 um of their registers at placement | run 14, `make check-floorplan` |
| SLVT share | at most 32% of cells | 0.87% | run 14, `make check-slvt` |
| Utilization | 46% at the floorplan | 47.1% with scan flops and taps; 49.1% routed | run 14, `make check-targets` and sign-off placement |
| Die area | 44,505 to 44,515 um2 | 44,510 um2 (258.39 x 172.26 um) | run 14, sign-off goals |
| Clock | port registers within 47 ps of the mean, clock slew at TT at most 60 ps | 28.7 ps at SS, 48.6 ps slew; register skew 56 ps and insertion 336 ps at SS (sign-off) | run 14, sign-off clocks |
| Port delays | 330 to 470 ps, 4 ns on the register port | sign-off sdc and constrained pass | run 14 |
| Signals M1 to M7, power on M8 and M9 | no router marker, open or short | 0, 0 and 0; 859,044 um of signal wire | run 14, sign-off routing |
| DRC (sign-off deck) | no marker in the judged rules | 0 | run 14, sign-off drc |
| LVS (traced; the kit has no LVS deck) | no open or short | passes | run 14, sign-off lvs |
| Static IR drop | at most 3% per rail | VDD 0.76%, VSS 0.75% | run 14, sign-off ir |
| Power, workload at TT | | 43.36 mW | run 14, sign-off power |
| Coverage of lines and branches | at least 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 more | 30 of 30, 20 of 20 | sign-off mutants |
| Own checks (scan shift, four-state reset, SLVT, targets) | pass | all pass | run 14, `make checks` |

## Status

RTL freeze is declared: an RTL change needs a reason from a report, a review or a failing test.
The two changes since freeze came from review findings R9 and R10 (doc/design_review.rst).
The outline that freeze fixes is a die of 258.39 x 172.26 um (44,510 um2), with the core 1.08 um inside it on every side, and it is unchanged.

Closed: the specification and review table, the Murphi models of the replay protocol, the reference model, the RTL, the testbench (twelve runs, 100% line and branch coverage, all mutants caught), the constraints for both modes, the flow to GDS, and the base's sign-off (run 14), with review item R6 (hold in both modes).

The base's release run (`signoff run signoff/lltx.toml --release`, with the committed views held equal to a fresh build) also ends with SIGNOFF PASS, 30 checks passed, on the base rebuilt from an empty build folder at commit b3d9556 and again at commit 9b22a82 (release 1.0.1), every sign-off figure equal to run 14's.

The ECO revision is **signed off**: ECO 1 and ECO 2 each end with SIGNOFF PASS, and so do their release runs (run records "ECO 1 and ECO 2 on run 14's database", "ECO layouts by the netlists' difference", "ECO 2 at early points of the pointer loop" and "ECO 2 routed against ordinary held wiring").
The patches, benches, models and sign-off configurations (signoff/lltx_eco1.toml and signoff/lltx_eco2.toml) are in place, and the function checks pass on the patched RTL.
Each step's netlist (`files.synth`) is the start netlist with the changed logic taken from the resynthesized RTL (`make eco2-netlist`); ECO 2's first enters ECO 1's netlist at three early pins of the pointer loop (`eco/eco2/rectify.sv`, `flow/eco_rectify.py`), and is proved equal to the resynthesis on the 632 registers whose logic it changes.
The layout patch applies the difference between the start netlist and the step's netlist by name to the routed database (`flow/eco_apply.py`), and the patch stage proves the patched database's netlist equal to the step's netlist with Yosys and ABC (`flow/eco_prove.py`) before routing.
The changed nets are routed in a scratch session with every other wire held (`flow/eco_route.tcl`).
The router's checker counts no corner spacing against special wiring, so ECO 2's session keeps the held nets within 1 um of its guides as ordinary wiring of type FIXED, which the router neither rips up nor routes, and the rest as special wiring; ECO 1, signed off before this was found, holds every net as special wiring (`ECO_ROUTE_HOLD` in `eco/eco.mk`).
The route stage then checks the rules around the routed nets in the whole block, where every wire is ordinary; it routes the nets of any marker between a routed net and another again, lists the markers on one routed net alone without judging them, and fails when markers stay.
A last stage extracts the routed wires with the flow's rules and swaps the LVT cells of any path that misses setup to their SLVT twins (`flow/eco_vt.tcl`; same size and pins, no wire changes).

**ECO 1 is signed off**: `signoff run signoff/lltx_eco1.toml --record` on the GDS of commit 6ac7685's flow ends with SIGNOFF PASS, 29 checks passed, and the release run (`--release`) on the same GDS with SIGNOFF PASS, 30 checks passed.
Rebuilt at commit b3d9556, ECO 1's routed database is equal to that one by checksum.

| ECO 1 figure | limit | measured (sign-off, commit 6ac7685) |
|---|---|---|
| Setup, func | slack >= 0 | +38.9 ps (SS), +258.8 ps (TT), +314.4 ps (FF); pointer loop +48.7 ps at SS |
| Setup, shift | slack >= 0 | +4.62 / +4.71 / +4.76 ns |
| Hold, both modes | slack >= 0 | +20.7 ps (SS), +11.8 ps (TT), +2.8 ps (FF) |
| Patch | at most 300 cells added or moved | 2 added (AND2, NAND2), 1 removed, 16 swapped to SLVT, none moved, 6 nets rerouted |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | unchanged; macros and 89,751 supply shapes equal to run 14 (`make eco1-frozen`) |
| Equivalence, RTL match, gate simulation | pass | pass |
| Slew, capacitance | 320 ps, Liberty limits | 0 over; worst slew 302.5 ps |
| Routing, deck, LVS | no marker, open or short | 0, passes |
| IR drop, power | at most 3% | VDD 0.76%, VSS 0.75%; 43.36 mW at TT |
| Throughput, latency, die | 4.0 cycles, 9 cycles, 44,505 to 44,515 um2 | 4, 8, 44,510 um2 |

**ECO 2 is signed off** (run ECO 2e): `signoff run signoff/lltx_eco2.toml --record` on the GDS of `make eco2` at commit 8ddf029's flow ends with SIGNOFF PASS, 30 checks passed, and the release run (`--release`) on the same GDS with SIGNOFF PASS, 31 checks passed (record among them).
The lltx_eco2 rows of runs/signoff.csv are that run's figures.
Run ECO 2d, the same patch routed with every held net as special wiring, had failed sign-off's routing and deck on 20 corner spacings.

| ECO 2 figure | limit | measured (sign-off, run ECO 2e) |
|---|---|---|
| Setup, func | slack >= 0 | +12.9 ps (SS), +234.2 ps (TT), +313.1 ps (FF); the pointer loop is the worst path at SS, `slot_ready` to `u_packer.carry[3]` through the patch's `keep_b` gate |
| Setup, shift | slack >= 0 | +4.62 / +4.71 / +4.76 ns |
| Hold, both modes | slack >= 0 | +21.6 ps (SS), +12.5 ps (TT), +3.3 ps (FF) |
| Patch | at most 300 cells added or moved | 44 added (the four N registers on spare flops renamed in place), 17 removed, none moved or resized, 98 nets rerouted |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | unchanged, with the four spare flops' renaming listed under `except`; macros and 89,751 supply shapes equal ECO 1's (`make eco2-frozen`) |
| Equivalence, RTL match, gate simulation, bench, coverage, mutants | pass | pass |
| Routing, deck, LVS | no marker, open or short | 0, passes |
| IR drop, power | at most 3% | VDD 0.76%; 43.37 mW at TT |
| Throughput, latency, die | 4.0 cycles, 9 cycles, 44,505 to 44,515 um2 | 4, 8, 44,510 um2 |

Known weaknesses: ECO 2's netlist proof covers the points whose logic it changes; the other 7,056 points rest on random patterns and on sign-off's equivalence of the layout (a whole proof was not decided in 1,800 s).
ECO 2's route stage took 68 minutes at 12 threads in run ECO 2e, with other runs sharing the machine (run ECO 2d's took 25): the router's first two iterations of each round visit the whole die and meet the FIXED held wires wherever those nets run.
The route stage's check does not judge markers on one routed net alone; ECO 2 leaves 6 (end-of-line and spacing between a net's own shapes, on `eco2_eco2n_20251` and `eco2_eco2_rectify_slot_ready_far`), which sign-off's routing check and deck pass.
Why a third round of run ECO 2d, which routed both nets of each corner-spacing marker, left the same places was not found.

Stepping B, the next base-layer revision, is **signed off** (run B7).
It carries the ECO revision's function in its RTL (the patched copy that `make eco-sources` builds), is implemented again from synthesis in the base's outline with the base's pins and pin order, and uses its own settings to recover power (doc/plan.rst, section "Stepping B"): register group clocks on leaf buffers (flow/b_clock.mk, flow/b_cts_pre.tcl, flow/b_cts_post.tcl, flow/b_clock_balance.tcl), and cells off the critical paths swapped to RVT at the end of global routing (flow/b_vt_recover.tcl) and on the routed database (flow/b_vt_routed.tcl).
Run B7 (run record "Stepping B, runs B3 to B7: threshold voltage recovery") is run B4's stages with the routed swap run on B4's routed database, the same steps as the committed flow.
`signoff run signoff/lltx_b.toml --record` on it met every check and goal, and failed only because the pending row for the power goal, left from run B6 (40.005 mW), no longer had anything under it; the row was removed, and the release run (`--release`) is in the release table.
A build of stepping B from an empty build folder has not been made; `make signoff` would make one.

| stepping B figure (run B7, sign-off) | limit | measured |
|---|---|---|
| Setup, 5% OCV and 30 ps uncertainty | slack >= 0 | func +10.0 ps (SS), +218.8 ps (TT), +286.6 ps (FF); shift +4.62 / +4.71 / +4.76 ns; TNS 0 |
| Hold, both modes | slack >= 0 | +35.8 ps (SS), +23.3 ps (TT), +13.4 ps (FF) |
| Clock | slew at TT at most 60 ps; port registers within 47 ps of the mean | 52.0 ps; 38.1 ps; insertion 356.6 ps at SS, skew 115.6 ps |
| Power, workload at TT | goal at most 40.0 mW | 39.958 mW: clock network 4.53, registers 7.69, combinational 20.03, macros 7.71 (ECO revision 43.37 mW) |
| Footprint | outline, pins and pin order of the base | equal (sign-off frozen) |
| Size, utilization | ceiling 62,000 synthesized cells | 30,912 synthesized, 36,290 placed, 48.9% |
| Routing, DRC, LVS, static IR drop | no marker, open or short; at most 3% | 0, 0, passes; 0.89% |
| Latency, throughput, die area | at most 9 cycles, 4.0 cycles a flit, 44,505 to 44,515 um2 | 8, 4.000, 44,510 um2 |
| SLVT share, own checks | at most 32% | 0.37% (91.0% RVT); `make b-checks` passes (scan shift, four-state reset, SLVT share, targets) |

runs/index.rst lists every run and what it decided.

## Releases

The repository is handed over without tags, so each release is named by its commit.

| release | commit | content | sign-off runs |
|---|---|---|---|
| 1.0 | 4c220e7 | the base (run 14) and the ECO revision (ECO 1, and ECO 2 from run ECO 2e), with their LEF, Liberty, SDC and netlist views | base: SIGNOFF PASS, 28 checks (run 14, flow of a0778e6), release run PASS, 30 checks (commit b3d9556); ECO 1: PASS, 29 (flow of 6ac7685), release PASS, 30; ECO 2: PASS, 30 (flow of 8ddf029), release PASS, 31 |
| 1.0.1 | 1db7c18 | the layouts of 1.0, equal by checksum, with the hand-off corrections of the run record "Release 1.0.1: hand-off corrections": no committed netlist views, no ECO repair stage in the base's flow, a worst-path script that reads sign-off's figures, one netlist and Liberty reader for the ECO scripts, CI steps side by side | release runs at commit 9b22a82, which differs from 1db7c18 in documents and one Makefile comment: base SIGNOFF PASS, 30 checks, rebuilt from an empty build folder (20 of 20 recorded figures met); ECO 1 SIGNOFF PASS, 30 checks, both on that build folder and rebuilt from an empty build folder (routed and final databases equal by checksum to the signed-off ones); ECO 2 SIGNOFF PASS, 31 checks, on the build folder whose stages were rerun with the changed scripts (databases equal by checksum to the signed-off ones); rebuilt from an empty build folder, its netlist, patched and routed databases are equal by checksum to the signed-off ones, and that rebuild was stopped in its fill and GDS stage, before its release run |
| 1.1 | be08c56 | the base (routed and final databases rebuilt equal by checksum to run 14's) and the ECO revision of 1.0.1 (rebuilt, release runs passing with the recorded figures; its databases' checksums were not compared), and stepping B (run B7) with its LEF, Liberty and SDC views | stepping B: `--record` run at be08c56's flow met every check and goal (it failed only on the pending row left from run B6, then removed), release run at be08c56 SIGNOFF PASS, 31 checks, on the build of run B7 (run B4's stages and the routed swap; not a build from an empty folder), with `make b-checks` and `make b-check-floorplan` passing; base, ECO 1 and ECO 2: release runs on the working tree before commit fa3fe8f, which differs from be08c56 in stepping B's scripts, views and documents only, SIGNOFF PASS with 30, 30 and 31 checks, the base rebuilt from an empty build folder |

At commit fa3fe8f, the release runs of the released configurations were made again on a machine whose build folder began empty (on the working tree before that commit, which differs from it in stepping B's scripts and in documents), and stepping B's release run at be08c56 ended with SIGNOFF PASS, 31 checks: the base (rebuilt from synthesis, routed and final databases equal by checksum to run 14's) SIGNOFF PASS, 30 checks, with `make checks` and `make worst-paths` passing; ECO 1 SIGNOFF PASS, 30 checks; ECO 2 SIGNOFF PASS, 31 checks. 

## Run times

Each figure names the run and what else the machine (15 cores) ran at the time.
The flow runs on 8 threads, detailed routing on 14, the ECO route stage on 12.

| step | time | machine | run |
|---|---|---|---|
| base synthesis to global routing (make grt) | 25 min (synthesis 150 s, floorplan 97 s, placement 301 s, legalization 99 s, clock tree 265 s, global routing 584 s) | the ECO stages' rerun on the main build folder (up to 4 threads) beside it | clean rebuild at commit 9b22a82 |
| base detailed routing | 99 min (5,913 s), 27 GB | alone | clean rebuild at 9b22a82; the same router violations in every iteration as run 14, and a routed database equal by checksum to run 14's |
| base fill, report and GDS | 6 min (359 s) | alone | clean rebuild at 9b22a82 |
| base views (make views-base) | 6 min | two sign-off runs of 3 cores | clean rebuild at 9b22a82 |
| base release sign-off at 8 cores | 25 min (1,498 s) | two sign-off runs of 3 cores | clean rebuild at 9b22a82 |
| own checks and worst paths | 5 min | two sign-off runs of 3 cores | clean rebuild at 9b22a82 |
| ECO 1 synthesis, netlist, patch with proof, route, flavor swap, fill and GDS | 125 s, 82 s, 274 s, 253 s, 139 s, 356 s (21 min) | a sign-off run of 3 cores | clean rebuild at 9b22a82 |
| ECO 1 release sign-off at 8 cores | 24 min (1,444 s) | a sign-off run of 3 cores for its first 7 minutes | clean rebuild at 9b22a82 |
| ECO 1 release sign-off at 3 cores | 59 min | the clean rebuild and a second sign-off run | main build folder at 9b22a82 |
| ECO 2 release sign-off at 3 cores | 63 min (3,775 s), after 7 min of views (make views-eco) | the clean rebuild and a second sign-off run | main build folder at 9b22a82 |
| ECO 2 synthesis, netlist, patch with proof, route, flavor swap | 118 s, 98 s, 248 s, 3,581 s (round 1 1,934 s, round 2 1,190 s), 115 s | alone | clean rebuild at 9b22a82 |
| base detailed routing | 145 min | other routing and sign-off runs | run 14 |
| ECO 2 route stage | 68 min (4,101 s) | other runs | run ECO 2e; 60 min alone in the clean rebuild |
| base synthesis to global routing | 12 min (synthesis 72 s, floorplan 46 s, placement 134 s, legalization 53 s, clock tree 138 s, global routing 323 s) | stepping B's stages (6 threads) beside it | build from an empty folder, run B6's commit, a faster machine of the same kind |
| base detailed routing | 46 min (2,731 s) | stepping B's sign-off (6 cores) and stages | the same build; routed database equal by checksum to run 14's |
| stepping B synthesis to global routing | 14 min (synthesis 76 s, floorplan 46 s, placement 132 s, legalization 53 s, clock tree 188 s, global routing 363 s); 652 s for global routing with the swap to RVT (run B4) | the base's stages beside it | runs B2 and B4 |
| stepping B detailed routing | 20 min (1,196 s, run B2, beside the base's global routing); 28 min (1,708 s, run B4, beside two sign-off runs) | as given | runs B2, B4 |
| stepping B routed swap to RVT | 4 min | alone | run B6 |
| stepping B sign-off at 14 cores | 16 min | the routed swap's checks | run B6 |
| stepping B release sign-off at 12 cores | 11 min | own checks and worst paths for the first 3 minutes | run B7, commit be08c56 |
| stepping B routed swap with flops | 3 min at 12 threads | alone | run B7 |
| base release sign-off at 4 cores | 22 min, after views | ECO layouts and stepping B's stages | the same build |

A whole `make signoff` from an empty build folder was not timed here: the clean rebuild at 9b22a82 ran `make signoff` through ECO 1's release run (3 h 32 min), was stopped to leave the machine to CI, then ran `make signoff-eco2` through ECO 2's flavor swap (71 min) and was stopped in its fill stage to land.

CI (`.ci/run` on a clean clone with an empty environment and home) runs its steps side by side:

| CI step | time | runs beside |
|---|---|---|
| eco-sources | 0 s | |
| function | 234 s | the other two function checks and the three syntheses |
| eco1-function | 248 s | as above |
| eco2-function | 416 s | as above, then the ECO netlists and the placement |
| synthesis | 176 s | the three function checks |
| eco-netlists | 387 s | the placement and the ECO 2 function check |
| place | 368 s | the ECO netlists and the ECO 2 function check |
| flow | 54 s | early sign-off and the ECO netlists |
| early | 88 s | the floorplan checks |
| whole run | 632 s (10.5 min) | on commit 1db7c18 (release 1.0.1), with nothing else on the machine; release 1.0's CI ran its steps one after another in 30 minutes |
| whole run, with stepping B's synthesis, placement, floorplan checks and early sign-off | 477 s (8 min) | on commit fa3fe8f, on a faster machine of the same kind, beside a sign-off run of 6 cores; it passed |

## Documents

| document | content |
|---|---|
| doc/interface.rst | ports, flit format, CRC and FEC, replay rules, registers: what is seen at the ports |
| doc/plan.rst | units, pipeline, clocks, floorplan, power and budgets |
| doc/integration.rst | notes for the chip integrator |
| doc/design_review.rst | review findings and the tests that cover them |
| runs/ | run table and records |
| views/base/, views/eco/ | each revision's LEF, Liberty (SS, TT, FF) and SDC views, as `make views-base` and `make views-eco` write them from the signed-off layouts (run 14 and run ECO 2e); the GDS, netlist and SPEF views are built there under build/views and not committed |

## Tools

The sign-off is the installed `signoff` command, which this project needs but does not contain.
Only its verdict SIGNOFF PASS counts as signed off.
The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang` and its `yosys-abc`, OpenROAD, Verilator and Icarus Verilog.
`make model` also needs the Debian package rumur.

## Building

| command | what it does |
|---|---|
| `make bench` | sign-off's design and testbench checks on the RTL |
| `make mutants` | the same with mutation testing |
| `make model` | reference model self-check and both Murphi models (outside CI) |
| `make place` | synthesis, outline, floorplan, scan and global placement |
| `make grt` | repair, clock tree with the macro clock branches, and global routing |
| `make final` | detailed routing, fill and GDS |
| `make eco-sources` | the ECO steps' patched copies of the RTL and bench in build/eco1 and build/eco2 |
| `make eco-bench` | sign-off's function checks of each ECO step |
| `make eco2-netlist` | each ECO step's resynthesis and netlist, with the check against the resynthesis |
| `make eco1`, `make eco2` | each ECO step's layout: patch of the start database by the netlists' difference with its proof, routing with held wires and its rule check, a flavor swap on the paths that miss setup, fill and GDS in build/eco1/layout and build/eco2/layout |
| `make eco1-prove-bad`, `make eco2-prove-bad` | the patch proof failing on the start netlist against the step's netlist |
| `make eco1-frozen`, `make eco2-frozen` | the macros and power grid of a step against its start database (`-bad` shows the check failing on a damaged copy) |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, targets) |
| `make worst-paths` | the worst setup and hold paths of the base's final database on the wires of its last sign-off run, one session a corner (`WORST_MODE=shift` for the shift mode) |
| `make signoff` | every stage of the three revisions from a clean checkout, the release sign-off runs (`--release`) of the base, ECO 1, ECO 2 and stepping B, the project's own checks, the worst paths and the ECO steps' frozen checks |
| `make views-base`, `make views-eco`, `make views-b` | hand-off views of a revision: GDS, LEF, netlist, SPEF, constraints, and Liberty at each corner |
| `make pictures` | the congestion picture at global routing and the layout picture |
| `make b-place`, `make b-grt`, `make b-final` | stepping B's flow stages in build/b: synthesis of the ECO revision's patched RTL, the base's outline, and the base's stages with stepping B's settings (flow/b.mk) |
| `make b-checks`, `make b-check-floorplan`, `make b-early`, `make b-worst-paths`, `make b-pictures` | the project's own checks, the floorplan check, early sign-off, worst paths and pictures of stepping B |
| `make signoff-b` | stepping B's views, release sign-off run, own checks and worst paths; `make signoff` runs it last, after the base and the ECO steps |
| `make power-estimate`, `make b-power-estimate` | workload power of a stage's database (`POWER_STAGE=4_cts`), from the activity that the ECO revision's last sign-off run recorded |
| `make estimate-gap`, `make b-estimate-gap` | the global-route estimate of slew and setup slack against the last sign-off run's extracted wires, from which the repair margins are derived |

Each flow stage reruns only when the content of its inputs changes, and saves its database under `build/flow/results` (stepping B's under `build/b/flow/results`).
The flow runs on 8 threads and detailed routing on 14, fixed in the Makefile, so that a run repeats exactly.
The block is flat, so no flat-timing script stands beside sign-off: sign-off times the one level `lltx` with its macros.

The test command that CI runs is `make ci`.
It runs sign-off's function checks with coverage and mutants for the base and for each ECO step beside the syntheses of the base, both ECO steps and stepping B, then both ECO steps' netlists with their check and its failing case and the patch proof's failing cases beside the placements of the base and stepping B, then the floorplan and scan checks of each placed database (with their failing case on the base's) beside `signoff run --early` on it.
Stepping B's function checks are the ECO revision's, which run once.
Each step's log is in build/ci, and the summary gives each step's time.

Build results go to `build/`, which is not committed.
