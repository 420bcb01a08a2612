#!/usr/bin/env python3
"""Falcon-RPL testbench vector generator"""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rpl_model import (BEAT_BYTES, MAX_PACKET_BYTES, MAX_SLICE, PORTS, PROFILES, Config, Counters,
                       Entry, Model, Packet, beats_of, cells_of, resolve_copy, simulate_occupancy)

MAGIC = 0xFA1C0001
NONE = 0xFFFF

# Segment flags, decoded by the testbench
PREFIX_ONLY = 1 << 0
WRITE_CONFIG = 1 << 1
FILL = 1 << 2
APB_RESET = 1 << 3
HOLD_OUTPUT = 1 << 4
CONFIG_IN_RESET = 1 << 5
IDLE_RESET = 1 << 6
LATE_LISTS = 1 << 7

# More segment flags, in the segment's second word
SHORT_RESET = 1 << 0
CUT_INGRESS = 1 << 1
CUT_EGRESS = 1 << 2
CHECK_IDLE = 1 << 3
WINDOW_GOAL = 1 << 4
PAUSE_INGRESS = 1 << 5
HELD_BEAT_CONFIG = 1 << 6

# Detail of a short reset that has no counter read across it
NO_READ = 255

# Check flags and their bound, in the upper halves of the first two configuration words
LIST_HOLD = 1 << 0
LIST_ALIGNED = 1 << 1
LIST_AFTER_NEXT = 1 << 2
LISTS_FIRST = 1 << 3
COUNT_EXACT = 1 << 4
NO_REFUSED = 1 << 5
EGRESS_GAPLESS = 1 << 6
SPAN_BOUND = 1 << 7
STALL_AT_LAST = 1 << 8
ALTERNATE = 1 << 9
RELEASE_BURST = 1 << 10
QUEUED_GAPLESS = 1 << 11
RESET_VALUES = 1 << 12
HELD_APB_RESET = 1 << 13
BLOCKED_WRITE = 1 << 14

WINDOW_CYCLES = 10000
SAME_BANK_WINDOW = 4000


@dataclass
class Segment:
    config: Config
    packets: list = field(default_factory=list)
    flags: int = 0
    trigger: int = 0
    window_packet: int = NONE
    window_cycles: int = 0
    more_flags: int = 0
    detail: int = 0
    checks: int = 0
    bound: int = 0
    alternate: Config = None


class Run:
    def __init__(self, name, seed, note):
        self.name = name
        self.seed = seed
        self.note = note
        self.segments = []
        self.next_id = 1
        self.gaps = {}

    def segment(self, config, flags=0, trigger=0, more_flags=0, detail=0, checks=0, bound=0):
        segment = Segment(config.copy(), flags=flags, trigger=trigger, more_flags=more_flags, detail=detail,
                          checks=checks, bound=bound)
        self.segments.append(segment)
        return segment

    def packet(self, segment, length, entries, gap=0):
        entries[-1].last = True
        packet = Packet(self.next_id, length, entries)
        self.next_id += 1
        segment.packets.append(packet)
        if gap:
            self.gaps[packet.packet_id] = gap
        return packet

    def words(self):
        words = [(MAGIC << 32) | self.seed, len(self.segments)]
        counted = Counters()
        totals = {"packets": 0, "beats": 0}
        for segment in self.segments:
            model = Model(self.seed, segment.config)
            for packet in segment.packets:
                model.packet(packet)
            model.check()

            # A segment whose outcome is free between two sets lists the other one beat for beat
            alternate = []
            if segment.alternate is not None:
                assert segment.checks & ALTERNATE
                other = Model(self.seed, segment.alternate)
                for packet in segment.packets:
                    other.packet(packet)
                other.check()
                assert [(beat.packet_id, beat.last) for beat in other.beats] == \
                    [(beat.packet_id, beat.last) for beat in model.beats]
                alternate = other.beats

            if segment.flags & PREFIX_ONLY:
                counted = Counters()
            else:
                if segment.flags & IDLE_RESET:
                    counted = Counters()
                counted.add(model.counters)

            # An idle check compares EMPTY with the count since the last reset
            trigger = segment.trigger
            if segment.more_flags & CHECK_IDLE:
                assert not segment.flags & PREFIX_ONLY
                trigger = counted.empty

            entries = [entry for packet in segment.packets for entry in packet.entries]
            words.append(len(segment.packets) | (len(entries) << 16) | (len(model.beats) << 32)
                         | (segment.flags << 56))
            words.append(segment.window_packet | (segment.window_cycles << 16) | (trigger << 32)
                         | (segment.more_flags << 48) | (segment.detail << 56))
            # Checks and their bound ride in the unused upper halves of two configuration words
            assert segment.checks < 1 << 32 and segment.bound < 1 << 32
            config_words = segment.config.register_words()
            config_words[0] |= segment.checks << 32
            config_words[1] |= segment.bound << 32
            words.extend(config_words)
            for packet in segment.packets:
                gap = self.gaps.get(packet.packet_id, 0)
                assert gap < 1 << 14
                words.append(packet.packet_id | (packet.length << 16) | (gap << 32))
            for entry in entries:
                words.append(entry.port | (entry.slice << 3) | (entry.profile << 17) | (int(entry.last) << 20))
            for beat in model.beats + alternate:
                words.append(beat.packet_id | (beat.port << 16) | ((beat.nbytes & 63) << 19)
                             | (int(beat.last) << 25) | (beat.source1 << 26) | (beat.length1 << 40)
                             | (beat.source2 << 46))
            totals["packets"] += len(segment.packets)
            totals["beats"] += len(model.beats)
        words.extend(counted.words())
        return words, totals, counted

    def write(self, folder):
        words, totals, counted = self.words()
        path = folder / f"{self.name}.hex"
        lines = [f"// Generated by model/gen_cases.py, do not edit. {self.note}",
                 f"// seed {self.seed}, {len(self.segments)} segments, {totals['packets']} packets, "
                 f"{totals['beats']} egress beats"]
        lines += [f"{word:016x}" for word in words]
        path.write_text("\n".join(lines) + "\n")
        print(f"{path}: {len(self.segments)} segments, {totals['packets']} packets, "
              f"{totals['beats']} beats, counted {counted.packets} packets {counted.beats} beats")


# Entry choice

def full_length(length, profile, config):
    """Output length of a copy with no slice limit."""
    return resolve_copy(0, length, Entry(0, MAX_SLICE, profile), config).out_length


