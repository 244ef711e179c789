#!/usr/bin/env python3
"""Transmit link layer reference model"""

import argparse
import os
import random
import sys

FLIT_BYTES = 256
BEAT_BYTES = 64
LANES = 8
POSITIONS = 15
SPLIT = 7
SEQ_MOD = 1024
DEPTH = 80
REVISIONS = ("base", "eco1", "eco2")

TYPE_IDLE = 0
TYPE_PAYLOAD = 1
KIND_16 = 0
KIND_12 = 1

POLY48 = 0x0000_1800_0003
CRC_MASK = (1 << 48) - 1
CRC0_RANGE = (0, 122)
CRC1_RANGE = (128, 244)
CRC0_FIELD = 122
CRC1_FIELD = 250
FEC_FIELD = range(244, 250)

GF_POLY = 0x11D
SKP_LANE = 0xE1AA_AAAA_AAAA_AAAA


# CRC-48, two independent ways

def crc48_bitwise(data, crc=CRC_MASK):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 47) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & CRC_MASK
            if feedback:
                crc ^= POLY48
    return crc


def _crc48_table():
    table = []
    for top in range(256):
        crc = top << 40
        for _ in range(8):
            crc = ((crc << 1) ^ POLY48 if crc >> 47 else crc << 1) & CRC_MASK
        table.append(crc)
    return table


CRC_TABLE = _crc48_table()


def crc48(data, crc=CRC_MASK):
    for byte in data:
        crc = ((crc << 8) & CRC_MASK) ^ CRC_TABLE[((crc >> 40) ^ byte) & 0xFF]
    return crc


# GF(2^8) and the interleaved FEC

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
        b >>= 1
    return product


def fec_code_symbols(flit, code):
    return [flit[i] for i in range(FLIT_BYTES) if i % 3 == code and i not in FEC_FIELD]


def fec_remainder(symbols):
    r1 = r0 = 0
    for symbol in symbols:
        feedback = symbol ^ r1
        r1 = r0 ^ gf_mul(0x03, feedback)
        r0 = gf_mul(0x02, feedback)
    return r1, r0


def fec_bytes(flit):
    """Return the six FEC bytes for flit bytes 244..249."""
    field = {}
    for code in range(3):
        r1, r0 = fec_remainder(fec_code_symbols(flit, code))
        low, high = [i for i in FEC_FIELD if i % 3 == code]
        field[low] = r1
        field[high] = r0
    return bytes(field[i] for i in FEC_FIELD)


def fec_syndromes(symbols, r1, r0):
    """Evaluate the codeword polynomial at 1 and at alpha."""
    syndromes = []
    for root in (0x01, 0x02):
        value = 0
        for symbol in list(symbols) + [r1, r0]:
            value = gf_mul(value, root) ^ symbol
        syndromes.append(value)
    return syndromes


# Flit assembly

def slot_bytes(kind, data):
    """Bytes of one slot as sent (data is 16 bytes or a 128-bit integer, byte 0 least significant)."""
    if isinstance(data, int):
        data = data.to_bytes(16, "little")
    data = bytes(data).ljust(16, b"\0")[:16]
    if kind == KIND_12:
        return data[:12] + bytes(4)
    return data


def position_offset(position):
    if position < SPLIT:
        return 2 + 16 * position
    if position == SPLIT:
        return 114
    return 132 + 16 * (position - 8)


def insert_checks(flit):
    flit = bytearray(flit)
    flit[CRC0_FIELD:CRC0_FIELD + 6] = crc48(flit[CRC0_RANGE[0]:CRC0_RANGE[1]]).to_bytes(6, "big")
    flit[CRC1_FIELD:CRC1_FIELD + 6] = crc48(flit[CRC1_RANGE[0]:CRC1_RANGE[1]]).to_bytes(6, "big")
    flit[244:250] = fec_bytes(flit)
    return flit


