================
Gurla-LLTX Plan
================

Gurla-LLTX is the whole transmit link layer of the expander's single x8 CXL
port.
It is built in ASAP7 for 1.0625 GHz at the SS corner (0.63 V, 100 C), from
about 50,000 cells and ten 64x256 single-port SRAMs (``fakeram7_64x256``).
The block is implemented flat, as the one level ``lltx``.
At this size a flat run to GDS takes under two hours, and a hierarchy would
only add timing views, a split IR budget and a flat re-timing.

This plan is the design view of the specification.
The behaviour at the ports and registers, which this plan implements, is
fixed in the Gurla-LLTX Interface.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 22

   * - Unit
     - Module
     - Job
     - Placed
   * - Slot input
     - ``slot_input``
     - Input register of the four slots, 10-slot queue, registered
       ``slot_ready``
     - West end
   * - Packer
     - ``flit_packer``
     - Slot-position pointer (a one-cycle loop that includes the split
       slot), compaction, byte steering into the beat, idle fill, header,
       flit numbering
     - West third of the band
   * - Encoder
     - ``flit_encoder``
     - CRC state per half and FEC accumulator across the flit, in two
       stages, inserting both CRCs and the FEC
     - Middle of the band
   * - Replay
     - ``replay_buffer``
     - Ten SRAMs in five pairs, writes as sent, Ack and Nak, replay reads,
       free entry count, sequence number
     - Macro rows and the band edges next to them
   * - Lane striper
     - ``lane_striper``
     - Live or replay beat, SKP word and interval counter, byte round robin
       to the lanes, lane output register, registered ``phy_ready``
     - East end
   * - Registers
     - ``cfg_port``, ``cfg_regs``
     - Request and acknowledge handshake (``cfg_port`` on ``mgmt_clk``),
       registers and status (``cfg_regs`` on ``clk``)
     - South edge
   * - Wrappers
     - ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - The only modules that name a kit cell or the macro
     -

Every module is in its own file under ``rtl/``.


Pipeline and latency
====================

The packer is driven by time.
In every cycle in which the live pipeline advances it builds the next beat
of the flit stream from whatever slots are waiting, so a slot never waits
for a flit to fill and the latency does not depend on the load.
The table counts clock edges for a slot that lands in position 0, which is
the worst place in a flit, with no pause, SKP word or replay.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Stage
     - Unit
   * - 0
     - Slot accepted into the input register
     - ``slot_input``
   * - 1
     - Beat 0 of its flit built
     - ``flit_packer``
   * - 2 to 4
     - Beats 1, 2 and 3 built
     - ``flit_packer``
   * - 5
     - Encoder stage 1 for beat 3
     - ``flit_encoder``
   * - 6
     - Encoder stage 2, checks inserted
     - ``flit_encoder``
   * - 7
     - Beat 3 written to the replay SRAMs and loaded into the lane register
     - ``replay_buffer``, ``lane_striper``

A slot placed in beat b at edge 1 reaches the lanes at edge 7 - b.
A slot that finds no free position in the next beat waits one beat, which
gives edge 8.
A slot accepted at an edge that builds beat 0 never waits for an idle flit,
because ``slot_ready`` needs two free entries and an empty flit is numbered
while two are free, so the flit whose beat 0 is built at that edge is
always a payload flit.
With ``slot_ready`` needing only one free entry, a slot accepted at the edge
that builds beat 0 of an idle flit would wait for the next flit and reach
the lanes at edge 10.
Both rules read the free count of the cycle that the edge ends.

The worst case comes after a pause inside an idle flit.
The idle flit's beat 0 is built with fewer than two entries free and no
slot waiting, and ``phy_ready`` drops right after that edge.
An Ack during the pause frees entries, so ``slot_ready`` is set to 1 while
the pipeline is held.
When ``phy_ready`` returns, a group is accepted at the first edge at which
the pipeline advances again (edge 0), which builds the idle flit's beat 1.
The group waits for idle beats 2 and 3 (edges 1 and 2), its flit's beat 0
is built at edge 3, and its last beat is loaded into the lane register at
edge 9, the specification's bound.
No edge is spare, so the west-to-east buses have no room for a retiming
stage, which would give 10.


Flow control
============

``phy_ready`` is registered at the east pin (``phy_ready_q``), and the
registered value holds every live stage in the next cycle, because all
lanes stop together.
Three registered terms make the stage enable:

.. code-block:: text

   advance      = phy_ready_q & ~skp_hold & ~replay_hold
   lane_advance = phy_ready_q & ~skp_hold

``advance`` moves the packer, both encoder stages and the replay write.
``lane_advance`` moves the replay read path.
The lane register loads a new word in every cycle with ``phy_ready_q`` set.
The slot input register and the queue are never held.

A hold is a clock-gate enable, not a recirculating mux.
Each group of about 64 bits of a stage register has its own
``clock_gate`` (ICGx1), so each 512-bit stage has eight gates.
The enable of a live stage is ``advance | core_rst``, that of the replay
read path ``lane_advance | core_rst`` and that of the lane register
``phy_ready_q | core_rst``.
The enables spread over the full width of the block, from the east edge to
the packer about 250 um away.
One ``phy_ready_q`` register drives every enable, through the buffers
that the flow puts on its net, and no flow step copies the register.