def entry_for_beats(rng, length, target, config, profiles):
    """Pick a port, slice and profile whose copy has exactly `target` beats."""
    for _ in range(400):
        profile = rng.choice(profiles)
        port = rng.randrange(PORTS)
        full = full_length(length, profile, config)
        if beats_of(full) < target:
            continue

        # Use the port's slice register when it gives the right size
        entry = Entry(port, 0, profile)
        if beats_of(resolve_copy(0, length, entry, config).out_length) == target and rng.random() < 0.4:
            return entry

        if beats_of(full) == target and rng.random() < 0.3:
            slice_length = rng.choice([full, MAX_PACKET_BYTES, full + rng.randrange(1, 64)])
        else:
            slice_length = rng.randint(BEAT_BYTES * (target - 1) + 1, min(BEAT_BYTES * target, full))
        entry = Entry(port, min(slice_length, MAX_PACKET_BYTES), profile)
        assert beats_of(resolve_copy(0, length, entry, config).out_length) == target
        return entry
    raise RuntimeError(f"no entry of {target} beats for a {length}-byte packet")


def split_beats(rng, total, count, limit):
    """Split `total` beats into `count` parts of 1 to `limit`."""
    parts = [1] * count
    for _ in range(total - count):
        choices = [index for index in range(count) if parts[index] < limit]
        parts[rng.choice(choices)] += 1
    return parts


def balanced_packet(rng, run, segment, length, copies, profiles, extra=0):
    """A packet whose copies need its own beats plus `extra`."""
    beats = beats_of(length)
    parts = split_beats(rng, beats + extra, copies, beats)
    entries = [entry_for_beats(rng, length, part, segment.config, profiles) for part in parts]
    return run.packet(segment, length, entries)


def random_entries(rng, length, count=None, profiles=range(PROFILES)):
    entries = []
    for _ in range(count or rng.randint(1, 8)):
        kind = rng.random()
        if kind < 0.35:
            slice_length = 0
        elif kind < 0.55:
            slice_length = rng.choice([32, 64, 96, 128])
        elif kind < 0.7:
            slice_length = rng.randint(1, 40)
        elif kind < 0.9:
            slice_length = rng.randint(1, max(1, length + 64))
        else:
            slice_length = MAX_PACKET_BYTES
        entries.append(Entry(rng.randrange(PORTS), min(slice_length, MAX_PACKET_BYTES), rng.choice(list(profiles))))
    return entries


def random_length(rng, long_share=0.1):
    kind = rng.random()
    if kind < 0.5:
        return rng.randint(1, 130)
    if kind < 1.0 - long_share:
        return rng.randint(131, 700)
    return rng.randint(701, 2500)


def random_config(rng):
    config = Config()
    for index in range(PROFILES):
        config.offsets[index] = rng.choice([0, 1, 12, 14, 31, 32, 33, 63, 64, 100, 127, rng.randint(0, 127)])
        config.spans[index] = rng.choice([0, 1, 4, 8, 32, 33, 63, 64, rng.randint(0, 64)])
    for port in range(PORTS):
        config.slices[port] = rng.choice([0, 0, 32, 64, 100, rng.randint(1, 2000)])
    return config


def make_config(profiles, slices):
    config = Config()
    for index, (offset, span) in enumerate(profiles):
        config.offsets[index] = offset
        config.spans[index] = span
    config.slices = list(slices)
    return config


# Runs

def workload():
    rng = random.Random(1001)
    run = Run("workload", 1001, "Sustained workload: one beat in and one beat out per cycle.")
    config = make_config([(0, 0), (12, 4), (1, 33), (127, 64), (14, 8), (0, 64), (46, 20), (64, 64)],
                         [0, 32, 64, 0, 128, 0, 96, 0])
    segment = run.segment(config, WRITE_CONFIG)
    everything = list(range(PROFILES))
    strips = [1, 2, 3, 4, 6, 7]

    # Build a backlog before the window
    for _ in range(7):
        run.packet(segment, 128, [Entry(port, 0, 0) for port in (0, 3, 5, 7)])

    # Let the surplus descriptors drain with balanced one-copy packets
    for port in range(8):
        run.packet(segment, 64, [Entry(port, 0, 0)])

    # 32-byte packets, one copy each
    window_beats = 0
    first = None
    while window_beats < 1600:
        packet = balanced_packet(rng, run, segment, 32, 1, everything)
        first = first or packet.packet_id
        window_beats += 1

    # 64-byte packets with two 32-byte copies
    while window_beats < 3400:
        profiles = [0, 1, 2, 4] if rng.random() < 0.5 else [0]
        balanced_packet(rng, run, segment, 64, 2, profiles)
        window_beats += 2

    # Strip profiles on short packets with several copies
    while window_beats < 5600:
        length = rng.choice([32, 48, 64, 65, 96, 100, 128, 150, 160, 192])
        beats = beats_of(length)
        copies = rng.randint(1, min(beats, 4))
        balanced_packet(rng, run, segment, length, copies, strips + [0])
        window_beats += beats

    # Long packets sliced to 64 between short multi-copy packets
    while window_beats < 8000:
        length = rng.choice([1518, 1024, 1200, 777, 1500])
        copies = rng.choice([1, 1, 2])
        deficit = beats_of(length) - 2 * copies
        while deficit > 0:
            short = rng.choice([64, 96, 128, 128, 256])
            beats = beats_of(short)
            count = rng.randint(2, min(beats, 4))
            extra = min(deficit, count * beats - beats)
            balanced_packet(rng, run, segment, short, count, [0, 1, 4], extra)
            deficit -= extra
            window_beats += beats
        entries = []
        for _ in range(copies):
            if rng.random() < 0.5:
                entries.append(Entry(2, 0, 0))
            else:
                entries.append(Entry(rng.randrange(PORTS), 64, rng.choice([0, 0, 7])))
        run.packet(segment, length, entries)
        window_beats += beats_of(length)

    # Random balanced mix
    while window_beats < WINDOW_CYCLES + 900:
        length = rng.choice([rng.randint(1, 128), rng.randint(129, 512), rng.randint(513, 1600)])
        beats = beats_of(length)
        balanced_packet(rng, run, segment, length, rng.randint(1, min(beats, 4)), everything)
        window_beats += beats

    segment.window_packet = first
    segment.window_cycles = WINDOW_CYCLES

    flow = simulate_occupancy(segment.packets, config, first, WINDOW_CYCLES)
    print(f"workload flow estimate: {flow}")
    assert flow["max_cells"] < 200, flow
    assert flow["max_queue"] < 100, flow
    assert flow["backlog_min"] >= 16, flow
    assert flow["window_egress"] == WINDOW_CYCLES, flow
    assert flow["window_ingress"] == WINDOW_CYCLES, flow
    return run


