===============================
Gurla-LLTX Integration Notes
===============================

Gurla-LLTX is placed as one hard block, ``lltx``, between the
transaction-layer arbiter on its west side and the PHY adapter on its east
side, with the receive link layer to the north and the management and test
connections to the south.
These notes give what you need to place, connect, time and test it in the
expander.
The ports, registers and their behaviour are specified in the Gurla-LLTX
Interface.


Placement and abutment
======================

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Side
     - Neighbour
     - Ports
     - Pin layers
   * - West
     - Transaction-layer arbiter
     - ``slot_valid``, ``slot_kind``, ``slot_data``, ``slot_ready``
     - M4, M6
   * - East
     - PHY adapter
     - ``lane_data``, ``lane_valid``, ``lane_skp``, ``phy_ready``
     - M4, M6
   * - North
     - Receive link layer
     - ``ack_valid``, ``ack_seq``, ``nak_valid``, ``nak_seq``
     - M5, M7
   * - South
     - Management, clocks, resets and test
     - ``cfg_*``, ``clk``, ``rst_n``, ``mgmt_clk``, ``mgmt_rst_n``,
       ``scan_*``
     - M5, M7

The block uses M1 to M7 for signals over its whole area, so no chip signal
can be routed across it.
M8 and M9 carry only its power straps.
The core clock pin is at the middle of the south edge.
The die is 258.39 x 172.26 um with the core 1.08 um inside it on every
side, and the outline is frozen at RTL freeze.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 941 ps
     - The core clock of the link. The arbiter, the PHY adapter's transmit
       interface and the receive link layer must run on the same clock,
       because the block has no crossing behind its ``clk`` ports.
   * - ``mgmt_clk``
     - 10 ns
     - The management clock, asynchronous to ``clk``

In scan shift both clocks must be driven at 10 ns from one test clock, in
phase.
One chain crosses from ``clk`` flops to ``mgmt_clk`` flops through a lockup
latch, which covers the skew between the two trees but not two unrelated
clocks.
The clock latency of the block at each corner will be in its Liberty view,
which ``make views`` writes from the routed block.


Resets
======

``rst_n`` and ``mgmt_rst_n`` are asynchronous, active-low inputs, and each
is synchronized inside by two flops on the clock it resets.
Each can be asserted alone, and the order of release is free.
The clocks must run while a reset is asserted, because every flop resets
synchronously.

Hold each reset low for at least four cycles of the slowest clock,
``mgmt_clk``, which is 40 ns.
The first synchronizer flop can go metastable at the first edge and settle
to the old value, so the reset is certain to be in it after the second edge
and at the synchronizer output after the third.
The fourth edge resets every flop, including the gated ones, whose clock
gates the reset forces open.
The outputs are defined from then on, so until four cycles of reset have
passed you must not rely on ``slot_ready``, ``lane_valid``, ``lane_skp``
or ``cfg_ack``.

A core reset restarts the sequence numbers at 0, empties the replay buffer
and cuts the flit on the lanes, whose remaining beats are never sent, so
the first beat with ``lane_valid`` after it is beat 0 of payload flit 0.
Whenever ``rst_n`` is asserted, the PHY adapter must therefore restart its
flit framing and the far end its receiver, which includes the expected
sequence number of its receive link layer.


Port timing
===========

Port delays count from the mean clock arrival at the block's port
registers, so the block's clock latency is not part of them, and your clock
tree must balance the neighbours' registers against that mean.
The outside figure is the part of the period that you may use outside the
block, and the minimum outside delay is 0 for every port.
The inside figure is what is left to the block, the period less the
outside delay and the 30 ps setup uncertainty.
Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output drives
4 fF in the block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 20 22

   * - Ports
     - Dir
     - Clock
     - Outside
     - Inside
   * - ``slot_valid``, ``slot_kind``, ``slot_data``
     - in
     - ``clk``
     - 330 ps
     - 581 ps
   * - ``slot_ready``
     - out
     - ``clk``
     - 420 ps
     - 491 ps
   * - ``lane_data``, ``lane_valid``, ``lane_skp``
     - out
     - ``clk``
     - 470 ps
     - 441 ps
   * - ``phy_ready``
     - in
     - ``clk``
     - 470 ps
     - 441 ps
   * - ``ack_*``, ``nak_*``
     - in
     - ``clk``
     - 380 ps
     - 531 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``mgmt_clk``
     - 4 ns
     - 5.97 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - ``mgmt_clk``
     - 4 ns
     - 5.97 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - shift, 10 ns
     - 4 ns (40%)
     - 5.97 ns

