=====================
Gurla-LLTX Interface
=====================

Gurla-LLTX is the transmit link layer of the memory expander's x8 CXL port.
It accepts up to four 16-byte slots a cycle from the transaction-layer
arbiter, packs them into 256-byte latency-optimized flits, adds a CRC-48 to
each 128-byte half and an interleaved FEC to the flit, keeps every numbered
flit for replay until the receiver acknowledges it, and stripes the flit
onto eight lanes of 64 bits a cycle for the PHY adapter.
A register port on its own management clock sets the SKP interval and the
mode and reports status and events.

This document gives what you see at the ports and registers, fully enough
to verify the block from it.
It describes the base revision, and Revisions gives the changes of the
later revisions.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 6 58

   * - Name
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 941 ps (1.0625 GHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - south
     - Management clock, 10 ns, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - south
     - Management reset, active low
   * - ``slot_valid``
     - in
     - 4
     - ``clk``
     - west
     - Bit i is set when slot i is offered
   * - ``slot_kind``
     - in
     - 8
     - ``clk``
     - west
     - Kind of slot i on ``slot_kind[2i+1:2i]``
   * - ``slot_data``
     - in
     - 512
     - ``clk``
     - west
     - Slot i on ``slot_data[128i+127:128i]``, its byte j on
       ``slot_data[128i+8j+7:128i+8j]``
   * - ``slot_ready``
     - out
     - 1
     - ``clk``
     - west
     - Registered ready. A group is accepted at an edge where it is 1.
   * - ``lane_data``
     - out
     - 512
     - ``clk``
     - east
     - Lane l on ``lane_data[64l+63:64l]``
   * - ``lane_valid``
     - out
     - 1
     - ``clk``
     - east
     - The lanes hold a flit beat
   * - ``lane_skp``
     - out
     - 1
     - ``clk``
     - east
     - The lanes hold the SKP ordered set
   * - ``phy_ready``
     - in
     - 1
     - ``clk``
     - east
     - Adapter ready, one cycle ahead of the transfer
   * - ``ack_valid``
     - in
     - 1
     - ``clk``
     - north
     - Ack of ``ack_seq``
   * - ``ack_seq``
     - in
     - 10
     - ``clk``
     - north
     - Sequence number acknowledged
   * - ``nak_valid``
     - in
     - 1
     - ``clk``
     - north
     - Nak of ``nak_seq``
   * - ``nak_seq``
     - in
     - 10
     - ``clk``
     - north
     - Sequence number to replay from
   * - ``cfg_req``
     - in
     - 1
     - ``mgmt_clk``
     - south
     - Register request
   * - ``cfg_write``
     - in
     - 1
     - ``mgmt_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - ``mgmt_clk``
     - south
     - Register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - south
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``mgmt_clk``
     - south
     - Register acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - south
     - Read data, valid while ``cfg_ack`` is high (0 for a write)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - Scan chain outputs

Every input other than the clocks, resets, scan ports and ``slot_valid`` is
registered in a flop next to its pin before any logic, and every output
comes straight from a flop.
``slot_valid`` is ANDed with ``slot_ready``, counted and compared with the
queue occupancy to form the next ``slot_ready`` in the cycle it arrives, so
it has logic before its flops, and no path runs from it to an output.
An Ack, a Nak or a change of ``phy_ready`` therefore acts one cycle after
the edge that samples it.
In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0, because the
chains are stitched in the layout flow.
``scan_en`` must be 0 in functional operation.


Clocks and resets
=================

``clk`` runs every part of the block except the management side of the
register port, which runs on ``mgmt_clk``.
The registers themselves are in the ``clk`` domain.
In scan shift both clocks run at 10 ns.

Both resets are asynchronous at their pins and active low.
Each is synchronized by two flops on the clock it resets, so both its
assertion and its release take effect at the third edge of that clock
after the pin changes, or at the fourth if the first synchronizer flop goes
metastable, and every flop resets synchronously.
``mgmt_rst_n`` is synchronized twice, once on ``mgmt_clk`` for the
management side and once on ``clk`` for the core side of the register
handshake.
The clocks must run while a reset is asserted.
Each reset can be asserted alone, and the table gives what it does.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``slot_ready`` is 0 and no slot is accepted.
       ``lane_valid`` and ``lane_skp`` are 0.
       Acks and Naks are ignored and not counted.
       ``phy_ready``, ``ack_valid`` and ``nak_valid`` sampled at an edge at
       which the core is in reset are ignored.
       The flit on the lanes is cut at the edge at which the reset acts, and
       its remaining beats are never sent.
       The queue, the pipeline and the replay state are cleared (window
       empty, 80 entries free, next sequence number 0, no replay), the SKP
       counter is 0, and MODE, SKP_INTERVAL and EVENTS take their reset
       values, as does STATUS.headroom_seen in revision B1.
       A register access waits, and the management side is unaffected.
     - The first flit is a payload flit numbered 0.
       A register access that waited is performed.
   * - ``mgmt_rst_n``
     - ``cfg_ack`` is 0 and the handshake is aborted on both sides.
       The registers keep their values, and slot, lane, Ack and Nak traffic
       is unaffected.
     - A request is served from the first ``mgmt_clk`` cycle, because the
       core side leaves reset within four ``clk`` cycles, long before the
       management side.

No port accepts a transfer while the logic behind it is in reset.


Slot input
==========

The arbiter offers up to four slots a cycle.
Slot i is offered while ``slot_valid[i]`` is 1.
The group is accepted at a rising edge of ``clk`` at which ``slot_ready``
is 1, and slots whose valid bit is 0 are ignored.
Slots keep the order of acceptance, and within one group slot 0 comes
first, then 1, 2 and 3 (valid ones only).
The arbiter need not hold a group that was not accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - ``slot_kind``
     - Kind
     - Bytes sent
   * - 2'b00
     - 16-byte slot
     - Bytes 0 to 15
   * - 2'b01
     - 12-byte slot
     - Bytes 0 to 11. Bytes 12 to 15 are ignored and sent as zero when the
       slot takes a 16-byte position.
   * - 2'b10, 2'b11
     - reserved
     - Handled as a 16-byte slot

``slot_ready`` is a flop.
At every edge it is set to 1 only if all of the following hold in the
cycle that the edge ends, and to 0 otherwise:

* the core is not in reset,
* MODE.slot_enable is 1,
* no replay is in progress (from the edge at which a Nak acts to the edge
  that loads the last replayed beat),
* the slots in the queue and in the input register, counted as the edge
  leaves them, number at most 6 (this counts the group accepted at that
  edge and the slots taken into the beat built at that edge),
* at least two replay entries are free.

The queue holds 10 slots.
With this rule no accepted slot is ever lost, including when
``phy_ready`` or a SKP ordered set stops the pipeline.
While the pipeline advances, an accepted slot waits at most two beats.
It waits two only when ``slot_ready`` rose during a pause inside an idle
flit.
With four 16-byte slots offered every cycle, ``phy_ready`` high, no SKP
word and prompt Acks, every payload flit in steady state carries 14 slots,
so only the split position is idle and 3.5 slots leave a cycle.


Flit format
===========

A flit is 256 bytes, numbered 0 to 255 in the order that they leave.
Beat k (k = 0 to 3) holds flit bytes 64k to 64k+63, and beat byte j of
beat k is flit byte 64k+j.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Flit bytes
     - Content
     - Beats
   * - 0 to 1
     - Header
     - 0
   * - 2+16p to 17+16p
     - Slot position p, for p = 0 to 6
     - 0, 1
   * - 114 to 121
     - Split slot (position 7), its bytes 0 to 7
     - 1
   * - 122 to 127
     - CRC0
     - 1
   * - 128 to 131
     - Split slot, its bytes 8 to 11
     - 2
   * - 132+16(p-8) to 147+16(p-8)
     - Slot position p, for p = 8 to 14
     - 2, 3
   * - 244 to 249
     - FEC
     - 3
   * - 250 to 255
     - CRC1
     - 3

Byte j of a slot goes to the first byte of its position plus j.
A position belongs to the beat that holds its first byte.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Beat
     - Positions
     - Spill into the next beat
   * - 0
     - 0, 1, 2, 3
     - Position 3 ends in bytes 64 and 65
   * - 1
     - 4, 5, 6, 7 (split)
     - The split slot ends in bytes 128 to 131
   * - 2
     - 8, 9, 10, 11
     - Position 11 ends in bytes 192 to 195
   * - 3
     - 12, 13, 14
     -

The header is 16 bits, with bits 7:0 in byte 0 and bits 15:8 in byte 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 9:0
     - Sequence number of a payload flit, 0 in an idle flit
   * - 11:10
     - Flit type: 2'b01 payload (numbered and stored), 2'b00 idle (not
       numbered, not stored). 2'b10 and 2'b11 are never sent.
   * - 15:12
     - Zero

An idle slot is 16 zero bytes, and the idle split slot is 12 zero bytes.
An idle flit has a header of 0x0000, every position idle, and its checks.
A payload flit whose positions are all idle is not an idle flit.
It has a sequence number and is stored and replayed like any payload flit.


Packing
=======

The packer is driven by time, not by the arrival of slots.
In every cycle in which the live pipeline advances it builds the next beat,
in the order 0, 1, 2, 3, 0 and so on.
It fills that beat's positions in order from the oldest waiting slots, first
from the queue and then from the input register.
A position with no slot when its beat is built carries idle, and a slot that
arrives later goes to the next free position.
Slots that the beat cannot take stay in the queue for the next beat.
Slots are never reordered.

The split position takes the next slot only if it is a 12-byte slot.
If the next slot is a 16-byte or reserved slot, the split position carries
idle and that slot waits for position 8.

Whether a flit is numbered is decided when its beat 0 is built, from the
free entries in the cycle that the edge ends.
It is a payload flit if at least two replay entries are free, or if one is
free and a slot is waiting (in the queue or the input register).
Otherwise the flit is an idle flit, and no slot is taken into any of its
beats.
A payload flit gets the next sequence number, which is 0 after a core reset
and advances by 1 modulo 1024 with each payload flit, and one replay entry
is allocated to it at that moment.

Empty payload flits are numbered so that a slot that arrives just after a
flit started still leaves in it.
They stop at one free entry, so that idle traffic cannot keep the replay
buffer full.
Because ``slot_ready`` needs the same two free entries, every flit whose
beat 0 is built at an edge at which ``slot_ready`` is 1 is a payload flit,
and a slot accepted at that edge never waits for an idle flit to pass.


CRC and FEC
===========

CRC-48
------

.. list-table::
   :widths: 26 74

   * - Generator
     - x^48 + x^28 + x^27 + x + 1 (0x0000_1800_0003 with the x^48 term
       implied)
   * - Initial value
     - All ones
   * - Bit order
     - Each byte is processed from bit 7 to bit 0, with no reflection
   * - Final XOR
     - None
   * - Check value
     - 0xB0A5_0808_6595 over the ASCII bytes "123456789"
   * - CRC0
     - Over flit bytes 0 to 121, placed in bytes 122 to 127
   * - CRC1
     - Over flit bytes 128 to 243, placed in bytes 250 to 255

Both CRCs are taken over their bytes in increasing order.
Each is placed big-endian, with CRC bits 47:40 in the first byte of its
field (122 or 250) and bits 7:0 in the last (127 or 255).
The generator is primitive, so every error of one or two bits within a half
is detected.

FEC
---

The FEC is three interleaved codes over GF(2^8), with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.
Code k (k = 0, 1, 2) takes every flit byte i with i mod 3 = k, except the
FEC bytes 244 to 249, in increasing order of i.
The CRC0 and CRC1 bytes are included, so the last symbols of each code are
CRC1 bytes.
Code 0 has 84 message symbols, and codes 1 and 2 have 83 each.

Each code is encoded by the generator
g(x) = (x + 1)(x + alpha) = x^2 + 0x03 x + 0x02 in a shift register.
The state (r1, r0) starts at (0, 0), and for each message symbol m in order:

.. code-block:: text

   f  = m ^ r1
   r1 = r0 ^ gfmul(0x03, f)
   r0 = gfmul(0x02, f)

The check bytes of the code are the final r1 and r0.
The message symbols followed by r1 and r0, read as a polynomial with the
first symbol as the highest power, are then zero at x = 1 and x = alpha.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Flit byte
     - Code
     - Check byte
   * - 244
     - 1
     - r1
   * - 245
     - 2
     - r1
   * - 246
     - 0
     - r1
   * - 247
     - 1
     - r0
   * - 248
     - 2
     - r0
   * - 249
     - 0
     - r0

Reference flits
---------------

These values follow from the rules above and can be used to check a model
or the block.
Every byte not listed is zero.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Flit
     - Bytes 0, 1
     - CRC0, bytes 122 to 127
     - FEC, bytes 244 to 249
     - CRC1, bytes 250 to 255
   * - Idle flit
     - 00 00
     - 41 6A 99 91 60 A8
     - E9 E4 65 42 4F 83
     - B9 DA B9 23 A1 55
   * - Empty payload flit, sequence 0
     - 00 04
     - B9 AA 5C 7F AC 38
     - AD 6A 29 57 D7 C3
     - B9 DA B9 23 A1 55


Lanes
=====

Striping
--------

One beat leaves per cycle.
In beat k, lane l carries flit bytes 64k + 8j + l for j = 0 to 7, with byte
j on ``lane_data[64l+8j+7:64l+8j]``, and byte slot j = 0 leaves the lane
first.
Lane 0 therefore carries beat bytes 0, 8, 16 and so on to 56, and lane 7
carries beat bytes 7, 15 and so on to 63.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``lane_valid``
     - ``lane_skp``
     - The lane word is
   * - 1
     - 0
     - A flit beat (payload, replayed or idle flit)
   * - 0
     - 1
     - The SKP ordered set
   * - 0
     - 0
     - Empty, and ``lane_data`` is don't-care. This happens after a core
       reset until the first beat arrives, and at the start of a replay.
   * - 1
     - 1
     - Never

PHY ready
---------

``phy_ready`` is one cycle ahead of the transfer.
If ``phy_ready`` is sampled high at edge n, the adapter takes the word that
stands on the lanes between edge n and edge n+1, and the block loads the
next word at edge n+1.
If it is sampled low, the word stays on the lanes through edge n+1 and is
taken later.
An empty word is taken like any other.

.. code-block:: text

   edge          n     n+1   n+2   n+3
   phy_ready     1     0     1     1     (sampled at the edge)
   lanes after   A     B     B     C
   taken at            A           B

All lanes stop together.
The live pipeline (packer, encoder, replay write and the lane register)
advances in a cycle only if ``phy_ready`` was sampled high at the edge that
began it, no SKP word is being loaded, and no replay holds it.
The slot input register and the queue are never held, and keep accepting
slots by the ``slot_ready`` rule.
The adapter drops ``phy_ready`` about one cycle in seventeen for rate
matching.

SKP ordered set
---------------

The SKP word puts the bytes AA AA AA AA AA AA AA E1, first to last, on every
lane, so each lane's 64 bits are 64'hE1AA_AAAA_AAAA_AAAA.

A counter counts the flits loaded onto the lanes, at the load of beat 3 of
every flit (payload, idle or replayed).
When the count reaches SKP_INTERVAL, and SKP_INTERVAL is not 0, the lane word
after that beat 3 is the SKP word and the counter restarts at 0.
With SKP_INTERVAL = I, exactly one SKP word therefore follows every I-th
flit, and with SKP_INTERVAL = 0 none is sent.
The SKP word holds every upstream stage for its cycle, as a drop of
``phy_ready`` does, and a drop of ``phy_ready`` while the SKP word stands on
the lanes keeps it there.
After a write to SKP_INTERVAL, the first SKP word can come after any number
of flits from 1 to the new interval, and from then on the spacing is exact.
A SKP word already due when SKP_INTERVAL is written is still sent.


Replay
======

Every payload flit is stored exactly as sent, with its header, sequence
number and checks, in one of 80 replay entries.
An entry is allocated when the flit is numbered and is written beat by beat
as the flit goes to the lanes.
Idle flits are not stored.
The free entry count is 80 minus the allocated entries, and is read in
STATUS.

The window is the set of flits that are fully written (all four beats) and
not yet freed, from the oldest to the newest in sequence order modulo 1024.
A flit that is numbered but not yet fully written is not in the window.
An Ack or Nak is judged against the window of the cycle that ends at the
edge at which it acts, so a flit whose beat 3 is written at that edge is
not yet in it.
A sequence number N is in the window if it lies between the oldest and the
newest, both included.
The number after the window is the one that follows the newest flit in the
window, or, with the window empty, the sequence number of the next flit to
be fully written.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Request
     - N in the window
     - N outside the window
   * - Ack N
     - Frees every entry up to and including N, so the oldest becomes N+1
     - Ignored, and counted in EVENTS.ack_bad
   * - Nak N
     - Frees every entry before N, so the oldest becomes N, and starts a
       replay of N to the newest flit written when the replay starts.
       Counted in EVENTS.replays.
     - If N is the number after the window, frees every entry in the
       window, starts no replay and is not counted. Any other N is
       ignored, and counted in EVENTS.nak_bad.

The receiver sends a Nak of the number after the window when it finds an
idle flit corrupted after accepting every numbered flit.
With the buffer full only idle flits leave, and if that Nak were ignored
no entry would be freed again.

Replay stream
-------------

A replay starts at the next flit boundary of the write stage, that is, when
the write stage would write beat 0 of the next live flit.
The live flit being written when the Nak is accepted is therefore finished
and sent first.
The end of the replay is fixed at its start, as the newest flit fully
written by then, so that flit is replayed too and the far end sees no gap.
From the start, the live pipeline holds, and the flits N to that end are
read from the replay buffer and sent in order, each exactly as first sent.
Exactly one empty word (``lane_valid`` and ``lane_skp`` both 0) stands on
the lanes before the first replayed beat, because the first read takes one
cycle more than the held live beat would have.
After the last replayed flit the held live flits follow with no empty word.
``slot_ready`` is set to 0 from the second edge after the edge that samples
the Nak until the edge that loads the last replayed beat, so a group can
still be accepted at that second edge.
New flits wait until the replay ends.

A drop of ``phy_ready`` or a SKP word during a replay holds the replay as it
holds the live pipeline.
Replayed flits are counted for the SKP interval.

Requests during a replay
------------------------

An Ack during a replay frees entries as usual, and the replay still sends
every flit that it set out to send.
A Nak in the window during a replay frees the entries before N and restarts
the replay from N at the next flit boundary of the replay stream, with no
empty word, so the flit being replayed is finished first.
The end of the replay stays where it was fixed at the start.
A Nak of the number after the window during a replay frees entries as an
Ack of N - 1 would, and the replay still sends every flit that it set out
to send.
Any other Nak outside the window during a replay is ignored and counted.
When an Ack and a Nak arrive in the same cycle, the Ack is applied first and
the Nak is then judged against the window that remains.


Registers
=========

The registers are 32 bits wide and ``cfg_addr`` is a word address.
Reserved bits read 0, and writes to them are ignored.
Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 10 22 28 40

   * - Address
     - Name
     - Access
     - Reset value
   * - 0
     - ID
     - RO
     - 0x4C4C_5458
   * - 1
     - MODE
     - RW
     - 0x0000_0001
   * - 2
     - SKP_INTERVAL
     - RW
     - 0x0000_0000
   * - 3
     - STATUS
     - RO
     - 0x0000_0050 after a core reset
   * - 4
     - EVENTS
     - RO, any write clears
     - 0x0000_0000
   * - 5 to 15
     -
     - Reserved
     - Read 0, writes ignored

ID (address 0)
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 31:0
     - RO
     - 0x4C4C_5458
     - Constant ("LLTX" in ASCII)

MODE (address 1)
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 0
     - RW
     - 1
     - slot_enable. While 0, ``slot_ready`` stays 0. Slots already accepted
       still leave.
   * - 7:4
     - reserved
     - 0
     - Headroom N in ECO 2 (see Revisions)
   * - 31:8, 3:1
     - reserved
     - 0
     -

SKP_INTERVAL (address 2)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 15:0
     - RW
     - 0
     - Flits between SKP ordered sets, 0 for none
   * - 31:16
     - reserved
     - 0
     -

STATUS (address 3)
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 6:0
     - RO
     - 80
     - Free replay entries
   * - 7
     - reserved
     - 0
     - headroom_seen in revision B1 (see Revisions)
   * - 8
     - RO
     - 0
     - A replay is in progress
   * - 18:9
     - RO
     - 0
     - Next sequence number
   * - 31:19
     - reserved
     - 0
     -

EVENTS (address 4)
------------------

Each counter saturates at 255.
A write of any data clears all three counters.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 7:0
     - RO
     - 0
     - ack_bad, Acks outside the window
   * - 15:8
     - RO
     - 0
     - nak_bad, Naks outside the window other than the number after it
   * - 23:16
     - RO
     - 0
     - replays, Naks that start or restart a replay
   * - 31:24
     - reserved
     - 0
     -

Register handshake
------------------

The port uses a four-phase request and acknowledge handshake on
``mgmt_clk``:

1. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The block performs the access and raises ``cfg_ack``, with ``cfg_rdata``
   valid for a read and 0 for a write.
3. You drop ``cfg_req``.
4. The block drops ``cfg_ack``.

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must stay stable while
``cfg_req`` is high, and you may raise ``cfg_req`` again only after
``cfg_ack`` is low.
The request crosses into ``clk`` through a two-flop synchronizer, the access
is performed in the core, and the acknowledge crosses back the same way.
An access takes about six ``mgmt_clk`` cycles from ``cfg_req`` to
``cfg_ack`` while the core is out of reset, but the count varies with the
phase of the clocks, so you must wait for ``cfg_ack`` and not count cycles.

An access is performed only while the core is out of reset.
A request that arrives during a core reset waits until the reset ends.
Across a core reset, the outcome depends on when the access was performed:

* A read performed before the reset returns the value before the reset, and
  a read performed after it returns the reset value.
* A write performed before the reset is lost to the reset, and a write
  performed after it takes effect.
* Either way ``cfg_ack`` completes.

A management reset aborts the handshake, drops ``cfg_ack`` and returns the
core side to idle.
A write that the core performed before the reset reached it stays.
Because the reset reaches the two sides at different times, you cannot tell
whether a write in flight was performed, so write it again after the reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Ack and Nak in one cycle
     - The Ack is applied first, and the Nak is judged against the window
       that remains. An Ack N and a Nak N together leave N outside the
       window, so the Nak is ignored and counted.
   * - Ack N and Nak N + 1 in one cycle, N the newest flit
     - The Ack frees the window, and the Nak names the number after it, so
       it frees nothing more and is not counted.
   * - Nak of the number after the window
     - Frees the whole window and starts no replay. Counted in neither
       EVENTS.replays nor EVENTS.nak_bad.
   * - Nak during a replay
     - In the window, it restarts the replay from N at the next flit
       boundary of the replay stream, with the same end. A Nak of the
       number after the window frees the window, and the replay goes on
       unchanged. Any other is ignored and counted.
   * - Nak in the window at the edge that loads the last replayed beat
     - The replay runs again from N to the same end after exactly one empty
       word, and is counted in EVENTS.replays.
   * - Ack during a replay
     - Frees entries. The replay still sends every flit it set out to
       send.
   * - Ack or Nak during a core reset
     - Ignored and not counted
   * - EVENTS write in the cycle of an event
     - The counter is cleared and then counts the event, so it reads 1.
   * - Register read in the cycle of an event or a status change
     - Order free. The read returns the value before or after the change.
   * - Register access across a core reset
     - The access waits for the end of the reset, and the outcome follows
       Register handshake.
   * - Management reset during an access
     - The handshake is aborted. A write already performed in the core
       stays. A write in flight may or may not take effect.
   * - Both resets at once
     - Each has its own effect, and the order of release is free.
   * - ``phy_ready`` drop while the SKP word is on the lanes
     - The SKP word stays on the lanes, and every stage stays held.
   * - ``phy_ready`` drop during a replay
     - The lane word and the replay read are held, and the replay resumes
       with no beat lost or repeated on the lanes.
   * - SKP due during a replay
     - The SKP word follows the beat 3 of the replayed flit that completed
       the count.
   * - SKP or ``phy_ready`` drop at the start of a replay
     - The SKP word or the held word goes first. The replay then starts
       with at most one empty word.
   * - Slots offered as ``slot_ready`` falls
     - Only a group offered at an edge with ``slot_ready`` = 1 is accepted,
       and every accepted slot leaves once and in order.
   * - MODE.slot_enable cleared with slots queued
     - The queued slots leave, and no more are accepted.
   * - SKP_INTERVAL written while counting
     - The next SKP word comes after 1 to the new interval flits, and then
       at the exact interval.
   * - Fewer than two entries free
     - ``slot_ready`` falls and empty flits go as idle flits. A flit with a
       waiting slot is still numbered while an entry is free.
   * - Replay read and write of one SRAM pair
     - Never in one cycle. The first live write after a replay follows the
       last replay read.
   * - EVENTS write in a cycle with fewer than R entries free (revision B1)
     - The counters are cleared, and STATUS.headroom_seen reads 1
       afterwards. The flag is cleared and then set by the same cycle, as a
       counter is cleared and then counts its event.
   * - STATUS read performed at the edge that sets headroom_seen (revision
       B1)
     - The read returns the flag as it was before that edge, 0 if it was
       clear, because STATUS is sampled at the edge that performs the
       access. A read performed at a later edge returns 1 until the flag
       is cleared.
   * - Core reset in a cycle with fewer than R entries free (revision B1)
     - The reset wins, and the flag is 0. It stays 0 while the core is in
       reset.
   * - Write of N while fewer than R entries are free (revision B1)
     - The flag takes the new N at the same edge as the ``slot_ready`` and
       numbering rules, so it always judges the same R as they do. Lowering
       N does not clear a flag that is already set.


Revisions
=========

Three revisions ship: the base revision, which the rest of this document
describes, the ECO revision, which carries both ECOs, and stepping B,
which behaves as the ECO revision at its ports and registers.
Revision B1 is stepping B with one status flag added, and is made in metal
alone.
The ECO revision is built in two steps, and each step is verified on its
own.
ECO 1 is applied to the base, and ECO 2 is applied to ECO 1, so the ECO
revision is ECO 2.
Whatever this section does not change stays as in the base.

ECO 1, split slot
-----------------

The split slot (position 7, flit bytes 114 to 121 and 128 to 131) carries
idle in every flit, and those 12 bytes are always zero.
The packer steps over position 7, so after position 6 the next slot goes to
position 8 whatever its kind.
A 12-byte slot that reaches position 7 therefore goes to position 8 and is
sent there with bytes 12 to 15 zero, as a 12-byte slot in any 16-byte
position is.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Beat
     - Positions that take slots
     - Always idle
   * - 0
     - 0, 1, 2, 3
     -
   * - 1
     - 4, 5, 6
     - 7 (split)
   * - 2
     - 8, 9, 10, 11
     -
   * - 3
     - 12, 13, 14
     -

A payload flit carries at most 14 slots of either kind.
A payload flit whose only idle position is position 7 is a full flit.
The header, CRC0, CRC1 and the FEC are formed as in the base, with the zero
split slot bytes inside CRC0, CRC1 and the FEC.
The numbering rule, the ``slot_ready`` rule, the queue of 10 slots and the
latency bound are those of the base.
MODE[7:4] stays reserved and reads 0.

ECO 2, replay headroom
----------------------

MODE[7:4] becomes the headroom field N, and R is the larger of N and 2.
R takes the place of the two free entries of the base in both the
``slot_ready`` rule and the numbering rule.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 0
     - RW
     - 1
     - slot_enable, as in the base
   * - 7:4
     - RW
     - 0
     - headroom N, 0 to 15
   * - 31:8, 3:1
     - reserved
     - 0
     -

The reset value of MODE stays 0x0000_0001.
N is reset by the core reset and kept through a management reset, like the
rest of MODE.

``slot_ready`` is set to 1 at an edge only if, besides the other conditions
of Slot input, at least R replay entries are free in the cycle that the edge
ends.

When beat 0 of a flit is built at an edge, the flit is a payload flit if any
of the following holds in the cycle that the edge ends:

* at least R replay entries are free,
* at least one entry is free and a slot is waiting in the queue or the input
  register,
* ``slot_ready`` is 1 at that edge, whether or not a group is offered.

Otherwise it is an idle flit.
Both rules use the value of N in the cycle that the edge ends, so a write of
N reaches both at the same edge.
Because ``slot_ready`` is a flop, it is still 1 at the first edge after a
larger N arrives, and a group can be accepted there.
If beat 0 is built at that edge, the third condition makes its flit a
payload flit, so the group does not wait behind an idle flit and the
latency bound holds across every write of N.
While N stays the same, ``slot_ready`` is 1 only with at least R entries
free, and the third condition adds nothing.

With N from 0 to 2, R is 2 and the ECO 2 step behaves exactly as ECO 1.
With Acks withheld on an idle link, empty payload flits stop at R - 1 free
entries, so the buffer never fills with empty flits.
Whatever the Ack round trip, ``slot_ready`` therefore rises whenever Acks
bring the free count back to R, and every offered slot is eventually sent.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - N raised above the free count while slots flow
     - ``slot_ready`` is still 1 at the first edge after N changes in the
       core and is set to 0 there. A group accepted at that edge is sent
       within the latency bound.
   * - N lowered while ``slot_ready`` is low for lack of entries
     - ``slot_ready`` is set to 1 at the first edge after N changes in the
       core at which R entries are free and the other conditions hold.
   * - N written during a replay
     - Takes effect at once. ``slot_ready`` stays 0 until the replay ends,
       and then follows the new R.
   * - Management reset with N set
     - N is kept.
   * - Core reset with N set
     - N returns to 0.
   * - Fewer than R entries free
     - ``slot_ready`` falls, and empty flits go as idle flits unless
       ``slot_ready`` is 1 at their beat 0. A flit with a waiting slot is
       still numbered while an entry is free.

Revision B1, headroom flag
--------------------------

Revision B1 behaves as stepping B, and therefore as the ECO revision, in
every respect but one.
STATUS[7], reserved until now, becomes headroom_seen.
It tells you whether the replay buffer has fallen short of the headroom
since you last cleared the flag, so that you can tune N for the retimers
of the platform.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Bits
     - Access
     - Reset
     - Field
   * - 6:0
     - RO
     - 80
     - Free replay entries
   * - 7
     - RO
     - 0
     - headroom_seen. Set when fewer than R entries were free, cleared by a
       write to EVENTS.
   * - 8
     - RO
     - 0
     - A replay is in progress
   * - 18:9
     - RO
     - 0
     - Next sequence number
   * - 31:19
     - reserved
     - 0
     -

The flag is a flop in the core domain.
At every edge it takes a value from the cycle that the edge ends, by the
first of these rules that applies:

1. While the core is in reset, it is set to 0.
2. If an EVENTS write is performed at that edge, it is set to 1 when fewer
   than R entries are free in that cycle, and to 0 otherwise.
3. If fewer than R entries are free in that cycle, it is set to 1.
4. Otherwise it keeps its value.

R is the larger of N and 2, with N the value of MODE[7:4] in that cycle,
and the free count is the one that STATUS[6:0] reports.
This is the comparison of the ECO 2 rules, so out of reset the flag is set
at every edge at which the free-entry condition of ``slot_ready`` fails,
whether or not ``slot_ready`` is 0 for another reason as well.
Once set, the flag stays 1 whatever the free count does, until an EVENTS
write clears it or the core is reset.
A management reset leaves it as it is, as it leaves the EVENTS counters.
Reads have no side effects, so reading STATUS does not clear it.
The reset value of STATUS stays 0x0000_0050.

At the ports only ``cfg_rdata[7]`` changes.
In a read of STATUS it carries headroom_seen, where stepping B returns 0.
It carries bit 7 of MODE, SKP_INTERVAL and EVENTS as before.
Every other port, register and rule is as in stepping B.
Where requests meet gives the outcome when an EVENTS write, a STATUS read,
a core reset or a write of N meets a change of the flag.


Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Figure
     - Value
     - Conditions
   * - Latency, from the edge that accepts a slot to the edge that loads
       the last beat of its flit into the lane register
     - at most 9 cycles
     - ``phy_ready`` high, no SKP word and no replay
   * - Lane rate
     - one flit every 4 cycles (64 bytes a cycle, 68 GB/s)
     - ``phy_ready`` high and no SKP word
   * - Lane rate with rate matching
     - 16 beats in 17 cycles (64 GB/s)
     - ``phy_ready`` low one cycle in 17
   * - SKP cost
     - one cycle every SKP_INTERVAL flits
     -
   * - Slot payload
     - at most 14 sixteen-byte slots and one 12-byte slot a flit (236
       bytes). With 16-byte slots only, 14 a flit (3.5 a cycle, 59.5 GB/s).
     - In the ECO revision, at most 14 slots of either kind a flit.

The queue and ``slot_ready`` absorb groups of four that arrive faster than
a flit carries them.
The latency bound holds with any number of free entries, because
``slot_ready`` needs two (R in ECO 2), so a slot accepted at an edge that
builds beat 0 never waits for an idle flit.
A group accepted at the end of a pause inside an idle flit waits for that
flit's remaining beats, which gives the worst case of 9.
It does not hold across a pause, a SKP word or a replay after the
acceptance.