def corners():
    rng = random.Random(1002)
    run = Run("corners", 1002, "Strip and truncation corners.")
    lengths = [1, 2, 4, 10, 11, 12, 13, 15, 16, 17, 31, 32, 33, 34, 35, 36, 45, 63, 64, 65, 66, 96,
               97, 100, 105, 110, 126, 127, 128, 129, 130, 159, 160, 161, 191, 192, 193, 200, 255,
               256, 257, 384, 1518]
    configs = [
        make_config([(12, 4), (1, 33), (127, 64), (0, 64), (0, 0), (31, 1), (32, 32), (100, 20)],
                    [0, 32, 64, 5, 16383, 100, 1, 0]),
        make_config([(63, 64), (64, 64), (96, 33), (0, 1), (120, 8), (30, 2), (33, 31), (127, 1)],
                    [0, 0, 31, 33, 65, 128, 0, 12]),
    ]
    for number, config in enumerate(configs):
        segment = run.segment(config, WRITE_CONFIG)
        port = number
        for length in lengths:
            for profile in range(PROFILES):
                entries = []
                for slice_length in (0, 0, 32, 64, 5, MAX_PACKET_BYTES):
                    entries.append(Entry(port % PORTS, slice_length, profile))
                    port += 1
                rng.shuffle(entries)
                run.packet(segment, length, entries)

        # Longest packet
        run.packet(segment, MAX_PACKET_BYTES, [Entry(0, 0, 2), Entry(1, 0, 1), Entry(4, 64, 0)])
    return run


def backpressure():
    rng = random.Random(1003)
    run = Run("backpressure", 1003, "Random out_ready with long low stretches.")
    segment = run.segment(random_config(rng), WRITE_CONFIG)
    for _ in range(420):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 1, 2, 3, 8])))
    return run


def fullbuf():
    rng = random.Random(1004)
    run = Run("fullbuf", 1004, "Full cell buffer and full copy queue.")
    config = make_config([(0, 0), (12, 4), (1, 33), (127, 64), (14, 8), (0, 64), (46, 20), (64, 64)],
                         [0, 32, 64, 0, 128, 0, 96, 0])

    # Whole-cell packets until no cell is free; every copy is longer than the egress credits
    segment = run.segment(config, WRITE_CONFIG | FILL, trigger=0)
    for _ in range(80):
        run.packet(segment, 512, [Entry(rng.choice([0, 3, 5, 7]), 0, rng.randrange(PROFILES))])

    # Eight copies per packet until the copy queue and then the finished queue are full.
    # Ingress stalls on packet 43 with 21 finished packets held, so 64 leave a margin.
    segment = run.segment(config, FILL, trigger=1)
    for _ in range(64):
        length = rng.randint(1, 64)
        run.packet(segment, length, random_entries(rng, length, 8))
    return run


def longslice():
    rng = random.Random(1005)
    run = Run("longslice", 1005, "Long packets sliced to 64 bytes.")
    config = make_config([(0, 0), (12, 4), (14, 8), (1, 33), (0, 0), (0, 0), (0, 0), (0, 0)],
                         [64, 0, 0, 0, 0, 0, 0, 32])
    segment = run.segment(config, WRITE_CONFIG)
    for number in range(24):
        long_length = MAX_PACKET_BYTES if number == 5 else rng.choice([1518, 1518, 1000, 2100, 4000, 513])
        run.packet(segment, long_length, [Entry(0, 0, rng.choice([0, 1, 2]))])

        # Three-cell packet right behind it
        three = rng.choice([257, 300, 384])
        run.packet(segment, three, random_entries(rng, three, rng.randint(1, 3)))

        # Short multi-copy packets, then a truncated long one with several copies
        for _ in range(rng.randint(2, 5)):
            length = rng.choice([64, 96, 128])
            run.packet(segment, length, [Entry(rng.randrange(1, PORTS), 0, rng.randrange(4))
                                         for _ in range(rng.randint(2, 4))])
        long_length = rng.choice([1518, 1200])
        run.packet(segment, long_length, [Entry(rng.randrange(PORTS), 0, 0), Entry(3, 64, 1),
                                          Entry(0, 0, 3)])
    return run


def core_reset():
    rng = random.Random(1006)
    run = Run("core_reset", 1006, "Core reset alone in mid-traffic.")
    config_a = random_config(rng)
    segment = run.segment(config_a, WRITE_CONFIG | PREFIX_ONLY, trigger=900)
    for _ in range(200):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 4])))

    config_b = random_config(rng)
    segment = run.segment(config_b, CONFIG_IN_RESET)
    for _ in range(150):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))

    # Reset while complete lists of four entries wait ahead of their packets
    config_c = random_config(rng)
    segment = run.segment(config_c, WRITE_CONFIG | PREFIX_ONLY, trigger=400)
    for _ in range(60):
        length = rng.randint(200, 600)
        run.packet(segment, length, random_entries(rng, length, 4))

    # After it, each list follows its packet and has a length not used before the reset
    segment = run.segment(config_c, LATE_LISTS)
    for _ in range(40):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.randint(5, 8)))

    # Core reset pulse shorter than an apb_clk period while the block is idle
    segment = run.segment(config_c, IDLE_RESET)
    for _ in range(60):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))
    return run


def apb_reset():
    rng = random.Random(1007)
    run = Run("apb_reset", 1007, "APB reset alone in mid-traffic.")
    config_a = make_config([(12, 4), (1, 33), (127, 64), (14, 8), (0, 64), (46, 20), (64, 64), (3, 9)],
                           [64, 32, 0, 100, 0, 200, 1, 0])
    config_c = random_config(rng)
    for config in (config_a, config_c):
        segment = run.segment(config, WRITE_CONFIG)
        for _ in range(50):
            length = random_length(rng, 0.2)
            run.packet(segment, length, random_entries(rng, length, rng.choice([2, 4, 8])))

        # The reset values apply from the first packet after the reset
        segment = run.segment(Config(), APB_RESET, trigger=2)
        run.packet(segment, 1200, random_entries(rng, 1200, 3))
        for _ in range(50):
            length = random_length(rng)
            run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))
    return run


def registers():
    rng = random.Random(1008)
    run = Run("registers", 1008, "Register access and counters.")
    config_a = make_config([(12, 4), (0, 0), (1, 33), (0, 64), (127, 64), (5, 5), (32, 1), (0, 0)],
                           [0, 32, 0, 64, 1, 0, 500, 0])
    segment = run.segment(config_a, WRITE_CONFIG | HOLD_OUTPUT)
    for _ in range(40):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2])))

    # Egress is held during this segment, so it must fit the buffer and the copy queue
    assert sum(cells_of(packet.length) for packet in segment.packets) < 200
    assert sum(len(packet.entries) for packet in segment.packets) < 100

    # New values apply only to packets sent after CONFIG_BUSY reads 0
    config_b = make_config([(0, 0), (12, 4), (0, 64), (1, 33), (64, 64), (5, 50), (0, 0), (33, 2)],
                           [16, 0, 64, 0, 1000, 3, 0, 0])
    segment = run.segment(config_b, WRITE_CONFIG)
    for _ in range(60):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 5])))
    return run


