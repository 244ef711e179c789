============================================================
Release 1.2 rebuild: stepping B does not repeat by checksum
============================================================

The build folder was lost with the machine that held it, so every
released configuration was built again from an empty build folder on a
new machine of the same kind (15 cores, 47 GiB; ``lscpu`` gives an AMD EPYC
model), from main at 3e5c951. The later commits up to 3dc74ba change
documents, CI, a target of B1's bench and the order of ``make signoff-b``;
no stage command or stage input. This record calls the build the 1.2
rebuild.

Two ``make`` processes ran side by side: the base with ECO 1 and ECO 2, and
stepping B with B1. Both reached detailed routing together, and the
kernel's out-of-memory killer stopped the base's router (26 GB) beside
stepping B's (23 GB) on this 47 GiB machine. The base's detailed routing
was started again once stepping B's had ended, and a swap file of 24 GB
was added outside the project. Detailed routing runs on 14 threads, so
two routes at once also oversubscribe the cores: run them one at a time.

Checksums
=========

SHA-256 of the final databases against the released ones:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - configuration
     - 1.2 rebuild
     - released
   * - base, 6_final.odb
     - 821ba8da... (equal)
     - 821ba8da... (run 14)
   * - ECO 1, 6_final.odb
     - 8430037d... (equal)
     - 8430037d...
   * - ECO 2, 6_final.odb
     - 95bc49f5... (equal)
     - 95bc49f5...
   * - stepping B, 5_route.odb
     - b02f172d... (differs)
     - 52c2196a... (run B7)
   * - stepping B, 6_final.odb
     - b693945... (differs)
     - f7054e69... (run B7)

ECO 2's rectification and B1's spare-cell patch now share the pin move
and netlist writing of ``flow/eco_netlist.py`` (commit 3e5c951); ECO 2,
rebuilt through it, came out equal by checksum.

So ``make b1-start`` failed, as it must, and B1 was not built on this
start: B1's metal must land on run B7's base layers, and a database that
differs by checksum is not shown to hold them.

Stepping B against run B7
=========================

What this build of stepping B has in common with run B7, as far as
anything from run B7 is committed:

- the release run (``make signoff-b``) met all 20 figures recorded for
  stepping B in runs/signoff.csv, among them power 39.9577 mW, setup
  +0.010002 ns, hold +0.01338 ns, 851,787 um of wire, 30,912 synthesized
  cells, 24,662 timed endpoints and 5,557.87 um2 of cell area;
- the routed swap took the same 2,822 cells, with 16.8 ps of shift-mode
  hold at FF;
- the committed views of stepping B (LEF, Liberty at SS, TT and FF, both
  SDC files) were rebuilt byte-equal;
- the pictures of stepping B committed from run B6, which has run B7's
  placement and routing (runs/b-layout.png, runs/b-routed.png of M4 to M7,
  runs/b-congestion.png at global routing), were drawn again from this
  build byte-equal.

The differing bytes are therefore below what these show: a few wires, vias
or attributes. Which they are was not found, since run B7's database
is gone with its machine and no stage checksum of run B7 before the
routed database was recorded. The first stage at which this build differs
from run B7's is not known.

Does stepping B repeat on this machine?
=======================================

Stepping B was built a second time from an empty scratch folder to its
routed database, and its final stage and its routed swap alone were run
again on this build's databases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - synthesis to clock tree (second build)
     - every stage database equal by SHA-256 to the first build's
   * - global routing with the swap to RVT (second build)
     - equal by SHA-256 (08b21b64...)
   * - routed swap to RVT alone (``flow/b_vt_routed.tcl`` again on the
       same routed database)
     - equal by SHA-256 (b02f172d...)
   * - final stage (again on the same routed database, in another folder)
     - equal by SHA-256 (b693945...)
   * - detailed routing and routed swap (second build)
     - the router's violations by iteration equal (13,981, 2,377, 1,577,
       24, 0), 5_2_route.odb, 5_3_fillcell.odb and 5_route.odb equal by
       SHA-256 to the first build's

So stepping B repeats itself on this machine from an empty folder to its
routed database, and the base, ECO 1 and ECO 2, built by the same flow
beside it, came out equal to their released databases. What differs is
stepping B between this machine and the one that built run B7 and the
clean-clone check of release 1.1, not between two builds here. Stepping B
alone reads RVT cells in its flow (at global routing and on the routed
database) and balances its own register group clocks; that is where
machine-dependent arithmetic would show first, but this was not shown.

Stage checksums of stepping B in the 1.2 rebuild, for the next build to
compare with (``sha256sum`` in build/b/flow/results/asap7/lltx/base):