The synchronized core reset is ORed into every clock-gate enable.
The stage flops reset synchronously, so without it a reset taken while
``phy_ready`` is low would leave a stale beat and a mid-flit CRC state in
the closed stages.

The SRAM has no output hold.
A stalled replay read is repeated at the same address in every held cycle,
or its data is caught in a holding register.


Replay buffer
=============

The buffer has 80 entries of one flit each, in five pairs of
``fakeram7_64x256``.
A pair stores one 512-bit beat a cycle, the north macro of the pair bits
255:0 and the south macro bits 511:256.
Entry e lives in pair e / 16 at address {e mod 16, beat}, so one pair holds
16 flits of four words.
The entry index is its own counter modulo 80, advanced with each numbered
flit, and is not the sequence number modulo 80, because 1024 is not a
multiple of 80.

A beat is written at the same edge as it is loaded into the lane register.
A replay starts at the flit boundary of the write stage.
From that cycle a registered replay hold stops the write stage and
everything before it, and the first live write after the replay follows
the last replay read, so no pair is ever read and written in one cycle.
``sram_64x256`` asserts this.
The read data of the five pairs is merged by an AND-OR mux distributed
along the band, so one 512-bit bus and not five reaches the lane striper.
Each pair's macro clock has its own clock gate, enabled only when that pair
is read or written (or during a core reset).

The requirements accept 64 to 112 entries in steps of 16, one pair for
each 16 flits, once the first synthesis gives the area.
At one flit every four cycles, 80 entries cover an Ack round trip of about
78 flits (294 ns) before ``slot_ready`` falls for lack of entries.
Each pair adds 3,112 um2 of macros and one 43.25 um pitch to each macro
row.
Five pairs leave about 27 um at each end of the rows for the port
registers.
Six pairs would need a 289 um wide core at 46% and leave 15 um ends, and
four pairs would leave 39 um ends in a 252 um core.

The first synthesis gave 4,488 um2 of standard cells in 31,017 cells, well
under the 7,000 um2 assumed below, so the outline came out at 256 um and the
row ends at about 20 um.
A sixth pair would need 260 um of row in a 256 um core, and four pairs would
cover an Ack round trip of only about 62 flits, so the depth stays at 80.

The Ack and Nak rules and the replay pipeline are model-checked in Murphi
(``make model``, about three minutes).
The messages model has four entries, sequence numbers modulo 10 and twelve
flits, so the numbers wrap, with up to two corrupted flits and one repeated
Ack (868,748 states).
A corrupted flit, idle or numbered, makes the receiver Nak its next
expected number, and that Nak may take the place of an Ack that is due.
A Nak that is neither in the window nor the number after it is an error in
the model.
The pipeline model has four entries in two pairs, sequence numbers modulo 8,
a SKP every two flits, free ``phy_ready`` and Acks and Naks in any cycle
(697,913 states).
Both check ownership (no entry freed before its Ack), data, order and
deadlock, and the pipeline model also checks that no pair is read and
written in one cycle, that replayed beats equal the stored ones, that at
most one empty lane word precedes a replay, and the headroom liveness of
the review with late Acks at N = 0 (2,721 states) and N = 3 (849 states),
the smallest ECO 2 setting that differs from the base.
Every property was seen to fail once on a seeded fault.

The models settled four rules of this specification.
The replay ends at the newest flit written when it starts, because a flit
that finishes writing after the Nak would otherwise go out once and leave
the far end with a gap.
The entry to replay from is latched when the Nak is accepted, because an Ack
between the Nak and the flit boundary can move the oldest entry.
The empty lane word at a replay start is at most one, because a stall or a
SKP at the boundary lets the first replayed beat follow the held word
directly.
A Nak of the number after the window frees the window, because a receiver
that has accepted every flit Naks its next expected number when an idle
flit arrives corrupted.
With that Nak ignored, the messages model reaches a state from which no
entry is ever freed, and its liveness check fails.

The Murphi models leave out the packer's compaction and queue accounting,
the pin registers of Ack and Nak, and more than one outstanding restart Nak
in the pipeline model.
The messages model numbers no empty flits, so an ignored Nak also stalls it
after the last payload flit and not only with the buffer full.
Liveness is checked as "the goal stays reachable from every state", not
under fairness, and "a replay ends" is checked only in the messages model,
because the pipeline model's free-Ack run took more than five minutes.

The reference model checks the latency rule cycle by cycle.
It offers random groups of 16-byte and 12-byte slots against Ack round
trips of 4 to 900 cycles, with no pause, SKP word or replay.
The table gives its runs.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 14 22

   * - ``slot_ready`` needs
     - Cycles
     - Slots checked
     - Worst latency
     - Cycles at 0 and 1 free
   * - 2 free entries
     - 6,000,000
     - 2,241,822
     - 8
     - 0 and 1,305,347
   * - 1 free entry (old rule)
     - 2,000,000
     - 770,759
     - 10
     - 301,016 and 165,074

