=================================================
ECO 2 at early points of the pointer loop
=================================================

This record follows "ECO layouts by the netlists' difference", which left
ECO 2's patch on ECO 1's signed-off database at -116.2 ps of setup slack at
SS on the placement estimate after sizing, and its routing unfinished.

Cause
=====

ECO 2 changes two thresholds of the pointer loop: ``slot_ready`` needs at
least R free entries, R the larger of N and 2, and beat 0 numbers an empty
flit while R entries are free or while ``slot_ready`` is high.
In ECO 1's netlist both thresholds read the free count through one net,
free entries below 2 (``_07770_``), at two early pins: the ready
condition's OR gate ``_46600_`` (pin D) and the numbering gate ``_31269_``
(pin B), whose pin A2 and output are late nets of the loop.

The netlist step took the changed registers' logic from the resynthesis of
the patched RTL.
Its first move substituted the numbering gate's output net ``_07771_`` with
a new cone of 24 cells computed from the resynthesis, so the late pointer
net passed through eight new gates before ``slot_ready`` and the queue
selects; sizing could not recover that depth.
The N flops, which had been blamed, sit on the MODE spare flops at
x = 210 to 213 um, 30 um from the numbering gate (x = 181.7 um) and beside
the ready condition's gate (x = 214.7 um); the ``slot_ready`` register
itself is at the input queue, x = 36.3 um.

Rectification at the early pins
===============================

``eco/eco2/rectify.sv`` states the change at those pins as a small module:
``below_r`` (free entries below R) replaces ``_07770_`` at ``_46600_``/D;
``free_zero`` (free entries equal to 0) replaces free_entries[0] inverted
at ``_31269_``/A1; and ``keep_b`` (free entries equal to 0, or
``slot_ready`` low and free entries below R) replaces ``_07770_`` at
``_31269_``/B.
The gate computes (A1 | A2) & B, which is free == 0 | (A2 & free == 1) in
ECO 1 and free == 0 | (A2 & ~slot_ready & free < R) with the new inputs,
the patched RTL's not-numbered condition.
``flow/eco_rectify.py`` maps the module with the kit's cells (Yosys and ABC,
the flow's dont-use list; the module names its last cell, an AO221, and a
repeater BUFx4f itself), adds the four N registers of the resynthesis, and
moves the three pins; 15 cells.
The netlist step (``flow/eco_patch.py``) then starts from that netlist and
finds only 8 register inputs changed (the four N registers and
``ack_rdata[7:4]``), which it builds with 24 cells, and no substitution.

Checks of the step's netlist:

- against the resynthesis on 2,048 random patterns: 0 register inputs or
  outputs differ;
- a proof (``flow/eco_prove.py`` with ``ECO_PROVE_START``) on every point
  whose logic reads a cell that ECO 1's netlist lacks or connects
  otherwise: 630 registers, no input makes them differ.
  The other 7,056 points keep ECO 1's logic, which the resynthesis maps in
  another structure; a proof of all points was not decided in 1,800 s, so
  they rest on the random patterns (and on sign-off's rtl and equiv
  checks of the final layout);
- ``make eco2-netlist-prove-bad``: the same proof fails on the rectified
  netlist before the netlist step, whose N registers and read data lack
  their logic. A first form of the proof, which chose the points by the
  new cells' names, passed that bad input, because the missing logic has
  no new cell; it was replaced.

Placement trials
================

Each trial ran ``flow/eco_apply.py`` (with ``ECO_REPAIR=0``) and
``flow/eco_timing.py`` on ECO 1's signed-off database, two threads;
worst setup slack at SS on the placement estimate (ps).

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Trial
     - before sizing
     - after sizing
     - worst path after sizing
   * - rectification, ABC's cells only
     - -43.2
     - (stopped)
     - ``repair_design`` stopped on RSZ-3006: it tried to buffer
       ``slot_ready``'s inverted output, a start net with held loads
   * - the same, start-driven nets held
     - -43.2
     - +11.7
     - ``slot_ready``/QN, 28.4 fF: the register drives 145 um to the
       numbering gate (205 ps)
   * - a repeater on ``slot_ready`` in the module
     - -42.2
     - +17.3
     - free_entries[2] through ``below_r`` (fanout 2, 12.6 fF) and
       ``keep_b`` into ``_31269_``
   * - ``keep_b`` in one AO221 after the comparison
     - -50.7
     - -28.8
     - the AO221 was drawn toward the repeater at the input queue: 14.3 fF
       on ``_31268_`` and 7.7 fF on its output
   * - a new buffer on a start cell's output stays at that cell, and its
       loads are not drawn toward it (``flow/eco_timing.py``)
     - -12.6
     - +53.7
     - ``u_encoder.stage1_crc[44]``, a path that the patch does not touch;
       the loop's worst, a queue select, +54.5

The last trial is the committed flow (commit 39a9434): 43 cells added or
moved (39 new gates, the four N registers on spare_mode_flop_7, 0, 1 and 2),
one more buffer from ``repair_design``'s slew repair, 10 netlist cells and
3 dead gates removed, 85 nets to route; the patch stage's proof holds the
database's netlist equal to the step's netlist (7,721 points).

Routing
=======