def assemble_flit(positions, seq=0, numbered=True):
    """Build a flit from 15 positions, each None (idle) or (kind, data)."""
    if len(positions) != POSITIONS:
        raise ValueError("a flit has 15 slot positions")
    flit = bytearray(FLIT_BYTES)
    if numbered:
        header = (TYPE_PAYLOAD << 10) | (seq % SEQ_MOD)
    else:
        if any(slot is not None for slot in positions):
            raise ValueError("an idle flit carries no slot")
        header = TYPE_IDLE << 10
    flit[0:2] = header.to_bytes(2, "little")

    for position, slot in enumerate(positions):
        if slot is None:
            continue
        kind, data = slot
        payload = slot_bytes(kind, data)
        start = position_offset(position)
        if position == SPLIT:
            if kind != KIND_12:
                raise ValueError("only a 12-byte slot takes the split position")
            flit[114:122] = payload[0:8]
            flit[128:132] = payload[8:12]
        else:
            flit[start:start + 16] = payload
    return insert_checks(flit)


def fill_positions(slots, split_idle=False):
    """Fill one flit's positions in order from the slot list; return positions and the slots left."""
    positions = [None] * POSITIONS
    waiting = list(slots)
    for position in range(POSITIONS):
        if not waiting:
            break
        if position == SPLIT and (split_idle or waiting[0][0] != KIND_12):
            continue
        positions[position] = waiting.pop(0)
    return positions, waiting


# Lanes

def beats(flit):
    return [bytes(flit[BEAT_BYTES * k:BEAT_BYTES * (k + 1)]) for k in range(4)]


def stripe(beat):
    """Return lane_data for one beat as a 512-bit integer."""
    word = 0
    for lane in range(LANES):
        for j in range(8):
            word |= beat[8 * j + lane] << (64 * lane + 8 * j)
    return word


def unstripe(word):
    beat = bytearray(BEAT_BYTES)
    for lane in range(LANES):
        for j in range(8):
            beat[8 * j + lane] = (word >> (64 * lane + 8 * j)) & 0xFF
    return bytes(beat)


SKP_WORD = sum(SKP_LANE << (64 * lane) for lane in range(LANES))


# Replay window

class ReplayWindow:
    """Sequence numbers, window and replay order of the replay buffer, per flit."""

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.next_seq = 0
        self.allocated = []
        self.written = 0
        self.newest = None
        self.replay = []
        self.replay_pending = None
        self.restart = None
        self.ack_bad = 0
        self.nak_bad = 0
        self.replays = 0

    @property
    def free(self):
        return self.depth - len(self.allocated)

    @property
    def window(self):
        return self.allocated[:self.written]

    @property
    def replaying(self):
        return self.replay_pending is not None or bool(self.replay)

    def number(self):
        if self.free < 1:
            raise RuntimeError("no free entry to number a flit")
        seq = self.next_seq
        self.allocated.append(seq)
        self.next_seq = (seq + 1) % SEQ_MOD
        return seq

    def write_done(self, seq):
        if self.written >= len(self.allocated) or self.allocated[self.written] != seq:
            raise RuntimeError("flit %d completed out of order" % seq)
        self.written += 1
        self.newest = seq

    @property
    def following(self):
        """Number after the newest flit in the window, or the next flit to complete when it is empty."""
        if self.allocated:
            return (self.allocated[0] + self.written) % SEQ_MOD
        return self.next_seq

    def _offset(self, seq):
        window = self.window
        if not window:
            return None
        offset = (seq - window[0]) % SEQ_MOD
        return offset if offset < len(window) else None

    def _free_first(self, count):
        del self.allocated[:count]
        self.written -= count

    def ack(self, seq):
        offset = self._offset(seq)
        if offset is None:
            self.ack_bad = min(self.ack_bad + 1, 255)
            return False
        self._free_first(offset + 1)
        return True

    def nak(self, seq):
        offset = self._offset(seq)

        # The receiver sends this Nak after a corrupted idle flit. With a full
        # buffer nothing else would free an entry, so it acts as an Ack of the window.
        if offset is None and seq == self.following:
            self._free_first(self.written)
            return True

        if offset is None:
            self.nak_bad = min(self.nak_bad + 1, 255)
            return False
        self._free_first(offset)
        self.replays = min(self.replays + 1, 255)
        if self.replay:
            self.restart = seq
        else:
            self.replay_pending = seq
        return True

    def cycle(self, ack=None, nak=None):
        """Apply one cycle's Ack and Nak, the Ack first."""
        if ack is not None:
            self.ack(ack)
        if nak is not None:
            self.nak(nak)

    def begin_replay(self):
        """Start the pending replay at the write stage's flit boundary; its end is the newest written flit."""
        start = self.replay_pending
        self.replay_pending = None
        count = (self.newest - start) % SEQ_MOD + 1
        self.replay = [(start + i) % SEQ_MOD for i in range(count)]

    def next_replay_flit(self):
        """Return the next flit to replay, at a flit boundary of the replay stream."""
        if self.restart is not None:
            newest = self.replay[-1]
            count = (newest - self.restart) % SEQ_MOD + 1
            self.replay = [(self.restart + i) % SEQ_MOD for i in range(count)]
            self.restart = None
        return self.replay.pop(0) if self.replay else None


