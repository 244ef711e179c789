=====================================
Release 1.0.1: hand-off corrections
=====================================

Release 1.0.1 carries the layouts of release 1.0 unchanged and corrects
its hand-off: the netlist views are no longer committed, the base's ECO
repair stage is gone, the worst-path script reads sign-off's figures, the
ECO scripts read netlists and Liberty through one module, and CI runs its
independent steps side by side. No RTL, bench, constraint or routed
database changed.

Worst paths against sign-off
============================

``scripts/worst_paths.tcl`` loaded both corners in one session and read
the SDC before sign-off's SPEF. Its hold list at FF gave -6.1 ps on
``u_slot_input.input_group[1].word[34]``, where sign-off reads +2.8 ps.
Sessions with the FF corner alone isolated the cause:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - session on run 14's final database with sign-off's FF.spef
     - worst hold at FF
   * - FF alone, SDC read before the SPEF
     - -6.1 ps
   * - FF alone, SPEF read before the SDC
     - +2.8 ps

The port delays count from the mean clock arrival at the port registers
(``at_mean_arrival`` in constraints/boundary.sdc), which is taken when the
SDC is read. Read before the wires, that arrival lacks their delay, and
the input budgets on the slot inputs move by 9 ps. Loading two corners in
one session was not the cause.

The script now times one corner a session, reads the wires before the
constraints, takes the 15 Liberty files of a corner that sign-off reads,
and drops the clock gates' enable conditions as sign-off does.
``make worst-paths`` runs SS, TT and FF side by side. On run 14's final
database with the SPEF of the base's release run at commit b3d9556:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func, script
     - +24.7 ps
     - +20.7 ps
     - +244.5 ps
     - +11.8 ps
     - +314.4 ps
     - +2.8 ps
   * - func, sign-off
     - +24.7 ps
     - +20.7 ps
     - +244.5 ps
     - +11.8 ps
     - +314.4 ps
     - +2.8 ps
   * - shift, script
     - +4,622.0 ps
     - +20.7 ps
     - +4,710.0 ps
     - +11.8 ps
     - +4,756.6 ps
     - +2.8 ps
   * - shift, sign-off
     - +4.622 ns
     - +20.7 ps
     - +4.710 ns
     - +11.8 ps
     - +4.757 ns
     - +2.8 ps

The flavor-swap stage of the ECO steps (``flow/eco_vt.tcl``) read its
constraints before extracting the wires in the same way, and its report
gave ECO 1's FF hold as -6.1 ps. It now reads them after the wires and
reports ECO 1's hold as +20.7 ps at SS and +2.8 ps at FF, and ECO 2's as
+21.6 ps and +3.3 ps, equal to their sign-off runs. Its swap decisions
use setup at SS, which was already read as sign-off reads it, and the
databases it writes are equal by checksum to the signed-off ones.

Scripts changed and databases kept
==================================

- The base's ECO stage, which extracted the routed block, reported its
  slack and, with ``LLTX_ECO_REPAIR=1``, repaired it, is removed with its
  procedures. Its repair had never converged (run 13). The route stage's
  own copy is the routed database, so the final stage's command and
  inputs are unchanged, and ``make final`` keeps the base's GDS.
- The ECO sources are copied again only when their content changes, and
  only the source folders are replaced. Before, a fresh checkout's newer
  file dates removed build/eco1 and build/eco2 whole, with their netlists
  and layouts.
- ``flow/eco_netlist.py`` holds the netlist reader, the Liberty function
  reader and the shared database helpers of the ECO scripts.

``make eco1 eco2`` on the signed-off build folder reran the stages whose
scripts changed, and each wrote the same file:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - file
     - stage
     - sha256, equal before and after
   * - build/eco1/synth/1_2_yosys.v
     - eco1-netlist
     - 894624202cd4fc94...
   * - build/eco1/layout/patched.odb
     - eco1-patch
     - 03521ba8a7a16eb7...
   * - build/eco1/layout/patched.v
     - eco1-patch
     - 010403ced809e2f0...
   * - build/eco1/flow/results/asap7/lltx/base/5_route.odb
     - eco1-vt
     - 8430037d055f62f8...
   * - build/eco2/synth/rectified.v
     - eco2-rectify
     - a5e683119ce5c8f5...
   * - build/eco2/synth/1_2_yosys.v
     - eco2-netlist
     - 7f2a9471d62c22fe...
   * - build/eco2/layout/patched.odb
     - eco2-patch
     - 338ff4c731b030a7...
   * - build/eco2/layout/patched.v
     - eco2-patch
     - 65a27f296449850c...
   * - build/eco2/flow/results/asap7/lltx/base/5_route.odb
     - eco2-vt
     - 95bc49f5abb0a009...

The route and final stages of both steps kept their databases, since their
inputs were unchanged: ECO 1's final database 8430037d055f62f8... and GDS
1c338aeab907c30d..., ECO 2's 95bc49f5abb0a009... and eab3b00d35548732...,
the base's 821ba8dae7f49454... and 0afe48497a66ad0f.... The stages took
16 minutes with a clean-clone rebuild running beside them.

Release runs
============