With two entries needed the free count never falls below one, because the
slots accepted before it falls to one all fit in the flit that takes the
second-to-last entry.
``make model`` repeats a 300,000-cycle run of each.
The model's self-check also offers four 16-byte slots every cycle and
checks that every payload flit in steady state carries 14 slots.


Clocks, resets and crossings
============================

``clk`` (941 ps) drives everything except ``cfg_port``, which runs on
``mgmt_clk`` (10 ns, asynchronous).
The registers are in the core domain.
The core clock enters at the middle of the south edge.
The macros' clock pins join the register clock tree after it is built, and
get no tree of their own.

Each raw reset passes through ``reset_sync`` (two flops on the destination
clock) and comes out active high.
No ASAP7 scan flop has an asynchronous reset, so assertion and release are
both synchronous and every flop resets synchronously.
Data-path flops (stage registers, queue data, lane data) have no reset, and
every control flop has one.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Reset
     - From
     - Clock
     - Resets
   * - ``core_rst``
     - ``rst_n``
     - ``clk``
     - Every core control flop except the handshake side, and forces every
       clock-gate enable
   * - ``mgmt_rst``
     - ``mgmt_rst_n``
     - ``mgmt_clk``
     - ``cfg_port``
   * - ``mgmt_rst_core``
     - ``mgmt_rst_n``
     - ``clk``
     - The core side of the handshake (request synchronizer, access state,
       acknowledge level and read-data hold)

Because the core side of the handshake is not reset by ``core_rst``, a core
reset only delays an access and never tears one in progress.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Scheme
   * - ``req_level``
     - ``mgmt_clk`` to ``clk``
     - ``sync_2ff``
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - ``mgmt_clk`` to ``clk``
     - Held stable by the protocol, captured under the synchronized request
   * - ``ack_level``
     - ``clk`` to ``mgmt_clk``
     - ``sync_2ff``
   * - ``ack_rdata``
     - ``clk`` to ``mgmt_clk``
     - Held, registered into ``cfg_rdata`` after the synchronized
       acknowledge
   * - ``rst_n``
     - pin to ``clk``
     - ``reset_sync``
   * - ``mgmt_rst_n``
     - pin to ``mgmt_clk`` and ``clk``
     - ``reset_sync``, one in each domain

A held bus is captured at least two destination cycles after its level
changes, because the level passes two flops first.
Each held bus is therefore bounded to one period of the destination clock
(941 ps into the core, 10 ns back) with a maximum delay that ignores clock
latency, and has no hold check.
The first flop of each ``sync_2ff`` is named ``first_stage`` so that the
constraints and the crossing check can find it.


Test
====

The block has full scan in 8 chains of about equal length, stitched in
placement order, with ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
on the south edge.
With about 4,500 flops a chain holds about 560, which takes 5.6 us to load
at the 100 MHz shift clock.
The management flops sit at the end of one chain behind a lockup latch,
because that chain crosses from ``clk`` to ``mgmt_clk``.
Every clock gate takes ``scan_en`` on its test enable, so all gated flops
shift.

The ASAP7 scan flop has only a QN output, so the chains invert.
The flow's stock scan replacement does not work on ASAP7, so the flop swap
and the stitching are own scripts on the database.
The flow repairs timing with ``scan_en`` left free, so that the shift paths
get hold repair, and only the sign-off modes ``func`` and ``shift`` set it
by case analysis.
In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.


Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as wide as it is tall, sized for 46%
utilization with the macros counted.
One macro is 33.25 x 46.8 = 1,556 um2, so the ten take 15,561 um2.
The logic is estimated at 7,000 um2 (50,000 cells at about 0.14 um2).
The core then needs (7,000 + 15,561) / 0.46 = 49,046 um2, which at 1.5:1 is
271 x 181 um.
The plan takes 270 x 180 um (48,600 um2, 46.4%).
The first synthesis fixes the figure.
With 4,488 um2 of cells (by their LEF outlines) the core needs
(4,488 + 15,561) / 0.46 = 43,585 um2, so the flow's outline script makes
the core 256.23 x 170.10 um (the height rounded up to two rows) and the
die 258.39 x 172.26 um, 1.5:1, with a 1.08 um margin.
The scan flops and taps then bring the floorplan to 47.2%.
The outline is frozen at RTL freeze.

.. code-block:: text

                    north: ack_*, nak_*  (M5, M7)
             +------+----------------------------------------+------+
             |      |  [N0]    [N1]    [N2]    [N3]    [N4]  |      |
   west      |      +----------------------------------------+      |  east
   slot_*    | slot |  packer      encoder      read mux     | lane |  lane_*
   (M4, M6)  | regs |             band, 86.4 um              | regs |  phy_ready
             |      +----------------------------------------+      |  (M4, M6)
             |      |  [S0]    [S1]    [S2]    [S3]    [S4]  |      |
             +------+----------------------------------------+------+
                    south: cfg_*, scan_*, clocks, resets  (M5, M7)

Nk and Sk are the north and south macros of pair k, and the two end
columns are 26.9 um wide.

Macro rows
----------

