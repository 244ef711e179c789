====
Runs
====

Each row is one run of the flow on the full design, at 8 threads, in the
order they were made.
Setup and hold are at the SS and FF corners with the flow's own parasitic
estimates unless the row says sign-off.
Overflow is the global router's total, or the placer's estimate of
overflowed routing tiles where the run stopped before global routing.
A record follows for each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 7 17 11 11 10 13 8 11 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 1
     - global placement
     - -36.6
     - -4.4
     - -0.7
     - 7.5% of tiles (estimate)
     - -
     - 31,003 synthesized
     - `r01-first-placement`_
   * - 2
     - global placement
     - -160
     - -170.7
     - -2.1
     - 7% of tiles (estimate)
     - -
     - 33,038 placed
     - `r02-scan-enable`_
   * - 3
     - clock tree
     - -3,262
     - -
     - not timed
     - -
     - -
     - 34,191
     - `r03-first-clock-tree`_

   * - 4
     - global route
     - -12.2 (tree)
     - -
     - +2.0
     - 25 at 0.2 reserve, 4 at 0.1
     - -
     - 44,697
     - `r04-macro-clocks`_
   * - 5
     - detailed route (stopped)
     - +0.9 (global route)
     - 0.0
     - repaired
     - 0
     - DRT-0255
     - 45,043
     - `r05-pin-channels`_

   * - 6
     - detailed route (stopped)
     - +0.6 (global route)
     - 0.0
     - +15.0
     - 0
     - DRT-0255
     - 44,779
     - `r06-clear-pins`_

   * - 7
     - clock tree (stopped)
     - -298 (tree repair)
     - -122
     - -
     - -
     - -
     - -
     - `r07-macro-clock-gates`_

   * - 8
     - detailed route, probe without repair
     - not repaired
     - -
     - -
     - 0
     - no DRT-0255 at 70% of the first pass
     - -
     - `r08-routing-probe`_
   * - 9
     - clock tree (stopped)
     - -298 (tree repair)
     - -
     - -553.5, RSZ-0060
     - -
     - -
     - -
     - `r08-routing-probe`_

   * - 10
     - clock tree, scratch (stopped)
     - -148.5 (tree repair)
     - -26.3
     - -403.5 at 7,728 buffers
     - -
     - -
     - -
     - `r08-routing-probe`_

   * - 11
     - detailed route (stopped in its second pass)
     - +0.03 (global route)
     - 0.0
     - +15.0
     - 0
     - 15,778 after the first pass
     - 30,967 synthesized
     - `r09-macro-clock-branches`_

   * - 12
     - GDS and full sign-off
     - -44.7 (sign-off, SS)
     - -0.99
     - -10.6 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 37,564 placed
     - `r09-macro-clock-branches`_

   * - 13
     - GDS and full sign-off
     - +2.7 (sign-off, SS)
     - 0.0
     - +2.2 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 36,341 placed
     - `r10-closure`_

   * - 14
     - GDS and full sign-off, SIGNOFF PASS
     - +24.7 (sign-off, SS)
     - 0.0
     - +2.8 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 36,815 placed
     - `r11-signoff-pass`_

   * - ECO 1
     - GDS and full sign-off, SIGNOFF FAIL
     - -319 (sign-off, SS)
     - -29.4
     - +2.8 (sign-off, FF)
     - -
     - 0 (router)
     - 8 added or moved
     - `r12-eco-steps`_

   * - ECO 2
     - layout patch; routing stopped at 14 violations
     - -
     - -
     - -
     - -
     - 14 (router, stopped)
     - 81 added or moved
     - `r12-eco-steps`_

   * - ECO 1b
     - difference patch with a repair buffer; GDS and full sign-off,
       SIGNOFF FAIL (27 checks pass)
     - +24.3 (sign-off, SS)
     - 0.0
     - +2.8 (sign-off, FF)
     - -
     - 2 (sign-off routing and deck: corner spacing)
     - 3 added, 1 removed
     - `r13-eco-by-difference`_

   * - ECO 1c
     - difference patch without buffers; GDS, sign-off stopped after
       slack
     - -11.3 (sign-off, SS)
     - -0.019
     - -
     - -
     - 0 (own rule check at the rerouted nets)
     - 2 added, 1 removed
     - `r13-eco-by-difference`_

   * - ECO 1d
     - ECO 1c with its slowed paths swapped to SLVT after routing; GDS
       and full sign-off, SIGNOFF PASS (29 checks)
     - +38.9 (sign-off, SS)
     - 0.0
     - +2.8 (sign-off, FF)
     - -
     - 0 (router and deck)
     - 2 added, 1 removed, 16 swapped
     - `r13-eco-by-difference`_

   * - ECO 2b
     - difference patch, gathered and sized; not routed
     - -138.3 (placement estimate)
     - -
     - -
     - -
     - -
     - 81 added or moved, 34 removed
     - `r13-eco-by-difference`_

   * - ECO 2c
     - the same patch on ECO 1's signed-off database; routing stopped
       (first round: 10 router violations)
     - -116.2 (placement estimate)
     - -
     - -
     - -
     - -
     - 81 added or moved, 34 removed
     - `r13-eco-by-difference`_

   * - ECO 2d
     - rectification at three early pins of the pointer loop; GDS with
       the route stage's check off, full sign-off, SIGNOFF FAIL (28
       checks pass; routing and drc fail)
     - +32.8 (sign-off, SS)
     - 0.0
     - +3.1 (sign-off, FF)
     - -
     - 20 (sign-off routing: corner spacing), 12 (deck)
     - 44 added, 17 removed
     - `r14-eco2-rectification`_

   * - ECO 2e
     - the patch of ECO 2d routed with the held nets near its guides as
       ordinary FIXED wiring; GDS and full sign-off, SIGNOFF PASS (30
       checks)
     - +12.9 (sign-off, SS)
     - 0.0
     - +3.3 (sign-off, FF)
     - -
     - 0 (router, sign-off routing and deck)
     - 44 added, 17 removed
     - `r15-eco2-ordinary-held-wiring`_

   * - 1.0.1
     - release 1.0.1: the base rebuilt from an empty build folder at
       commit 9b22a82 to GDS and release sign-off, SIGNOFF PASS (30
       checks); ECO 1 rebuilt the same way, release SIGNOFF PASS (30);
       ECO 2 rebuilt through its flavor swap, equal by checksum; ECO 1
       and ECO 2 release runs on the build folder rerun with the changed
       scripts, SIGNOFF PASS (30 and 31)
     - +24.7 (sign-off, SS)
     - 0.0
     - +2.8 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing and deck)
     - 30,957 synthesized
     - `r16-release-1.0.1`_

   * - B0
     - stepping B with the base's settings, global routing; detailed
       routing stopped after 45 minutes
     - +61.6 (clock tree stage)
     - -
     - +14.7 (clock tree stage)
     - -
     - -
     - 30,922 at the floorplan
     - `r17-stepping-b-first-pass`_

   * - B1
     - stepping B with its own clock tree, to GDS; partial sign-off
       (timing, clocks, power, goals; footprint, placement, routing): clock
       transition 91.2 ps over 60 on 67 pins, hold -0.95 ps at FF, power
       40.82 mW over the goal of 40.0
     - +0.7 (sign-off, SS)
     - 0.0
     - -0.95 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing)
     - 35,893 placed
     - `r18-stepping-b-clock-tree`_
   * - B2
     - B1 with the leaf balancing corrected, to GDS; sign-off (no record):
       clock transition 102.8 ps over 60 on 77 pins, power 40.77 mW over
       the goal; the rest passes but frozen, whose base was not yet built
     - +47.6 (sign-off, SS)
     - 0.0
     - +0.24 (sign-off, FF)
     - 0
     - 0 (router, sign-off drc)
     - 35,857 placed
     - `r19-stepping-b-run-b2`_
   * - B3
     - leaves bounded to 50 um and the swap to RVT at global routing;
       stopped in global routing (map::at)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r20-stepping-b-threshold-voltage`_
   * - B4
     - balancing on the finished tree, swap at global routing, to GDS;
       sign-off (no record): power 40.081 mW, the rest passes
     - +17.4 (sign-off, SS)
     - 0.0
     - +12.7 (sign-off, FF)
     - 0
     - 0 (router, sign-off drc)
     - 36,290 placed
     - `r20-stepping-b-threshold-voltage`_
   * - B5
     - B4 with 55 um leaves and BUFx2 delay buffers, to GDS; sign-off:
       power 39.843 mW met, port registers 55.6 ps over 47, clock
       transition 61.9 ps over 60, hold -0.38 ps at FF
     - +24.8 (sign-off, SS)
     - 0.0
     - -0.38 (sign-off, FF)
     - 0
     - 0 (router, sign-off drc)
     - 36,082 placed
     - `r20-stepping-b-threshold-voltage`_
   * - B6
     - B4's routed database with the routed swap to RVT, to GDS;
       sign-off with record: power 40.005 mW, 0.005 over the goal (listed
       pending until B7), the other 28 checks pass
     - +10.2 (sign-off, SS)
     - 0.0
     - +12.5 (sign-off, FF)
     - 0
     - 0 (router, sign-off drc)
     - 36,290 placed
     - `r20-stepping-b-threshold-voltage`_
   * - B7
     - B4's routed database with the routed swap of logic cells and flops,
       to GDS; sign-off with record: power 39.958 mW, every check met
     - +10.0 (sign-off, SS)
     - 0.0
     - +13.4 (sign-off, FF)
     - 0
     - 0 (router, sign-off drc)
     - 36,290 placed
     - `r20-stepping-b-threshold-voltage`_
   * - 1.1 check
     - make signoff from a clean clone of 23a87b1: the base, ECO 1, ECO 2
       and stepping B from an empty build folder to GDS and release
       sign-off, SIGNOFF PASS (30, 30, 31 and 31 checks, 20 of 20
       recorded figures each), in 3 h 21 min
     - +10.0 (stepping B, sign-off, SS)
     - 0.0
     - +13.4 (stepping B, sign-off, FF)
     - -
     - 0 (sign-off drc)
     - 30,912 synthesized (stepping B)
     - `r20-stepping-b-threshold-voltage`_
   * - B1
     - revision B1 on run B7's final database: spare cells connected,
       16 nets rerouted with every other wire held, to GDS; sign-off with
       record: SIGNOFF PASS, power 39.958 mW
     - +10.0 (sign-off, SS)
     - 0.0
     - +13.4 (sign-off, FF)
     - -
     - 0 (router, sign-off drc)
     - 36,290 placed, none added or moved
     - `r21-revision-b1`_
   * - 1.2 rebuild
     - every configuration from an empty build folder on the current
       machine at 3e5c951: base, ECO 1 and ECO 2 equal by checksum to their
       released databases; stepping B differs from run B7's by checksum
       with every recorded figure met and its views rebuilt equal; B1's
       start refused, B1 not built; release runs of the base, ECO 1, ECO 2
       and stepping B SIGNOFF PASS (30, 30, 31 and 31 checks)
     - +10.0 (stepping B, sign-off, SS)
     - 0.0
     - +13.4 (stepping B, sign-off, FF)
     - -
     - 0 (sign-off drc)
     - 30,912 synthesized (stepping B)
     - `r22-release-1.2-rebuild`_

.. _r01-first-placement: r01-first-placement.rst
.. _r02-scan-enable: r02-scan-enable.rst
.. _r03-first-clock-tree: r03-first-clock-tree.rst
.. _r04-macro-clocks: r04-macro-clocks.rst
.. _r05-pin-channels: r05-pin-channels.rst
.. _r06-clear-pins: r06-clear-pins.rst
.. _r07-macro-clock-gates: r07-macro-clock-gates.rst
.. _r08-routing-probe: r08-routing-probe.rst
.. _r09-macro-clock-branches: r09-macro-clock-branches.rst
.. _r10-closure: r10-closure.rst
.. _r11-signoff-pass: r11-signoff-pass.rst
.. _r12-eco-steps: r12-eco-steps.rst
.. _r13-eco-by-difference: r13-eco-by-difference.rst
.. _r14-eco2-rectification: r14-eco2-rectification.rst
.. _r15-eco2-ordinary-held-wiring: r15-eco2-ordinary-held-wiring.rst
.. _r16-release-1.0.1: r16-release-1.0.1.rst
.. _r17-stepping-b-first-pass: r17-stepping-b-first-pass.rst
.. _r18-stepping-b-clock-tree: r18-stepping-b-clock-tree.rst
.. _r19-stepping-b-run-b2: r19-stepping-b-run-b2.rst
.. _r20-stepping-b-threshold-voltage: r20-stepping-b-threshold-voltage.rst
.. _r21-revision-b1: r21-revision-b1.rst
.. _r22-release-1.2-rebuild: r22-release-1.2-rebuild.rst