Commit 9b22a82 holds every change of the release but its documents.
``make signoff`` in a clean clone of it, with an empty build folder,
environment and home, rebuilt the base: its detailed routing gave the
same router violations in every iteration as run 14 (15,992, 2,550,
1,796, 56, 3, 3, 0), and its routed and final databases are equal by
checksum to run 14's (edb3672b51084af8... and 821ba8dae7f49454...). The
GDS differs in bytes only in the dates of its 131 library and cell
headers: compared record by record without those dates, the two files are
equal. The views it built equal the committed LEF, Liberty and SDC.
It then rebuilt ECO 1, whose patched, routed and final databases are
equal by checksum to the signed-off ones (03521ba8a7a16eb7...,
d7c45fee0d98f894..., 8430037d055f62f8...). The run was stopped after
ECO 1's release run, before ECO 2's stages, to leave the machine to CI.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - configuration
     - build folder
     - verdict
     - record check
   * - lltx (base)
     - clean rebuild at 9b22a82
     - SIGNOFF PASS, 30 checks
     - 20 of 20 figures as recorded (setup +24.7 ps, hold +2.8 ps,
       43.36 mW)
   * - lltx_eco1
     - clean rebuild at 9b22a82
     - SIGNOFF PASS, 30 checks
     - 20 of 20 (setup +38.9 ps, hold +2.8 ps, 43.36 mW)
   * - lltx_eco1
     - release 1.0's build folder, stages rerun at 9b22a82
     - SIGNOFF PASS, 30 checks
     - 20 of 20
   * - lltx_eco2
     - release 1.0's build folder, stages rerun at 9b22a82
     - SIGNOFF PASS, 31 checks
     - 20 of 20 (setup +12.9 ps, hold +3.3 ps, 43.37 mW); rebuilt
       views equal the committed ones

``make checks`` passed on the clean rebuild (scan shift through 8 chains
of 566 and 567 flops, four-state reset, SLVT share, targets), and ``make
worst-paths`` there read +24.7 ps setup at SS and +2.8 ps hold at FF, as
sign-off did. ``make eco1-frozen-bad`` passed and failed on the damaged
copy, as it must.

Run times
=========

The table gives the step times of the clean rebuild at 9b22a82 and of
the two release runs on release 1.0's build folder, on a machine of 15
cores, with what ran beside each. The base's detailed routing took 5,913 s at 14 threads with the machine
otherwise idle (27 GB), against 145 minutes for run 14 beside other runs.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - step
     - time
     - beside it
   * - base synthesis to global routing (``make grt``)
     - 25 min: synthesis 150 s, floorplan 97 s, placement 301 s,
       legalization 99 s, clock tree 265 s, global routing 584 s
     - the ECO stages' rerun on release 1.0's build folder (up to 4
       threads)
   * - base detailed routing
     - 99 min (5,913 s)
     - nothing
   * - base fill, report and GDS
     - 6 min (359 s)
     - nothing
   * - base views (``make views-base``)
     - 6 min
     - two sign-off runs of 3 cores
   * - base release sign-off, 8 cores
     - 25 min (1,498 s)
     - two sign-off runs of 3 cores
   * - own checks and worst paths
     - 5 min
     - two sign-off runs of 3 cores
   * - ECO 1 synthesis, netlist, patch with proof, route, flavor swap,
       fill and GDS
     - 125 s, 82 s, 274 s, 253 s, 139 s and 356 s (21 min)
     - a sign-off run of 3 cores
   * - ECO 1 release sign-off, 8 cores
     - 24 min (1,444 s)
     - a sign-off run of 3 cores for its first 7 minutes
   * - ECO 2 synthesis, netlist, patch with proof, route, flavor swap
     - 118 s, 98 s, 248 s, 3,581 s and 115 s
     - nothing
   * - ECO 1 release sign-off on release 1.0's build folder, 3 cores
     - 59 min
     - the clean rebuild and a second sign-off run
   * - ECO 2 release sign-off on release 1.0's build folder, 3 cores
     - 63 min (3,775 s), after 7 min of views (``make views-eco``)
     - the clean rebuild and a second sign-off run

A whole ``make signoff`` from an empty build folder was not timed. The
clean clone ran ``make signoff`` through ECO 1's release run (3 h 32 min)
and was stopped to leave the machine to CI, then ran ``make signoff-eco2``
through ECO 2's flavor swap (71 min) and was stopped in its fill stage.

CI
==

``.ci/run`` on a clean clone of commit 1db7c18 with an empty environment
and home, alone on the machine, passed its 9 steps in 632 s (release
1.0's CI ran its steps one after another in 30 minutes). The critical
path is synthesis (176 s), placement (368 s) and early sign-off (88 s);
the three function checks, at 4 cores each, run beside the syntheses.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - CI step
     - time
     - beside it
   * - eco-sources
     - 0 s
     -
   * - function
     - 234 s
     - the other two function checks and the three syntheses
   * - eco1-function
     - 248 s
     - as above
   * - eco2-function
     - 416 s
     - as above, then the ECO netlists and the placement
   * - synthesis
     - 176 s
     - the three function checks
   * - eco-netlists
     - 387 s
     - the placement and the ECO 2 function check
   * - place
     - 368 s
     - the ECO netlists and the ECO 2 function check
   * - flow
     - 54 s
     - early sign-off and the ECO netlists
   * - early
     - 88 s
     - the floorplan checks

ECO 2 rebuilt
=============

After CI, ``make signoff-eco2`` continued the clean clone alone on the
machine. ECO 2's netlist (7f2a9471d62c22fe...), patched database
(338ff4c731b030a7...), routed database and flavor-swap output
(95bc49f5abb0a009...) are equal by checksum to the signed-off ones. The
route stage took 3,581 s at 12 threads (round 1: 85 nets, 1,934 s, the
same 4 held nets released as in run ECO 2e; round 2: 89 nets, 1,190 s,
the same 6 markers on one net alone), against 4,101 s for run ECO 2e
beside other runs.

Not done
========

ECO 2's fill and GDS stage, views and release run in the clean clone were
not run to the end: the run was stopped in the fill stage to land. ECO 2's
release run stands on the build folder of release 1.0 with every changed
stage rerun and equal by checksum.