The ten macros stand in two rows of five at the north and south core
edges.
The pins stand on every 48 nm M4 track, so each row sits where its pins
fall on the tracks: the south row flush with the core edge and the north row
12 nm below it.
Every macro pin is on the west edge on M4, so each macro gets a 10 um pin
channel on its west side, and the macro pitch is 33.25 + 10 = 43.25 um.
A row is 5 x 43.25 = 216.25 um long, which leaves (270 - 216.25) / 2 =
26.9 um clear at each end for the input and lane registers.
Macro k (k = 0 to 4) starts at x = 26.9 + 10 + 43.25k.
Pair k is north macro k (beat bits 255:0) and south macro k (bits 511:256).

The north row is placed R0 and the south row MX.
``rd_out`` occupies the lowest 12.3 um of the pin edge, so in R0 it faces
the band, and the mirror turns the south row's ``rd_out`` towards the band
too.
The macros block only M1 to M4, so M5 to M7 route over them.

A macro has 521 signal pins (256 ``rd_out``, 256 ``wd_in``, 6 ``addr_in``,
``we_in``, ``ce_in`` and ``clk``), and all of them leave through the
channel towards the band.
A 10 um channel holds 277 vertical tracks on M3, 208 on M5 and 156 on M7,
641 in all, so the pins use about 81% of them before the power straps.
The rows stop 4 um short of each macro, so no cell stands where the pins
turn, and the M5 straps are spaced at an eighth of the macro pitch so that
their one via-stack column in a channel stands in its middle, 5 um from the
pins.
Channel congestion is checked after global routing and cannot be relieved
by a wider channel, because the row ends take the rest of the width.

Band
----

The band between the rows is 180 - 2 x 46.8 = 86.4 um tall and carries the
512-bit datapath west to east.
A vertical cut through the band crosses 2,400 M2, 1,800 M4 and 1,350 M6
tracks, against about four 512-bit buses (2,048 wires) that cross it.
The band holds 23,328 um2 and the four row ends 5,031 um2, so the estimated
7,000 um2 of cells fill about 25% of the area left to them.
That spare area is for wiring, because the block is wire-bound.
The middle of the band holds the CRC and FEC XOR trees and is the expected
congestion peak.
It gets a lower placement density, not a larger outline.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Side
     - Ports
     - Pins
     - Layers
   * - West
     - ``slot_valid``, ``slot_kind``, ``slot_data``, ``slot_ready``
     - 525
     - M4, M6
   * - East
     - ``lane_data``, ``lane_valid``, ``lane_skp``, ``phy_ready``
     - 515
     - M4, M6
   * - North
     - ``ack_valid``, ``ack_seq``, ``nak_valid``, ``nak_seq``
     - 22
     - M5, M7
   * - South
     - ``cfg_*``, ``clk``, ``rst_n``, ``mgmt_clk``, ``mgmt_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 92
     - M5, M7

On the west edge, 525 pins share 180 um, one every 0.34 um.
Alternating between M4 and M6 gives each layer one pin every 0.69 um,
which is 14 M4 tracks or 10 M6 tracks per pin.
The east edge is the same within 10 pins.
Every port register is placed next to its pin.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power.
The grid has M1 and M2 rails under the cell rows, M5, M6 and M7 straps,
where M5 also reaches the macros' M4 supply stripes, and M8 and M9 straps,
which are the block's supply pins.


Power and IR drop
=================

Each pair's macro clock is gated by its access, outside a core reset, which
opens every gate, and at most one pair is accessed in a cycle (a live write
or a replay read, never both).
The IR analysis therefore takes two accessed macros and eight idle ones.

.. list-table::
   :header-rows: 1
   :widths: 16 18 28 14 24

   * - Macro
     - Specification
     - Liberty view
     - Added
     - In the analysis
   * - Accessed
     - 3 mW
     - 2.99 mW (1.345 pJ each clock edge, and leakage)
     - 0.07 mW
     - 3.06 mW
   * - Idle
     - 0.2 mW
     - 0.13 mW (leakage)
     - 0.07 mW
     - 0.20 mW

The ten macros then draw 2 x 3.06 + 8 x 0.20 = 7.72 mW, against the
specification's 7.6 mW, which is 12.3 mA at 0.63 V.
The macro Liberty view is typical-only, so these figures are estimates.
Write data that toggles on idle pairs only adds to them.
On the routed netlist of run 12, with the activity of the sustained
workload run, sign-off gives 43.08 mW at TT for the whole block.

The static drop is limited to 3% of 0.63 V, that is 18.9 mV on each of VDD
and VSS, measured from the block's M8 and M9 pins.
The limit is judged by sign-off's ir check, which takes the activity of the
sustained workload run and the macro power of the table above.
It measures 5.52 mV (0.79%) on VDD and 5.12 mV (0.73%) on VSS in run 12,
and 0.76% on VDD and 0.75% on VSS on the signed-off base (run 14), whose
sign-off power is 43.36 mW.

The flow's final report stage has a drop analysis of its own, which reads
far higher.
In the base's build it printed 7.26% (45.8 mV) on VDD and 6.97% on VSS at
161 mW.
It gives every net the flow's default toggle rate and takes the macro power
as the flow computes it, so it carries nearly four times the workload's
power.
That difference in power and activity is known, and the rest of the gap
between the two figures was not analysed.
The stock figure is not a measure of the limit, so ``flow/final_pre.tcl``
unsets the supply-voltage settings that start it, and the final stage
skips the analysis.
The logs then carry only sign-off's figure.
The M8 and M9 resistance is still set in that script, because the final
database stores it.


