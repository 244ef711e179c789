=========================================
Run 13: select copies, spares and closure
=========================================

Run 13 is the first full run with the ECO spare cells, and it attacks the
setup, hold and slew misses of run 12 at their causes.
RTL, outline, pins and macros are unchanged.

Setup at its cause
==================

Sign-off of run 12 missed setup on 100 endpoints: 23 lane-register bits
fed from the replay read selects ``u_replay.pair_read_q[0:4]``, and 77
packer and queue bits fed from ``u_slot_input.input_valid``.
Each read select drives 512 mux inputs across the whole band, and on the
worst path the select alone took 270 ps through an inverter and two
buffers with fanouts of 64 and 45::

   0.4195 ^ u_replay.pair_read_q[1]$_SDFF_PN0_/CLK
   0.5513 ^ _36905_/Y (INVx4)            fanout 6
   0.6932 ^ place11913/Y (BUFx3)         fanout 64
   0.8241 ^ place11912/Y (BUFx2)         fanout 45
   1.0104 ^ _37460_/Y (AO22x1)           0.325 ns slew
   1.2190 ^ u_striper.lane[6].word[38]$_SDFF_PP0_/D     slack -0.0447

Clock skew sets these paths as well.
The launching register hung on a clock leaf 50 ps later than the other
ungated registers, and the lane registers behind their clock gates are
early, so with 5% OCV on 300 to 420 ps of insertion that shares only the
clock port, the capture clock stood 119 ps ahead of the launch clock on
the worst path.

``flow/clone_select.tcl`` now copies each read select after global
placement, once for each eighth of its 512 mux inputs split by position,
with its own inverter at the centre of its group, so that no select net
spans the band.
The copies are scan flops on the same clock, which sign-off's equivalence
takes as cloned registers.
The RTL is unchanged.
The ``input_valid`` paths are logic depth rather than fanout, and are left
to the repair with the setup margin derived below.

Estimate against extraction
===========================