.. code-block:: text

   be43caf8ae1a550d5f9a544a171adc96973fa9e3233e34f20c33ef9e41c2f1d1  1_synth.odb
   7e9c881ba00e7ebb95f8a2aff8490d3160f671e1f9ba690a2fef58d38e3c0648  2_floorplan.odb
   5cf53339772e2ef68bcfef49abab9185bfb0e56a5c7b802f358a59f19952f300  3_place.odb
   ba0d75d1b78a192d1b12b7a47b875cc3985be2dd823a21f683b51408e1ed8baa  4_cts.odb
   08b21b641af1bcaa653a7980dec6172a924c1690849b73c75cfeed36f946666a  5_1_grt.odb
   a81ab947d006c59a3643a4fa5136cf73a6496aa6f0a7972187cdeade5079d466  5_2_route.odb
   683894a46f942f1c800f3ee0949aac5114d7345864c807780fcd028c9ad5cc31  5_3_fillcell.odb
   b02f172dbb29d893e3f51d917cf1718af1f65322b69851460615a7e86c41aac9  5_route.odb
   b693945764e6ab6346ce3454a80bee03515fa35ecf0acf113b04b212dc39870d  6_final.odb

The base's routed database in the same build is
edb3672b51084af8d3a4ba5482baa7f07dc603622d86b594c062b30f251033a3.

Release runs
============

Each release run is ``signoff run --release`` through its make target,
with the project's own checks after it:

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - configuration
     - verdict
     - own checks
   * - lltx (base)
     - SIGNOFF PASS, 30 checks, 20 of 20 recorded figures
     - ``make checks`` (scan shift, four-state reset, SLVT share, targets)
       pass; worst paths +24.7 / +244.5 / +314.4 ps setup and +20.7 /
       +11.8 / +2.8 ps hold at SS / TT / FF, as run 14
   * - lltx_eco1
     - SIGNOFF PASS, 30 checks, 20 of 20
     - ``make eco1-frozen-bad`` fails on its damaged copy, as it must
   * - lltx_eco2
     - SIGNOFF PASS, 31 checks, 20 of 20; views rebuilt equal (6 of 6)
     - ``make eco2-frozen-bad`` fails on its damaged copy, as it must
   * - lltx_b
     - SIGNOFF PASS, 31 checks, 20 of 20
     - ``make b-checks`` pass; worst paths +10.0 / +218.8 / +286.6 ps
       setup and +35.8 / +23.3 / +13.4 ps hold, as run B7
   * - lltx_b1
     - not run
     - B1's start was refused (see Checksums)

Stepping B's first release run, started beside the base's detailed
routing, failed one check: its ``[frozen]`` outline, pins and pin order
are compared with the base's final database, which did not exist yet.
``make signoff-b`` now waits for it, and the second run passed. Run
serially, as ``make signoff`` is written, the order was already right.

B1
==

In this build, B1's step netlist was built from its resynthesis and
proved against it, and ``make b1-bench-bad`` failed B1's bench on the RTL
before the change, as it must (8 of 12 runs). CI ran B1's function checks
and the step netlist proof's failing case (see CI). B1's patch, route,
final stage, views and release run were not made, because its start
failed the checksum check. Run B1's sign-off (runs/signoff.csv), made on
run B7's database on the earlier machine, is the last sign-off of B1.

Release 1.2 is not declared: it needs B1's release run on run B7's
layout.

Open
====

- Find the first stage at which stepping B's build differs from run B7's:
  build stepping B on a machine that still gives f7054e69..., record its
  stage checksums, and compare them with the list above. Until then, B1
  cannot be built here on a start proved to be run B7's, and release 1.2
  waits.
- If stepping B cannot be made to repeat across machines, its masks are
  run B7's GDS as released, and B1's start should then be that database
  kept as a released file rather than rebuilt; that is a change to the
  hand-off, not made here.

CI
==

``.ci/run`` in a clean clone of 826f684, with an empty environment and
home (``env -i PATH=... HOME=<empty folder>``), failed its synthesis step:
under one ``make -j 4`` the flow's own make ran B1's synthesis step before
the canonical RTL that it reads was written. CI now makes each synthesis
in a make of its own, side by side. In a clean clone of 3dc74ba, the same
way, CI passed all 14 steps in 1,078 s (18 min), beside ECO 2's views and
release run and the second build of stepping B's detailed routing. Its
slowest steps were B1's function checks (917 s) and the ECO netlist
checks, with the failing case of B1's step netlist proof (863 s); B1's bench failing case took
340 s.

Times
=====

Wall times in the 1.2 rebuild, with the other runs named beside each:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - time
     - beside it
   * - stepping B, synthesis to global routing
     - 44 min
     - the base's same stages
   * - stepping B, detailed routing, routed swap
     - 61 min (3,647 s)
     - the base's detailed routing for its first 27 minutes
   * - base, detailed routing (second start)
     - 100 min (6,029 s)
     - stepping B's sign-off, B1's first stages
   * - ECO 1, patch to GDS
     - 15 min
     - the base's release run
   * - ECO 2, patch and route
     - 75 min (route 4,106 s)
     - release runs of the base, ECO 1 and stepping B, CI, a second
       build of stepping B
   * - stepping B's second build, detailed routing and routed swap
     - 51 min (3,034 s)
     - ECO 2's route and release run, CI