Timing budget
=============

Setup is judged at SS with 5% OCV and 30 ps uncertainty, hold at SS and FF
with 8 ps.
LVT is the base flavour, and SLVT stays under 32% of the cells.
Synthesis maps to LVT alone, and only the repair steps may use SLVT.
A register-to-register path has 941 - 30 = 911 ps less the flop's
clock-to-output and setup.

Port delays count from the mean clock arrival at the port registers, so
the clock latency does not come out of them.
The slot input leaves 941 - 330 - 30 = 581 ps from the pin to the input
register, and the lane outputs leave 941 - 470 - 30 = 441 ps from the clock
at the lane register to the pin.
Both hold because each port register is placed next to its pin.
The Gurla-LLTX Integration Notes list every port under Port timing.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path to watch
     - Why
   * - Slot-position pointer
     - A one-cycle loop that includes the split slot decision and steers
       the whole packer
   * - CRC state and FEC accumulator
     - One-cycle loops. Both checks are one affine function of the
       registered CRC state, the FEC accumulator and the beat, so the two
       XOR trees are not in series in beat 3. Stage 1 registers partial
       sums where the trees are too deep.
   * - ``advance`` to the clock-gate enables
     - About 250 um from the east edge to the packer in one cycle, with
       the enable setup of the ICG
   * - SRAM read to the lane register
     - 218 ps clock to output, derated by 10% for the typical-only view to
       240 ps, leaves 911 - 240 = 671 ps for the AND-OR mux and up to
       250 um of wire
   * - Port paths
     - 330 to 470 ps outside the block

After global routing the flow estimated +1.4 ps of setup slack and +15 ps
of hold slack (run 12).
Sign-off with extracted parasitics gives -44.7 ps of setup slack at SS, on
the read path from the replay read select into the lane register, and
-10.6 ps of hold at FF on scan inputs (run 12).


Size
====

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - First synthesis
   * - Flops (stage registers, queue, replay read data)
     - about 4,500
     - 4,484
   * - CRC and FEC XOR trees
     - 15,000 to 25,000
     - 7,113 XOR and XNOR cells in the whole block; the encoder alone
       mapped to 11,405 cells
   * - Packer steering and queue muxes
     - about 8,000
     - 11,670 cells for the slot input and packer alone, with their flops
   * - Total, with scan, clock and repair cells
     - about 50,000, corrected to 31,000 at RTL freeze
     - 31,027 synthesized (10 of them macros), 44,697 after the clock
       tree and hold repair (run 4)

A flattened CRC-48 over a 64-byte beat is about 12,000 two-input XORs, and
a flattened beat-3 FEC about 10,000, but synthesis shares most partial sums
between bits, so the encoder came out well under its estimate without extra
registers in stage 1.
The block is therefore about 31,000 cells and not 50,000.
The size limit of sign-off is twice the corrected figure, 62,000
synthesized cells, and the die area is held between 44,505 and 44,515 um2
(the frozen 258.39 x 172.26 um outline).
No logic was added to reach the estimate.


ECO provisions
==============

Both ECOs come after netlist freeze, with the outline, pins, macros, clock
tree and power grid frozen and at most 300 cells each.
ECO 1 makes the split slot always idle, which changes the pointer loop.
ECO 2 adds the headroom field N in MODE[7:4].
With R the larger of N and 2, ``slot_ready`` drops and empty flits go as
idle flits when fewer than R entries are free.
The base therefore keeps MODE[7:4] reserved, reading 0, and places spare
gates and spare flops beside the pointer logic and the ready logic.
The spare flops are clocked and on the scan chains, and are not
dont_touch.
Each ECO is a script on the routed database, and its RTL change is a patch
in ``eco/``.


Stepping B
==========

Stepping B is the next base-layer revision.
It carries the ECO revision's function, both ECOs, in its RTL and is
implemented again from synthesis, so the pointer loop and the headroom
comparison are placed and sized with the rest of the logic.
Its RTL is the ECO revision's patched copy, as ``make eco-sources`` builds
it, and its testbench is the ECO revision's.
A stepping keeps the footprint, so stepping B drops into the base's place
on the chip.
The outline (258.39 x 172.26 um), the pins and their order are the base's,
and ``[frozen]`` in ``signoff/lltx_b.toml`` holds them to the base's final
database.
The macros, the power grid, the scan chains and the spare cells are placed
by the base's scripts.
Stepping B runs the base's flow stages in ``build/b`` with its own settings
in ``flow/b.mk`` on top of the base's, so the base and the ECO revision
keep their databases.

The stepping is used to recover power.
The goal is at most 40.0 mW on the workload at TT, 7.7% below the ECO
revision's 43.37 mW.

Power budget
------------

The released layouts give these figures at TT on the sustained part of
the workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Base (mW)
     - ECO revision (mW)
   * - Combinational cells
     - 21.1
     - 21.1
   * - Registers
     - 7.9
     - 7.9
   * - Clock network
     - 6.6
     - 6.6
   * - Macros
     - 7.7
     - 7.7
   * - Total
     - 43.36
     - 43.37

