# Gurla-LLTX

Gurla-LLTX is the transmit link layer of a CXL memory expander's single x8 port.
It packs up to four 16-byte slots a cycle into 256-byte latency-optimized flits, adds a CRC-48 to each 128-byte half and a three-way interleaved FEC to the flit, keeps every flit in an 80-entry replay buffer until the receiver acknowledges it, and stripes the bytes onto eight lanes with SKP ordered sets.
It is built flat in ASAP7 for 1.0625 GHz (941 ps) at the SS corner, with ten 64x256 SRAMs.

![Routed block](runs/layout.png)

Cells of the routed block from run 13, by unit: the slot input (orange) and packer (yellow) at the west end, the encoder's stage registers (green) around its XOR trees, the replay buffer (blue), the lane register (magenta) along the east edge, the register port (red), other logic in gray, the ECO spare cells in black beside the MODE register (east) and the pointer and ready logic (west), and the ten SRAMs in dark gray.
runs/routed.png shows the routed GDS on M4 to M7, and runs/congestion.png the congestion at global routing.

The design is **not signed off**.
The full sign-off run on run 13's GDS (the flow of commit 0c84981, recorded in runs/signoff.csv) ends with SIGNOFF FAIL: 23 checks pass, setup and hold pass in both modes at every corner, 9 pins miss the slew limit, and equivalence, RTL match and gate simulation fail on one wire that the flow's scan-chain reorder moved.
That fault is corrected in the flow, and the corrected clock-tree stage passes equivalence, but the block has not been routed again with it (runs/r10-closure.rst).
signoff/pending lists each open item with its figure; with it in place, a run of the failing groups (`--only equiv,rtl,gatesim,electrical,slack`) marks each of them open and passes slack.
The table below gives each target against its measured figure and the run that measured it.

| target | limit | measured | where |
|---|---|---|---|
| Setup with 5% OCV and 30 ps uncertainty, extracted | 941 ps, slack >= 0 | func +2.7 ps (SS), +239.5 ps (TT), +342.4 ps (FF); shift +4.6 ns | run 13 (0c84981), sign-off slack |
| Hold, 8 ps uncertainty, extracted | slack >= 0 | +17.3 ps (SS), +14.2 ps (TT), +2.2 ps (FF), in both modes | run 13 (0c84981), sign-off slack |
| Slew at SS | at most 320 ps | 9 pins over, worst 361 ps (open) | run 13, sign-off electrical |
| Equivalence, RTL match, gate simulation | pass | 18 of 4,540 registers differ (open, one moved wire) | run 13, sign-off equiv, rtl and gatesim |
| Throughput | at most 4.0 cycles a flit | 4.000, and 14 slots in every full-load flit | sign-off bench, `+test=workload` and `+test=full_load` |
| Latency, slot input register to last lane beat | at most 9 cycles | 8, and at most 9 at every accepted slot of every run | sign-off bench and goal |
| Size | ceiling 62,000 synthesized cells | 30,957 synthesized, 36,341 placed | run 13, sign-off size and placement |
| ECO spare cells | 8 flops and a few dozen gates in each of two places | 2 x (8 flops + 32 gates), within 5.7 and 2.5 um of their registers at placement | run 13, `make check-floorplan` |
| SLVT share | at most 32% of cells | 0.70% | run 13, `make check-slvt` |
| Utilization | 46% at the floorplan | 47.1% with scan flops and taps; 48.9% routed | run 13, `make check-floorplan` and sign-off placement |
| Die area | 44,505 to 44,515 um2 | 44,510 um2 (258.39 x 172.26 um) | run 13, sign-off goals |
| Clock | port registers within 47 ps of the mean, clock slew at TT at most 60 ps | 30.6 ps at SS, 51.3 ps slew; register skew 61 ps and insertion 341 ps at SS (sign-off) | run 13, sign-off clocks |
| Port delays | 330 to 470 ps, 4 ns on the register port | sign-off sdc and constrained pass | run 13 |
| Signals M1 to M7, power on M8 and M9 | no router marker, open or short | 0, 0 and 0; 858,740 um of signal wire | run 13, sign-off routing |
| DRC (sign-off deck) | no marker in the judged rules | 0 | run 13, sign-off drc |
| LVS (traced; the kit has no LVS deck) | no open or short | passes | run 13, sign-off lvs |
| Static IR drop | at most 3% per rail | VDD 0.82%, VSS 0.76% | run 13, sign-off ir |
| Power, workload at TT | | 43.17 mW | run 13, sign-off power |
| Coverage of lines and branches | at least 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 more | 30 of 30, 20 of 20 | sign-off mutants |
| Own checks (scan shift, four-state reset, SLVT, targets) | pass | all pass | run 13, `make checks` |