Every input but ``slot_valid`` is registered next to its pin, and every
output comes from a flop next to its pin, so no path runs through the block
from port to port.
``slot_valid`` is ANDed with ``slot_ready``, counted and compared with the
queue occupancy to form the next ``slot_ready`` in the cycle it arrives,
and that path is timed with the 330 ps outside delay of the table.


Power
=====

The supply pins, VDD and VSS, are the block's M8 and M9 straps.
Connect the chip grid to them along their length.

The block is signed off for a static drop of at most 3% of 0.63 V,
18.9 mV on each rail, measured from these pins with its own power and
its own grid.
The chip grid's drop up to the pins adds to this, so your IR budget for the
expander must give the block its 18.9 mV and keep the chip's own share
within what is left.
For the chip analysis of operation, take 7.72 mW for the ten macros (two
accessed at 3.06 mW and eight idle at 0.20 mW, estimates from a
typical-only macro view) and the logic's power from the block's sign-off
report.
A core reset opens every clock gate, so in a held core reset all ten macros
are clocked with their chip enable low, 30.6 mW by the same estimates; take
that figure for the chip's analysis of that state. On the workload at
TT the whole block draws 43.36 mW in the base (run 14), 43.37 mW in the ECO
revision (run ECO 2e), 39.958 mW in stepping B (run B7) and 39.958 mW in
revision B1 (run B1).


Scan
====

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of
about equal length, 566 or 567 flops each (4,535 flops in all, with the
lockup latch in chain 7).
The count includes the 16 spare flops, which hold no state of the design,
and the copies of the replay read selects.
Each chain is ordered by clock leaf after the clock tree is built, and
each ``scan_out`` leaves through its own port buffer.
To shift, set ``scan_en`` to 1 and pulse both clocks at 10 ns as described
under Clocks.
``scan_en`` also opens every clock gate, so all flops shift.
Keep ``scan_en`` at 0 in functional operation.

The ASAP7 scan flop has only an inverted output, so the chains invert
between flops.
The chain order and the inversions are those of the delivered netlist.
Only the shift mode is timed as a test mode.


Hand-off views
==============

``make views`` builds the views of the base revision (``views-base``) and
of the ECO revision, which carries both ECOs (``views-eco``), from their
routed databases.
The LEF, Liberty and SDC views of each revision are also committed, under
``views/base`` and ``views/eco``, and each revision's sign-off holds them
equal to a fresh build.
All four revisions are signed off, and their committed views come from
the signed-off layouts.
The GDS, netlist and SPEF are built by ``make`` and not committed: you find
them as ``lltx.gds``, ``lltx.v`` and ``lltx_SS.spef`` (with ``_TT`` and
``_FF``) under ``build/views/base`` and ``build/views/eco``.
Stepping B's views (``make views-b``) are committed under ``views/b`` from
run B7, and its sign-off holds them equal to a fresh build. Its netlist
holds RVT cells beside LVT and SLVT ones, so a chip's timing of the netlist
and SPEF reads the kit's RVT Liberty as well.
Revision B1's views (``make views-b1``) are committed under ``views/b1``
from run B1. Its LEF and SDC equal stepping B's, and its Liberty differs
from stepping B's only in a few arc values of the register port.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - Layout with the standard cells merged. The kit's
       ``fakeram7_64x256`` has no layout, so the ten macros are empty
       cells, and their LEF abstract is their only physical view.
   * - LEF
     - Abstract with the outline, the signal pins on M4 to M7, the supply
       pins on M8 and M9, and an obstruction on M1 to M7 over the whole
       block
   * - Liberty
     - Timing model at the SS, TT and FF corners, each written in a session
       with only that corner loaded and from the ``func`` constraints
       without any port driving cell, so that no arc carries a driver's
       delay. The SDC's 5% and 10% derates are in the arcs. The SRAM has
       only a typical view, so its timing is the same at every corner.
   * - Netlist
     - Final Verilog with the scan chains, the clock tree and the repair
       cells, without fill, tap and decap cells
   * - SPEF
     - Parasitics of the routed block, one file a corner. The kit has one
       extraction rule set, so the three files hold the same values.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes as written from the
       routed block. Their port budgets refer to the mean clock arrival at
       internal port registers, so they serve flat timing with the netlist,
       not timing against the Liberty model.