# Live pipeline, cycle by cycle

BEAT_POSITIONS = ((0, 1, 2, 3), (4, 5, 6, SPLIT), (8, 9, 10, 11), (12, 13, 14))
QUEUE_SLOTS = 10
READY_LIMIT = 6
READY_FREE = 2
EMPTY_FREE = 2
LANE_DELAY = 3
LATENCY_LIMIT = 9


class LivePipeline:
    """Slot input, packer and entry count per edge, with phy_ready high and no SKP or replay."""

    def __init__(self, headroom=0, depth=DEPTH, revision="base"):
        self.window = ReplayWindow(depth)
        self.revision = revision
        self.split_idle = revision != "base"
        self.set_headroom(headroom)
        self.edge = 0
        self.slot_ready = False
        self.waiting = []
        self.beat = 0
        self.seq = None
        self.flit_slots = []
        self.flit_positions = []
        self.loads = {}

    def set_headroom(self, headroom):
        """Write MODE.N; it counts from the next edge for ready and numbering alike."""
        self.headroom = headroom
        self.ready_free = max(headroom, READY_FREE)
        self.empty_free = max(headroom, EMPTY_FREE)

    def step(self, offer, ack=None):
        """Clock one edge with the offered slot kinds and the Ack leaving the pin register.

        Return (sequence number or None, slots as (accept edge, kind), positions) for
        a flit whose beat 3 is loaded into the lane register at this edge, else None.
        """
        free = self.window.free

        # Number the flit at beat 0. In ECO 2 a ready flop still high from the old N also numbers it.
        if self.beat == 0:
            numbered = free >= 1 and (bool(self.waiting) or free >= self.empty_free)
            if self.revision == "eco2" and self.slot_ready:
                numbered = True
            self.seq = self.window.number() if numbered else None
            self.flit_slots = []
            self.flit_positions = []

        # Fill this beat's positions from the oldest slots
        if self.seq is not None:
            for position in BEAT_POSITIONS[self.beat]:
                if not self.waiting:
                    break
                if position == SPLIT and (self.split_idle or self.waiting[0][1] != KIND_12):
                    continue
                self.flit_slots.append(self.waiting.pop(0))
                self.flit_positions.append(position)
        if self.beat == 3:
            self.loads[self.edge + LANE_DELAY] = (self.seq, self.flit_slots, self.flit_positions)
        self.beat = (self.beat + 1) % 4

        # Judge the Ack before this edge's replay write
        if ack is not None:
            self.window.ack(ack)
        loaded = self.loads.pop(self.edge, None)
        if loaded is not None and loaded[0] is not None:
            self.window.write_done(loaded[0])

        # Accept the group and set ready
        if self.slot_ready:
            self.waiting.extend((self.edge, kind) for kind in offer)
        if len(self.waiting) > QUEUE_SLOTS:
            raise RuntimeError("edge %d: %d slots wait, the queue holds %d"
                               % (self.edge, len(self.waiting), QUEUE_SLOTS))
        self.slot_ready = len(self.waiting) <= READY_LIMIT and free >= self.ready_free
        self.edge += 1
        return loaded