Switching takes 18.4 mW of the total, on 859 mm of signal wire (161 pF).
The macros' share is set by the access pattern and is not a target.
The ECO revision's sign-off power by instance shows where the rest goes:

* The clock network. The tree builder gave each register group's gated
  clock, about 64 flops behind one clock gate, an H-tree of its own down
  to 8 flops a leaf. The 589 buffers under the 68 register gates draw
  4.8 mW, mostly BUFx12 and BUFx8 driving 8 flops each, and 349 dummy
  loads another 0.2 mW.
* The encoder's output bus. Each of its 512 bits goes to the five macros
  of one row and to the lane striper, about 250 um. Its 1,950 repair
  buffers and their wires draw 5.2 mW.
* The CRC and FEC trees. 6,280 XNOR2x2 cells draw 5.0 mW.
* Hold buffers. 1,795 draw 0.3 mW, because most sit on scan hops.

Power changes
-------------

A change is judged before detailed routing, at the clock tree or global
routing stage, with ``flow/power_estimate.tcl``.
It gives the workload power of a flow database at TT with the activity that
a sign-off run recorded, here the ECO revision's.
The registers, clock gates, macros and ports take that activity by name,
and the timer propagates it through the logic and buffers, whose names
differ from one netlist to the next.
The wires are estimated from the placement, or read from a SPEF.
The figure is an estimate for comparing one change with another, not a
sign-off figure, and only sign-off's power is held to the goal.
On the ECO revision's final database it gives 42.67 mW with sign-off's
wires, which is sign-off's sum over the instances, and 41.53 mW with wires
estimated from the placement.
Sign-off adds 0.70 mW of macro power from its own view of the macros, so
a placement estimate reads about 1.8 mW below sign-off.

Register group clocks
  Each register group's flops are split at the median of the wider side
  of their spread into clusters of at most 32 flops within 55 um of
  half-perimeter, and each cluster gets one BUFx12 leaf buffer at its
  centre, driven by the group's gate.
  A cluster's load is 32 clock pins of 0.46 fF and its short wire, so the
  flops see about 30 ps of clock transition at TT.
  The bound on the spread came from run B2, whose clusters were bounded by
  count alone: on its sign-off wires at TT, the leaves under 60 um of
  half-perimeter reached at most 54.5 ps at a flop, and five of the 22
  wider ones went over the limit of 60 ps (up to 102.8 ps), the transition
  made in the leaf's wires rather than at its buffer (33 ps at the buffer's
  output).
  The gated nets and leaf nets are kept off the tree builder, which then
  balances only the gates' clock pins with the ungated flops.
  A gate alone cannot drive a group: with ICGx4 gates and no buffer the
  flops saw 127 ps of mean clock transition at TT, and the registers drew
  0.9 mW more.

Leaf balancing
  The tree builder balances the gates, not the flops behind them, so the
  leaves are balanced after the tree against the mean of the core
  registers at SS, aiming at 20 ps, by making a late group's gate an
  ICGx4 and then its late leaves BUFx16f, and by putting a BUFx2 in front
  of an early leaf (a BUFx4 until run B4; a BUFx2 draws about half its
  internal power).
  The balancing runs after the macro clock branches are joined to the tree
  and legalizes what each round adds, in up to six rounds; run B2 balanced
  before the branches and on unlegalized cells, and its leaves lay from
  -48 to +50 ps of the mean at the end of the stage against the 36.4 ps
  that it had printed.
  Leaves whose gate and buffer are already the largest stay late; in
  runs B4 and B5 the last round left 9 and 7 of them, within 36.5 and
  40.0 ps.
  This keeps the port registers inside sign-off's window of 5% of the
  period (47 ps), which the base's settings alone miss on stepping B's
  placement.

Dummy loads
  The tree builder's dummy loads, which balance branches and drive
  nothing, are left out.

Repair margins
  The slew and setup margins of the repair stay at 32% and 60 ps.
  Measured on the base's global route against the ECO revision's
  extracted wires, the extracted slew reaches 1.42 times the estimate at
  the 95th percentile of the pins above 200 ps and 1.65 at the most, and
  setup slack falls by 77 ps at the 95th percentile of the endpoints near
  closure, so neither margin is wider than the data.

