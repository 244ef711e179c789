=====================================
ECO 1 and ECO 2 on run 14's database
=====================================

The ECO revision is built in two scripted steps on the base's signed-off
database (run 14): ECO 1, the split-slot rule, then ECO 2, the replay
headroom field N, on ECO 1's database.
``make eco1`` and ``make eco2`` run each step's stages: resynthesis of the
patched RTL, the step's netlist, the layout patch, routing with every
other wire held, and the flow's last stage.

Netlists from the resynthesized RTL
===================================

The resynthesis maps unchanged logic afresh: the CRC-48 and FEC XOR trees
came out in another association.
On a first probe on run 13's database, sign-off's equivalence left 115
encoder registers undecided against the routed logic, although they
compute the same function, and a copy of each changed register's whole
cone would have been far over the 300-cell bound (168 cells for ECO 1,
1,929 for ECO 2).

``flow/eco_patch.py`` therefore matches logic by signature: every net of
both netlists is simulated on the same 2,048 random register and input
values, so that equal logic is found however it is structured.
It first looks for a base net with many loads whose value, as the changed
registers need it, equals one net of the resynthesis (a substitution).
It then walks down from every register input whose signature changed,
keeps gates whose role is unchanged, reconnects their inputs, and builds
what is missing from the resynthesis, on spare gates where one is within
40 um.
The step's netlist, its ``files.synth``, is the start netlist so patched.
An own check compares it with the resynthesis at every register input
and output on the random patterns, and ``make eco-netlist-check-bad``
shows it failing on ECO 1's netlist against ECO 2's resynthesis (355
register inputs differ).

.. list-table::
   :header-rows: 1

   * - Netlist step
     - ECO 1
     - ECO 2
   * - Register inputs whose function changed
     - 207
     - 355
   * - Substitution
     - ``_07776_`` takes the resynthesis's ``_07801_``, for all 207
     - ``_07771_`` takes ``_07818_``, for 342; 9 left to the walk
   * - Cells added
     - 2
     - 24 for the substitution (4 of them the N flops) and 53 by the walk
   * - Cells removed
     - 0
     - 25
   * - Check against the resynthesis
     - 0 of all register inputs differ
     - 0 differ

Layout patches
==============

The same script patches the routed database to the step's netlist.
New flops take spare flops of the MODE group, which keep their place,
clock leaf and chain position and take the register's name.
New cells are placed at the middle of the pins they connect and legalized
with every other cell locked.
Where every load of a repair buffer takes the same new net, the buffer's
input moves instead of its loads, so that the repair's buffer trees stay.

.. list-table::
   :header-rows: 1

   * - Layout step
     - ECO 1
     - ECO 2
   * - Spare gates used
     - 3 (INV, NAND2, NOR2)
     - 11 (3 INV, 5 NAND2, 3 NOR2)
   * - Spare flops used
     - 0
     - 4 (``u_cfg_regs.headroom[3:0]``)
   * - New cells
     - 5
     - 66
   * - Cells added or moved, against the bound of 300
     - 8
     - 81
   * - Cells removed
     - 6
     - 31
   * - Load pins reconnected
     - 91
     - 70
   * - Nets routed
     - 61, and 1 held net released
     - 179

Routing with held wires
=======================

A plain incremental ``detailed_route`` on the whole block took 28 minutes
and 26 GB for its first pass on 79 changed nets in run 13, and still had
487 violations after its second.
``flow/eco_route.tcl`` routes the changed nets in a scratch session read
from DEF, in which every other signal net is special wiring and the block
is cut to the changed nets' guides with a 5 um margin, then splices the
wires into the database and fails if any other net's wires changed.
Where the router is left with a violation against a held wire, that net
is released and routed too, at most three attempts.

For ECO 1 the first attempt ended with one M2 short between the new net
``_14931_`` and held net ``net11009``; the second routed 62 nets to 0
violations in 365 s of detailed routing on 12 threads (924 s for both
attempts), and the script's comparison of every other net's wires passed.
The stage was then started again by mistake with another thread count and
stopped; that overwrote its log, whose figures above were read before,
and left the routed database of the first run in place.

ECO 1 at sign-off
=================