Revisions
=========

Four revisions ship: the base, the ECO revision, stepping B (release 1.1)
and revision B1 (release 1.2).
The base revision is the block as signed off before the ECOs.
The ECO revision carries ECO 1, the split-slot rule, and ECO 2, the replay
headroom field N, built in that order on the base's routed database.
Both have the same outline, pins, pin order, macros, power grid and clock
tree, so the ECO revision drops into the same place and the same chip
routing.
Stepping B is the next base-layer revision. It has the ECO revision's
function and is implemented again from synthesis in the base's footprint:
the same outline, pins and pin order, so it is a drop-in for the base and
the ECO revision in the same place and the same chip routing.
At the ports and registers it behaves as the ECO revision, and its
difference is inside: a new placement, clock tree and routing, and most
cells in their RVT flavor, which draw less power (39.96 mW on the workload
at TT in run B7, against 43.37 mW for the ECO revision). Its sign-off holds
the outline, pins and pin order to the base's final database.
Revision B1 is stepping B with the headroom flag in STATUS[7]. It is
made in metal alone on stepping B's routed database, so it has stepping
B's cells, places, clock tree, outline, pins, power grid and threshold
implants, and differs from stepping B's masks only in wires and vias on M2
to M6. At the ports only ``cfg_rdata[7]`` changes, which carries the flag
in a read of STATUS. A chip built for stepping B takes revision B1 in the
same place and with the same chip routing.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base
     - ECO revision
   * - Ports
     - as in the Gurla-LLTX Interface
     - unchanged
   * - Split slot (position 7)
     - carries a 12-byte slot when one reaches it
     - always idle; a 12-byte slot that reaches position 7 goes to
       position 8
   * - MODE[7:4]
     - reserved, reads 0, ignores writes
     - N, the replay headroom, reset to 0 by the core reset alone
   * - ``slot_ready`` threshold
     - at least 2 free replay entries
     - at least R free entries, R the larger of N and 2
   * - Empty flit numbering
     - while more than 1 entry is free
     - while at least R entries are free, or ``slot_ready`` was high at
       the accepting edge
   * - Registers
     - 4,519 design flops, 35 of them copies of the replay read selects,
       and 16 spare flops
     - 4 spare flops of the MODE group hold N; 12 spare flops remain
   * - Scan chains
     - 8 chains of 566 or 567 flops
     - unchanged, with the N flops in the spare flops' places


How the ECO revision is built
=============================

The ECO revision is not synthesized or placed again. Each ECO step starts
from the routed database before it, the base's for ECO 1 and ECO 1's for
ECO 2, and ``make eco1`` and ``make eco2`` build them in that order under
build/eco1 and build/eco2. The RTL and bench changes are patches in eco/,
which ``make eco-sources`` applies to a copy.

The step's netlist is its start netlist with the changed logic taken from
a resynthesis of the patched RTL (``make eco2-netlist``). ECO 2's enters
ECO 1's netlist at three early pins of the pointer loop
(``eco/eco2/rectify.sv``), and is proved equal to the resynthesis on the
registers whose logic it changes.

The layout patch applies the difference between the start netlist and
the step's netlist by name, so every other cell keeps its name and
place. A new register takes a spare flop of the MODE group, renamed in
place, which keeps its clock leaf and scan chain. Before routing, the patch
stage proves the patched database's netlist equal to the step's netlist
and fails otherwise. The changed nets are then routed in a scratch session
with every other wire held, and the route stage checks the rules around
them in the whole block. ECO 1 holds every other net as special wiring.
ECO 2 holds the nets within 1 um of its routes' guides as ordinary FIXED
wiring, because the router counts no corner spacing against special wiring
(``ECO_ROUTE_HOLD`` in eco/eco.mk). A last stage extracts the routed wires
and swaps the LVT cells of any path that misses setup to their SLVT
twins, which keep size and pins, so no wire changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change at sign-off
     - ECO 1 (commit 6ac7685)
     - ECO 2 (run ECO 2e)
   * - Cells added
     - 2 (AND2, NAND2)
     - 44, with the four N registers on renamed spare flops
   * - Cells removed
     - 1
     - 17
   * - Cells swapped to SLVT
     - 16
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 6
     - 98

