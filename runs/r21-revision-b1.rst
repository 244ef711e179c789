=====================================================
Revision B1: the headroom flag on stepping B's spares
=====================================================

Revision B1 adds STATUS[7], headroom_seen, to stepping B in metal alone.
The change is `make b1`: the start is checked against run B7, the step
netlist is built and proved, the patch connects spare cells on the routed
database, the changed nets are routed with every other wire held, and
stepping B's last flow stage writes the final database and GDS. The figures
below are from run B1, the sign-off run recorded in runs/signoff.csv
(``signoff run signoff/lltx_b1.toml --record``), against run B7.

Start
=====

The clock tree and routing scripts of stepping B changed in their header
comments, and the final stage stopped running the flow's own drop
analysis, so ``make b-final`` ran stepping B's global routing, detailed
routing, routed swap and final stage again on this machine. The swap took
the same 2,822 cells, and the databases came out equal to run B7's and to
those of the clean-clone check of release 1.1:

.. code-block:: text

   52c2196a135c6cc951c1b5d6cba01f2c85e8f96bc22ce21bbb8efca388353eff  5_route.odb
   f7054e699e0245207a52f646281b9ce9bf11336c40434613ed70c80d8e2bfa2b  6_final.odb
   b1: the start build/b/flow/results/asap7/lltx/base/6_final.odb equals run B7's final database

The GDS differs from run B7's in 1,480 bytes, all in the date fields of its
library and structure records. The base's and both ECO steps' final
databases, built again by the same change to the final stage, are equal by
checksum to those built before it.

Design-in facts
===============

Every net below was found by random simulation of stepping B's netlist
against the function it must carry, and then held to that function by the
proofs of the step netlist (see Proofs).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Function
     - Net
     - Where
   * - At least R entries free, the inverse of the flag's condition
     - ``_20418_``
     - One net, the numbering rule's, driven at (204.9, 56.7) um, 5 um
       from the mode spare group
   * - Clear by an EVENTS write
     - ``_20400_``
     - Driven at (225.7, 52.7) um
   * - STATUS read select
     - ``_20224_`` (address is not 3), ``_20226_`` (not a STATUS read
       that returns data)
     - At (226.5, 51.6) and (226.8, 52.4) um
   * - Core reset
     - ``core_rst`` and ten repair-buffer copies. The patch taps
       ``net12117``, driven at (193.2, 60.8) um
     - The synchronizer sits at (134.2, 60.5) um
   * - D of bit 7's core capture register
     - ``_05169_``, a NOR2 of ``_20222_`` (kill term) and ``_20245_``
       (inverted read mux)
     - ``u_cfg_regs.ack_rdata[7]`` at about (227.5, 51.3) um

Each spare group has eight SDFHx1 flops, RVT since the routed swap of
stepping B, on existing ``clk`` leaves and scan chains with D on a TIELOx1
cell, and four each of NAND2x1, NOR2x1, INVx1, AOI22x1, OAI22x1, XOR2x1,
XNOR2x1 and BUFx2, LVT, dont_touch, every input on a TIELOx1 cell of its
type. The mode group lies between x = 202.3 and 209.9 um and y = 51.0 and
53.5 um, and the ready group between x = 33.7 and 41.6 um and y = 58.9 and
60.8 um.

A net that matched the inverted core reset on 1,024 random patterns,
``_14532_``, carries a second term, (``_14525_`` and ``_14527_``) or
``core_rst``, which random patterns never set. The first step netlist
tapped it, and the proof of the step netlist against the resynthesis found
a case where they differ. The reset is now taken from ``net12117``, a
buffered copy of ``core_rst``, through a NOR2.

At SS, 106 setup endpoints of run B7 lie within 20 ps of failing (242
within 30 ps). Run B1 has the same counts.