``signoff run signoff/lltx_eco1.toml --record`` on ECO 1's final database
ends with SIGNOFF FAIL: 20 checks pass, and slack, electrical, equiv,
rtl, gatesim, power, ir, routing and drc fail, from the three causes
below.
Frozen ports, pins, pin order, outline and clock tree pass, and so do the
own check of the macros and power grid against run 14 (``make
eco1-frozen``, which fails on a damaged copy with ``eco1-frozen-bad``),
placement, structure, crossings, clocks, the constraints, LVS and the
bench.

Setup at SS misses by 319 ps on 321 endpoints, and the patch's nets break
the slew and load limits (7 pins over 320 ps, worst 357 ps at
``eco1_40294/A``; ``_40257_/Y`` at 25.0 fF against 23.0).
The worst path runs from ``u_slot_input.input_valid[0]`` into the queue
selects, through the gates that the substitution builds on top of the
base's pointer logic::

   1.0326 ^ _40260_/Y (NAND2x1)          slew 347 ps, 24.6 fF
   1.2252 ^ eco1_40289/Y (OR2x2)         fanout 19
   1.3603 v eco1_40294/Y (OR3x1)         fanout 19
   1.5279 ^ u_slot_input.queue_select[0][9]$_SDFF_PN0_/D   slack -0.319

The substitution takes its replacement net from the resynthesis without
regard to arrival times, and reads late base nets; the new cells keep the
resynthesis's sizes, and the patch is neither sized nor buffered.
The pointer loop therefore does not meet 941 ps after ECO 1.

Equivalence and RTL match fail on 19 and 18 registers (``u_packer.carry``
bits, ``u_slot_input.queue_select[3]``, ``filled[3]``,
``filled_exactly[3]`` and ``slot_ready``).
The patch script's comparison of the database with the step's netlist,
and the netlist check against the resynthesis, find no difference on their
2,048 random patterns, nor on a trial with biased patterns (each register
and input at 1 with a probability of 1/4, 1/8, 3/4 or 7/8, by a copy of the
script that was not kept).
The cause was not found in this record; the run record "ECO layouts by
the netlists' difference" (section Cause of the logic difference) finds it
in the layout patch by a proof.
The differing registers are those that the substitution's net feeds, and
both own checks are random-pattern comparisons, which are weaker than a
proof and do not show the netlist right.

Gate simulation fails 12 of its 24 runs on the final netlist, from the
same logic, and so the power and IR checks, which run the workload on the
final netlist, stop on a wrong flit (``live beat 3 of payload flit 7
differs``).

The routing check finds 29 corner-spacing markers on M2 and M3 between
rerouted nets and held wires (``_00266_`` and ``eco1_14793`` at 45.5,
52.2 um, for one), although the router of the scratch session ended at 0
violations.
In that session the held wires are special wiring, and the router's count
did not include corner spacing against them; the held-wire method needs
the sign-off routing check, or a check of its own, on its result.

The same corner spacing shows in the deck as 7 markers of M3.S.6.

Sign-off's frozen figures for ECO 1: 5 cells added, 6 removed, none
resized or moved, 68 nets rerouted (the three spare gates count as
neither).
Setup is +39.3 ps at TT and +242.0 ps at FF; hold is +20.7, +11.8 and
+2.8 ps at SS, TT and FF, as in the base.
runs/signoff.csv holds the figures of this failing run under
``lltx_eco1``.

ECO 2 was patched on ECO 1's database (81 cells added or moved, 179 nets to
route), and its routing was stopped after its first attempt, which ended
at 14 violations, since its start database fails equivalence and timing.

Next steps
==========

- Read sign-off's counterexample for one differing register (the
  equivalence folder's ``abc.cases``) and simulate it on both netlists.
- Prove each substitution and the step's netlist against the resynthesis
  (Yosys ``equiv_make`` and ``equiv_induct``, or ABC ``cec`` with the
  registers as cut points) in place of the random-pattern check, and take
  the first replacement that proves.
- Choose the replacement by arrival time, and size and buffer the patch's
  nets on the placed database before routing (``repair_design`` and
  ``repair_timing`` with every unchanged cell held).
- Then route, fill and sign off ECO 1 and ECO 2 again, and build the ECO
  revision's views.