def mixed():
    rng = random.Random(1009)
    run = Run("random", 1009, "Random traffic with late copy lists and configuration changes.")
    for number in range(3):
        segment = run.segment(random_config(rng), WRITE_CONFIG)
        for _ in range(130):
            length = random_length(rng, 0.15)
            if rng.random() < 0.01:
                length = rng.randint(8000, MAX_PACKET_BYTES)
            run.packet(segment, length, random_entries(rng, length))
    return run


def test_mode():
    rng = random.Random(1010)
    run = Run("test_mode", 1010, "Test mode with scan_en low, both reset synchronizers bypassed.")
    segment = run.segment(random_config(rng), WRITE_CONFIG | PREFIX_ONLY, trigger=300)
    for _ in range(60):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 4])))

    segment = run.segment(random_config(rng), CONFIG_IN_RESET)
    for _ in range(50):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))

    # The reset values apply from the first packet after the APB reset
    segment = run.segment(Config(), APB_RESET, trigger=2)
    run.packet(segment, 1200, random_entries(rng, 1200, 3))
    for _ in range(40):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))
    return run


def same_bank():
    run = Run("same_bank", 1011, "256-byte packets with eight 32-byte copies, all starting in one bank.")
    config = make_config([(0, 0)] * PROFILES, [32] * PORTS)
    segment = run.segment(config, WRITE_CONFIG, more_flags=WINDOW_GOAL)

    # Build a backlog with 64-byte copies before the window
    for number in range(6):
        run.packet(segment, 256, [Entry((number + port) % PORTS, 64, 0) for port in range(8)])

    # Every copy reads only the packet's first beat, which always lies in the start bank
    first = None
    for number in range(SAME_BANK_WINDOW // 8 + 60):
        slices = [0, 32, 32, 20, 32, 1, 32, 31]
        entries = [Entry((number + port) % PORTS, slices[(number + port) % 8], 0) for port in range(8)]
        packet = run.packet(segment, 256, entries)
        first = first or packet.packet_id

    segment.window_packet = first
    segment.window_cycles = SAME_BANK_WINDOW
    flow = simulate_occupancy(segment.packets, config, first, SAME_BANK_WINDOW)
    print(f"same_bank flow estimate: {flow}")
    assert flow["backlog_min"] >= 16, flow
    assert flow["window_egress"] == SAME_BANK_WINDOW, flow
    assert flow["window_ingress"] == SAME_BANK_WINDOW, flow
    return run


def add_queued_read(run):
    """Reads that hold bank 0 while a packet's first beat waits for it."""
    config = make_config([(0, 0), (12, 4)] + [(0, 0)] * 6, [0] * PORTS)
    segment = run.segment(config, WRITE_CONFIG)

    # Every packet is one whole cell, so each one starts in bank 0. Two packets of eight
    # 32-byte copies read bank 0 on 16 cycles in a row, and packet B arrives one cycle
    # later in each round, so that in some rounds its first beat waits behind those reads.
    for delay in range(28):
        run.packet(segment, 128, [Entry(port, 32, 0) for port in range(8)], gap=48 if delay else 0)
        run.packet(segment, 128, [Entry(7 - port, 32, 0) for port in range(8)])
        run.packet(segment, 128, [Entry(1, 0, 0), Entry(6, 100, 1)], gap=delay)


def add_empty_copy(run):
    """Copies with N = 0 mixed with normal copies, then ordinary traffic."""
    rng = random.Random(run.seed + 5)

    # Profile 1 removes the first 64 bytes, so it leaves nothing of a packet of up to 64 bytes
    config = make_config([(0, 0), (0, 64), (12, 4), (0, 32), (1, 33), (0, 63), (14, 8), (127, 64)],
                         [0, 32, 0, 64, 0, 100, 0, 5])
    segment = run.segment(config, WRITE_CONFIG, more_flags=CHECK_IDLE)

    # Span 64 at offset 0 on 64 bytes, and slice 0 on a port whose SLICE is 0
    run.packet(segment, 64, [Entry(0, 0, 1), Entry(0, 0, 0), Entry(1, 0, 0), Entry(2, 0, 2), Entry(4, 40, 1)])

    # Empty copies last, alone, first, and every copy of a packet
    run.packet(segment, 64, [Entry(3, 0, 0), Entry(2, 0, 0), Entry(5, 0, 1)])
    run.packet(segment, 10, [Entry(6, 0, 1)])
    run.packet(segment, 1, [Entry(7, 0, 3)])
    run.packet(segment, 32, [Entry(0, 0, 3), Entry(2, 0, 3), Entry(1, 0, 0)])
    run.packet(segment, 64, [Entry(port, 0, 1) for port in range(8)])

    # One byte left
    run.packet(segment, 33, [Entry(0, 0, 3)])
    run.packet(segment, 64, [Entry(2, 0, 5)])

    # A long copy, then empty copies with list slices
    run.packet(segment, 1518, [Entry(2, 0, 0)])
    run.packet(segment, 48, [Entry(port, rng.choice([0, 7, 100]), 1) for port in range(4)])

    # More empty copies in a row than the copy queue holds
    for _ in range(20):
        run.packet(segment, rng.randint(1, 64), [Entry(rng.randrange(PORTS), rng.choice([0, 0, 32, 9]), 1)
                                                for _ in range(8)])

    # Short packets with empty and normal copies mixed
    for _ in range(60):
        length = rng.randint(1, 64)
        entries = [Entry(rng.randrange(PORTS), rng.choice([0, 0, 0, 16, 32, 64]), rng.choice([1, 1, 0, 2, 3, 5]))
                   for _ in range(rng.randint(1, 8))]
        run.packet(segment, length, entries)

    # Ordinary traffic after them
    segment = run.segment(config)
    for _ in range(60):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))


def add_listed_packets(run, segment, count, start):
    """Packets whose lists differ from their neighbours' in length, ports and slices."""
    for number in range(start, start + count):
        length = 65 + (number * 53) % 900
        entries = [Entry((number + position) % PORTS, 1 + (number * 29 + position * 11) % 200, position % 3)
                   for position in range(1 + number % 8)]
        run.packet(segment, length, entries)


def add_reset_midpacket(run):
    """Core reset with a packet and a list part accepted, then with a copy part sent."""
    rng = random.Random(run.seed + 3)
    config = make_config([(0, 0), (12, 4), (1, 33), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)],
                         [0, 0, 64, 0, 0, 0, 0, 0])

    # Cut after 3 of the 10 beats of a packet whose list is in, and 2 entries of the next list
    segment = run.segment(config, WRITE_CONFIG | PREFIX_ONLY, more_flags=CUT_INGRESS, detail=3)
    add_listed_packets(run, segment, 12, 0)
    segment.trigger = len(segment.packets)
    run.packet(segment, 300, [Entry(5, 0, 0), Entry(2, 64, 1), Entry(7, 0, 2)])
    run.packet(segment, 200, [Entry(port, 0, 0) for port in range(5)])
    add_listed_packets(run, segment, 6, 12)

    # Cut in mid-copy on egress
    segment = run.segment(config, PREFIX_ONLY, trigger=150, more_flags=CUT_EGRESS)
    for number in range(10):
        add_listed_packets(run, segment, 1, 20 + number)
        run.packet(segment, rng.choice([640, 1000, 1518]), [Entry(3, 0, 0), Entry(4, 0, 1)])

    # Every packet after the reset must carry its own list
    segment = run.segment(config)
    add_listed_packets(run, segment, 40, 40)