## Status

RTL freeze is declared: an RTL change needs a reason from a report, a review or a failing test.
The two changes since freeze came from review findings R9 and R10 (doc/design_review.rst).
The outline that freeze fixes is a die of 258.39 x 172.26 um (44,510 um2), with the core 1.08 um inside it on every side, and it is unchanged.

Closed: the specification and review table, the Murphi models of the replay protocol, the reference model, the RTL, the testbench (twelve runs, 100% line and branch coverage, all mutants caught), the constraints for both modes, the flow to GDS, setup and hold at sign-off (run 13), the scan output buffers, and sign-off's function, layout, decks, clocks, constraints, power and IR checks on the routed block.

Open, by class:

- Logic: run 13's netlist differs from the design in one wire (18 registers) that the chain reorder after the tree moved. The reorder is corrected, and the corrected clock-tree stage passes equivalence; run 14 must route it.
- Electrical: 9 pins over the 320 ps slew limit at SS (worst 361 ps). The ECO stage repairs them on the extracted wires, but its repair is off by default: its router took over an hour for 40 changed cells in run 13 and was stopped before it converged.
- Run 13 repaired to a 45 ps setup margin; the correlation of estimate and extraction (runs/r10-closure.rst) calls for 60 ps, which the committed flow now uses.

The committed flow is therefore that of the next run (14): the corrected chain reorder and the 60 ps margin. `make` rebuilds from it, and its figures will replace run 13's in the table.

The ECO revision (ECO 1, the split-slot rule, and ECO 2, the headroom field N) has its patches, benches, models and sign-off configurations (signoff/lltx_eco1.toml and signoff/lltx_eco2.toml), and its function checks pass; its layouts are not built yet.

runs/index.rst lists every run and what it decided.

## Documents

| document | content |
|---|---|
| doc/interface.rst | ports, flit format, CRC and FEC, replay rules, registers: what is seen at the ports |
| doc/plan.rst | units, pipeline, clocks, floorplan, power and budgets |
| doc/integration.rst | notes for the chip integrator |
| doc/design_review.rst | review findings and the tests that cover them |
| runs/ | run table and records |

## Tools

The sign-off is the installed `signoff` command, which this project needs but does not contain.
Only its verdict SIGNOFF PASS counts as signed off.
The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and Icarus Verilog.
`make model` also needs the Debian package rumur.

## Building

| command | what it does |
|---|---|
| `make bench` | sign-off's design and testbench checks on the RTL |
| `make mutants` | the same with mutation testing |
| `make model` | reference model self-check and both Murphi models (outside CI) |
| `make place` | synthesis, outline, floorplan, scan and global placement |
| `make grt` | repair, clock tree with the macro clock branches, and global routing |
| `make final` | detailed routing, the ECO stage on the routed database (repair with `LLTX_ECO_REPAIR=1`), fill and GDS |
| `make eco-sources` | the ECO steps' patched copies of the RTL and bench in build/eco1 and build/eco2 |
| `make eco-bench` | sign-off's function checks of each ECO step |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, targets) |
| `make signoff` | every stage from a clean checkout, the full sign-off run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, constraints, and Liberty at each corner |
| `make pictures` | the congestion picture at global routing and the layout picture |

Each flow stage reruns only when the content of its inputs changes, and saves its database under `build/flow/results`.
The flow runs on 8 threads and detailed routing on 14, fixed in the Makefile, so that a run repeats exactly.
The block is flat, so no flat-timing script stands beside sign-off: sign-off times the one level `lltx` with its macros.

The test command that CI runs is `make ci`.
It runs sign-off's function checks with coverage and mutants for the base and for each ECO step, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database.

Build results go to `build/`, which is not committed.
