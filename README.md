# Gurla-LLTX

Gurla-LLTX is the transmit link layer of a CXL memory expander's single x8 port.
It packs up to four 16-byte slots a cycle into 256-byte latency-optimized flits, adds a CRC-48 to each 128-byte half and a three-way interleaved FEC to the flit, keeps every flit in an 80-entry replay buffer until the receiver acknowledges it, and stripes the bytes onto eight lanes with SKP ordered sets.
It is built flat in ASAP7 for 1.0625 GHz (941 ps) at the SS corner, with ten 64x256 SRAMs.

![Routed block](runs/layout.png)

Cells of the routed block from run 12, by unit: the slot input (orange) and packer (yellow) at the west end, the encoder's stage registers (green) around its XOR trees, the replay buffer (blue), the lane register (magenta) along the east edge, the register port (red), other logic in gray and the ten SRAMs in dark gray, with the macro clock gates and their branch buffers in the pin channels on the SRAMs' west sides.
runs/routed.png shows the routed GDS on M4 to M7, and runs/congestion.png the congestion at global routing.

The design is **not signed off**.
The last full sign-off run on run 12's GDS ends with SIGNOFF OPEN: 27 checks pass, and slack and electrical stay open with setup and hold misses of up to 44.7 ps and 10.6 ps, 47 slew misses and three scan outputs with no port buffer, all listed in signoff/pending.
The table below gives each target against its measured figure and the run that measured it.

| target | limit | measured | where |
|---|---|---|---|
| Setup at SS with 5% OCV and 30 ps uncertainty, extracted | 941 ps, slack >= 0 | -44.7 ps, 100 endpoints, TNS -0.99 ns (lane register from the replay read select); TT +189.5 ps | run 12, sign-off timing, mode func |
| Hold at SS, TT and FF, 8 ps uncertainty, extracted | slack >= 0 | -6.5, -6.9 and -10.6 ps on 1 to 5 scan inputs, in both modes | run 12, sign-off timing, modes func and shift |
| Throughput | at most 4.0 cycles a flit | 4.000, and 14 slots in every full-load flit | sign-off bench, `+test=workload` and `+test=full_load` |
| Latency, slot input register to last lane beat | at most 9 cycles | 8, and at most 9 at every accepted slot of every run | sign-off bench and goal |
| Size | about 50,000 cells (ceiling 100,000) | 30,957 synthesized, 37,564 standard cells placed | run 12, sign-off size and `make check-slvt` |
| SLVT share | at most 32% of cells | 0.50% (188 of 37,564) | run 12, `make check-slvt` |
| Starting utilization | 46% | 45.95% (47.1% with scan flops and taps) | run 12, `make check-targets` |
| Outline | width 1.5 x height | die 258.39 x 172.26 um, core 256.23 x 170.10 um | run 12, `make check-targets` |
| Clock | port registers within 47 ps of the mean, clock slew at TT at most 60 ps | 30.7 ps at SS, 42.4 ps slew; insertion 293 ps (SS) and 183 ps (FF), register skew 76 and 56 ps | run 12, sign-off clocks and `make check-targets` |
| Port delays | 330 to 470 ps, 4 ns on the register port | sign-off sdc and constrained pass | run 12 |
| Signals M1 to M7, power on M8 and M9 | no router marker, open or short | 0, 0 and 0; 851,811 um of signal wire | run 12, sign-off routing |
| DRC (sign-off deck) | no marker in the judged rules | passes (94 of 468 windows, 258 rules) | run 12, sign-off drc |
| LVS (traced; the kit has no LVS deck) | no open or short | 0 opens, 0 shorts, GDS equal to the database | run 12, sign-off lvs |
| Static IR drop | at most 3% per rail | VDD 0.79%, VSS 0.73% | run 12, sign-off ir |
| Power, workload at TT | | 43.08 mW | run 12, sign-off power |
| Coverage of lines and branches | at least 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 more | 30 of 30, 20 of 20 | sign-off mutants |
| Netlist checks (gate simulation, equivalence, RTL match, structure, crossings) | pass | all pass | run 12, sign-off |
| Own checks (scan shift, four-state reset, SLVT, targets) | pass | all pass | run 12, `make checks` |

## Status

RTL freeze is declared: an RTL change needs a reason from a report, a review or a failing test.
The two changes since freeze came from review findings R9 and R10 (doc/design_review.rst).
The outline that freeze fixes is a die of 258.39 x 172.26 um (44,510 um2), with the core 1.08 um inside it on every side, and it is unchanged.

Closed: the specification and review table, the Murphi models of the replay protocol, the reference model, the RTL, the testbench (twelve runs, 100% line and branch coverage, all mutants caught), the constraints for both modes, the flow to GDS with the macro clock branches (runs 11 and 12), and sign-off's function, logic, layout, decks, clocks, constraints, power and IR checks on the routed block.

Open, by class:

- Timing: setup misses 44.7 ps at SS on 100 lane-register endpoints, and hold misses up to 10.6 ps on scan inputs in both modes (review item R6). The ECO stage measures them on the extracted wires (the record of runs 11 and 12 under runs/).
- Electrical: 47 pins over the 320 ps slew limit at SS (worst 388 ps), and scan_out[2] to scan_out[4] leave the block with no buffer.
- ECO: the scripted ECO stage's repair on the routed database is off, since its incremental detailed route reported about a million violations. Fixing it is the way to close the two classes above.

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
| `make final` | detailed routing, the timing ECO on the routed database, fill and GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, targets) |
| `make signoff` | every stage from a clean checkout, the full sign-off run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF, constraints, and Liberty at each corner |
| `make pictures` | the congestion picture at global routing and the layout picture |

Each flow stage reruns only when the content of its inputs changes, and saves its database under `build/flow/results`.
The flow runs on 8 threads and detailed routing on 14, fixed in the Makefile, so that a run repeats exactly.
The block is flat, so no flat-timing script stands beside sign-off: sign-off times the one level `lltx` with its macros.

The test command that CI runs is `make ci`.
It runs sign-off's function checks with coverage and mutants, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database.

Build results go to `build/`, which is not committed.