def add_short_reset(run):
    """3 ns core reset pulses just after an apb_clk edge, with a counter read around them."""
    rng = random.Random(run.seed + 4)
    config = random_config(rng)

    # The detail gives the access cycles of the read before the pulse
    for number, detail in enumerate([0, 1, 2, 3, NO_READ]):
        flags = PREFIX_ONLY | (WRITE_CONFIG if number == 0 else 0)
        segment = run.segment(config, flags, trigger=300, more_flags=SHORT_RESET, detail=detail)
        while sum(beats_of(packet.length) for packet in segment.packets) < 600:
            length = random_length(rng)
            run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))

    segment = run.segment(config)
    for _ in range(60):
        length = random_length(rng)
        run.packet(segment, length, random_entries(rng, length, rng.choice([1, 2, 3])))


def single(name, seed, note, build):
    run = Run(name, seed, note)
    build(run)
    return run


def directed():
    run = Run("directed", 1016, "Queued bank writes, empty copies, and core resets in mid-packet and of 3 ns.")

    # The queued-read rounds need the writer's beat count at 0, so they come first
    for build in (add_queued_read, add_empty_copy, add_reset_midpacket, add_short_reset):
        build(run)
    return run


# Runs for the rules of the repair

def config_at_end():
    run = Run("config_at_end", 1017, "Configuration written after a packet's last beat and before its copies are built.")
    old = make_config([(0, 0), (12, 4), (0, 0), (10, 20), (0, 0), (0, 0), (0, 0), (0, 0)],
                      [0, 0, 0, 0, 0, 0, 0, 0])
    new = make_config([(0, 0), (12, 4), (0, 0), (0, 64), (0, 0), (0, 0), (0, 0), (0, 0)],
                      [0, 0, 0, 0, 0, 40, 0, 0])

    # Hold the list until the new values have landed; the copy keeps 180 bytes
    segment = run.segment(old, WRITE_CONFIG, checks=LIST_HOLD)
    run.packet(segment, 200, [Entry(5, 0, 3)])

    # Later packets take the new values: 40 bytes from source byte 64
    segment = run.segment(new)
    run.packet(segment, 200, [Entry(5, 0, 3)])
    run.packet(segment, 150, [Entry(5, 0, 0), Entry(2, 0, 3)])

    # Fill the copy queue with egress held, so the last two packets wait with lists on time
    # With egress held the block takes about 140 descriptors (queue, prefetch and build
    # stages). Of these 146 the last few wait, and the list FIFO of 16 still takes them.
    segment = run.segment(old, WRITE_CONFIG | HOLD_OUTPUT)
    for number in range(17):
        run.packet(segment, 128, [Entry((number + port) % PORTS, 0, 0) for port in range(8)])
    run.packet(segment, 128, [Entry(5, 0, 3), Entry(2, 0, 3), Entry(1, 100, 3), Entry(5, 0, 1),
                              Entry(0, 0, 3), Entry(3, 90, 3)])
    run.packet(segment, 200, [Entry(5, 0, 3), Entry(5, 0, 0), Entry(4, 0, 3), Entry(5, 0, 3)])
    assert sum(len(packet.entries) for packet in segment.packets) == 146

    # The new values are written before egress resumes
    segment = run.segment(new, WRITE_CONFIG)
    for number in range(8):
        run.packet(segment, 100 + 30 * number, [Entry(5, 0, 3), Entry(number, 0, 0)])
    return run


def late_lists():
    rng = random.Random(1018)
    run = Run("late_lists", 1018, "Lists held back, lists ending with their packets, and lists one packet late.")
    config = make_config([(0, 0), (12, 4), (1, 33), (127, 64), (14, 8), (0, 64), (46, 20), (64, 64)],
                         [0, 32, 64, 0, 128, 0, 96, 0])

    # Input A: three-beat packets with every list held back
    # The queue of four finished packets lets four packets end without their lists, and
    # in_ready may fall only at a later packet's last beat.
    segment = run.segment(config, WRITE_CONFIG, checks=LIST_HOLD | STALL_AT_LAST, bound=4)
    for number in range(8):
        run.packet(segment, 96, [Entry(number % PORTS, 0, 0)])

    # Input B: balanced traffic, each list's last entry taken with its packet's last beat
    # Every throughput condition of the interface holds, so no ingress beat may be refused.
    segment = run.segment(config, checks=LIST_ALIGNED | NO_REFUSED)
    everything = list(range(PROFILES))
    beats = 0
    previous_copies = 1
    while beats < 4000:
        length = rng.randint(1, 600)
        if beats_of(length) < previous_copies:
            continue
        copies = rng.randint(1, min(beats_of(length), 4))
        entries = last_copy_reads_all(rng, length, copies, segment.config, everything)
        run.packet(segment, length, entries)
        beats += beats_of(length)
        previous_copies = len(entries)

    # Input C: the list of packet k follows once packet k + 1 is two beats in
    segment = run.segment(config, checks=LIST_AFTER_NEXT)
    for _ in range(40):
        length = rng.randint(65, 600)
        run.packet(segment, length, random_entries(rng, length, rng.randint(1, 4)))
    return run


def source_cells(copy):
    """Cells a copy reads, from its source bytes."""
    if copy.out_length == 0:
        return 0
    end = copy.out_length if copy.span == 0 or copy.out_length <= copy.offset else copy.out_length + copy.span
    return cells_of(end)


def last_copy_reads_all(rng, length, copies, config, profiles):
    """Balanced entries whose last copy reads all but at most one of the packet's cells."""
    beats = beats_of(length)
    needed = max(1, 4 * (cells_of(length) - 2) + 1)
    copies = min(copies, beats - needed + 1)
    others = rng.randint(copies - 1, beats - needed) if copies > 1 else 0
    parts = split_beats(rng, others, copies - 1, beats) + [beats - others]
    entries = [entry_for_beats(rng, length, part, config, profiles) for part in parts]
    last = resolve_copy(0, length, entries[-1], config)
    assert source_cells(last) >= cells_of(length) - 1
    return entries