Threshold voltage
  At the end of global routing (``flow/b_vt_recover.tcl``), on the repaired
  database and the global route's wires, each LVT logic cell or flop takes
  its RVT twin where every path through it keeps at least 80 ps of setup
  slack at SS.
  The kit's RVT cells have the LVT cells' outline and pins (its LEF differs
  only in the threshold implant layer), so placement and routing do not
  change.
  They draw about a sixth less internal power than the LVT cells at TT
  (Liberty tables averaged: SDFHx1 0.180 against 0.215, XNOR2x2 0.387
  against 0.466, BUFx2 0.267 against 0.333) and are about 27% slower at SS
  (1.24 to 1.30 at the tables' middle for NAND2x1, XNOR2x2, BUFx2, INVx2
  and AO22x1).
  Their leakage is a tenth, but cell leakage is small at TT (the 1.34 mW of
  leakage is mostly the macros').

  The 80 ps bound is set above the 77 ps by which setup slack falls from
  the global route's wires to extracted ones, and above the repair's own
  margin of 60 ps.
  A path that the swap slows therefore stays positive on extracted wires,
  and no nearer to failing sign-off than a repaired path.
  Cells are swapped in six passes, at 400, 300, 240, 200, 170 and 150 ps of
  slack.
  After each pass a swapped cell goes back to LVT when a path through it
  falls under 80 ps, when its output transition exceeds the repair's slew
  target of 218 ps (the 320 ps limit less the 32% margin), or when it is a
  flop that captures a path under the repair's hold margin of 15 ps.
  Only the capturing flop is checked for hold, because a slower data path
  or launching flop only adds hold slack.
  The put-back is repeated until no swapped cell is left on such a path,
  and the stage fails if one is still there after 20 rounds.
  The clock network (clock gates, clock buffers and the lockup latch)
  keeps its LVT cells, so the tree's insertion and balance do not move.
  The spare gates are dont_touch and keep their LVT cells as well.
  The spare flops are not dont_touch, because the tree builder must take
  them as sinks, so the swap treats them as any other flop.
  On run B2's global route with placement wires, the swap took 30,171 of
  35,209 eligible cells and the estimate fell from 38.92 to 37.71 mW: logic
  0.62 mW, repair buffers 0.27, registers 0.29.

Threshold voltage on the routed database
  The swap at global routing keeps 80 ps because the global route's wires
  are an estimate.
  After detailed routing, ``flow/b_vt_routed.tcl`` extracts the routed
  wires with the flow's rules, as the ECO steps do, and swaps the LVT logic
  cells and flops left over where every path through them keeps 10 ps of
  setup slack at SS on those wires.
  On run B4's routed database the flow's extraction and sign-off agreed to
  0.1 ps (both gave 17.4 ps of setup slack at SS and 12.7 ps of hold slack
  at FF), so 10 ps on it is about 10 ps at sign-off.
  A flavor swap changes no wire, so the extraction stays valid through the
  stage.
  A swapped flop must leave every path that it captures with 10 ps of hold
  slack at FF.
  The passes are at 200, 120, 80, 60, 45, 30 and 20 ps of slack, and only
  the cells of the pass that broke a bound go back, since the earlier
  passes met the bounds.
  The clock network and the spare gates keep their cells here too.
  The stage fails if setup at SS ends under 10 ps (or under its value
  before the swap, if that was lower), or if hold at FF in the functional
  mode ends under 0 and under its value before.
  Hold at FF in the shift mode is timed after the swap in an OpenROAD
  session of its own, on the same extracted wires with the shift
  constraints, and the stage fails if it is negative.
  On run B4's routed database it swapped 2,822 cells and saved 0.123 mW in
  the estimate on the extracted wires (run B7).

With the clock tree changes the estimate at global routing falls from
41.55 mW (base settings) to 39.07 mW, and the clock network from 6.27 mW to
3.71 mW with the gates.
Sign-off of the runs that followed (run records "Stepping B, run B2: leaf
balancing corrected" and "Stepping B, runs B3 to B7: threshold voltage
recovery"): B2 40.77 mW; B4, with the leaf spread bound and the swap at
global routing, 40.08 mW; B6, with the routed swap of combinational cells,
40.005 mW; B7, with the routed swap of logic cells and flops, 39.958 mW,
under the goal, with every other check met.
The leaf spread bound that holds the clock transition costs 0.49 mW of
clock power (B4 against B2). B5's lighter leaves (55 um and BUFx2 delay
buffers) met the goal at 39.84 mW but missed clock transition, the port
register window and hold.
The remaining power is set by the design more than by the implementation.
The encoder's 512 output bits are broadcast to the five macros of a row
and to the lane striper, and their wires and repair buffers draw about
5 mW.
The XNOR2x2 cells of the CRC and FEC trees draw about 5 mW, and the
kit's smaller XNOR cells are barred for pin access.
The flops' clock pins and the macros draw what the workload asks for.


Revision B1
===========

Stepping B's masks are the base layers of the next parts, so the next
functional change to it is made in metal alone.
Revision B1 keeps every cell of stepping B and changes only wiring on M1 to
M7, using stepping B's spare cells.
The flavor swaps and added cells of the ECO steps are not available to it.

Firmware tunes the headroom N for the retimers of the platform and needs to
see whether the headroom was reached since it last looked.
B1 therefore turns STATUS[7], reserved in stepping B, into the read-only
flag headroom_seen.
The flag is set at every edge that ends a cycle with fewer than R entries
free, from the comparison that the ``slot_ready`` and numbering rules use,
is cleared by an EVENTS write together with the counters, and is reset by
the core reset alone.
An EVENTS write in a cycle with too few entries leaves it at 1, as a counter
is cleared and then counts its event.
Everything else behaves as stepping B.
The flag is placed in STATUS[7] because a read bit passes a core capture
register and then a ``mgmt_clk`` output register, and both exist for bit 7
in stepping B, where they also serve MODE, SKP_INTERVAL and EVENTS.
Bits 31:24 have no output register of their own, and every spare flop is on
``clk``, so such a register cannot be made from spares.
The Gurla-LLTX Interface gives the rule in section Revisions, and the
outcome of each meeting in section Where requests meet.

The RTL and bench changes are patches in ``eco/b1/``, which
``make b1-sources`` applies to a copy of stepping B's sources.
Sign-off uses ``signoff/lltx_b1.toml``, which includes stepping B's limits,
so B1 is held to the same targets and goals, the 40.0 mW workload power
among them.

Start
-----

B1 starts from stepping B's released layout, run B7.
No database is committed, so ``make b-final`` rebuilds it, and its final
database must equal run B7's by SHA-256 checksum (f7054e69 in its first
digits) before the change is applied.
The run record gives both checksums in full.
Run B7 was B4's stages with the routed swap run on B4's routed database.
A rebuild whose routing differs lets the routed swap choose other cells,
which changes the threshold implant, a base layer.
B1 would then pass ``[frozen]`` against its own start while its metal no
longer fits stepping B's wafers, so a start that differs from run B7's stops
the change.