The route stage (``flow/eco_route.tcl``) routes the listed nets in a
scratch session with every other wire held, splices the wires into the
block, and then runs the router's checker around every listed net in the
whole block. From an empty build folder (commit
b3d9556's flow; base, ECO 1 and ECO 2 rebuilt, ECO 1's routed database
equal to the signed-off one by checksum), 12 threads. Times are those of
the first run; the second (below) routed the same rounds 1 and 2 in 992 s
and 470 s, and reported the same violations and released nets.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Round
     - nets
     - scratch session
     - result
   * - 1
     - 85
     - 1,154 s
     - 9 router violations; 5 held nets in them released (``_00009_``,
       ``_00223_``, ``_14507_``, ``_14690_`` and
       ``u_replay.u_sram_south[2].rdata[59]``)
   * - 2
     - 90
     - 479 s
     - 0 router violations, 90 nets spliced; the whole-block check finds
       834 markers in the listed nets' windows, 23 of them on a listed
       net: 20 corner spacings on M2 and M3 (17 at x = 203 to 226 um,
       y = 51 to 57 um, beside the MODE spare cells; ``_00089_`` at
       x = 33.7 um; ``_07773_`` at x = 122.3 um; ``keep_b`` against
       ``enc_data[497]`` at x = 190.0 um) and 3 end-of-line keep-outs
       on ``_14651_``
   * - 3
     - 40
     - 322 s
     - the 40 nets of those markers rerouted with every other wire held:
       0 router violations, and the same 23 markers at the same places.
       The run was stopped.

The same checker on ECO 1's signed-off database finds no marker on the
49 listed nets that exist there, so the 23 markers come with the patch.
In the area x = 200 to 230 um, y = 50 to 58 um it finds 6 markers on ECO
1's database, all on one net alone (``_14690_``), which
ECO 1's sign-off passed, and 20 on the finished ECO 2 block below (16
corner spacings), the same in the block as read from the database and as
read back from DEF, whose wire shapes in the area are equal.
A scratch session replayed outside the flow on round 3's input routed the 40 nets
with 0 router violations.
The logs of the second route run's two scratch sessions and of the replay
list no corner spacing among the router's violations in any iteration,
while the base's detailed routing listed one on M4 in its second
iteration.
The cause was found after this run: the scratch session holds the other
nets as special wiring, and the router's checker counts no corner spacing
against special wiring (record "ECO 2 routed against ordinary held
wiring"). Why round 3, which routed both nets of each marker, left the
same places was not found.
The route stage now stops when a round leaves the markers of the round
before.

To see how sign-off judges these markers, the layout was finished with
the check off (``ECO_ROUTE_NO_CHECK=1``, an override that the Makefile
does not set): round 2's wires, then the flavor-swap stage (on the
flow's extraction: setup +32.8 ps at SS and hold +8.1 ps, so no cell was
swapped), fill and GDS.

Sign-off
========

``signoff run signoff/lltx_eco2.toml --record`` on that GDS ends with
SIGNOFF FAIL: 28 checks pass, and routing and drc fail on the corner
spacings that the route stage's check had found.

- routing: 20 corner-spacing markers (4 on M2, 16 on M3), among them
  ``_00015_`` and ``_14536_`` at 209.766, 53.559 um and ``_00016_`` and
  ``eco2_eco2n_20408`` at 209.442, 53.091 um; no open, no short.
- drc: rules M2.S.6 (3 markers) and M3.S.6 (9), the minimum
  corner-to-corner spacing of 20 nm, at the same places; the deck ran on
  94 of the die's 468 windows.
- frozen: ports, pins, pin order, outline and clock tree unchanged,
  with the eight names of the four spare flops that became the N
  registers listed under ``except`` (same cells and places, renamed);
  44 cells added, 17 removed, none resized or moved, 99 nets rerouted.
- equiv (with the step's netlist), rtl (with the patched RTL), gatesim
  (24 runs), bench, coverage (100% lines and branches) and mutants pass;
  rebuilt passes with the views of ``make views-eco`` committed under
  ``views/eco``.

.. list-table:: Slack at sign-off, ECO 1 (start) and ECO 2 (this run)
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - Corner
     - Setup, ECO 1
     - Setup, ECO 2
     - Hold, ECO 2
   * - func
     - SS
     - +38.9 ps
     - +32.8 ps
     - +21.2 ps
   * - func
     - TT
     - +258.8 ps
     - +254.6 ps
     - +12.2 ps
   * - func
     - FF
     - +314.4 ps
     - +313.0 ps
     - +3.1 ps
   * - shift
     - SS / TT / FF
     - +4.62 / +4.71 / +4.76 ns
     - +4.62 / +4.71 / +4.76 ns
     - +21.2 / +12.2 / +3.1 ps

The pointer loop meets 941 ps at SS. Its worst path is the block's worst
setup path, +32.8 ps: from ``u_slot_input.slot_ready``/QN (clock arrival
348.7 ps) through the patch's repeater ``eco2_rectify_14`` (BUFx6f),
``wire15784``, the AO221 ``eco2_rectify_13`` (``keep_b``), ``_31269_``,
``_31271_``, ``place9056``, ``_31275_``, ``place8540``, ``_33012_``,
``_33104_`` and ``_33105_`` to ``u_packer.carry[3]`` (arrival 1,173.1 ps,
required 1,205.9 ps).
On ECO 1 the loop's worst path ran from ``u_slot_input.input_valid[0]``
to the same register at +48.7 ps.

Power 43.37 mW at TT on the workload (ECO 1: 43.36); IR drop VDD 0.76%;
4 cycles a flit, latency 8 cycles; die 44,510 um2.

What followed
=============

Run ECO 2d is not signed off. The next record, "ECO 2 routed against
ordinary held wiring", finds why the scratch router left the 20 corner
spacings and routes the same patch again.
