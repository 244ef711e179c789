==========================================
ECO layouts by the netlists' difference
==========================================

This record follows the ECO steps' first sign-off (run record "ECO 1 and
ECO 2 on run 14's database"), which left ECO 1 at SIGNOFF FAIL with 19
registers of the final netlist different from the step's netlist and the
cause not found.

Cause of the logic difference
=============================

``flow/eco_prove.py`` writes each netlist as its combinational next-state
logic (every register, latch, clock gate and macro output an input named
by its cell, every register's next state an output, clock gates folded in
as enables, scan_en at 0, cell functions from the kit's Liberty), and Yosys
and ABC prove the miter of two such netlists.

On the 19 registers that sign-off listed, ECO 1's step netlist
(``files.synth``) proves equal to the resynthesis of the patched RTL, and
sign-off's exported final netlist does not: the final logic of the
``u_packer.carry`` bits reads 4 of the 72 ``input_group`` bits that the
step's netlist reads.
The netlist written from the patched database before routing differs the
same way, so the layout patch made the difference, not routing or fill.
That patch matched the routed database to the step's netlist by random
signatures, as the netlist step does, and rewired 356 gates in place; the
comparison on 2,048 random patterns did not catch the rare inputs on
which the result differs.

The layout patch is now the difference of two named netlists
============================================================

The step's netlist differs from its start netlist only by new cells,
removed cells and input pins that read another net; every other cell keeps
its name in the routed database, which holds the start netlist after the
flow's buffering, sizing and pin swaps (3,704 synthesis buffers removed,
5,136 cells resized, no cell cloned, in run 14).
``flow/eco_apply.py`` applies that difference by name:

- a start net all of whose loads move to one new net keeps its buffer tree,
  which the new logic then drives (a driver swap);
- another moved pin is found on its database cell by the logic that drives
  it through the flow's buffers, since the flow may have swapped equal pins;
- a new register takes a spare flop of the MODE group, renamed, which keeps
  its clock leaf and scan chain;
- removed cells, and the gates and buffers left driving nothing, go;
- new cells are legalized with every other cell locked, and sized by
  ``repair_design`` and ``repair_timing`` with every other cell and net
  held (the flow's margins: slew 32%, load 20%, setup 60 ps).

The patch stage then writes the database's netlist, and
``flow/eco_prove.py`` proves it equal to the step's netlist before
routing; the stage fails otherwise.
``make eco1-prove-bad`` shows the proof failing on the start netlist
against the step's netlist.
On the first database of this record the proof also fails against
sign-off's final netlist of the earlier ECO 1 (the one with 19 registers
wrong), and against run 14's.

.. list-table:: ECO 1's layout patch
   :header-rows: 1

   * - Item
     - With the repair buffer (ECO 1b)
     - Committed flow, no new buffer (ECO 1c)
   * - Difference of the netlists
     - 2 cells added, 3 input pins moved, all from ``_07776_`` to the new
       NAND2's net
     - the same
   * - Driver swap
     - ``_07776_``'s buffer tree stays; its old driver (AOI21) is removed
     - the same
   * - Timing repair
     - NAND2 to SLVT, one BUFx3 (``rebuffer15784``) on the late pointer
       net ``_14761_`` ahead of the NAND2
     - NAND2 to SLVT
   * - Cells added or moved
     - 3 (AND2x2, NAND2x1 SLVT, BUFx3), 1 removed
     - 2 (AND2x2, NAND2x1 SLVT), 1 removed
   * - Proof against the step's netlist
     - PASS, 7,717 points (4,519 registers)
     - PASS, 7,717 points (4,519 registers)
   * - Nets routed
     - 7
     - 6

Routing and its rule check
==========================

``flow/eco_route.tcl`` still routes the changed nets in a scratch session
where every other net is special wiring.
After splicing, the router's own checker (``drt::check_drc``) runs in a
window around each routed net in the whole block, where every wire is an
ordinary net.
The same checker also marks some spots in run 14's database (a corner
spacing between ``_02236_`` and ``_02342_`` at 83.79, 71.75 um, for one)
that sign-off's routing check passes, so only markers that touch a routed
net are judged.