The change
==========

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 28

   * - Cell of the change
     - Spare
     - Site (um)
     - Connections
   * - Flag register
     - ``spare_mode_flop_6`` (SDFHx1, RVT), renamed
       ``u_cfg_regs.headroom_seen$_SDFFE_PN0P_``
     - (209.898, 51.840)
     - D from the NOR2; QN keeps its scan net and feeds both OAI22s
   * - Set or keep
     - ``spare_mode_oai22x1_2``
     - (206.280, 52.650)
     - A1 ``_20418_``, A2 its tie cell, B1 the flag's QN, B2 ``_20400_``
   * - Inverter
     - ``spare_mode_invx1_3``
     - (206.172, 51.570)
     - A from the OAI22
   * - Reset
     - ``spare_mode_nor2x1_3``
     - (204.174, 52.110)
     - A from the inverter, B ``net12117``
   * - Read
     - ``spare_mode_oai22x1_3``
     - (206.118, 52.110)
     - A1 ``_20222_``, A2 ``_20245_``, B1 ``_20226_``, B2 the flag's QN;
       drives D of ``u_cfg_regs.ack_rdata[7]``

``_05169_`` keeps its NOR2 driver and loses its only load, so its wire is
removed. No cell was added, removed, moved, resized or swapped, and fill
and filler are unchanged.

Sixteen nets changed their wiring: the fifteen routed nets (``_20222_``,
``_20226_``, ``_20245_``, ``_20400_``, ``_20418_``, ``b1_next``,
``b1_read_data``, ``b1_set_or_keep``, ``b1_set_or_keep_n``, ``net12117``,
``scan_net_spare_mode_flop_6`` and the tie nets of the flops, the INVs, the
NOR2s and the OAI22s in the mode group) and ``_05169_``. Each touched net
is routed again whole, so ``net12117`` (twelve loads) runs on new wires
along its whole length, not only on a new branch. The new wires use M2 to
M6 and the cuts VIA12 to VIA56. No wire on M1, M7, M8 or M9 changed, and
the route stage compared the wires of the 39,394 other signal nets with the
start and found none changed:

.. code-block:: text

   ECO route: detailed route took 140 s, 0 violations
   ECO route: rule check of the routed nets' windows: 41 markers, 0 distinct ones between a routed net and another, 0 on one routed net alone
   ECO route: wires of 39394 held nets compared, none changed

The 41 markers are the start's own, which the route stage leaves unjudged
as for the ECO steps.

.. image:: b1-change.png

Cells around the mode spare group in B1's final database, with the wires
of the changed nets by layer (M2 blue, M3 green, M4 orange, M5 red, M6
purple). The spares used are black, the other spares dark gray, and bit
7's capture register is red.

Proofs
======

.. code-block:: text

   eco_patch: build/b1/synth/resynth.v against build/b1/synth/1_2_yosys.v: 0 register inputs and outputs differ, 0 registers missing, on 2048 random patterns
   eco_prove: 3 points (3 registers), 7630 inputs
   eco_prove: PASS: no input makes the netlists differ
   eco_prove: 7722 points (4524 registers), 7646 inputs
   eco_prove: PASS: no input makes the netlists differ

The first three lines compare the step netlist with the resynthesis of B1's
RTL, on random patterns over every register and by proof on the three
registers whose logic reads a changed cell (the flag, bit 7's capture
register and ``cfg_rdata[7]``). The other points keep stepping B's logic.
The last two prove the patched database's netlist equal to the step netlist
on every point. ``make b1-netlist-prove-bad`` and ``make b1-prove-bad``
give each proof a copy with the flag's data pin on the inverted next
state, and both fail as they must.

Tapped nets
===========

Slack at the driver pin, in ps, on run B7's and run B1's sign-off wires.
Setup is at SS in the functional mode and hold at FF in both modes. The
new paths through the flag count in B1's figures.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Net
     - Setup B7
     - Setup B1
     - Hold B7
     - Hold B1
   * - ``_20418_`` (R entries free)
     - 259.4
     - 246.8
     - 168.7
     - 105.0
   * - ``_20400_`` (EVENTS clear)
     - 175.7
     - 145.6
     - 113.8
     - 125.6
   * - ``net12117`` (core reset)
     - 120.0
     - 113.7
     - 137.8
     - 138.0
   * - ``_20222_`` (read kill term)
     - 411.4
     - 346.3
     - 83.2
     - 96.4
   * - ``_20245_`` (read mux)
     - 364.9
     - 318.7
     - 61.2
     - 71.1
   * - ``_20226_`` (STATUS read)
     - 411.7
     - 367.8
     - 83.2
     - 112.2
   * - ``scan_net_spare_mode_flop_6`` (flag QN)
     - 686.6
     - 636.3
     - 64.8
     - 43.2
   * - ``b1_next`` (flag D)
     -
     - 179.4
     -
     - 59.4
   * - ``b1_read_data`` (bit 7 capture D)
     -
     - 318.7
     -
     - 43.2

