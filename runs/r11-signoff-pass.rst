=============================
Run 14: sign-off of the base
=============================

Run 14 routes the base from legalization on with three changes to the
flow of run 13, and its full sign-off run ends with SIGNOFF PASS
(runs/signoff.csv).
RTL, outline, pins, macros and the placement stage are unchanged.

Changes
=======

The chain reorder after the clock tree moved the input of a repair buffer
that also fed logic, and 18 registers of run 13 differed from the
synthesized netlist.
``flow/scan_restitch.tcl`` now moves only a buffer that serves the scan
output alone.

Setup is repaired to a 60 ps margin, the 95th percentile of the gap between
the global-route estimate and the extraction on the critical path classes
(runs/r10-closure.rst).

Slew is repaired to a 32% margin.
The nine pins that missed 320 ps in run 13 were on long wires from
AO22x1 mux outputs, and their extracted slew was 1.30 to 1.44 times the
global-route estimate::

   pin           estimate   extracted   ratio
   _46526_/C     252 ps     361 ps      1.44
   _37868_/C     234 ps     336 ps      1.44
   _39690_/C     251 ps     328 ps      1.31
   _39541_/B2    229 ps     324 ps      1.42

With run 13's estimates, a 30% margin (224 ps) would have left none of
them over the limit, and 32% leaves room for the highest ratio seen on
any pin above 200 ps (1.46).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Tree, setup after repair (estimate)
     - +44.3 ps
     - +60.9 ps
   * - Hold buffers at the tree and at global route
     - 1,731 and 92
     - 1,719 and 79
   * - Global route, setup after repair (estimate)
     - +45.2 ps (margin 45)
     - +60.8 ps (margin 60), 0 overflow
   * - Detailed route, violations by pass
     - 15,511, 2,407, 1,728, 48, 2, 2, 0
     - 15,992, 2,550, 1,796, 56, 3, 3, 0 (145 min)
   * - Setup at SS, func (sign-off)
     - +2.7 ps
     - +24.7 ps
   * - Setup at TT and FF, func (sign-off)
     - +239.5 and +342.4 ps
     - +244.5 and +314.4 ps
   * - Setup in shift, SS, TT, FF (sign-off)
     - +4.62, +4.71, +4.76 ns
     - +4.62, +4.71, +4.76 ns
   * - Hold at SS, TT, FF, both modes (sign-off)
     - +17.3, +14.2, +2.2 ps
     - +20.7, +11.8, +2.8 ps
   * - Slew at SS (sign-off)
     - 9 pins over, worst 361 ps
     - 0 over, worst 302.5 ps at ``_37834_/C``
   * - Equivalence, RTL match, gate simulation
     - 18 registers differ
     - pass
   * - Cells placed
     - 36,341
     - 36,815
   * - Utilization (sign-off)
     - 48.9%
     - 49.1%
   * - Signal wire
     - 858,740 um
     - 859,044 um
   * - IR drop, VDD and VSS
     - 0.82% and 0.76%
     - 0.76% and 0.75%
   * - SLVT share
     - 0.70%
     - 0.87%
   * - Power, workload at TT
     - 43.17 mW
     - 43.36 mW
   * - Port register skew, clock slew at TT
     - 30.6 ps, 51.3 ps
     - 28.7 ps, 48.6 ps
   * - Register skew and mean insertion at SS (sign-off)
     - 61 ps, 341 ps
     - 56 ps, 336 ps

The estimate at global route read 36 ps more setup slack than sign-off on
the worst endpoint, inside the 60 ps margin.
The project's own checks (``make checks``) pass on the final database:
8 chains of 566 and 567 flops shift 4,535 flops, no control output is
unknown after reset, SLVT is 0.87%, and the clock tree measures 292 ps
mean insertion and 62 ps skew at SS, 182 ps and 52 ps at FF.

Worst paths
===========

Ten worst setup endpoints at SS in ``func``, from
``scripts/worst_paths.tcl`` on sign-off's extracted wires.
All start at the slot input's valid flag and end in the packer, as in
run 13::

   slack ps  startpoint                                endpoint
       24.7  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.carry[3]$_DFF_P_/D
       25.4  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[5].word[25]$_DFF_P_/D
       27.6  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[3].word[41]$_DFF_P_/D
       29.3  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[4].word[42]$_DFF_P_/D
       30.7  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[5].word[41]$_DFF_P_/D
       32.4  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[3].word[39]$_DFF_P_/D
       33.3  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[2].word[37]$_DFF_P_/D
       34.0  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[1].word[49]$_DFF_P_/D
       34.4  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.beat_group[2].word[6]$_DFF_P_/D
       35.1  u_slot_input.input_valid[0]$_SDFF_PN0_/QN  u_packer.carry[10]$_DFF_P_/D

The worst hold path at FF in sign-off's own report is a scan hop,
``u_cfg_regs.ack_rdata[3]`` to the SI pin of ``u_cfg_regs.skp_interval[1]``,
at +2.8 ps.
The same script's hold list at FF disagrees with sign-off: it gives
-6.1 ps on ``slot_data[98]`` into the input register, where sign-off passes
every input.
The script loads both corners in one session, and the input delays refer
to the mean clock arrival at the port registers; sign-off times one corner
a session.
Its hold figures are therefore not used, and the script's two-corner
session is a known weakness.

Review item R6 (hold in both modes) closes with this run: hold passes at
SS, TT and FF in ``func`` and ``shift`` at sign-off.

Other figures
=============

The placement stage is run 13's, so the spare groups are those of run 13's
floorplan check: 8 flops and 32 gates beside the MODE register, within
5.7 um of it, and as many beside the pointer and ready logic, within
2.5 um of its registers. Utilization is 47.1% at the floorplan with scan
flops and taps (``make check-targets``). Sign-off's equivalence covers
4,540 registers, its coverage reaches 100% of lines and branches, and its
mutant runs catch 30 of 30 and 20 of 20. Routing leaves 0 router markers,
opens and shorts in 859,044 um of signal wire, the deck 0 judged markers,
and traced LVS passes. The port budgets of both modes pass sign-off's
``sdc`` and ``constrained`` checks.

Layout pictures
===============

``make pictures`` draws three pictures from this run. runs/layout.png
shows the cells of the final database by unit: the slot input (orange)
and packer (yellow) at the west end, the encoder's stage registers (green)
around its XOR trees, the replay buffer (blue), the lane register
(magenta) along the east edge, the register port (red), other logic in
gray, the spare cells in black beside the MODE register (east) and the
pointer and ready logic (west), and the ten SRAMs in dark gray.
runs/routed.png shows the routed GDS on M4 to M7, and runs/congestion.png
the congestion at global routing.