def full_load_check(cycles=2000, settle=100, revision="base", group=(KIND_16,) * 4, expected=POSITIONS - 1):
    """Offer the group every cycle with prompt Acks; every payload flit must carry the expected slot count."""
    pipeline = LivePipeline(revision=revision)
    acks = []
    flits = 0
    for edge in range(cycles):
        ack = acks.pop(0)[1] if acks and acks[0][0] <= edge else None
        loaded = pipeline.step(list(group), ack)
        if loaded is None or loaded[0] is None:
            continue
        acks.append((edge + 12, loaded[0]))
        if edge >= settle:
            assert len(loaded[1]) == expected, (edge, len(loaded[1]))
            if pipeline.split_idle:
                assert SPLIT not in loaded[2], (edge, loaded[2])
            flits += 1
    assert flits > (cycles - settle) // 4 - 2
    print("model: %d flits carry %d slots each" % (flits, expected))


def split_check(revision):
    """Check the split position at full load for the revision's packer."""
    twelve = POSITIONS if revision == "base" else POSITIONS - 1
    print("model: %s packer, 12-byte slots only" % revision)
    full_load_check(revision=revision, group=(KIND_12,) * 4, expected=twelve)
    print("model: %s packer, groups of three 16-byte slots and a 12-byte slot" % revision)
    full_load_check(revision=revision, group=(KIND_16, KIND_16, KIND_16, KIND_12), expected=POSITIONS - 1)


def headroom_case(headroom, freed, ack_phase, lag, raised=None):
    """Run one ECO 2 case on an idle link and return the latencies of the slots of one offered group.

    Acks are withheld until empty flits stop. An Ack that frees `freed` entries comes at the edge
    that builds beat `ack_phase`, and a group of four is offered `lag` edges later. With `raised`,
    N is raised at the edge of the offer.
    """
    pipeline = LivePipeline(headroom, revision="eco2")
    needed = max(headroom, READY_FREE)
    for _ in range(4 * DEPTH + 40):
        pipeline.step([])
    assert pipeline.window.free == needed - 1, (headroom, pipeline.window.free)
    while pipeline.beat != ack_phase:
        pipeline.step([])
    pipeline.step([], pipeline.window.window[freed - 1])
    for _ in range(lag):
        pipeline.step([])
    if raised is not None:
        pipeline.set_headroom(raised)
    accepted = pipeline.slot_ready
    pipeline.step([KIND_16] * 4)
    latencies = []
    for _ in range(40):
        loaded = pipeline.step([])
        if loaded is not None:
            latencies.extend(pipeline.edge - 1 - accept_edge for accept_edge, _ in loaded[1])
    assert len(latencies) == (4 if accepted else 0), (headroom, freed, ack_phase, lag, latencies)
    return latencies


def headroom_check():
    """Check the ECO 2 cases where the free count sits at R and where N rises above it."""
    print("model: headroom 1 and 4, an Ack of one entry at every beat phase numbers the next empty flit")
    for headroom in (1, 4):
        needed = max(headroom, READY_FREE)
        for ack_phase in range(4):
            pipeline = LivePipeline(headroom, revision="eco2")
            for _ in range(4 * DEPTH + 40):
                pipeline.step([])
            while pipeline.beat != ack_phase:
                pipeline.step([])
            pipeline.step([], pipeline.window.window[0])
            while pipeline.beat != 0:
                pipeline.step([])
            pipeline.step([])
            assert pipeline.window.free == needed - 1, (headroom, ack_phase, pipeline.window.free)

    print("model: headroom 1 and 4, free entries at R and R + 1, a group at every beat phase")
    for headroom in (1, 4):
        groups = 0
        for freed in (1, 2):
            for ack_phase in range(4):
                for lag in range(4):
                    latencies = headroom_case(headroom, freed, ack_phase, lag)
                    groups += bool(latencies)
                    assert not latencies or max(latencies) <= LATENCY_LIMIT, \
                        (headroom, freed, ack_phase, lag, latencies)
        print("model: headroom %d, %d of 32 groups accepted, each within %d cycles" % (headroom, groups, LATENCY_LIMIT))
        assert groups >= 8
    print("model: headroom raised from 0 to 10 with 6 entries free, at every beat phase")
    for phase in range(4):
        latencies = headroom_case(0, 5, phase, 4, raised=10)
        assert latencies and max(latencies) <= LATENCY_LIMIT, (phase, latencies)