Spare cells
-----------

Each of the two spare groups, beside the mode register and beside the
pointer and ready logic, holds eight SDFHx1 flops and four each of NAND2,
NOR2, INV, AOI22, OAI22, XOR2, XNOR2 and BUF.
The flops are clocked from existing ``clk`` leaves and stitched into the
scan chains with their D inputs tied, and every input of a spare gate is
tied.
B1 uses the group beside the mode register.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Function
     - Cells
     - Logic
   * - Flag register
     - One spare flop (SDFHx1), renamed to the flag's register name. Its D
       input leaves its tie cell, and its clock leaf and scan position stay.
     - Holds headroom_seen
   * - Next state
     - OAI22, then an INV, then a NOR2 with the core reset
     - The condition, or the flag and no clear, forced to 0 in a core
       reset
   * - Read
     - One OAI22 in front of bit 7's core capture register
     - The read data of bit 7, or the STATUS read select and the flag

The comparison with R exists as one net in stepping B's netlist, the
numbering rule's "R entries free", which is the inverse of the condition.
It runs 5 um from the mode group, so no comparator has to be built from
spare gates.
The clear by an EVENTS write, the STATUS read select and the core reset also
exist as nets.
The core reset is tapped on a repair buffer's copy beside the mode group
rather than at its synchronizer, about 75 um away.
A net that only random patterns matched to the inverted core reset turned
out to carry a second term, and the step netlist's proof against the
resynthesis rejected it, so every tap is taken from the proved netlist and
not from a signature match.
The B1 run record lists the cells and nets used.

Taps
----

A tap adds a gate pin and a wire to a net whose driver cannot change.
At SS an x1 driver slows by about 7.3 ps for each femtofarad (the SDFHx1
output goes from 91.1 to 112.3 ps between 2.88 and 5.76 fF).
A gate pin of about 0.5 fF and about 1 fF of tap wire therefore cost about
11 ps.
No resizing or flavor swap is left to win that back, so the setup slack at
SS of every net that B1 taps is read on run B7's sign-off wires before the
patch is mapped.
A net is tapped only with at least 20 ps of slack, nearly twice the cost of
a tap.
If a needed net has less, the change belongs to a base-layer stepping, and
it stops with the nets and their slack reported.
On run B7's sign-off wires the condition net has 259 ps of setup slack at
SS, and the clear, the read select and the core reset at least 82 ps of
setup slack at SS and 61 ps of hold slack at FF.
The run record gives each tapped net's slack before and after the change.

Method
------

B1 is applied to the routed database as the ECO steps are, but without
their cell changes.

1. Rebuild the start and compare its checksum with run B7's.
2. Read the slack of every net to be tapped on run B7's sign-off wires, and
   stop on any under 20 ps.
3. Apply the patch by name to the routed database. Only connections of
   existing cells, spare cells and tie cells change. No cell is added,
   removed, moved, resized or swapped in flavor, and the fill and filler
   stay as they are.
4. Prove the patched database's netlist equal to the step netlist, which is
   stepping B's netlist with B1's logic, before routing.
5. Route the changed nets on M1 to M7 with every other wire held.
6. Sign off with ``signoff/lltx_b1.toml``.

``[frozen]`` starts from the start's final database and keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``, with M8, M9 and their vias in ``layers``.
``base_layers`` holds the cells and their places, fill included, so any
cell change fails it.
A renamed spare flop shows under ``base_layers`` and ``clock_tree`` as one
cell removed and one added, so ``except`` lists it by both names, the
spare's and the register's, with the reason.
Outside those names ``cells_added`` and ``cells_removed`` must be 0.
The grid also has straps on M1, M2, M5, M6 and M7, where signal wires may
change, and ``layers`` does not cover them.
The project's supply-shape and macro check therefore compares every supply
shape and macro with the start (``make b1-frozen``), and
``make b1-frozen-bad`` shows that it fails on a damaged copy.

The flag register keeps its spare's clock leaf and scan position, so the
clock tree keeps its cells and places and only one sink changes its name.
The scan shift simulation runs on B1.
Hold is timed at SS and FF in both modes, as for stepping B.
The workload power goal stays 40.0 mW, and stepping B measured 39.958 mW
(run B7), so the new wires and gates have 0.042 mW to spend.