The repair at the clock tree and at global routing works on a parasitic
estimate.
On run 12's global-route netlist the estimate and sign-off's extraction
were timed side by side at SS with the functional constraints, path class
by path class (``SS.spef`` of sign-off against ``estimate_parasitics
-global_routing`` after a fresh global route with the stage's settings).
The extracted session reproduces sign-off's -44.7 ps.
Gap is estimate slack minus extracted slack, in ps, and Clock, Cell and
Wire split the mean gap.

======================================  =====  =======  =======  ========  =======  =======  ======  ======  ======
Path class                              Paths  WNS est  WNS ext  Gap mean  Gap p95  Gap max  Clock   Cell    Wire
======================================  =====  =======  =======  ========  =======  =======  ======  ======  ======
Replay read select to lane registers    75     -7.9     -44.7    +24.1     +63.6    +77.1    +32.6   -8.5    -0.1
Pointer loop                            70     +111.8   +88.2    +8.8      +33.4    +34.8    +2.1    -7.7    +14.4
Encoder stages                          68     +113.3   +129.1   -14.9     -8.4     -7.3     -3.6    -10.4   -0.8
Registers to clock-gate enables         79     +2.8     -1.9     +10.9     +54.8    +57.7    +3.9    -1.7    +8.7
Inputs to registers                     61     +166.8   +162.9   -5.7      +9.8     +24.1    -8.2    +1.6    +0.9
Registers to outputs                    66     +227.3   +246.4   -27.7     -16.8    -2.8     -18.6   -8.6    -0.5
SRAM pins                               59     -19.4    +93.5    -22.6     +61.8    +78.1    -3.8    -16.1   -2.6
All other register to register          67     -8.6     -30.1    +26.7     +42.8    +46.1    -6.9    -6.7    +40.3
======================================  =====  =======  =======  ========  =======  =======  ======  ======  ======

The replay paths' gap is mostly clock.
The estimate loads the main clock branch too heavily (the clk input net
19.5 fF estimated against 12.6 fF extracted, ``clknet_1_1_0_clk`` 48.5 fF
against 36.6 fF), and clock nets global-route 24% longer than they are
routed, so the lane registers are clocked 55 ps later in the estimate than
in the extraction, while the read selects behind the buffer chain of the
register tree launch only 21 ps later.
The rest is long data wires on the congested M4 and M6, which extract 20 to
50% more capacitance than estimated.
Via resistance is not a cause, since both sides use the kit's cut values.
Fitted per-layer values made the replay class worse (mean gap +43 ps with
the capacitances alone), because one value per layer cannot separate clock
from data nets, so the platform's values stay and the repair takes a
margin instead.

On the critical classes the 210 paths under 100 ps of extracted slack have
a mean gap of +22.3 ps, a 95th percentile of +57.7 ps and a maximum of
+77.1 ps.
Run 13 repairs to a 45 ps margin, the gap of run 12's worst endpoint,
which was fixed before this table was complete; the table's 95th
percentile calls for 60 ps, and the ECO stage repairs what the margin
leaves on the extracted wires.
Not checked: hold and the fast corner, and crosstalk (coupling was
grounded in both sessions).

Hold and scan order
===================

In run 12, 2,476 of the 3,530 hold-buffer chains ended on scan inputs.
Of the 4,475 scan hops, 3,350 crossed from one clock leaf to another and
2,453 of those carried hold buffers, against 15 of the 1,125 hops inside a
leaf.
The chain order set these buffers: the chains are stitched by position at
global placement, before the tree exists, and consecutive flops often sit
on different leaves whose skew exceeds the scan flop's hold margin.
``flow/scan_restitch.tcl`` now orders each chain leaf by leaf after the
tree, ahead of hold repair, keeping each chain's flops, its ends and the
rule that no chain ends on a synchronizer's first stage::

   Scan order by clock leaf: 4475 hops, 3384 crossed leaves before and 698 after; 111 idle buffers removed

The tree's hold repair then inserted 1,731 buffers, against 3,437 in run 12.

Spare cells
===========

``flow/spares.tcl`` adds two spare groups after global placement, beside
the MODE register and beside the packer's beat pointer, the slot input's
pointers and ``slot_ready``: eight scan flops on the ungated core clock
(D tied low, on the chains, not dont_touch) and 32 gates (four each of
NAND2, NOR2, INV, AOI22, OAI22, XOR2, XNOR2 and BUF, inputs tied low,
dont_touch) in each.
The floorplan check counts them and their distance to the registers they
serve::

   PASS spares: mode group has 8 flops and 32 gates, all within 5.7 um of its 1 registers
   PASS spares: ready group has 8 flops and 32 gates, all within 2.5 um of its 39 registers

Ports and slew
==============

The stitcher now puts a ``BUFx2`` between every chain's last flop and its
scan output, where no port buffer was there before (scan_out[2] to
scan_out[4] in run 12).
The placement and global-route repairs run with 20% slew and load margins,
since the extracted load of run 12's worst repair buffers was up to 21%
over the estimate (388 ps against the 320 ps limit).

Flow results
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 13
   * - Tree, setup after repair (estimate)
     - +1.0 ps
     - +44.3 ps
   * - Tree, hold after repair
     - +14.6 ps, 3,437 buffers
     - +14.8 ps, 1,731 buffers
   * - Global routing
     - 0 overflow, setup +0.03 ps, hold +15.0 ps
     - 0 overflow, setup +45.2 ps (margin 45), hold +15.0 ps, 92 hold buffers
   * - Detailed routing, violations by pass
     - 15,495, 2,340, 1,769, 35, 0 (112 min)
     - 15,511, 2,407, 1,728, 48, 2, 2, 0 (135 min)
   * - Cells placed (sign-off)
     - 37,564
     - 36,341

The ECO stage read the routed wires, extracted as sign-off extracts them,
at +2.7 ps of setup at SS and +4.0 ps of hold at FF, with 8 nets over the
slew limit::

   ECO: routed slack before, slow: setup 2.7 ps (TNS 0.0), hold 18.3 ps (TNS 0.0)
   ECO: routed slack before, fast: setup 333.3 ps (TNS 0.0), hold 4.0 ps (TNS 0.0)

ECO stage
=========

The ECO stage's repair failed in run 12 with 1,012,757 router violations.
The cause is ``extract_parasitics``: it rewrites every wire of the database
in the session that runs it, and drops the router's patches.
On run 12's routed database it changed all 40,266 routed nets, and the
router's own checker found 21 markers in a 40 x 40 um window before the
extraction and 41,702 after it, which scales to about a million on the
die.
The stage now extracts in a separate process with the kit's cut
resistances, so that its SPEF is byte-identical to sign-off's, and repairs
in a session whose wires are untouched.
Unchanged cells are locked around the legalizer, and only nets whose pins
changed or moved lose their wires.

In run 13 the repair added 9 slew buffers and 31 hold buffers and resized
one cell, and 79 nets were routed again::

   ECO: legalizing 40 cells, 36341 locked
   ECO: 79 nets to route again
   [INFO DRT-0199]   Number of violations = 810.
   [INFO DRT-0199]   Number of violations = 487.

The router's first pass visits every tile of the block, so it costs as much
time and memory as the route stage's first pass (28 minutes and 26 GB on
14 threads), and its second pass took 19 minutes.
The run was stopped in its third pass for time, so the stage has not yet
been seen to end at 0 violations.
The violations arise around the new cells, where locked neighbours' wires
must move as well.
The stage's repair is now off unless ``LLTX_ECO_REPAIR=1``, and run 13's
final database is the routed database as it stands.

