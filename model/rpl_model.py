"""Falcon-RPL reference model"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
PORTS = 8
PROFILES = 8
BEAT_BYTES = 32
CELL_BYTES = 128
BUFFER_CELLS = 256
QUEUE_DESCRIPTORS = 128
MAX_PACKET_BYTES = 16383
MAX_OFFSET = 127
MAX_SPAN = 64
MAX_SLICE = 16383


def pattern_byte(seed, packet_id, index):
    """Byte `index` of packet `packet_id`, shared with the testbench."""
    x = ((seed * 0x9E3779B1) ^ (packet_id * 0x85EBCA77) ^ (index * 0xC2B2AE3D)) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 13
    return x & 0xFF


def packet_bytes(seed, packet_id, length):
    return bytes(pattern_byte(seed, packet_id, index) for index in range(length))


def beats_of(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def cells_of(length):
    return (length + CELL_BYTES - 1) // CELL_BYTES


@dataclass
class Config:
    offsets: list = field(default_factory=lambda: [0] * PROFILES)
    spans: list = field(default_factory=lambda: [0] * PROFILES)
    slices: list = field(default_factory=lambda: [0] * PORTS)

    def profile_word(self, index):
        return self.offsets[index] | (self.spans[index] << 8)

    def register_words(self):
        return [self.profile_word(i) for i in range(PROFILES)] + list(self.slices)

    def copy(self):
        return Config(list(self.offsets), list(self.spans), list(self.slices))


@dataclass
class Entry:
    port: int
    slice: int
    profile: int
    last: bool = False


@dataclass
class Copy:
    packet_id: int
    length: int
    port: int
    offset: int
    span: int
    out_length: int

    def source_index(self, index):
        return index if index < self.offset else index + self.span


@dataclass
class Beat:
    packet_id: int
    port: int
    nbytes: int
    last: bool
    source1: int
    length1: int
    source2: int


def resolve_copy(packet_id, length, entry, config):
    """Apply the copy rules: effective span, slice and output length."""
    offset = config.offsets[entry.profile]
    span = config.spans[entry.profile]
    effective_span = min(span, length - offset) if offset < length else 0

    slice_length = entry.slice if entry.slice != 0 else config.slices[entry.port]
    out_length = length - effective_span
    if slice_length != 0:
        out_length = min(out_length, slice_length)

    return Copy(packet_id, length, entry.port, offset if effective_span else 0,
                effective_span, out_length)


def copy_beats(copy):
    """Split a copy into egress beats, each as up to two runs of source bytes."""
    beats = []
    count = beats_of(copy.out_length)
    for number in range(count):
        start = number * BEAT_BYTES
        end = min(start + BEAT_BYTES, copy.out_length)
        nbytes = end - start
        if copy.span == 0:
            length1 = nbytes
        else:
            length1 = max(0, min(end, copy.offset) - start)
        source1 = start
        source2 = start + length1 + copy.span
        beats.append(Beat(copy.packet_id, copy.port, nbytes, number == count - 1,
                          source1, length1, source2))
    return beats


def beat_data(seed, beat):
    data = []
    for index in range(beat.nbytes):
        if index < beat.length1:
            source = beat.source1 + index
        else:
            source = beat.source2 + index - beat.length1
        data.append(pattern_byte(seed, beat.packet_id, source))
    return bytes(data)


def direct_output(seed, copy):
    """Byte-level copy rule, used to cross-check the beat split."""
    data = packet_bytes(seed, copy.packet_id, copy.length)
    kept = data[:copy.offset] + data[copy.offset + copy.span:] if copy.span else data
    return kept[:copy.out_length]


@dataclass
class Counters:
    packets: int = 0
    copies: int = 0
    beats: int = 0
    empty: int = 0
    port_copies: list = field(default_factory=lambda: [0] * PORTS)

    def add(self, other):
        self.packets += other.packets
        self.copies += other.copies
        self.beats += other.beats
        self.empty += other.empty
        for port in range(PORTS):
            self.port_copies[port] += other.port_copies[port]

    def words(self):
        return [self.packets & MASK32, self.copies & MASK32, self.beats & MASK32,
                self.empty & MASK32] + [count & MASK32 for count in self.port_copies]


@dataclass
class Packet:
    packet_id: int
    length: int
    entries: list


class Model:
    """Expected egress stream and counters for a sequence of packets."""

    def __init__(self, seed, config):
        self.seed = seed
        self.config = config.copy()
        self.counters = Counters()
        self.beats = []
        self.copies = []

    def set_config(self, config):
        self.config = config.copy()

    def packet(self, packet):
        if not 1 <= packet.length <= MAX_PACKET_BYTES:
            raise ValueError(f"packet {packet.packet_id}: length {packet.length}")
        if not 1 <= len(packet.entries) <= 8:
            raise ValueError(f"packet {packet.packet_id}: {len(packet.entries)} entries")

        self.counters.packets += 1
        copies = []
        for entry in packet.entries:
            copy = resolve_copy(packet.packet_id, packet.length, entry, self.config)
            copies.append(copy)
            if copy.out_length == 0:
                self.counters.empty += 1
                continue
            beats = copy_beats(copy)
            self.beats.extend(beats)
            self.counters.copies += 1
            self.counters.beats += len(beats)
            self.counters.port_copies[copy.port] += 1
        self.copies.extend(copies)
        return copies

    def check(self, limit=None):
        """Compare the beat split against the byte-level rule."""
        for copy in self.copies[:limit]:
            expected = direct_output(self.seed, copy)
            got = b"".join(beat_data(self.seed, beat) for beat in copy_beats(copy))
            if expected != got:
                raise AssertionError(f"packet {copy.packet_id}: beat split differs")


def simulate_occupancy(packets, config, window_first=None, window_cycles=0, push_delay=4,
                       pipeline=8, credit_lead=12, release_delay=4):
    """Estimate buffer, copy queue and egress backlog with one beat in and out per cycle.

    Ingress is taken as one beat every cycle from cycle 0. A copy is ready
    push_delay cycles after its packet's last beat plus one cycle per
    earlier copy of the packet, and egress sends it no earlier than
    pipeline cycles later. Cells are freed release_delay cycles after the
    packet's last beat leaves, and a descriptor leaves the queue
    credit_lead cycles before its first beat.
    """
    time = 0
    first_beat_time = {}
    copies = []
    cell_events = []
    for packet in packets:
        beats = beats_of(packet.length)
        first_beat_time[packet.packet_id] = time
        for cell in range(cells_of(packet.length)):
            cell_events.append((time + 4 * cell, 1))
        end = time + beats - 1
        for number, entry in enumerate(packet.entries):
            copy = resolve_copy(packet.packet_id, packet.length, entry, config)
            copies.append((packet, number, end + push_delay + number, beats_of(copy.out_length)))
        time += beats
    ingress_end = time

    # Serve copies in order, one beat per cycle
    egress_time = 0
    queue_events = []
    ready_events = []
    busy = []
    for packet, number, ready, count in copies:
        queue_events.append((ready, 1))
        start = max(egress_time, ready + pipeline)
        queue_events.append((max(ready, start - credit_lead), -1))
        ready_events.append((ready + pipeline, count))
        if count:
            busy.append((start, start + count))
        egress_time = start + count
        if number == len(packet.entries) - 1:
            cell_events.append((egress_time + release_delay, -cells_of(packet.length)))

    def peak(events):
        level = top = 0
        for _, delta in sorted(events, key=lambda event: (event[0], event[1])):
            level += delta
            top = max(top, level)
        return top

    result = {"ingress_end": ingress_end, "egress_end": egress_time,
              "max_cells": peak(cell_events), "max_queue": peak(queue_events)}

    if window_first is not None:
        window_start = first_beat_time[window_first]
        window_end = window_start + window_cycles
        sent = [0] * (egress_time + 2)
        for start, end in busy:
            for cycle in range(start, end):
                sent[cycle + 1] = 1
        for cycle in range(1, len(sent)):
            sent[cycle] += sent[cycle - 1]
        arrived = [0] * (egress_time + 2)
        for cycle, count in ready_events:
            if cycle < len(arrived):
                arrived[cycle] += count
        for cycle in range(1, len(arrived)):
            arrived[cycle] += arrived[cycle - 1]
        backlog = [arrived[cycle] - sent[cycle] for cycle in range(window_start, min(window_end, egress_time))]
        result["window_start"] = window_start
        result["window_egress"] = sent[min(window_end, egress_time)] - sent[window_start]
        result["window_ingress"] = min(window_end, ingress_end) - window_start
        result["backlog_start"] = backlog[0] if backlog else 0
        result["backlog_min"] = min(backlog) if backlog else 0
        result["backlog_max"] = max(backlog) if backlog else 0
    return result