def finish_queue():
    rng = random.Random(1019)
    run = Run("finish_queue", 1019, "Rounds of a B-beat packet with B copies, then B one-beat packets.")

    # At one beat per cycle in and out the run takes its beats plus the time from the last
    # beat to its copy on the port (about 20 cycles), so 64 cycles catches any stalled round.
    segment = run.segment(Config(), checks=LISTS_FIRST | NO_REFUSED | SPAN_BOUND, bound=64)
    beats = 0
    while beats < 4000:
        count = rng.randint(4, 8)
        run.packet(segment, 32 * count, [Entry(rng.randrange(PORTS), 32, 0) for _ in range(count)])
        for _ in range(count):
            run.packet(segment, 32, [Entry(rng.randrange(PORTS), 0, 0)])
        beats += 2 * count
    return run


def long_release():
    run = Run("long_release", 1020, "Copies behind a long release, and truncated three-cell packets.")

    # Input A: a 103-cell packet, then five two-cell packets
    # The later copies are queued before the first one ends, so egress allows no idle cycle.
    segment = run.segment(Config(), checks=LISTS_FIRST | EGRESS_GAPLESS)
    run.packet(segment, 13165, [Entry(0, 0, 0)])
    assert cells_of(13165) == 103
    for port in range(1, 6):
        run.packet(segment, 200, [Entry(port, 0, 0)])

    # Input B: 32-byte copies of three-cell packets, stored with egress held, so every
    # cycle from the first beat to the last must send one
    config = make_config([(100, 0)] + [(0, 0)] * 7, [0] * PORTS)
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT, checks=EGRESS_GAPLESS)
    for number in range(40):
        run.packet(segment, 300, [Entry(number % PORTS, 32, 0)])

    # Release egress
    run.segment(config)
    return run


def empty_lists():
    rng = random.Random(1021)
    run = Run("empty_lists", 1021, "Stored lists with empty copies, sent with out_ready high.")
    config = make_config([(0, 0), (0, 64)] + [(0, 0)] * 6, [0] * PORTS)

    # Two empty copies ahead of each sending one
    # Every copy is queued before out_ready rises, so egress allows no idle cycle.
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT, checks=EGRESS_GAPLESS)
    for number in range(40):
        port = number % PORTS
        run.packet(segment, 32, [Entry(port, 0, 1), Entry(port, 0, 1), Entry(port, 0, 0)])
    run.segment(config)

    # Empty and sending copies mixed at random
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT, checks=EGRESS_GAPLESS)
    model = Model(run.seed, config)
    descriptors = 0
    while len(model.beats) < 97:
        length = rng.randint(1, 64)
        entries = [Entry(rng.randrange(PORTS), rng.choice([0, 0, 16, 32]), rng.choice([0, 0, 1]))
                   for _ in range(rng.randint(1, 8))]
        if descriptors + len(entries) > 120:
            break
        model.packet(run.packet(segment, length, entries))
        descriptors += len(entries)
    run.segment(config)
    return run


def drop_merge():
    rng = random.Random(1023)
    run = Run("drop_merge", 1023, "One-cell packets whose one-beat copy ends as the writer drops their last empty copy.")
    config = make_config([(0, 0), (0, 64)] + [(0, 0)] * 6, [0] * PORTS)

    # Input A: a one-beat copy, then seven empty copies
    # With the scheduler idle the copy ends seven cycles after its push, in the cycle in
    # which the writer drops the seventh empty copy, so both take the count from 2 to 0.
    # The first gap lets the held copies of the segment before drain.
    segment = run.segment(config, WRITE_CONFIG, more_flags=CHECK_IDLE)
    for number in range(32):
        length = rng.randint(1, 64)
        first = Entry(number % PORTS, 0 if length <= 32 else 32, 0)
        empties = [Entry(rng.randrange(PORTS), rng.choice([0, 0, 16, 40]), 1) for _ in range(7)]
        run.packet(segment, length, [first] + empties, gap=60)

    # Input B: six and seven empty copies around the sending one, back to back
    segment = run.segment(config, more_flags=CHECK_IDLE)
    for number in range(40):
        length = rng.randint(1, 64)
        empties = rng.randint(6, 7)
        first = Entry(rng.randrange(PORTS), rng.choice([0, 1, 32]), 0)
        entries = [first] + [Entry(rng.randrange(PORTS), 0, 1) for _ in range(empties)]
        run.packet(segment, length, entries, gap=rng.choice([0, 3, 60]))
    return run


def packet_count():
    rng = random.Random(1022)
    run = Run("packet_count", 1022, "PACKETS read while a list is held back and while the copy queue is full.")

    # One packet whose list is held back
    segment = run.segment(Config(), checks=LIST_HOLD | COUNT_EXACT)
    run.packet(segment, 100, [Entry(1, 0, 0)])

    # Eight copies per packet until the copy queue and then the finished queue are full,
    # with egress held. Ingress stalls on packet 41, so 64 leave a margin.
    segment = run.segment(Config(), FILL, trigger=1, checks=COUNT_EXACT)
    for _ in range(64):
        length = rng.randint(1, 64)
        run.packet(segment, length, random_entries(rng, length, 8))
    return run


def release_walkers():
    rng = random.Random(1023)
    run = Run("release_walkers", 1023, "Truncated copies that keep all eight release walkers busy, then a full buffer.")

    # Input A: cells 0 to 63 in one packet, its tail of 61 cells freed by one walker
    segment = run.segment(Config())
    run.packet(segment, 64 * 128, [Entry(0, 32, 0)])

    # Input B: tails of 2 to 6 cells stored with egress held, released back to back
    config = make_config([(0, 0), (40, 20)] + [(0, 0)] * 6, [32, 0, 64, 0, 0, 96, 0, 0])
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT)
    cells = 0
    while cells < 230:
        length = 128 * rng.randint(4, 8) - rng.randrange(128)
        run.packet(segment, length, [Entry(rng.choice([0, 2, 5]), 0, rng.randrange(2))])
        cells += cells_of(length)

    # Input C: walks that meet the writer's and the scheduler's link accesses
    segment = run.segment(config)
    for _ in range(120):
        length = rng.randint(385, 1200)
        copies = rng.randint(1, 3)
        entries = [Entry(rng.randrange(PORTS), rng.choice([0, 32, 100, 200]), rng.randrange(2))
                   for _ in range(copies)]
        run.packet(segment, length, entries)

    # Input D: eight tails of 27 cells, walked while one-cell packets keep the writer on
    # the link RAM, so that the walkers' reads wait. Sixteen one-beat copies ahead of
    # them take the egress credits, so the truncated copies wait for the release.
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT)
    for number in range(16):
        run.packet(segment, 32, [Entry(number % PORTS, 0, 0)])
    for number in range(8):
        run.packet(segment, 30 * 128, [Entry(2 * (number % 2), 32, 0)])
    segment = run.segment(config)
    for _ in range(400):
        run.packet(segment, rng.randint(1, 128), [Entry(rng.randrange(PORTS), 0, 0)])

    # Input E: every one of the 256 cells taken with egress held
    segment = run.segment(config, FILL, trigger=0)
    for _ in range(80):
        run.packet(segment, 512, [Entry(rng.choice([1, 3, 4]), 0, rng.randrange(2))])
    return run


