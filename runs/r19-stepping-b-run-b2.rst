=============================================
Stepping B, run B2: leaf balancing corrected
=============================================

Run B2 is run B1 with the leaf balancing that returns an upsized early
leaf to BUFx12 instead of putting a delay buffer in front of it (flow of
commit 0e66528). Synthesis, floorplan and placement are B1's.
It was built from an empty build folder, with the base beside it, and
signed off in full with ``signoff run signoff/lltx_b.toml`` (no
``--record``), while the base's final database, which ``[frozen]`` reads,
was still being rebuilt, so ``frozen`` could not run.

Flow
====

Leaf balancing printed, before the base's repair at the clock tree stage:

.. code-block:: text

   Leaf balancing round 1: core mean 385.9 ps, leaves within 65.8 ps, 41 late, 27 early
   Leaf balancing round 2: core mean 376.1 ps, leaves within 40.2 ps, 16 late, 26 early
   Leaf balancing round 3: core mean 371.6 ps, leaves within 35.6 ps, 5 late, 11 early
   Leaf balancing round 4: core mean 371.5 ps, leaves within 36.4 ps, 1 late, 3 early
   Leaf balancing: 45 delay buffers added

Synthesis to global routing took 14 min with the base's stages beside it:
synthesis 76 s, floorplan 46 s, placement 132 s, legalization 53 s, clock
tree 188 s, global routing 363 s. Detailed routing: 1,196 s on 14 threads,
beside the base's global routing, no router violation, 849,250 um of wire.
The final stage: 159 s.

Sign-off
========

26 checks passed. Four failed: ``frozen`` (the base's final database was
not yet built), ``record`` (no row of stepping B in runs/signoff.csv, as
expected before the first recorded run), and:

* clocks: 77 of 4,540 register clock pins see more than 60 ps of
  transition at TT, up to 102.8 ps at
  ``u_slot_input.queue_entry[3].low_word[57]``. The port registers are
  within 41.9 ps of the mean at SS (limit 47 ps).
* goals: workload power is 40.77 mW, over the goal of 40.0 mW. Latency
  (8 cycles), flit rate (4 cycles) and die area (44,510 um2) pass.

The leaves over the limit are register group leaves of 32 flops whose
flops spread widely. The leaves' clock pins were timed at TT on the
sign-off wires (``read_spef`` of the run's TT extraction):

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 20

   * - leaf half-perimeter (um)
     - leaves
     - mean worst transition (ps)
     - worst (ps)
   * - under 20
     - 24
     - 23.8
     - 30.2
   * - 20 to 40
     - 48
     - 31.1
     - 44.9
   * - 40 to 60
     - 48
     - 39.6
     - 54.5
   * - 60 and over
     - 22
     - 58.4
     - 102.8

Pins over 60 ps by net: ``clknet_group_94`` 25 (half-perimeter 60.9 um),
``clknet_group_28`` 22 (98.7 um), ``clknet_group_26`` 11 (82.6 um),
``clknet_group_16`` 7 (87.9 um), ``clknet_group_114`` 6,
``clknet_group_79`` 5 (70.0 um), and one pin of the tree builder's
``clknet_leaf_44_clk_regs``. In B1 the same leaf, ``clknet_group_94``,
was the worst; the delay buffer that the record of B1 named as the cause
was not: with the delay buffer gone, the leaf's far pins still see
102.8 ps, while its buffer's output sees 33.0 ps, so the transition is
made in the leaf's wires (23.6 fF of wire against 12.1 to 15.7 fF of
pins).

Figures of B2 (sign-off, mode func; shift in brackets):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +47.6 (+4,624)
     - +247.1 (+4,710)
     - +315.8 (+4,759)
   * - hold slack (ps)
     - +12.8
     - +8.8
     - +0.24
   * - setup TNS (ps)
     - 0
     - 0
     - 0

Power by group at TT (mW), the ECO revision's sign-off against B2's
estimate at global routing (``flow/power_estimate.tcl`` with B2's own
sign-off activity) and B2's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - ECO revision
     - B2, global route
     - B2, sign-off
   * - clock network
     - 6.6
     - 3.68
     - 4.04
   * - registers
     - 7.9
     - 7.98
     - 8.05
   * - combinational
     - 21.1
     - 20.25
     - 20.97
   * - macros
     - 7.7
     - 7.01
     - 7.71
   * - total
     - 43.37
     - 38.92
     - 40.77

The estimate's groups are its own (clock tree and gates; registers; logic,
repair and hold buffers; macros), summed to the sign-off groups. Sign-off
read 1.85 mW over the estimate at global routing, as for B1.

Other figures: clock insertion 346.7 ps at SS, skew 89.1 ps; static drop
0.89% (6.24 mV); 159.6 pF of wire capacitance; 30,912 synthesized cells,
35,857 placed, 48.75% utilization; DRC, LVS, equivalence, gate simulation,
bench, coverage (100% of lines and branches) and mutants (100%) pass.

Hold buffers in the final database (``scripts/hold_kinds.py``): 1,695 in
1,665 chains: 539 end on buffers' inputs, 424 on scan flops' D inputs,
306 on scan inputs alone, 303 on inverters, 36 on scan and functional
inputs together, and 57 on other cells.

Worst setup paths at SS on B2's sign-off wires (``make b-worst-paths``):

.. code-block:: text

   slack ps  startpoint                                endpoint
       47.6  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_packer.beat_group[1].word[57]$_DFF_P_/D
       51.7  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_slot_input.queue_select[1][2]$_SDFF_PN0_/D
       51.9  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_slot_input.queue_select[1][9]$_SDFF_PN0_/D
       52.1  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_slot_input.queue_select[1][4]$_SDFF_PN0_/D
       52.4  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_slot_input.queue_select[1][8]$_SDFF_PN0_/D
       53.1  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_slot_input.queue_select[1][7]$_SDFF_PN0_/D
       53.5  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_packer.beat_group[1].word[53]$_DFF_P_/D
       53.6  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_slot_input.queue_select[1][5]$_SDFF_PN0_/D
       53.6  u_slot_input.input_valid[1]$_SDFF_PN0_/QN u_packer.beat_group[1].word[52]$_DFF_P_/D
       56.2  u_slot_input.input_valid[2]$_SDFF_PN0_/QN u_slot_input.queue_entry[8].low_gate.gate/ENA

What B2 decided
===============

* The leaves get a bound on their spread as well as on their flop count
  (``flow/b_cts_pre.tcl``): at most 50 um of half-perimeter, under the
  spread at which the first leaf went over the limit.
* The balancing times the leaves at their legal places and on the tree
  with the macro clock branches (``flow/b_cts_post.tcl``,
  ``flow/b_clock_balance.tcl``). Measured on B2's clock tree database after
  the repair and legalization, the leaves lay from -48 ps to +50 ps of the
  core mean, against the 36.4 ps that the balancing printed before them.
* With 47.6 ps of setup slack at SS on the worst path, and most cells far
  from it, and the power goal missed by 0.77 mW, the power recovery by
  threshold voltage of the plan's section "Stepping B" was started
  (runs B3 and B4).
