==============================================
ECO 2 routed against ordinary held wiring
==============================================

This record follows "ECO 2 at early points of the pointer loop", whose run
ECO 2d left 20 corner spacings on M2 and M3 at the patch's nets: the route
stage's scratch router reported none of them, sign-off's routing check and
deck failed on them.

Cause
=====

The route stage routes the listed nets in a scratch session read from DEF
and the platform's LEFs, with every other net held. It held those nets as
special wiring, so that the router could not rip them up. The router's
checker counts no corner spacing against special wiring. Runs of the
checker (``drt::check_drc``) in the area x = 200 to 230 um, y = 50 to
58 um of ECO 2d's second-round block, read from DEF:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - held nets (every net but the 90 routed ones)
     - markers in the area
   * - ordinary wiring, as routed
     - 16 corner spacings and 4 markers on ``_14651_`` alone
   * - special wiring, as the scratch session holds them
     - the 4 markers on ``_14651_`` alone; no corner spacing
   * - ordinary wiring with every path FIXED
     - 16 corner spacings and the 4 on ``_14651_``

Every one of the 16 lies between a routed net and a held one.
The router reads an ordinary net whose wire is FIXED as a net that it
neither rips up nor routes, and it has no guides.
A scratch session on the same round's input, with the 10,670 held nets
that have a shape within 5 um of the routed nets' guides as ordinary
FIXED wiring and the rest as special wiring, routed the 90 nets with 0
router violations (2,202 s at 8 threads, 16 iterations); its wires spliced
into the block left no marker between a routed net and another in the
whole-block check (202 markers in the windows, all between held nets).

Change
======

The route stage takes the way it holds the other nets from
``ECO_ROUTE_HOLD``, set per step in ``eco/eco.mk``:

- ``special``, every held net as special wiring: ECO 1, which was signed
  off that way. Rebuilt with the changed scripts, ECO 1's routed
  database is equal by checksum to the signed-off one.
- ``fixed``: ECO 2. The held nets are converted to special wiring for the
  global router as before; then each held net with a shape within 1 um
  (``ECO_ROUTE_NEAR``) of the routed nets' guides gets its wire back as
  ordinary FIXED wiring without guides, and the rest stay special wiring
  and are pruned as before.

The whole-block check after each round now lists the markers whose only
source is one routed net (spacing and end-of-line rules between shapes of
that net) without sending the net to another round. In the first run with
the ``fixed`` hold, round 2 left 6 such markers at 2 places, 3 on
``eco2_eco2n_20251`` (M3, x = 219.42 um, y = 55.52 um: metal spacing,
end-of-line spacing and end-of-line keep-out between two of its own
shapes) and 3 end-of-line keep-outs on ``eco2_eco2_rectify_slot_ready_far``
(M5, x = 59.81 um, y = 54.25 um); round 3 routed the two nets again, with
0 router violations, and left the same 6, so the stage stopped.
The same kind of marker on one net in the same column, x = 219.42 um,
is in ECO 1's signed-off database (``_14690_``) and in run ECO 2d
(``_14651_``), and sign-off's routing check and deck passed both.
Markers between a routed net and another net are judged as before.
On run ECO 2d's routed database (its 90 routed nets) the changed check
returns the 20 corner spacings between a routed net and another, the
ones that sign-off found, and lists the 3 end-of-line keep-outs on
``_14651_`` alone.

Routing (run ECO 2e)
====================

``make eco2`` at commit 8ddf029's flow, on the build folder of run ECO 2d:
ECO 1's route stage ran again (the scripts changed) and wrote a database
equal by checksum to the signed-off one, so ECO 1's later stages and ECO
2's netlist and patch were kept (the patch of run ECO 2d, 85 nets to
route). Route stage at 12 threads, 16 router
iterations a round:

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 12 58

   * - Round
     - nets
     - held nets as ordinary FIXED wiring
     - scratch session
     - result
   * - 1
     - 85
     - 6,320
     - 2,144 s
     - router violations by iteration 297, 40, 20, 14, 14, then 5: five
       shorts on M2 against FIXED held nets, which the router may not
       rip up; 4 held nets in them released (``_00002_``, ``_00276_``,
       ``net12064``, ``u_replay.u_sram_south[2].rdata[179]``)
   * - 2
     - 89
     - 6,552
     - 1,519 s
     - 295, 29, 8, 1, 1, then 0 router violations; 89 nets spliced. The
       whole-block check finds 408 markers in the listed nets' windows,
       none between a listed net and another, and the 6 markers on one
       net alone described above; the wires of the 39,527 other nets are
       unchanged

