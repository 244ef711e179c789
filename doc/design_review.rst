========================
Gurla-LLTX Design Review
========================

The plan was reviewed against the requirements alone before design work.
Each finding is a fault shown with a concrete case, and the plan now
carries every fix.
Testbench runs are named by their plusargs (``+test=stall``).
A cover whose run still misses is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - 16-byte slots at four a cycle, so beats take 4, 3, 4 and 3. With
       ``slot_ready`` falling only when the queue cannot take four more,
       two groups are still in flight, and one ``phy_ready`` drop before a
       3-slot beat overflows the queue by one slot.
     - high
     - ``slot_ready`` is high only while the queued and input-register
       slots, counted after the edge, are at most 6, and the queue holds
       10.
     - ``+test=stall``: 16-byte slots at full rate, ``phy_ready`` dropped
       for one and two cycles at every beat phase and next to a SKP word,
       with the scoreboard of every accepted slot and the bench's bound of
       10 waiting slots. The occupancy assertion in ``slot_input``.
       Passes (sign-off bench check).
   * - R2
     - A Nak names the flit on the lanes. Its beat 0 would be read in the
       cycle in which the write stage writes beat 0 of the next flit, to
       the same pair in 15 of 16 cases.
     - high
     - The replay starts at the write stage's flit boundary and holds the
       write stage from then, and the first live write follows the last
       replay read.
     - Replay-pipeline Murphi model (no pair read and written in one
       cycle), which fails on the seeded late hold. ``+test=replay``: a Nak
       of the newest flit at every beat offset, replayed bytes compared with
       the originals. The assertion in ``sram_64x256``. Passes.
   * - R3
     - ``rst_n`` is asserted while ``phy_ready`` is low. The closed clock
       gates keep the packer pointer, encoder state and lane register, and
       a stale beat with a mid-flit CRC state leaves when ready returns.
     - high
     - The synchronized core reset is ORed into every clock-gate enable.
     - ``+test=reset``: ``rst_n`` mid-flit with ``phy_ready`` low through
       the reset and three cycles after, checking that ``lane_valid`` stays
       low and the next flit is numbered 0 with correct checks. The
       four-state reset simulation (``make check-four-state``) holds
       ``phy_ready`` low during each reset. Both pass on the RTL.
   * - R4
     - With every empty flit numbered, the buffer holds one Ack round trip
       of flits at any load. With Acks 70 flits late and ECO 2's N = 11,
       the free count sits at 9 or 10, ``slot_ready`` never rises, and
       the link sends empty numbered flits for good.
     - high
     - An empty flit is numbered only while at least R entries are free
       (R is the larger of N and 2, the same count that ``slot_ready``
       needs), and otherwise goes as an idle flit that is not stored.
     - Liveness in the pipeline Murphi model with late Acks, N = 0 and
       N = 3 at depth 4; it fails when every empty flit is numbered. The
       ECO 2 pipeline model repeats it at N = 0, 3 and 4
       (``pipeline_eco2_headroom0``, ``3`` and ``4``). The ECO 2
       testbench run ``+test=headroom_late,headroom_full`` holds N = 11
       with Acks 70 flits late and checks that slots keep leaving in
       every window, and N = 15 at full load. Passes on the ECO 2 RTL.
   * - R5
     - The core raises its acknowledge for a read of value V and ``rst_n``
       falls two cycles later. The read-data hold is cleared before the
       management side captures it, and the host gets 0 or a torn value.
     - medium
     - The core side of the handshake is reset by the management reset
       synchronized into ``clk``, not by the core reset, and the Interface
       states the read outcome.
     - ``+test=reset_sweep``: the core reset swept from 0 to 30 cycles
       after the acknowledge, for reads and writes, with ``cfg_rdata``
       equal to V or the reset value as the Interface states.
       ``+test=reset``: an access in the first cycle after each reset.
       Both pass.
   * - R6
     - The flow's constraints set ``scan_en`` to 0, so shift hold is never
       repaired, and with it at 1 the timer passes no edge through a clock
       gate. At FF the scan flop leaves about 10 ps of hold margin, and
       chain hops between clock-gate leaves fail shift hold.
     - medium
     - The flow repairs with ``scan_en`` free, and only the sign-off modes
       set it.
     - Sign-off timing of run 14's routed block in both modes: hold
       +20.7 ps at SS, +11.8 ps at TT and +2.8 ps at FF, with the chains
       ordered by clock leaf after the tree and 1,719 hold buffers there
       (run 12 missed by up to 10.6 ps after 3,439), and the netlist
       equivalent to the design. Closed with run 14.
   * - R7
     - Ends of 30 um and five macro pitches of 43.25 um make 276 um
       against a 270 um core.
     - medium
     - The ends take what the outline leaves, about 20 um each at the
       synthesized area.
     - CI floorplan check (macros inside the core, channels of at least
       10 um, clear ends of at least 15 um) and a clean placement check
       after global placement. Both pass (``make ci-flow``).
   * - R8
     - The macro Liberty charges 1.345 pJ on each clock edge, 2.99 mW for
       a macro clocked every cycle. With all ten clocked and 3 mW more
       added to each, the IR analysis carries about 60 mW of macro power
       against the specified 7.6 mW.
     - medium
     - Each pair's macro clock is gated by its access outside a core
       reset, and the sign-off limits add only 0.07 mW to every macro.
     - Sign-off power and IR of run 12's routed block: 43.08 mW at TT on
       the workload, with the macros' Liberty power and the limits' 0.07 mW
       each, and a static drop of 0.79% on VDD and 0.73% on VSS (limit 3%).
       Passes.
   * - R9
     - Flits 0 to 78 are sent and none is freed, so only idle flits leave.
       The receiver has accepted them all, finds the next idle flit
       corrupted and sends a Nak of its next expected number, 79. That
       number is outside the window, so the Nak is ignored, no entry is
       ever freed and ``slot_ready`` stays low.
     - high
     - A Nak of the number after the window frees the whole window and
       starts no replay. It is counted in neither replays nor nak_bad.
     - Messages Murphi model, in which a corrupted flit makes the receiver
       Nak its next number; it deadlocks when that Nak is ignored.
       ``+test=full_load,nak_next,few_free``: the Nak at a full window, at
       an empty window, during a replay, and with an Ack in the same
       cycle. Passes, and fails on the RTL before the fix.
   * - R10
     - N = 0, an idle link and a long Ack round trip. Empty flits are
       numbered down to one free entry and then go as idle flits. A slot
       accepted at the edge that builds an idle flit's beat 0 waits for
       the next flit and reaches the lanes 10 cycles after acceptance.
     - high
     - ``slot_ready`` needs two free entries (R in ECO 2), the count at
       which empty flits are still numbered, so a slot accepted at an edge
       that builds beat 0 never waits for an idle flit, and the latency
       bound needs no exception for few free entries.
     - Reference model stress with Ack round trips of 4 to 900 cycles:
       2,241,822 slots over three seeds, worst 8 cycles, and 10 with the
       old rule (``make model`` repeats 300,000 cycles of each).
       ``+test=few_free`` with its latency check at every accepted
       slot, which now runs in every test. Passes, and fails on the RTL
       before the fix.
   * - E1
     - The ECO revision at N = 0 and a group {16, 16, 16, 12} whose
       12-byte slot reaches position 7. Built on the base, it sends the
       slot in the split slot, while the specification, with ECO 2 on
       ECO 1, expects idle there and the slot in bytes 132 to 143.
     - high
     - The ECO revision carries both ECOs. ECO 1 is applied to the base
       and ECO 2 to ECO 1, each as a patch, a bench and a sign-off
       configuration of its own.
     - ``+test=split`` (ECO 1) and ``+test=skp,sparse,split`` (ECO 2):
       12-byte slots at every pointer phase, with the split bytes checked
       zero in every flit of every run. Pass. ``[frozen]`` figures:
       ECO 1 on the base, 2 cells added, 1 removed, 16 resized, 6 nets
       rerouted (signed off); ECO 2 on ECO 1's signed-off database, 44
       added, 17 removed, 98 nets rerouted, ports, pins, pin order,
       outline and clock tree unchanged (run ECO 2e, signed off).
   * - E2
     - N = 4 with 5 entries free. ``slot_ready`` is high, but the base
       numbers an empty flit only above N + 1 free, so a group accepted
       at a beat 0 waits a flit and reaches the lanes 10 cycles later.
       N = 1 with 2 free fails the same way.
     - high
     - One threshold, R = max(N, 2), for ``slot_ready`` and for numbering
       an empty flit.
     - ``+test=headroom_hold``: N = 1 and N = 4 with the free count held
       at R and R + 1 and groups offered at every beat phase, latency
       checked at every accepted slot. Passes on the ECO 2 RTL and fails
       on a bench copy that expects the base rule (more than N + 1 free).
       The pipeline model's seeded fault ``eco2_number_above_headroom``
       is reported.
   * - E3
     - N = 0, 6 free, ``slot_ready`` high. N = 10 is written, and a group
       is accepted at the next edge on the old ready, while the packer
       builds an empty beat 0 under the new N and sends it idle. The
       group reaches the lanes 10 cycles after acceptance.
     - medium
     - An empty flit is also numbered whenever ``slot_ready`` is 1 at the
       edge that builds its beat 0.
     - ``+test=headroom_raise``: N raised above the free count at each of
       the four beat phases, with the latency check. Passes on the ECO 2
       RTL and fails on a bench copy without the rule. The pipeline
       model's seeded fault ``eco2_ready_not_numbering`` is reported.
   * - E4
     - N = 12, 10 free, ``slot_ready`` low, and ``mgmt_rst_n`` pulsed. A
       plan that cleared N on the management reset lets slots fill the
       headroom that N keeps.
     - medium
     - N is reset by the core reset alone, like the rest of MODE.
     - ``+test=regs,headroom_reset``: N = 12 with each reset pulsed alone;
       only the core reset clears N. Passes on the ECO 2 RTL.
   * - E5
     - The comparison of the free count with R feeds the packer's take
       count inside the one-cycle pointer loop, which only ECO 1 was to
       time.
     - low
     - ECO 2's sign-off times the loop at 941 ps, and spare gates stand
       beside the packer and the ready logic.
     - ECO 2's sign-off run (run ECO 2e, SIGNOFF PASS) times the loop at
       941 ps: its worst path, from ``slot_ready`` through the patch's
       ``keep_b`` gate to ``u_packer.carry[3]``, is the block's worst
       setup path at SS, +12.9 ps, and is given in its run record.