def latency_stress(cycles, seed, headroom=0, revision="base", retune=0):
    """Check the slot latency bound under random offers and Ack round trips; return True if it holds.

    With retune, MODE.N is written with a random value about once every retune cycles.
    """
    rng = random.Random(seed)
    pipeline = LivePipeline(headroom, revision=revision)
    print("model: latency stress, %s, %d cycles, seed %d, headroom %d, ready needs %d free entries"
          % (revision, cycles, seed, headroom, pipeline.ready_free))
    if retune:
        print("model: headroom rewritten about once every %d cycles" % retune)
    tune_rng = random.Random(seed + 1000)
    writes = 0

    # Offer patterns and Ack round trips in cycles
    offer_rates = (0.0, 0.01, 0.05, 0.2, 0.5, 1.0)
    round_trips = ((4, 20), (20, 120), (120, 330), (330, 900))

    acks = []
    ack_pin = None
    last_due = 0
    phase_end = 0
    worst = 0
    worst_edge = None
    checked = 0
    over = 0
    free_cycles = [0] * (pipeline.window.depth + 1)
    accepted_low = [0, 0, 0]
    for edge in range(cycles):
        if edge >= phase_end:
            phase_end = edge + rng.randrange(200, 3000)
            rate = rng.choice(offer_rates)
            group = rng.choice((1, 2, 4))
            round_trip = rng.choice(round_trips)
            twelve = rng.choice((0.0, 0.3))

        offer = []
        if rng.random() < rate:
            offer = [KIND_12 if rng.random() < twelve else KIND_16 for _ in range(rng.randint(1, group))]

        # Register the Ack at the pin, coalescing every flit now due
        ack = ack_pin
        ack_pin = None
        while acks and acks[0][0] <= edge:
            ack_pin = acks.pop(0)[1]

        if retune and tune_rng.randrange(retune) == 0:
            pipeline.set_headroom(tune_rng.randrange(16))
            writes += 1

        free = pipeline.window.free
        free_cycles[free] += 1
        if pipeline.slot_ready and offer and free < len(accepted_low):
            accepted_low[free] += 1
        loaded = pipeline.step(offer, ack)
        if (edge + 1) % 100000 == 0:
            print("model: %d cycles, %d slots, worst latency %d" % (edge + 1, checked, worst))
        if loaded is None:
            continue
        seq, slots, _ = loaded
        if seq is not None:
            last_due = max(last_due, edge + rng.randint(*round_trip))
            acks.append((last_due, seq))
        for accept_edge, _ in slots:
            latency = edge - accept_edge
            checked += 1
            if latency > LATENCY_LIMIT:
                over += 1
                if over == 1:
                    print("model: slot accepted at edge %d reaches the lanes after %d cycles" % (accept_edge, latency))
            if latency > worst:
                worst = latency
                worst_edge = accept_edge

    print("model: cycles with 0, 1 and 2 free entries: %d, %d, %d" % tuple(free_cycles[:3]))
    print("model: groups accepted with 0, 1 and 2 free entries: %d, %d, %d" % tuple(accepted_low))
    if retune:
        print("model: %d headroom writes" % writes)
    print("model: %d slots checked, worst latency %d cycles (slot accepted at edge %s), %d over %d"
          % (checked, worst, worst_edge, over, LATENCY_LIMIT))
    if checked == 0:
        print("model: latency stress checked no slot")
        return False
    return over == 0


# Self-check