The stage took 4,101 s, against 1,506 s for run ECO 2d's two rounds: the
router's first two iterations, which visit the whole die, now meet the
FIXED held wires wherever those nets run.
The flavor-swap stage then read setup +12.9 ps and hold +8.2 ps at SS on
the flow's extraction (run ECO 2d: +32.8 and +8.1 ps), and swapped no
cell; fill and GDS followed.
``make eco2-frozen-bad``: the 10 macros and 89,751 supply shapes equal
ECO 1's, and the check fails on the damaged copy, as it must.

Sign-off
========

``make views-eco`` rebuilt the views: LEF, netlist and both SDC files
equal the committed ones, the three Liberty views changed with the new
wires and were committed. ``signoff run signoff/lltx_eco2.toml --record``
on the GDS then ends with **SIGNOFF PASS**, 30 checks passed (antenna,
levels, faults and record not applicable); runs/signoff.csv holds its
lltx_eco2 figures.

- routing: 0 violations, 0 opens of 39,616 signal nets, 0 shorts.
- drc: 0 judged markers (the deck ran 258 rules on 94 of the die's 468
  windows; 45,444 markers in the 17 rules that stock blocks break too
  are not judged, 45,450 in run ECO 2d).
- frozen: ports, pins, pin order, outline and clock tree unchanged, with
  the four spare flops' renaming under ``except``; 44 cells added, 17
  removed, none resized or moved, 98 nets rerouted (run ECO 2d: 99).
- equiv, rtl, gatesim (24 runs), bench, coverage, mutants, lvs, ir,
  power, goals and rebuilt pass.

.. list-table:: Slack at sign-off, ECO 1 (start), run ECO 2d and run ECO 2e
   :header-rows: 1
   :widths: 10 12 20 20 20 18

   * - Mode
     - Corner
     - Setup, ECO 1
     - Setup, ECO 2d
     - Setup, ECO 2e
     - Hold, ECO 2e
   * - func
     - SS
     - +38.9 ps
     - +32.8 ps
     - +12.9 ps
     - +21.6 ps
   * - func
     - TT
     - +258.8 ps
     - +254.6 ps
     - +234.2 ps
     - +12.5 ps
   * - func
     - FF
     - +314.4 ps
     - +313.0 ps
     - +313.1 ps
     - +3.3 ps
   * - shift
     - SS / TT / FF
     - +4.62 / +4.71 / +4.76 ns
     - +4.62 / +4.71 / +4.76 ns
     - +4.62 / +4.71 / +4.76 ns
     - +21.6 / +12.5 / +3.3 ps

The pointer loop meets 941 ps at SS, and its worst path is again the
block's worst setup path, +12.9 ps: from ``u_slot_input.slot_ready``/QN
(clock arrival 348.6 ps) through ``eco2_rectify_14`` (BUFx6f, 18.2 fF),
``wire15784`` (20.5 fF), the AO221 ``eco2_rectify_13`` (``keep_b``),
``_31269_``, ``_31271_``, ``place9056``, ``_31275_``, ``place8540``,
``_33012_``, ``_33104_`` and ``_33105_`` to ``u_packer.carry[3]``
(arrival 1,193.0 ps, required 1,205.9 ps).
The path is the one of run ECO 2d; it arrives 19.9 ps later, on the
rerouted ``slot_ready`` wires.

Power 43.37 mW at TT on the workload; IR drop VDD 0.76%; 4 cycles a flit,
latency 8 cycles; die 44,510 um2.

The release run, ``signoff run signoff/lltx_eco2.toml --release`` on the
same GDS (its own output folder), ends with SIGNOFF PASS, 31 checks
passed: the same checks, and record, which compares the figures with the
lltx_eco2 rows of runs/signoff.csv, passes 20 of 20.
With the base's release run (SIGNOFF PASS, 30 checks, on the base rebuilt
at commit b3d9556, whose flow this run did not change) and ECO 1's
(SIGNOFF PASS, 30 checks, on a routed database equal by checksum to the
one rebuilt here), both revisions are signed off. Release 1.0 is commit
4c220e7, which records this run (the repository carries no tags).