The outline, pins, pin order and clock tree are held by each step's
sign-off, and its macros and 89,751 supply shapes by the frozen check.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make eco-sources``
     - patched copies of the RTL and bench in build/eco1 and build/eco2
   * - ``make eco-bench``
     - sign-off's function checks of each ECO step
   * - ``make eco2-netlist``
     - each step's resynthesis and netlist, with the check against the
       resynthesis
   * - ``make eco1``, ``make eco2``
     - each step's layout patch, routing, flavor swap, fill and GDS
   * - ``make eco1-prove-bad``, ``make eco2-prove-bad``
     - the patch proof failing on the start netlist against the step's
       netlist
   * - ``make eco1-frozen``, ``make eco2-frozen``
     - macros and power grid of a step against its start database
       (``-bad`` shows the check failing on a damaged copy)

Revision B1 is built by ``make b1`` from stepping B's final database,
whose checksum the first stage compares with run B7's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make b1-sources``, ``make b1-bench``
     - B1's patched copy of the RTL and bench in build/b1, and sign-off's
       function checks on it
   * - ``make b1-bench-bad``
     - B1's bench on the RTL before the change, failing on the flag
   * - ``make b1-netlist``
     - the resynthesis of B1's RTL and the step netlist, checked against
       it (``make b1-netlist-prove-bad`` shows the proof failing)
   * - ``make b1-patch``, ``make b1-route``, ``make b1-final``
     - the patch on the spare cells with its proof (``make b1-prove-bad``
       shows it failing), the routing of the changed nets, and the final
       database and GDS
   * - ``make b1-frozen``
     - macros and power grid against stepping B's final database
       (``-bad`` shows the check failing on a damaged copy)

What the block needs from the arbiter
=====================================

The arbiter offers slots with ``slot_valid`` and ``slot_kind`` and may
present a new group in every cycle.
A group is accepted at an edge at which ``slot_ready`` is 1.
``slot_ready`` comes from a flop and stays low while more than six slots
wait, during a replay, while no replay entry is free, while MODE.slot_enable is 0
and during a core reset.


What the block needs from the PHY adapter
=========================================

``phy_ready`` is one cycle ahead of the transfer.
When the adapter drives it high before edge n, it must take the lane word
that stands between edge n and edge n+1.
When it drives it low, the word stays on the lanes for another cycle.
The adapter may drop ``phy_ready`` in any cycle and for any time.
For rate matching it drops it about one cycle in seventeen, because the
lanes run at 68 GB/s for a 64 GB/s link.

Every lane word that the adapter takes is one of three kinds.
A word with ``lane_valid`` set is a flit beat and must be sent.
A word with ``lane_skp`` set is the SKP ordered set on all lanes and must be
sent as such.
A word with both low is empty, carries nothing, and must not be sent.
Byte slot 0 of each lane leaves first.


What the block needs from the receive link layer
================================================

The receive link layer reports, for the flits that the far end received,
which ones it accepted and which one it needs again.
Payload flits have header type 2'b01 and a sequence number, and idle flits
have type 2'b00 and carry none.

* Ack N acknowledges every payload flit up to and including N.
  You can acknowledge several flits with one Ack.
* Nak N asks for a replay from N, which must be the first payload flit
  that the far end did not receive correctly.
  After a Nak N, the far end must discard every flit until N arrives
  again.
* Pulse ``ack_valid`` and ``nak_valid`` for one cycle per message.
  A held Ack repeats itself, and the repeat falls outside the window and is
  counted as bad.
  A held Nak restarts the replay.
* Never acknowledge or reject an idle flit.
  A payload flit whose slots are all idle is acknowledged like any other.
* An Ack and a Nak may come in the same cycle.
  The Ack is applied first.
* Name only flits that the far end has received.
  A name outside the window of sent and unacknowledged flits is ignored and
  counted in EVENTS.

The flit that is being written when a Nak is accepted is sent before the
replay and is sent again as the last flit of the replay, because the replay
runs to the newest flit written when it starts.
The far end discards the first copy while it waits for N.

The block holds 80 flits.
At full rate an Ack must free entries within about 78 flits (294 ns) of
their transmission, or ``slot_ready`` falls for lack of entries.
In ECO 2, ``slot_ready`` also falls while fewer than N entries are free,
which shortens that round trip by about N flits.
