=====================================================
Stepping B, runs B3 to B7: threshold voltage recovery
=====================================================

Runs B3 to B7 follow run B2 (run record "Stepping B, run B2: leaf
balancing corrected"). They bound the register group leaves' spread, time
the leaf balancing on the finished tree, and swap cells off the critical
paths to RVT: at the end of global routing (``flow/b_vt_recover.tcl``) and,
for the cells left over, on the routed database (``flow/b_vt_routed.tcl``).
Synthesis, floorplan and placement are B2's in all of them. The estimates
below are ``flow/power_estimate.tcl`` with the activity of B2's sign-off
run; the sign-off figures are full ``signoff run signoff/lltx_b.toml``
runs.

Run B3: stopped at global routing
=================================

B3 bounded the leaves to 50 um of half-perimeter (199 leaves, against
B2's 142) and kept B2's balancing, which printed 56.6 ps after four rounds
with 12 leaves late and 20 early. Its global routing stage stopped in the
swap with ``map::at`` from the parasitics estimate: the RVT library had
been read after the router started, and the router had no data for the
swapped masters. A standalone trial on B2's clock tree database showed the
same stop with the library read late and none with it read first, so the
library is now read before global routing (``flow/b_route_pre.tcl``).
The next attempt stopped on a timing path that ends at a port, which has
no cell; such points are now skipped.

Run B4: the swap at global routing
==================================

B4 balanced the leaves after the macro clock branches and legalized each
round (``flow/b_cts_post.tcl``, ``flow/b_clock_balance.tcl``):

.. code-block:: text

   Leaf balancing round 1: core mean 417.4 ps, leaves within 110.3 ps, 100 late, 59 early
   Leaf balancing round 2: core mean 396.4 ps, leaves within 43.6 ps, 29 late, 24 early
   Leaf balancing round 5: core mean 391.0 ps, leaves within 37.0 ps, 9 late, 4 early
   Leaf balancing round 7: core mean 391.5 ps, leaves within 36.5 ps, 9 late, 0 early
   Leaf balancing: 106 delay buffers added

The nine late leaves already have an ICGx4 gate and a BUFx16f leaf.
At the end of global routing the swap took 30,190 of 35,570 eligible cells
(3,590 of them flops), leaving 64.5 ps of setup and 15.0 ps of hold slack
on the global route's wires; the stage took 652 s. Detailed routing took
1,708 s on 14 threads beside two sign-off runs.

Sign-off of B4 (not recorded): every check passed except the power goal
and ``record``. Workload power was 40.081 mW, 0.081 mW over the goal.
Clock transition at TT was at most 52.0 ps (limit 60) and the port
registers within 38.1 ps of the mean (limit 47).

Run B5: lighter leaves
======================

B5 was B4 with a 55 um bound (180 leaves) and BUFx2 delay buffers, which
draw about half a BUFx4's internal power. Its balancing ended within
40.0 ps with 7 leaves late; 99 delay buffers. The estimate read 39.15 mW
at the clock tree stage (B4: 39.30) and 38.15 mW at global routing
(B4: 38.25). Detailed routing: 1,436 s.

Its sign-off (``--out build/signoff-b5``) met the power goal, 39.843 mW,
and failed three checks: hold at FF by 0.38 ps, the port registers at
55.6 ps from the mean (limit 47 ps) and clock transition 61.9 ps at TT
(limit 60 ps). B5's clock settings were therefore not kept.
B5's routed database was also put through the routed swap of B6 with a
25 ps bound (2,124 cells); that database was not signed off.

Run B6: the swap on the routed database
=======================================

B6 is B4's routed database with the routed swap of
``flow/b_vt_routed.tcl``, which the flow now runs at the end of the
detailed routing stage of stepping B. The routed wires are extracted
with the flow's rules; on B4 this extraction gave sign-off's figures to
0.1 ps (setup 17.4 ps at SS, hold 12.7 ps at FF). The LVT combinational
cells left over take RVT where every path through them keeps 10 ps of
setup slack on these wires:

.. code-block:: text

   VT routed: 4431 eligible LVT cells
   VT routed: bound 200 ps: 244 swapped, 110 put back, 134 RVT in all
   VT routed: bound 80 ps: 1797 swapped, 987 put back, 1980 RVT in all
   VT routed: bound 20 ps: 2053 swapped, 2326 put back, 1905 RVT in all
   ECO: routed slack after, slow: setup 10.2 ps (TNS 0.0), hold 33.6 ps (TNS 0.0)
   ECO: routed slack after, fast: setup 289.0 ps (TNS 0.0), hold 12.5 ps (TNS 0.0)
   VT routed: 1905 cells swapped to RVT

On the same extracted wires the estimate fell from 39.392 to 39.316 mW.
With a 25 ps bound the stage had swapped 1,836 cells and saved 0.070 mW.
The routed swap took 4 min alone on the machine.

Power by group
==============

mW at TT; the estimate's groups summed to sign-off's (clock network:
clock tree and gates; combinational: logic, repair and hold buffers):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 14

   * - group
     - ECO revision, sign-off
     - B2, sign-off
     - B4, global route
     - B4, sign-off
     - B5, sign-off
   * - clock network
     - 6.6
     - 4.04
     - 4.16
     - 4.53
     - 4.31
   * - registers
     - 7.9
     - 8.05
     - 7.67
     - 7.72
     - 7.72
   * - combinational
     - 21.1
     - 20.97
     - 19.42
     - 20.13
     - 20.10
   * - macros
     - 7.7
     - 7.71
     - 7.01
     - 7.71
     - 7.71
   * - total
     - 43.37
     - 40.77
     - 38.25
     - 40.08
     - 39.84

The leaves' spread bound costs clock power: B4's clock network draws
0.49 mW more than B2's, which the swap recovers and more (registers
0.33 mW, combinational 0.84 mW).

Sign-off of B6
==============

``signoff run signoff/lltx_b.toml --record`` on B6 (16 min at 14 cores,
beside the routed swap's checks) ended with SIGNOFF FAIL: 28 checks passed
and one failed, the power goal, at 40.005 mW (0.005 mW over 40.0). The
frozen footprint (outline, pins and pin order of the base's final
database), timing, clocks, electrical, routing, DRC, LVS, equivalence,
gate simulation, bench, coverage, mutants, IR drop and the latency,
flit-rate and die-area goals pass. The run wrote stepping B's rows of
runs/signoff.csv. The committed views were not yet listed as
``[[rebuilt]]`` when it started, so that check had nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (mode func; shift in brackets)
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +10.2 (+4,621)
     - +220.3 (+4,713)
     - +287.3 (+4,765)
   * - setup TNS (ps)
     - 0
     - 0
     - 0
   * - hold slack (ps), both modes
     - +33.6
     - +22.8
     - +12.5

Power (mW at TT): clock network 4.53, registers 7.71, combinational
20.05, macros 7.71, total 40.005 (internal 20.30, switching 17.71,
leakage 1.30). Clock insertion 356.7 ps at SS, skew 115.6 ps, port
registers within 38.1 ps of the mean (limit 47), clock transition at most
52.0 ps at TT (limit 60). Static drop 0.89% (6.21 mV). 851,787 um of
signal wire, 160.2 pF. 30,912 synthesized cells, 36,290 placed, 48.9%
utilization. Flavors of the standard cells (``make b-checks``): 32,095
RVT (88.4%), 4,061 LVT, 134 SLVT (0.37%, limit 32%). ``make b-checks``
(scan shift, four-state reset, SLVT share, targets) and
``make b-check-floorplan`` pass; the spare cells are 2 x (8 flops and 32
gates) within 5.7 and 5.6 um of their registers.

Hold buffers (``scripts/hold_kinds.py``): 2,032 in 1,881 chains: 545 end
on buffers' inputs, 470 on scan flops' D inputs, 353 on scan inputs
alone, 312 and 94 on INVx1 and INVx3, 36 on scan and functional inputs
together, and the rest on other cells.

Worst setup paths at SS on B6's sign-off wires (``make b-worst-paths``):

.. code-block:: text

   slack ps  startpoint                                  endpoint
       10.2  u_packer.beat_group[3].word[7]$_DFF_P_/QN   u_encoder.stage1_crc[10]$_DFF_P_/D
       10.2  u_packer.beat_group[1].word[63]$_DFF_P_/QN  u_encoder.stage1_crc[29]$_DFF_P_/D
       10.5  u_slot_input.input_valid[1]$_SDFF_PN0_/QN   u_slot_input.queue_select[1][8]$_SDFF_PN0_/D
       10.5  u_packer.beat_group[2].word[6]$_DFF_P_/QN   u_encoder.stage1_crc[6]$_DFF_P_/D
       10.7  u_slot_input.input_valid[1]$_SDFF_PN0_/QN   u_slot_input.queue_select[3][4]$_SDFF_PN0_/D
       10.7  u_packer.beat_group[6].word[9]$_DFF_P_/QN   u_encoder.stage1_crc[45]$_DFF_P_/D
       10.7  u_slot_input.input_valid[1]$_SDFF_PN0_/QN   u_slot_input.queue_select[3][0]$_SDFF_PN0_/D
       10.9  u_packer.beat_group[2].word[13]$_DFF_P_/QN  u_encoder.stage1_crc[13]$_DFF_P_/D
       10.9  u_slot_input.input_valid[1]$_SDFF_PN0_/QN   u_slot_input.queue_select[1][2]$_SDFF_PN0_/D
       11.0  u_packer.beat_group[2].word[13]$_DFF_P_/QN  u_encoder.stage1_crc[38]$_DFF_P_/D

The routed swap brought many paths to its 10 ps bound, so the worst ten
sit within 1 ps of each other.

Run B7: the routed swap with flops
==================================

Two things limited B6's routed swap. A pass put back every swapped cell on
a path under the bound, also cells that earlier passes had swapped and
that had met it, so the later passes lost more than they gained (2,322
cells after the 45 ps pass, 1,905 at the end). And flops were left out,
since a swapped flop that captures a path can lose hold slack in either
mode. B7's routed swap (``flow/b_vt_routed.tcl`` as committed):

* puts back only the cells of the pass that broke a bound;
* takes flops as well, and puts back a swapped flop that captures a path
  under 10 ps of hold slack at FF in the functional mode;
* times hold at FF in the shift mode in a session of its own after the
  swap, and fails if it is below 0.

On B4's routed database it swapped 2,822 cells: setup 10.0 ps at SS, hold
13.4 ps at FF in the functional mode and 16.8 ps in the shift mode, on the
flow's extraction, in 3 min alone on the machine. The estimate on the
extracted wires fell from 39.392 to 39.269 mW (B6: 39.316). A first try
that took flops but still put back earlier passes' cells swapped 1,775
cells and saved 0.006 mW more than B6; it was not routed on.

``signoff run signoff/lltx_b.toml --record`` on B7: power 39.958 mW, under
the goal; every other check passed, and goals failed only on the pending
row, which nothing failed under any longer and which was then removed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (mode func; shift in brackets)
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +10.0 (+4,621)
     - +218.8 (+4,713)
     - +286.6 (+4,765)
   * - setup TNS (ps)
     - 0
     - 0
     - 0
   * - hold slack (ps), both modes
     - +35.8
     - +23.3
     - +13.4

Worst setup paths at SS on B7's sign-off wires (``make b-worst-paths``):

.. code-block:: text

   slack ps  startpoint                                  endpoint
       10.0  u_slot_input.tail[8]$_SDFF_PN0_/QN          u_slot_input.queue_entry[9].low_gate.gate/ENA
       10.3  u_packer.beat_group[0].word[57]$_DFF_P_/QN  u_encoder.stage1_crc[33]$_DFF_P_/D
       10.4  u_packer.beat_group[2].word[39]$_DFF_P_/QN  u_encoder.stage1_crc[38]$_DFF_P_/D
       10.4  u_packer.beat_group[4].word[17]$_DFF_P_/QN  u_encoder.stage1_crc[20]$_DFF_P_/D
       10.4  u_packer.beat_group[1].word[63]$_DFF_P_/QN  u_encoder.stage1_crc[29]$_DFF_P_/D
       10.4  u_replay.read_more$_SDFF_PN0_/QN            u_replay.u_sram_north[0].u_macro/addr_in[2]
       10.5  u_packer.beat_group[2].word[21]$_DFF_P_/QN  u_encoder.stage1_crc[25]$_DFF_P_/D
       10.6  u_packer.beat_group[4].word[14]$_DFF_P_/QN  u_encoder.stage1_crc[28]$_DFF_P_/D
       10.7  u_packer.beat_group[6].word[9]$_DFF_P_/QN   u_encoder.stage1_crc[45]$_DFF_P_/D
       10.8  u_packer.beat_group[2].word[13]$_DFF_P_/QN  u_encoder.stage1_crc[13]$_DFF_P_/D

Cell flavors (``make b-checks``, which passes): 33,012 RVT (91.0%), 3,144
LVT, 134 SLVT (0.37%).

Power (mW at TT): clock network 4.53, registers 7.69, combinational
20.03, macros 7.71, total 39.958 (internal 20.26, switching 17.70, leakage
1.30). Clock insertion 356.6 ps at SS, skew 115.6 ps, port registers within
38.1 ps of the mean, clock transition at most 52.0 ps at TT. Static drop
0.89% (6.21 mV). 851,787 um of signal wire, 160.2 pF. 30,912 synthesized
cells, 36,290 placed. Hold buffers are B4's and B6's: 2,032 in 1,881
chains.

What the runs decided
=====================

* The committed flow of stepping B is B7's: leaves bounded to 50 um, BUFx4
  delay buffers, the balancing after the macro clock branches, the swap
  at global routing, and the swap on the routed database with flops.
  B7 was built as B4's stages with the routed swap run on B4's routed
  database, the same order of steps as the committed route stage; the
  stage stamps of build/b were written for the committed commands, whose
  only change from B4's is in comments of the clock tree scripts. No
  build of stepping B from an empty build folder had been made by then.
  The first was the clean clone of 23a87b1, below.
* B5's lighter leaves met the power goal but missed clock transition, port
  register skew and hold; its leaf settings were not kept.

Release 1.1
===========

Release 1.1 is commit be08c56. ``signoff run signoff/lltx_b.toml
--release`` on the build of run B7 (B4's stages and the routed swap, not
a build from an empty folder) ends with SIGNOFF PASS, 31 checks, and
``make b-checks`` and ``make b-check-floorplan`` pass. The run took
11 min at 12 cores, with the own checks and worst paths beside it for its
first 3 minutes.

The released configurations were signed off again on a faster machine of
the same kind, whose build folder began empty, on the working tree just
before commit fa3fe8f. That tree differs from be08c56 in stepping B's
scripts, views and documents only.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - configuration
     - build
     - verdict
   * - lltx (base)
     - rebuilt from synthesis, with routed and final databases equal by
       checksum to run 14's
     - SIGNOFF PASS, 30 checks, with ``make checks`` and
       ``make worst-paths`` passing
   * - lltx_eco1
     - rebuilt on that base, checksums not compared
     - SIGNOFF PASS, 30 checks, recorded figures met
   * - lltx_eco2
     - rebuilt on ECO 1, checksums not compared
     - SIGNOFF PASS, 31 checks, recorded figures met

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - step of that build
     - time
     - beside it
   * - base synthesis to global routing
     - 12 min: synthesis 72 s, floorplan 46 s, placement 134 s,
       legalization 53 s, clock tree 138 s, global routing 323 s
     - stepping B's stages (6 threads)
   * - base detailed routing
     - 46 min (2,731 s)
     - stepping B's sign-off (6 cores) and stages
   * - base release sign-off, 4 cores
     - 22 min, after the views
     - the ECO layouts and stepping B's stages

CI (``.ci/run``) on commit fa3fe8f, with stepping B's synthesis,
placement, floorplan checks and early sign-off among its steps, passed in
477 s on the faster machine, beside a sign-off run of 6 cores.

Release 1.1 from a clean clone
==============================

Release 1.1 was checked with ``make -k signoff`` from a clean clone of
main at 23a87b1, with an empty build folder, on a machine of 15 cores. The
run took 3 h 21 min (12,078 s) and exited 0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - configuration
     - verdict
     - recorded figures met
   * - lltx (base)
     - SIGNOFF PASS, 30 checks
     - 20 of 20
   * - lltx_eco1
     - SIGNOFF PASS, 30 checks
     - 20 of 20
   * - lltx_eco2
     - SIGNOFF PASS, 31 checks
     - 20 of 20
   * - lltx_b
     - SIGNOFF PASS, 31 checks
     - 20 of 20

``make checks``, ``make b-checks``, both worst-path lists and both frozen
failing cases (``make eco1-frozen-bad``, ``make eco2-frozen-bad``) passed.
The base's routed and final databases are equal by SHA-256 to run 14's.

Stepping B was built from an empty folder for the first time and gave run
B7's figures exactly. The routed swap took 2,822 cells (setup 10.0 ps at
SS, hold 13.4 ps at FF and 16.8 ps in the shift mode), sign-off measured
39.958 mW, +10.0 ps of setup and +13.4 ps of hold, and the committed views
were rebuilt equal. SHA-256 of that build's databases:

.. code-block:: text

   5_route.odb  52c2196a135c6cc951c1b5d6cba01f2c85e8f96bc22ce21bbb8efca388353eff
   6_final.odb  f7054e699e0245207a52f646281b9ce9bf11336c40434613ed70c80d8e2bfa2b