def link_pause():
    run = Run("link_pause", 1024, "Ingress paused at a cell boundary after the writer took a released cell again.")

    # Cell 0 holds a one-beat packet and is free again before the next packet starts
    segment = run.segment(Config(), more_flags=PAUSE_INGRESS, trigger=1, detail=16)
    run.packet(segment, 32, [Entry(0, 0, 0)])

    # The long packet takes cells 1, 2, 0 and 3, so the link word of cell 0 is queued
    # four link words after its old one. The pause comes at the next boundary.
    run.packet(segment, 20 * 32, [Entry(1, 0, 0)], gap=200)
    run.packet(segment, 300, [Entry(2, 0, 0), Entry(3, 100, 0)])
    return run


def held_beat_config():
    rng = random.Random(1025)
    run = Run("held_beat_config", 1025, "Configuration sets written while a packet's middle beat waits for a cell.")
    config = make_config([(0, 0), (12, 4)] + [(0, 0)] * 6, [0] * PORTS)

    # 252 cells of full copies with egress held, a one-cell packet, then a 14-beat packet
    # whose beat 12 needs cell 257. Port 7 stays unused, so the sets differ only there.
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT, more_flags=HELD_BEAT_CONFIG, trigger=64, detail=13)
    for _ in range(63):
        run.packet(segment, 512, [Entry(rng.randrange(7), 0, rng.randrange(2))])
    run.packet(segment, 32, [Entry(1, 0, 0)])
    run.packet(segment, 14 * 32, [Entry(2, 0, 1)])
    run.packet(segment, 200, [Entry(3, 0, 0)])

    # Later packets under the set written behind the held beat
    segment = run.segment(config, WRITE_CONFIG)
    for number in range(8):
        run.packet(segment, 100 + 40 * number, [Entry(7, 0, 1), Entry(number % 7, 64, 0)])
    return run