def self_check(revision="base"):
    rng = random.Random(7)
    print("model: CRC-48 bytewise table against bitwise")
    for length in (0, 1, 2, 116, 122):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc48(data) == crc48_bitwise(data), length
    known = crc48(b"123456789")
    assert known == crc48_bitwise(b"123456789")
    print("model: CRC-48 of '123456789' = 0x%012X" % known)

    print("model: CRC-48 polynomial order is 2^48-1")
    order = (1 << 48) - 1
    for factor in (3, 5, 7, 13, 17, 97, 241, 257, 673):
        assert order % factor == 0
        assert _gf2_xpow(order // factor) != 1, factor
    assert _gf2_xpow(order) == 1

    print("model: CRC-48 detects every double-bit error in a half")
    half = bytearray(rng.randrange(256) for _ in range(122))
    reference = crc48(half)
    bits = 8 * len(half)
    for first in range(0, bits, 37):
        for second in range(first + 1, bits, 53):
            flipped = bytearray(half)
            flipped[first // 8] ^= 0x80 >> (first % 8)
            flipped[second // 8] ^= 0x80 >> (second % 8)
            assert crc48(flipped) != reference

    print("model: FEC syndromes are zero for each code")
    for _ in range(20):
        positions = [(rng.choice((KIND_16, KIND_12)), rng.getrandbits(128)) for _ in range(POSITIONS)]
        positions[SPLIT] = (KIND_12, rng.getrandbits(96))
        flit = assemble_flit(positions, rng.randrange(SEQ_MOD))
        for code in range(3):
            low, high = [i for i in FEC_FIELD if i % 3 == code]
            assert fec_syndromes(fec_code_symbols(flit, code), flit[low], flit[high]) == [0, 0]
        flit[rng.randrange(FLIT_BYTES)] ^= 1 << rng.randrange(8)
        syndromes = [fec_syndromes(fec_code_symbols(flit, c), flit[[i for i in FEC_FIELD if i % 3 == c][0]],
                                   flit[[i for i in FEC_FIELD if i % 3 == c][1]]) for c in range(3)]
        assert any(s != [0, 0] for s in syndromes)

    print("model: byte map, header and striping")
    flit = assemble_flit([None] * POSITIONS, numbered=False)
    assert flit[0:2] == b"\x00\x00" and not any(flit[2:122]) and not any(flit[128:244])
    flit = assemble_flit([(KIND_16, bytes(range(16)))] + [None] * 14, seq=0x2A5)
    assert flit[0] == 0xA5 and flit[1] == 0x06 and flit[2:18] == bytes(range(16))
    flit = assemble_flit([None] * SPLIT + [(KIND_12, bytes(range(1, 17)))] + [None] * 7, seq=1)
    assert flit[114:122] == bytes(range(1, 9)) and flit[128:132] == bytes(range(9, 13))
    beat = bytes(range(64))
    assert unstripe(stripe(beat)) == beat
    assert (stripe(beat) >> 64) & 0xFF == 1 and (stripe(beat) >> 8) & 0xFF == 8
    assert (SKP_WORD >> 448) & 0xFF == 0xAA and SKP_WORD >> 504 == 0xE1

    print("model: split slot rules")
    sixteen = (KIND_16, bytes(16))
    twelve = (KIND_12, bytes(16))
    positions, left = fill_positions([sixteen] * 8)
    assert positions[SPLIT] is None and positions[8] == sixteen and not left
    positions, left = fill_positions([sixteen] * 7 + [twelve])
    assert positions[SPLIT] == twelve
    positions, left = fill_positions([sixteen] * 7 + [twelve], split_idle=True)
    assert positions[SPLIT] is None and positions[8] == twelve

    print("model: replay window rules")
    window = ReplayWindow(depth=4)
    for _ in range(3):
        window.write_done(window.number())
    assert not window.ack(5) and window.ack_bad == 1
    assert window.ack(0) and window.window == [1, 2]
    window.cycle(ack=1, nak=1)
    assert window.nak_bad == 1 and window.window == [2]
    late = window.number()
    assert window.nak(2) and window.replay_pending == 2
    window.write_done(late)
    assert window.ack(3) and window.window == []
    window.begin_replay()
    assert window.replay == [2, 3]
    assert window.next_replay_flit() == 2 and window.next_replay_flit() == 3
    assert window.next_replay_flit() is None
    window = ReplayWindow(depth=4)
    for _ in range(3):
        window.write_done(window.number())
    assert window.nak(0)
    window.begin_replay()
    assert window.next_replay_flit() == 0
    assert window.nak(2) and window.restart == 2 and window.window == [2]
    assert window.next_replay_flit() == 2 and window.next_replay_flit() is None

    print("model: Nak of the number after the window")
    window = ReplayWindow(depth=4)
    for _ in range(4):
        window.write_done(window.number())
    assert not window.nak(5) and window.nak_bad == 1
    assert window.nak(4) and window.free == 4 and window.window == []
    assert not window.replaying and window.replays == 0 and window.nak_bad == 1
    assert window.nak(4) and window.nak_bad == 1
    late = window.number()
    assert window.nak(4) and window.free == 3
    window.write_done(late)
    window.cycle(ack=4, nak=4)
    assert window.nak_bad == 2 and window.window == []
    window.write_done(window.number())
    window.cycle(ack=5, nak=6)
    assert window.nak_bad == 2 and window.replays == 0 and window.free == 4
    window = ReplayWindow(depth=4)
    for _ in range(3):
        window.write_done(window.number())
    assert window.nak(1)
    window.begin_replay()
    assert window.nak(3) and window.window == [] and window.replays == 1
    assert window.next_replay_flit() == 1 and window.next_replay_flit() == 2
    assert window.next_replay_flit() is None

    print("model: live pipeline at full load")
    full_load_check()
    if revision != "base":
        split_check(revision)
    if revision == "eco2":
        headroom_check()
    print("model: self-check passed")


def _gf2_xpow(exponent):
    """Return x^exponent modulo the CRC generator over GF(2)."""
    modulus = (1 << 48) | POLY48
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = _gf2_mulmod(result, base, modulus)
        base = _gf2_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def _gf2_mulmod(a, b, modulus):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a >> 48:
            a ^= modulus
        b >>= 1
    return product


# Vector files

def hex_flit(flit):
    return "%0512x" % int.from_bytes(bytes(flit), "little")


def slot_text(slot):
    if slot is None:
        return "-"
    kind, data = slot
    return "%d:%032x" % (kind, int.from_bytes(slot_bytes(kind, data), "little"))


def random_flits(rng, split_idle=False):
    cases = []
    seqs = [0, 1, 2, 0x155, 0x2AA, 1022, 1023] + [rng.randrange(SEQ_MOD) for _ in range(17)]
    for index, seq in enumerate(seqs):
        waiting = []
        for _ in range(rng.choice((1, 4, 8, 15, 16))):
            kind = KIND_12 if rng.random() < 0.3 else KIND_16
            waiting.append((kind, rng.getrandbits(128)))
        if index % 3 == 0:
            waiting[min(7, len(waiting) - 1)] = (KIND_12, rng.getrandbits(128))
        positions, _ = fill_positions(waiting, split_idle=split_idle or index % 5 == 4)
        cases.append((seq, True, positions))
    for _ in range(4):
        cases.append((0, False, [None] * POSITIONS))
    cases.append((7, True, [None] * POSITIONS))
    if split_idle:
        cases.append((1023, True, [(KIND_16, (1 << 128) - 1)] * SPLIT + [None, (KIND_12, (1 << 96) - 1)]
                      + [(KIND_16, (1 << 128) - 1)] * 6))
    else:
        cases.append((1023, True, [(KIND_16, (1 << 128) - 1)] * SPLIT + [(KIND_12, (1 << 96) - 1)]
                      + [(KIND_16, (1 << 128) - 1)] * 7))
    return cases


def check_flits(rng):
    flits = [bytearray(FLIT_BYTES), bytearray(b"\xff" * FLIT_BYTES)]
    for byte in (0, 1, 121, 128, 243, 250, 255):
        for bit in (0, 7):
            flit = bytearray(FLIT_BYTES)
            flit[byte] = 1 << bit
            flits.append(flit)
    for _ in range(16):
        flits.append(bytearray(rng.randrange(256) for _ in range(FLIT_BYTES)))
    return [insert_checks(flit) for flit in flits]


def numbering_rules(headroom):
    """Return, for free counts 0 to 31, the ECO 2 ready and numbering outcomes as a 5-bit code."""
    needed = max(headroom, READY_FREE)
    codes = []
    for free in range(32):
        code = int(free >= needed)
        for waiting in (0, 1):
            for ready in (0, 1):
                numbered = free >= 1 and (waiting or free >= needed or ready)
                code |= int(numbered) << (1 + 2 * waiting + ready)
        codes.append(code)
    return codes


def write_rules(folder, command):
    path = os.path.join(folder, "number_rules.hex")
    with open(path, "w") as out:
        out.write("// generated by %s\n" % command)
        out.write("// entry 32N+F for headroom N and F free entries: bit 0 ready allowed, bit 1+2w+r numbered\n")
        out.write("// with w a waiting slot and r slot_ready at the edge that builds beat 0\n")
        for headroom in range(16):
            out.write(" ".join("%02x" % code for code in numbering_rules(headroom)) + "\n")
    print("model: wrote %d numbering rules to %s" % (16 * 32, path))


def write_vectors(folder, seed, revision="base"):
    rng = random.Random(seed)
    command = "python3 model/lltx_model.py --vectors %s --seed %d" % (folder, seed)
    if revision != "base":
        command += " --revision %s" % revision
    os.makedirs(folder, exist_ok=True)
    cases = random_flits(rng, split_idle=revision != "base")

    path = os.path.join(folder, "flit_vectors.hex")
    with open(path, "w") as out:
        out.write("// generated by %s\n" % command)
        out.write("// one flit a line with checks, byte i at bits 8i+7:8i; slots in flit_slots.txt\n")
        for seq, numbered, positions in cases:
            out.write(hex_flit(assemble_flit(positions, seq, numbered)) + "\n")
    print("model: wrote %d flits to %s" % (len(cases), path))

    path = os.path.join(folder, "flit_slots.txt")
    with open(path, "w") as out:
        out.write("# generated by %s\n" % command)
        out.write("# type seq, then positions 0..14: - idle, or kind:slot bytes (byte 0 least significant)\n")
        for seq, numbered, positions in cases:
            out.write("%d %d %s\n" % (int(numbered), seq, " ".join(slot_text(s) for s in positions)))
    print("model: wrote %d slot lists to %s" % (len(cases), path))

    path = os.path.join(folder, "lane_vectors.hex")
    with open(path, "w") as out:
        out.write("// generated by %s\n" % command)
        out.write("// lane_data of beats 0..3 of each flit in flit_vectors.hex, one beat a line\n")
        for seq, numbered, positions in cases:
            for beat in beats(assemble_flit(positions, seq, numbered)):
                out.write("%0128x\n" % stripe(beat))
    print("model: wrote %d lane words to %s" % (4 * len(cases), path))

    flits = check_flits(rng)
    path = os.path.join(folder, "check_vectors.hex")
    with open(path, "w") as out:
        out.write("// generated by %s\n" % command)
        out.write("// encoder input is the line with bytes 122-127 and 244-255 cleared; byte i at bits 8i+7:8i\n")
        for flit in flits:
            out.write(hex_flit(flit) + "\n")
    print("model: wrote %d check vectors to %s" % (len(flits), path))
    if revision == "eco2":
        write_rules(folder, command)


def main():
    parser = argparse.ArgumentParser(description="transmit link layer reference model")
    parser.add_argument("--check", action="store_true", help="run the model's self-check")
    parser.add_argument("--vectors", metavar="FOLDER", help="write test vectors into FOLDER")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", metavar="CYCLES", type=int,
                        help="run the slot latency stress for CYCLES cycles")
    parser.add_argument("--headroom", type=int, default=0, help="headroom N for the latency stress")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, ECO 1 (split slot idle) or ECO 2 (ECO 1 and headroom N)")
    parser.add_argument("--retune", metavar="CYCLES", type=int, default=0,
                        help="in the latency stress, write a random headroom about once every CYCLES cycles")
    args = parser.parse_args()
    if args.headroom and args.revision != "eco2":
        parser.error("--headroom needs --revision eco2")
    if args.retune and args.revision != "eco2":
        parser.error("--retune needs --revision eco2")
    if not (args.check or args.vectors or args.latency):
        args.check = True
    if args.check:
        self_check(args.revision)
    if args.latency and not latency_stress(args.latency, args.seed, args.headroom, args.revision, args.retune):
        print("model: latency stress FAILED")
        return 1
    if args.vectors:
        write_vectors(args.vectors, args.seed, args.revision)
    return 0


if __name__ == "__main__":
    sys.exit(main())