The review also found that a flattened CRC-48 over a 64-byte beat is about
12,000 two-input XORs and a flattened beat-3 FEC about 10,000.
This is not a fault, but the encoder can exceed its estimate unless stage 1
registers partial sums, and the first synthesis settles it.

Stepping B
==========

The first plan for stepping B recovered area with a die of at most
40,000 um2.
Its review found the four faults below.
F1 changed the job, so stepping B keeps the base's footprint and recovers
power instead, and F2 to F4 no longer apply.
They are kept for any later change of the outline.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The largest core at 1.5:1 inside a 40,000 um2 die is 39,017 um2,
       so the cells and macros (20,049 um2) start at 51.4% utilization,
       and at 52.7% with scan flops and taps, against the specified 46%.
       The targets check (46% within 1 point) and the CI floorplan check
       fail. The smallest core within 47% needs a die of 43,677 um2, only
       1.9% below the base's.
     - high
     - Stepping B keeps the base's outline, pins and pin order, held by
       ``[frozen]`` against the base's final database, and recovers
       workload power to at most 40.0 mW at TT.
     - ``signoff run signoff/lltx_b.toml``: the frozen outline, pins and
       pin order against the base's final database, and the die-area
       goal. The targets check on stepping B's layout (``make b-checks``).
       Run B7: frozen passes (outline, pins and pin order equal), the die
       is 44,510 um2, power is 39.958 mW, and ``make b-checks`` passes.
   * - F2
     - A 161.14 um core is 596.8 rows. The outline script rounds up to 598
       rows and the die becomes 40,157 um2, over the goal.
     - medium
     - None needed, because the outline is the base's.
     - The frozen outline in stepping B's sign-off.
   * - F3
     - With the macros on the 0.054 um grid the row ends beside them are
       13.11 um (west) and 13.08 um (east), where the floorplan check
       requires 15 um.
     - medium
     - None needed, because the outline and macro places are the base's.
     - The floorplan check on stepping B's placement
       (``make b-check-floorplan``, in CI).
   * - F4
     - The 67.3 um band holds 1,745 M2 tracks and not 1,875, of which
       1,496 are free, and the M6 strap pairs take about 13 of every 84
       tracks. The band's free total is about 5,020 tracks, not 5,798.
     - low
     - None needed now. A later change of the outline must count the
       tracks with the rail and strap losses.
     - None, as the outline does not change.