Sign-off
========

``signoff run signoff/lltx.toml --record`` on run 13 ended SIGNOFF FAIL
with 23 checks passed.
Setup and hold pass in both modes at every corner, the scan outputs are
buffered, and slew misses on 9 pins.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS / TT / FF
     - +2.7 / +239.5 / +342.4
     - +17.3 / +14.2 / +2.2
   * - shift SS / TT / FF
     - +4,618 / +4,709 / +4,758
     - +17.3 / +14.2 / +2.2

The worst ten setup paths of run 13, one per endpoint, listed by
``scripts/worst_paths.tcl`` from the final database with sign-off's SPEF,
all start at the slot input's valid bit and end in the packer.
No replay read path is among them.

::

   Worst max paths of mode func at the slow corner:
      slack ps  startpoint                                         endpoint
           2.7  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[6].word[20]$_DFF_P_/D
           6.1  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[6].word[16]$_DFF_P_/D
          12.4  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[6].word[26]$_DFF_P_/D
          13.0  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[6].word[0]$_DFF_P_/D
          13.9  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[2].word[6]$_DFF_P_/D
          14.6  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[6].word[10]$_DFF_P_/D
          17.1  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.carry[9]$_DFF_P_/D
          17.4  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[4].word[15]$_DFF_P_/D
          18.8  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[6].word[4]$_DFF_P_/D
          19.7  u_slot_input.input_valid[0]$_SDFF_PN0_/QN          u_packer.beat_group[4].word[9]$_DFF_P_/D

The script's worst hold path reads 3.8 ps at FF where sign-off reads
2.2 ps on the same endpoint (``slot_data[471]`` to
``u_slot_input.input_group[7].word[23]``); the difference was not traced.

The netlist checks fail::

   fail registers: 18 of 4540 registers' next states differ from the synthesised netlist:
   u_packer.beat_group[0].word[39], u_packer.beat_group[0].word[55], ... and 13 more

Gate simulation of the final netlist fails 10 of its 12 runs on those bits
("byte 4 (position 0) expected 00 seen 80").
Sign-off's equivalence on the stage databases passed on ``3_place.odb`` and
failed on ``4_cts.odb``, and the cone of
``u_slot_input.queue_entry[0].low_word[23]`` showed why: the repair buffer
``wire13317``, which carries ``u_slot_input.input_group[0].word[23]`` to
logic and also to a scan output, had its input moved to the new chain's
last flop.
The chain reorder took the first buffer on the way to the scan output as
the chain's tail load, even where that buffer also fed logic.
It now moves only a buffer whose output goes on to the scan output alone,
and looks through any other.
The clock-tree stage run again from run 13's ``3_place.odb`` with the
corrected script, in a scratch folder, passed sign-off's equivalence::

   PASS  equiv        6 of 6 items passed, 44 s

Run 13's database still carries the wrong wire, so its timing and layout
figures stand for a netlist that differs from the design by that one
connection, and the netlist checks stay in signoff/pending until run 14.