Every tapped net kept more than 100 ps of setup slack, far above the 20 ps
that the plan requires of a tap.

Sign-off
========

``signoff run signoff/lltx_b1.toml --record`` (run B1) ended with SIGNOFF
PASS, 30 checks passed, the goals among them, and wrote B1's rows of
runs/signoff.csv. The frozen check compared the final database with the
start:

.. code-block:: text

   cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=16

The one cell added and the one removed are the two names of the renamed
spare flop, which ``except`` lists. ``make b1-frozen`` found the 10 macros
and 89,751 supply shapes equal to the start's, and ``make b1-frozen-bad``
failed on a copy with one macro moved and one VDD shape removed, as it
must. ``make b1-checks`` passed: the scan shift ran 728 cycles through the
8 chains of 4,539 scan flops, the flag register in its spare's place, and
the four-state reset, an SLVT share of 0.37% and the targets passed.

Slack in ps, functional mode, with the shift mode's figures where they
differ. TNS was 0 at every corner in both runs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Setup B7
     - Setup B1
     - Hold B7
     - Hold B1
   * - SS
     - +10.0 (shift +4,621)
     - +10.0 (shift +4,621)
     - +35.8
     - +35.5
   * - TT
     - +218.8 (shift +4,713)
     - +218.8 (shift +4,713)
     - +23.3
     - +23.3
   * - FF
     - +286.6 (shift +4,765)
     - +287.3 (shift +4,765)
     - +13.4
     - +13.4

Workload power at TT in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - B7
     - B1
   * - Clock network
     - 4.527
     - 4.527
   * - Registers
     - 7.690
     - 7.690
   * - Combinational
     - 20.033
     - 20.033
   * - Macros
     - 7.708
     - 7.708
   * - Total
     - 39.958
     - 39.958

The flag and its gates switch only when the free count crosses R or a
register is read, which the workload does rarely, so the total is within
0.001 mW of run B7's and meets the 40.0 mW goal by the same margin. Static
IR drop is 0.89% (6.21 mV), as in run B7. Signal wire grew from 851,787 to
851,897 um and the vias from 515,960 to 516,120.

The three worst setup paths at SS (``make b1-worst-paths``) are run B7's:

.. code-block:: text

   10.0  u_slot_input.tail[8]$_SDFF_PN0_/QN              u_slot_input.queue_entry[9].low_gate.gate/ENA
   10.3  u_packer.beat_group[0].word[57]$_DFF_P_/QN      u_encoder.stage1_crc[33]$_DFF_P_/D
   10.4  u_packer.beat_group[2].word[39]$_DFF_P_/QN      u_encoder.stage1_crc[38]$_DFF_P_/D

Coverage was 100% of lines and branches, and the mutants were 30 of 30
and 20 of 20. The bench checks STATUS[7] exactly in every STATUS read of
its runs, with the flag's cases added to existing runs (``seen_reset``,
``seen_threshold``, ``seen_clear`` and ``seen_mode``).

``make b1-bench-bad`` runs B1's bench on the RTL before the change, whose
STATUS[7] reads 0 (the ECO revision's RTL, which stepping B implements).
Eight of the twelve bench runs fail there, each at its first STATUS read
that expects the flag set; the workload, PHY-drop, SKP and acknowledgment
runs pass, as none of their STATUS reads expects the flag set. The check
is in CI.

Not done
========

- The spare flops were swapped to RVT by stepping B's routed swap, so the
  flag register is an RVT SDFHx1. That is stepping B's base layer and
  stays.
- Each touched net is routed again whole, which moved the wires of
  ``net12117``'s twelve loads. A patch that kept the old wire and added a
  branch would change less metal.
- The nets of the change were found by random simulation, which accepted
  one wrong net. The proofs caught it. Nothing else checks a tap before the
  step netlist's proof.