def add_blocking_copies(run, segment, beats):
    """Three-cell packets with full copies that hold egress for about the given beats."""
    while beats > 0:
        copies = min(8, max(1, beats // 12))
        run.packet(segment, 384, [Entry(1, 0, 0) for _ in range(copies)])
        beats -= 12 * copies


def walker_stall():
    rng = random.Random(1026)
    run = Run("walker_stall", 1026, "A release that meets a walker whose link read waits behind the writer.")
    config = make_config([(0, 0), (40, 20)] + [(0, 0)] * 6, [32, 0, 64, 0, 0, 96, 0, 0])

    # Round n takes walker K = 3 + n % 4. Full copies hold egress while the tails
    # are stored, so that K short tails and then a 100-cell tail are released back to
    # back. The short walks end first and walker K walks the long tail alone.
    for number in range(8):
        segment = run.segment(config, WRITE_CONFIG if number == 0 else 0)
        walker = 3 + number % 4
        add_blocking_copies(run, segment, 16 * walker + 4 * 100 + 30)
        for _ in range(walker):
            run.packet(segment, 4 * 128, [Entry(rng.randrange(PORTS), 32, 0)])
        run.packet(segment, 100 * 128, [Entry(rng.randrange(PORTS), 32, 0)])

        # Release K + 2 eight-cell tails while one-beat packets keep the writer on the
        # link RAM. Walkers 0 to K - 1 are then busy, and a walker that is truly idle
        # must take the last tails while the read of walker K waits.
        add_blocking_copies(run, segment, 32 * (walker + 2) + 40)
        for _ in range(walker + 2):
            run.packet(segment, 8 * 128 - rng.randrange(100), [Entry(rng.randrange(PORTS), 32, 0)])
        for _ in range(200):
            run.packet(segment, rng.randint(1, 32), [Entry(rng.randrange(PORTS), 0, 0)])
    return run


# Runs for configuration sets, release claims and bank read runs

def profile_three(offset, span, first=(0, 0), second=(0, 0)):
    return make_config([first, second, (0, 0), (offset, span)] + [(0, 0)] * 4, [0] * PORTS)


def add_stored_packets(run, segment, count):
    """One-beat packets with eight copies on profile 3, sent with egress held."""
    for _ in range(count):
        run.packet(segment, 32, [Entry(port, 0, 3) for port in range(8)])


def apb_reset_wait():
    run = Run("apb_reset_wait", 1027, "APB reset while ended packets hold both configuration sets.")

    # The copy queue fills with egress held, so the last packets wait under the first set
    segment = run.segment(profile_three(10, 20), WRITE_CONFIG | HOLD_OUTPUT, checks=HELD_APB_RESET | ALTERNATE)
    segment.alternate = Config()
    add_stored_packets(run, segment, 20)

    # One packet ends under the second set, so ended packets use both
    segment = run.segment(profile_three(20, 8), checks=ALTERNATE)
    segment.alternate = Config()
    add_stored_packets(run, segment, 1)

    # The packet after the APB reset takes the reset values: 200 bytes from byte 0
    segment = run.segment(Config(), checks=RESET_VALUES)
    run.packet(segment, 200, [Entry(5, 0, 3)])

    # Written once that packet has ended
    run.segment(profile_three(0, 64))
    return run


def config_write_wait():
    run = Run("config_write_wait", 1028, "PROFILE writes while ended packets hold both configuration sets and egress is held.")

    # The detail moves the end of the packet under the second set by one core cycle a round
    for offset in range(1, 25):
        segment = run.segment(profile_three(10, 20), WRITE_CONFIG | HOLD_OUTPUT, checks=BLOCKED_WRITE,
                              detail=offset)
        add_stored_packets(run, segment, 20)
        segment = run.segment(profile_three(20, 8))
        add_stored_packets(run, segment, 1)

        # Written around the end of that packet, then right after it
        run.segment(profile_three(20, 8, (5, 0)))
        run.segment(profile_three(20, 8, (5, 0), (6, 0)))
    return run


def tail_release():
    rng = random.Random(1029)
    run = Run("tail_release", 1029, "Short last copies of packets of more than 384 bytes.")

    # Input A: 40 one-beat copies of four-cell packets, stored with egress held
    config = make_config([(100, 0)] + [(0, 0)] * 7, [0] * PORTS)
    segment = run.segment(config, WRITE_CONFIG | HOLD_OUTPUT, checks=RELEASE_BURST)
    for _ in range(40):
        run.packet(segment, 400, [Entry(1, 32, 0)])
    run.segment(config)

    # Input B: a 512-byte packet whose last copy is sliced to 384, then nine one-beat copies
    # of 400-byte packets. Both sides need 133 beats a round. The bound leaves the first
    # round out of the egress measure.
    checks = LISTS_FIRST | NO_REFUSED | QUEUED_GAPLESS
    segment = run.segment(Config(), WRITE_CONFIG, checks=checks, bound=10)
    for _ in range(31):
        run.packet(segment, 512, [Entry(port, 0, 0) for port in range(7)] + [Entry(7, 384, 0)])
        for _ in range(9):
            run.packet(segment, 400, [Entry(rng.randrange(PORTS), 32, 0)])
    check_rounds(segment, 133 * 31, 48)

    # Input C: the same with 4,096-byte and 1,200-byte packets, 470 beats a round
    segment = run.segment(Config(), WRITE_CONFIG, checks=checks, bound=10)
    for _ in range(14):
        run.packet(segment, 4096, [Entry(port, 0, 0) for port in range(3)] + [Entry(3, 2464, 0)])
        for _ in range(9):
            run.packet(segment, 1200, [Entry(rng.randrange(PORTS), 32, 0)])
    check_rounds(segment, 470 * 14, 164)
    return run


def read_run():
    rng = random.Random(1030)
    run = Run("read_run", 1030, "Copies that read one bank on 15 cycles in a row while one-beat packets end.")

    # Fourteen 128-byte packets start in one bank, and so does the next packet
    segment = run.segment(Config(), checks=LISTS_FIRST | NO_REFUSED | QUEUED_GAPLESS, bound=55)
    for _ in range(39):
        run.packet(segment, 288, [Entry(0, 192, 0)] + [Entry(port, 0, 0) for port in range(1, 6)])
        for _ in range(14):
            run.packet(segment, 128, [Entry(rng.randrange(PORTS), 32, 0)])
        for _ in range(40):
            run.packet(segment, rng.randint(1, 32), [Entry(rng.randrange(PORTS), 0, 0)])
    check_rounds(segment, 105 * 39, 30)
    return run


def add_read_wait_round(run, segment, rng, singles, gap=0):
    """A round of 87 + singles beats each way, with singles one-beat packets at its end."""
    # Sliced copies of a 512-byte packet, then a one-beat packet
    run.packet(segment, 512, [Entry(port, slice_length, 0) for port, slice_length
                              in enumerate([512, 512, 512, 192, 32, 32, 32, 32])], gap=gap)
    run.packet(segment, 32, [Entry(rng.randrange(PORTS), 32, 0)])

    # Fifteen packets that start in one bank, so their one-beat copies read it on 15 cycles in a row
    for _ in range(14):
        run.packet(segment, 128, [Entry(rng.randrange(PORTS), 32, 0)])
    run.packet(segment, 32, [Entry(rng.randrange(PORTS), 32, 0)])

    # Copies of one first beat, which need the bank once
    run.packet(segment, 128, [Entry(port, 32, 0) for port in rng.sample(range(PORTS), 4)])
    run.packet(segment, rng.randint(1, 32), [Entry(rng.randrange(PORTS), 0, 0)])
    run.packet(segment, 256, [Entry(port, 32, 0) for port in range(PORTS)])

    # One-beat packets, which end one a cycle
    for _ in range(singles):
        run.packet(segment, rng.randint(1, 32), [Entry(rng.randrange(PORTS), 0, 0)])


def bank_read_wait():
    rng = random.Random(1031)
    run = Run("bank_read_wait", 1031, "One-beat packets that end behind a 15-cycle bank read run, with eight-copy packets ahead of them.")

    # Both sides need 127 beats a round, so a round moves the start bank by 3. The bound
    # leaves the first round out of the egress measure.
    segment = run.segment(Config(), checks=LISTS_FIRST | NO_REFUSED | QUEUED_GAPLESS, bound=60)
    for _ in range(32):
        add_read_wait_round(run, segment, rng, 40)
    check_rounds(segment, 127 * 32, 38)
    return run


def pending_counts():
    rng = random.Random(1032)
    run = Run("pending_counts", 1032, "Rounds of bank_read_wait after a pause, so that every finished-queue entry counts down each bank from 2 or more.")

    # A pause of 4 cycles before each round lets egress catch up, so that every round
    # meets the read run as the first one does and the finished queue peaks at 19.
    # Without it the queue peaks at 12 from the third round on. Egress loses about
    # 3 cycles a round at that peak, so the egress measure is left out.
    segment = run.segment(Config(), checks=LISTS_FIRST | NO_REFUSED)

    # A round is 143 beats and 76 packets, so the read run moves back one bank and the
    # next round starts 13 entries on. The one-beat packets that end during the run
    # take 14 entries, each with 2 to 4 beats counted for the run's bank. That bank
    # comes back every fourth round, 10 entries on.
    for _ in range(16):
        add_read_wait_round(run, segment, rng, 56, gap=4)
    check_rounds(segment, 143 * 16, 38)
    return run


def check_rounds(segment, beats, cells):
    """Assert the throughput conditions that a sustained segment must meet by construction."""
    model = Model(0, segment.config)
    for packet in segment.packets:
        model.packet(packet)
        assert len(packet.entries) <= beats_of(packet.length)
    assert len(model.beats) == beats, (len(model.beats), beats)
    assert sum(beats_of(packet.length) for packet in segment.packets) == beats
    flow = simulate_occupancy(segment.packets, segment.config)
    print(f"{beats} beats, flow estimate: {flow}")
    assert flow["max_cells"] <= cells, flow


RUNS = {
    "workload": workload,
    "corners": corners,
    "backpressure": backpressure,
    "fullbuf": fullbuf,
    "longslice": longslice,
    "core_reset": core_reset,
    "apb_reset": apb_reset,
    "registers": registers,
    "random": mixed,
    "test_mode": test_mode,
    "same_bank": same_bank,
    "directed": directed,
    "queued_read": lambda: single("queued_read", 1012, "A copy read while its packet's first beat waits.",
                                  add_queued_read),
    "short_reset": lambda: single("short_reset", 1013, "Core reset pulses of 3 ns in traffic.", add_short_reset),
    "reset_midpacket": lambda: single("reset_midpacket", 1014, "Core reset in mid-packet on ingress and egress.",
                                      add_reset_midpacket),
    "empty_copy": lambda: single("empty_copy", 1015, "Copies with no bytes left.", add_empty_copy),
    "config_at_end": config_at_end,
    "late_lists": late_lists,
    "finish_queue": finish_queue,
    "long_release": long_release,
    "empty_lists": empty_lists,
    "packet_count": packet_count,
    "drop_merge": drop_merge,
    "release_walkers": release_walkers,
    "link_pause": link_pause,
    "held_beat_config": held_beat_config,
    "walker_stall": walker_stall,
    "apb_reset_wait": apb_reset_wait,
    "config_write_wait": config_write_wait,
    "tail_release": tail_release,
    "read_run": read_run,
    "bank_read_wait": bank_read_wait,
    "pending_counts": pending_counts,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        RUNS[name]().write(folder)


if __name__ == "__main__":
    main()
