#!/usr/bin/env python3
"""Falcon-RPL reference model checks"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rpl_model import (Config, Entry, Model, Packet, beat_data, copy_beats, direct_output,
                       packet_bytes, resolve_copy)

SEED = 7

# Length, offset, span, list slice, port slice, expected effective span and output length
CASES = [
    (10, 0, 64, 0, 0, 10, 0),
    (100, 12, 4, 0, 0, 4, 96),
    (100, 12, 4, 5, 0, 4, 5),
    (100, 12, 4, 0, 32, 4, 32),
    (100, 12, 4, 64, 32, 4, 64),
    (130, 127, 64, 0, 0, 3, 127),
    (127, 127, 64, 0, 0, 0, 127),
    (64, 1, 33, 0, 0, 33, 31),
    (40, 100, 20, 0, 0, 0, 40),
    (16383, 0, 0, 0, 0, 0, 16383),
    (64, 0, 64, 0, 0, 64, 0),
    (64, 0, 64, 40, 0, 64, 0),
    (64, 0, 0, 0, 0, 0, 64),
    (33, 0, 32, 0, 0, 32, 1),
    (200, 10, 20, 0, 0, 20, 180),
    (200, 0, 64, 0, 40, 64, 40),
    (32, 0, 64, 0, 0, 32, 0),
]


def check_cases():
    for length, offset, span, slice_length, port_slice, span_expected, out_expected in CASES:
        config = Config()
        config.offsets[1] = offset
        config.spans[1] = span
        config.slices[2] = port_slice
        copy = resolve_copy(1, length, Entry(2, slice_length, 1), config)
        if (copy.span, copy.out_length) != (span_expected, out_expected):
            raise AssertionError(f"L={length} o={offset} s={span} n={slice_length}: span {copy.span} "
                                 f"length {copy.out_length}, expected {span_expected} {out_expected}")

        # Output byte i is source byte i before the offset and i + se after it
        data = packet_bytes(SEED, 1, length)
        got = b"".join(beat_data(SEED, beat) for beat in copy_beats(copy))
        expected = bytes(data[i] if i < offset else data[i + span_expected] for i in range(out_expected))
        if got != expected or got != direct_output(SEED, copy):
            raise AssertionError(f"L={length} o={offset} s={span}: output bytes differ")
        print(f"  L={length} o={offset} s={span} n={slice_length} port={port_slice}: N={copy.out_length}")


def check_beats_and_counters():
    config = Config()
    config.offsets[3] = 0
    config.spans[3] = 64
    model = Model(SEED, config)
    model.packet(Packet(1, 70, [Entry(5, 0, 0), Entry(6, 33, 0), Entry(7, 0, 3, True)]))

    sizes = [(beat.port, beat.nbytes, beat.last) for beat in model.beats]
    if sizes != [(5, 32, False), (5, 32, False), (5, 6, True), (6, 32, False), (6, 1, True), (7, 6, True)]:
        raise AssertionError(f"beats {sizes}")
    counters = model.counters
    if (counters.packets, counters.copies, counters.beats, counters.empty) != (1, 3, 6, 0):
        raise AssertionError(f"counters {counters}")

    model.packet(Packet(2, 64, [Entry(1, 0, 3, True)]))
    if (model.counters.copies, model.counters.empty, model.counters.port_copies[5]) != (3, 1, 1):
        raise AssertionError(f"counters after an empty copy {model.counters}")
    model.check()
    print("  beat split and counters")


def check_values_at_end():
    # Values before and after the write that follows the packet's last beat
    before = Config()
    before.offsets[3] = 10
    before.spans[3] = 20
    after = Config()
    after.spans[3] = 64
    after.slices[5] = 40
    entry = Entry(5, 0, 3, True)

    model = Model(SEED, before)
    model.packet(Packet(1, 200, [entry]))
    sizes = [beat.nbytes for beat in model.beats]
    runs = [(beat.source1, beat.length1, beat.source2) for beat in model.beats]
    if sizes != [32, 32, 32, 32, 32, 20] or runs[0] != (0, 10, 30) or runs[1] != (32, 0, 52):
        raise AssertionError(f"copy with the old values: beats {sizes} {runs[:2]}")
    data = packet_bytes(SEED, 1, 200)
    if b"".join(beat_data(SEED, beat) for beat in model.beats) != data[:10] + data[30:]:
        raise AssertionError("copy with the old values: bytes differ")

    model.set_config(after)
    model.packet(Packet(2, 200, [entry]))
    later = model.beats[6:]
    if [beat.nbytes for beat in later] != [32, 8] or later[0].source2 != 64 or later[0].length1 != 0:
        raise AssertionError(f"copy with the new values: {later}")
    print("  values at the packet's end: 180 bytes, then 40 bytes from byte 64")


def main():
    print("copy rules")
    check_cases()
    print("beats and counters")
    check_beats_and_counters()
    print("configuration at the packet's end")
    check_values_at_end()
    print("model checks passed")


if __name__ == "__main__":
    main()
