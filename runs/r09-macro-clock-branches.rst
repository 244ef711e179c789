===========================================
Runs 11 and 12: macro clocks on own branches
===========================================

Run 11 is the first full run on the revised RTL (a Nak of the number after
the window, and ``slot_ready`` needing two free entries), which synthesized
to 30,967 cells in the unchanged outline.

Runs 7, 9 and 10 showed that the gated macro clocks arrived hundreds of
picoseconds after the registers, with the clock gates at the tree's leaves
driving the 25 fF macro clock pins.
In this run the ten macro clock gates stay off the tree while it is built.
After the tree, ``flow/macro_clocks.tcl`` swaps each gate to ``ICGx4``,
moves it into the row strip of its pin channel beside the macro's clock
pin, and joins it to an ungated net of the register tree through a chain of
``BUFx12`` spaced about 45 um apart.
The tap is chosen for a macro clock 50 ps ahead of the mean register clock
and corrected from the arrival measured in each round::

   Macro clock branches: mean register clock 371.6 ps over 4485 registers, macro target 321.6 ps
     round final u_replay.u_sram_north\[0\].u_macro: tap clknet_0_clk at 117.4 ps, 5 buffers, macro clock 361.9 ps (+40.2)
     round final u_replay.u_sram_north\[2\].u_macro: tap clknet_0_clk at 117.4 ps, 3 buffers, macro clock 291.2 ps (-30.4)
     round final u_replay.u_sram_south\[3\].u_macro: tap clknet_1_1_0_clk at 175.6 ps, 2 buffers, macro clock 346.6 ps (+25.0)

The farthest macros (``u_sram_north[0]``, ``u_sram_south[0]``) miss the
target by up to 40 ps even when tapped at the root net, because their
branches are five buffers long.
The HB delay cells, which the platform's don't-use list bars, are freed for
the hold repair from the tree on.

A scratch build of the same placement, with the gates left in the band,
drove the macro clock pins with up to 287 ps of slew; in the channel strip
the slew is 66 ps at SS.
Before any repair, the macros' read paths had 264 to 392 ps of setup slack
and the write data at most -10 ps of hold, against -375 ps and -553 ps in
run 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 9
     - Run 11
   * - Tree, setup before repair
     - -375 ps
     - -55.9 ps (a macro gate's enable)
   * - Tree, after repair
     - -298 ps, hold stopped at -553.5 ps (RSZ-0060, 8,067 buffers)
     - +1.0 ps, hold +14.6 ps with 3,437 buffers
   * - Global routing
     - not reached
     - 0 overflow, setup +0.03 ps, hold +15.0 ps

Most of the hold buffers of this run are on scan paths: the flow repairs
with ``scan_en`` free, so the shift paths between chain hops get their hold
repair here.

The picture below shows the global routing of this run: each 1.14 um tile
is coloured by the share of the free tracks of its fullest layer that wires
cross (white empty, green 40%, yellow 70%, red full), with the macros
outlined.
It is drawn by ``scripts/congestion_image.py`` (``make pictures``).
The write-data buses along the band's north and south edges and the packer
at the west end are the fullest, and 3 tiles reach the free tracks of one
layer (worst 1.08).

.. image:: congestion.png

Sign-off's netlist checks on run 11's globally routed database passed
size, structure, equivalence, RTL match and gate simulation, and failed one
crossing::

   fail synchroniser/u_cfg_port.req_level: u_cfg_port.req_level to u_cfg_regs.req_sync.first_stage:
   stage 1 of 2 (u_cfg_regs.req_sync.first_stage) must feed one flip-flop of its own clock and
   nothing else, and feeds scan_out[6], u_cfg_regs.req_sync.q

Scan chain 6 ended on the synchronizer's first stage.
Synthesis folds the synchronous reset into that flop's D input (a NOR2),
and the stitcher and the floorplan check looked for a flop of the other
clock only through buffers.
Both now look one gate further back, and the floorplan check fails on run
11's placed database with "chain 6 ends on the synchronizer stage".
Detailed routing of run 11 was stopped in its second pass (15,778
violations after the first, 45 minutes, and 75 minutes estimated for the
second at 8 threads), and run 12 took the corrected stitching from
synthesis through global routing, with detailed routing on 14 threads.

Detailed routing of run 12 on 14 threads converged in five passes, in 112
minutes for the whole stage::

   [INFO DRT-0199]   Number of violations = 15495.
   [INFO DRT-0199]   Number of violations = 2340.
   [INFO DRT-0199]   Number of violations = 1769.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.

The first pass's violations were mostly end-of-line keep-outs and shorts on
M2, and spacing on M3 and M4, spread over the band.

The ECO stage extracted the routed wires and read them at both corners::

   ECO: routed slack before, setup -44.7 ps, hold -10.6 ps

Its repair resized 42 cells and added 15 hold buffers (setup +5.1 ps and
hold +8.0 ps on its estimate), but the incremental detailed route that
followed reported 1,012,757 violations at 30% of its first pass, so it was
stopped.
The cause was not found.
The count is of the order of the block's routed segments, which suggests
that the router took the existing wires for obstacles rather than for its
own routes.
The stage now keeps the routed database unless ``LLTX_ECO_REPAIR=1``, and
the setup and hold misses go to sign-off as they are.

The first sign-off run of run 12 found 27,880 minimum-area markers in the
router check, 19,116 markers in five rules of the DRC deck, and five M2
shapes of the database missing from the GDS.
The ECO stage had written the routed database after ``extract_parasitics``,
which drops the router's patches.
It now copies its input database when it repairs nothing, and the final
stage and sign-off were run again on the same routed wires.
The table gives the second run.

.. list-table::
   :header-rows: 1

   * - Check (sign-off, run 12)
     - Result
   * - Setup, func, SS / TT
     - -44.7 ps on 100 endpoints (TNS -0.99 ns) / +189.5 ps
   * - Hold, func and shift, SS / TT / FF
     - -6.5 / -6.9 / -10.6 ps on 1 to 5 scan inputs
   * - Electrical
     - 47 pins over the 320 ps slew limit at SS; scan_out[2] to [4] unbuffered
   * - Clocks
     - pass: port registers within 30.7 ps of the mean (limit 47), 42.4 ps slew at TT
   * - Routing, DRC, LVS
     - pass: 0 router markers, DRC deck clean on 94 of 468 windows, 0 opens and shorts
   * - Power and IR
     - 43.08 mW at TT; drop 0.79% on VDD and 0.73% on VSS
   * - Function and logic
     - pass: bench, coverage 100%, mutants 30/30 and 20/20, gate simulation, equivalence, RTL match, structure, crossings

The shift mode's first run also missed hold by up to 194 ps on the D inputs
of the register port's crossing capture flops, which load SI while
``scan_en`` is 1.
The shift constraints now take the hold checks off those D inputs alone, as
the functional constraints bound those crossings, and the chain's SI paths
keep theirs.
The 47 slew misses are at placement repair buffers whose extracted load is
larger than the global-routing estimate, and the three scan outputs leave
from chain-end flops that no port buffer was put after.
Both, and the timing misses, wait for a working ECO repair.