On ECO 1's first database with the new patch, the check listed two corner
spacings on M3 between the buffer's net ``net15781`` and held nets
(``net9764`` at 82.72, 68.11 um; a clock net of the encoder at 118.36,
68.28 um), and sign-off's routing check and deck then found exactly those
two.
Releasing the two held nets and routing them with the changed nets, and a
small obstruction at each marker in the scratch session, both gave the
same route and the same markers: the scratch router did not see them.
Two further tries on the same patch did not remove them: another seed of
the router's net order gave the same route, and moving the NAND2 by two
sites kept both corner spacings and added three M1 minimum-area markers at
its pins.
Without the repair buffer the route had no marker touching the rerouted
nets, but sign-off then missed setup by 11.3 ps at SS on four base paths
through ``_40257_``, the late pointer gate that the NAND2 loads directly
(TNS -19.1 ps; worst ``u_slot_input.input_valid[0]`` to
``u_packer.beat_group[2].word[6]``, through ``_40257_``, ``place8702``,
``_44550_``, ``place8563``, ``_44939_`` and ``_44940_``).
At the placement estimate those paths did not show (its worst was
+27.4 ps, on the patch's own path to ``u_slot_input.queue_select[0][9]``).

Flavor swap on the routed database
==================================

The committed flow keeps the patch without buffers, and adds a stage after
routing (``flow/eco_vt.tcl``, ``make eco1-vt``) that extracts the routed
wires with the flow's rules, as the base's ECO stage does, and swaps the
LVT cells of every path under the margin (0 ps) to their SLVT twins, which
keep size and pins, so that no wire changes.
On ECO 1's routed database that extraction read setup at SS as sign-off
had: -11.3 ps, TNS -19.1 ps.
``repair_timing -sequence vt_swap`` stopped on signal 11 in this OpenROAD,
so the stage swaps the cells of the failing paths itself with
``replace_cell`` and fails if any cell changes other than by flavor, or if
setup at SS is below 0 or hold at FF below its value before the swap, on
its own extraction.

On ECO 1 (trial on the routed database of commit 98224e6's patch, the
same as the committed flow's), four paths and 16 cells swap in one round;
setup at SS becomes +38.9 ps on the flow's extraction, and hold is
unchanged (+8.2 ps at SS; -6.1 ps at FF on this extraction, the same
``slot_data`` input paths that the base's own worst-path list shows and
that sign-off passes at +2.8 ps).

ECO 2
=====

ECO 2's patch on ECO 1's database (commit 98224e6: ECO 1 without the
buffer) applies 77 added cells (73 gates and the four N registers on
spare flops ``spare_mode_flop_7``, ``0``, ``1`` and ``2``), removes 25 and
9 more left driving nothing, with six driver swaps; sizing adds 4 buffers
for slew (81 cells added or moved, against the bound of 300), and its
proof against the step's netlist passes (7,721 points, 4,523 registers).
Its pointer loop misses 941 ps.
At the placement estimate (SS, setup margin 60 ps in the repair):

.. list-table::
   :header-rows: 1

   * - Patch
     - Worst setup slack
   * - New gates at the middle of all cells on their nets, sized with the
       buffers of ``repair_design``
     - -371.5 ps (a chain of four wire buffers on one new net)
   * - Gathered between their inputs' drivers and outputs' loads
       (``flow/eco_timing.py``), sized and swapped to SLVT (43 cells)
     - -105.0 ps in a trial of the script before the flop rule below;
       -138.3 ps in the flow of commit 98224e6, whose flop rule moved
       nothing (the difference between the two is not explained)
   * - The trial's script with a Shannon expansion of ``slot_ready``'s
       and the substitution's logic on their late nets
       (``flow/eco_shannon.py``, proved equal to the step's netlist; not
       in the flow)
     - -96.3 ps

The worst paths start at the N flops, which the patch took from the MODE
group at x = 211 um, 175 um east of the pointer logic and ``slot_ready``
(x = 37 um), and end at ``slot_ready`` after eight new gates behind the
late pointer net ``_14798_``.
A rule that moved each N register to the spare flop nearest the logic
that it reaches first kept them in place (the register's own hold loop
counted among its readers) and, once corrected, took the READY group
flops but left the estimate at -638.7 ps before sizing, and the sizing
then stopped on RSZ-3006; it is not kept.
On ECO 1's signed-off database (commit 2325c23's flow, without the flop
rule) the same patch proves equal to the step's netlist again, and the
estimate is -281.7 ps before sizing and -116.2 ps after.
Its routing was started once on that database, to see the router on a
patch of its size: the scratch session's first round ended with 10
violations after 1,069 s on 12 threads (516 after the first pass), and
named 6 held nets; the second round, with them released, was stopped
unfinished when this record was written.
ECO 2 was not signed off in this record.

Sign-off runs of this record
============================

.. list-table::
   :header-rows: 1

   * - Flow
     - Sign-off
     - What failed
   * - ECO 1, patch with the repair buffer (commit bb2215c)
     - SIGNOFF FAIL, 27 checks passed
     - routing and drc: the two corner spacings above; setup +24.3 ps at
       SS, equivalence, RTL match, gate simulation, power and IR pass;
       frozen: 3 cells added, 1 removed, none resized or moved, 7 nets
       rerouted
   * - ECO 1, patch without the buffer (commit 98224e6)
     - stopped after slack failed (-11.3 ps at SS on 4 endpoints);
       equivalence, frozen and LVS had passed before the stop
     - not recorded
   * - ECO 1, the same with the flavor swap after routing (commit 6ac7685)
     - SIGNOFF PASS, 29 checks passed, recorded in runs/signoff.csv
     - nothing

ECO 1 signed off
================

``signoff run signoff/lltx_eco1.toml --record`` on the GDS of commit
6ac7685's flow ends with SIGNOFF PASS: 29 checks pass, none fails;
antenna, rebuilt, levels and faults do not apply.
The release run (``--release``, its own output folder) on the same GDS
also ends with SIGNOFF PASS, 30 checks passed.
The step has no views of its own: the ECO revision's views are ECO 2's.

.. list-table:: ECO 1 at sign-off (commit 6ac7685)
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
   * - func
     - SS
     - +38.9 ps (``u_packer.beat_group[3].word[39]`` to
       ``u_encoder.stage1_crc[44]``, a path of the base)
     - +20.7 ps
   * - func
     - TT
     - +258.8 ps
     - +11.8 ps
   * - func
     - FF
     - +314.4 ps
     - +2.8 ps
   * - shift
     - SS / TT / FF
     - +4.62 / +4.71 / +4.76 ns
     - +20.7 / +11.8 / +2.8 ps

The pointer loop meets 941 ps at SS: its worst path in sign-off's report
is +48.7 ps, from ``u_slot_input.input_valid[0]`` through ``_31265_``,
``_31266_``, ``place9442``, ``_31269_``, ``_31271_``, ``place9056``,
``_31275_`` (the gate that reads the patch's net), ``place8540``,
``_33012_``, ``_33104_`` and ``_33105_`` to ``u_packer.carry[3]``
(arrival 1,157.2 ps against a clock at the register of 1,260.2 ps).
The slack before the patch (run 14) on this path was +24.7 ps; the swap of
16 cells to SLVT raised it.

- Frozen (sign-off): ports, pins, pin order, outline and clock tree
  unchanged; 2 cells added, 1 removed, 16 resized (the flavor swaps),
  none moved, 6 nets rerouted. The own check of macros and supply shapes
  (``make eco1-frozen``): 10 macros and 89,751 supply shapes equal to run
  14; it fails on a damaged copy (``make eco1-frozen-bad``).
- Equivalence with the step's netlist and RTL match with the patched RTL
  pass; gate simulation passes its 24 runs.
- Slew: 0 pins over 320 ps, worst 302.5 ps (a base pin); capacitance 0
  over.
- Routing and deck: 0 markers; LVS (traced) passes.
- IR drop: VDD 0.76%, VSS 0.75%; power 43.36 mW at TT on the workload.
- Bench: 4 cycles a flit, latency 8 cycles; die 44,510 um2.