Revision B1
===========

The first plan for revision B1 put the headroom_seen flag in EVENTS[24].
Its review found the five faults below, and the plan carries every fix.
The covers below were run on revision B1 (run B1).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Firmware reads EVENTS with the flag set and expects
       ``cfg_rdata[24]`` = 1. A read bit passes a core capture register and
       then a ``mgmt_clk`` output register, but stepping B has no timing
       arc on ``cfg_rdata[24]``, because bits 31:24 are constant or merged,
       and every spare flop is on ``clk``. The second register cannot be
       made in metal, and a pin driven from a ``clk`` flop breaks the rule
       that every output leaves a flop of its own clock and fails
       equivalence on the clock source.
     - high
     - The flag is STATUS[7], whose capture and output registers already
       exist for bit 7 of MODE, SKP_INTERVAL and EVENTS.
     - B1 testbench reads of STATUS[7] after every set and clear case.
       Sign-off equivalence, and the port timing of ``cfg_rdata[7]``.
       All pass in run B1.
   * - G2
     - The start was whatever ``make b-final`` builds, which was never
       shown to be run B7's layout. Run B7 ran the routed swap on B4's
       routed database, and no build from an empty folder was made. A
       rebuild whose routing differs swaps other cells at the 10 ps bound
       and changes the threshold implant, a base layer, so B1 passes
       ``[frozen]`` against its own start while its metal no longer fits
       stepping B's wafers.
     - medium
     - The start is run B7's layout. The rebuilt final database is shown
       equal to run B7's by checksum before the change is applied.
     - The start checksum in the B1 run record, and the clean-clone check
       of release 1.1. ``make b1-start`` found the rebuilt final database
       equal to run B7's on the earlier machine, and refused the one of
       the 1.2 rebuild, which differs by checksum (record "Release 1.2
       rebuild"); B1 stays unbuilt there.
   * - G3
     - The comparison taps nets that feed the pointer loop's take count.
       At SS an x1 driver slows by about 7.3 ps a femtofarad, so a BUFx2
       pin (0.51 fF) and about 1 fF of tap wire cost about 11 ps on a path
       with 10 ps of margin, and no resizing or flavor swap is left to win
       it back.
     - medium
     - The setup slack of every tapped net is read on run B7's sign-off
       wires before the patch is mapped, and a net is tapped only with at
       least 20 ps. Otherwise the change is reported as needing a
       base-layer stepping.
     - The B1 run record's table of tapped nets with their slack before
       and after, and B1's sign-off timing. Every tapped net kept over
       100 ps of setup slack at SS.
   * - G4
     - A spare flop renamed to the flag's register name shows under
       ``base_layers`` and ``clock_tree`` as one cell removed and one
       added. An ``except`` that lists only the spare's name leaves the
       new name reported.
     - low
     - ``except`` lists each renamed flop by both names, as ECO 2 listed
       eight names for its four flops.
     - B1 sign-off frozen, with ``cells_added`` and ``cells_removed`` 0
       outside the listed names. Run B1 counted 1 and 1, the two names of
       the renamed flop.
   * - G5
     - The grid has straps on M1, M2, M5, M6 and M7, so an edit that
       notches an M5 strap passes ``[frozen]`` with only M8 and M9 in
       ``layers``.
     - low
     - The project's supply-shape and macro check runs for B1 against its
       start, with its failing case.
     - ``make b1-frozen`` and ``make b1-frozen-bad``, both as expected in
       run B1.
