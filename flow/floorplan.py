#!/usr/bin/env python3
"""Falcon-RPL outline and macro positions."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.46
ASPECT = 1.5
FROZEN_CORE = (262.44, 174.96)
DIE_MARGIN_X = 1.08
DIE_MARGIN_Y = 2.16
MACRO_TRACK = 0.048
BANK_CHANNEL = 14.0
NORTH_CHANNEL = 12.0
PIN_MARGIN = 5.0
MACRO_HALO = 2.0
MACRO_COUNTS = {"fakeram_256x128": 8, "fakeram7_256x32": 1, "fakeregfile_128x64": 2}


def fail(message):
    print(f"floorplan: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def read_lef_sizes(lef_list):
    sizes = {}
    site = None
    with open(lef_list) as stream:
        paths = [line.strip() for line in stream if line.strip()]
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
        found = re.search(r"^SITE\s+asap7sc7p5t\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    if site is None:
        fail(f"no asap7sc7p5t site in the LEFs of {lef_list}")
    for macro in MACRO_COUNTS:
        if macro not in sizes:
            fail(f"no LEF for {macro} in {lef_list}")
    return sizes, site


def read_liberty_area(path, cell):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)" % re.escape(cell), text, re.DOTALL)
    if not found:
        fail(f"no area for {cell} in {path}")
    return float(found.group(1))


def read_cell_area(report, lib_dir):
    with open(report) as stream:
        text = stream.read()
    total = re.search(r"Chip area for top module '\\?(\S+)':\s*([\d.]+)", text)
    if not total:
        total = re.search(r"Chip area for module '\\?(\S+)':\s*([\d.]+)", text)
    if not total:
        fail(f"no chip area in {report}")
    summary = text[text.find("=== design hierarchy ==="):] if "=== design hierarchy ===" in text else text
    area = float(total.group(2))

    # Remove the macros, which the report counts at their Liberty area
    for macro, expected in MACRO_COUNTS.items():
        found = re.search(r"^\s+(\d+)\s+\S+\s+%s\s*$" % re.escape(macro), summary, re.MULTILINE)
        count = int(found.group(1)) if found else 0
        if count != expected:
            fail(f"{report} has {count} {macro}, expected {expected}")
        area -= count * read_liberty_area(os.path.join(lib_dir, f"{macro}.lib"), macro)
    if area <= 0:
        fail(f"cell area {area:.1f} from {report} is not positive")
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--lefs", required=True, help="LEF list of the library set")
    parser.add_argument("--out", required=True, help="Tcl file for the floorplan hooks")
    args = parser.parse_args()

    sizes, (site_width, row_height) = read_lef_sizes(args.lefs)
    cell_area = read_cell_area(args.report, os.path.dirname(args.lefs))
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in MACRO_COUNTS.items())
    print(f"floorplan: cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")

    # Keep the core of the RTL freeze. Its south edge and height are whole numbers of rows and
    # of M4 tracks, so that macros snapped to the M4 track grid by place_macro stay flush with
    # both edges. The core that 46% would give the current cell area is printed beside it.
    width, height = FROZEN_CORE
    height_step = math.lcm(round(row_height * 1000), round(MACRO_TRACK * 1000)) / 1000
    if abs(height / height_step - round(height / height_step)) > 1e-6 or abs(width / site_width - round(width / site_width)) > 1e-6:
        fail(f"frozen core {width} x {height} um is off the row, track or site grid")
    utilization = (cell_area + macro_area) / (width * height)
    print(f"floorplan: core {width:.3f} x {height:.3f} um (RTL freeze), utilization {100 * utilization:.2f}%, aspect {width / height:.3f}")
    sized = math.sqrt((cell_area + macro_area) / UTILIZATION / ASPECT)
    print(f"floorplan: note {100 * UTILIZATION:.0f}% would give a core of about {ASPECT * sized:.1f} x {sized:.1f} um")

    core = (DIE_MARGIN_X, DIE_MARGIN_Y, round(DIE_MARGIN_X + width, 4), round(DIE_MARGIN_Y + height, 4))
    die = (0.0, 0.0, round(core[2] + DIE_MARGIN_X, 4), round(core[3] + DIE_MARGIN_Y, 4))
    centre = core[0] + width / 2

    # Place the bank row along the south edge, centred
    bank_width, bank_height = sizes["fakeram_256x128"]
    row_width = 8 * bank_width + 4 * BANK_CHANNEL
    if row_width + 2 * MACRO_HALO > width:
        fail(f"bank row of {row_width:.2f} um does not fit a core {width:.2f} um wide")
    row_left = core[0] + snap((width - row_width) / 2, site_width)
    banks = []
    for bank in range(4):
        low = row_left + bank * (2 * bank_width + BANK_CHANNEL)
        high = low + bank_width + BANK_CHANNEL
        banks.append((bank, "lo", round(low, 3), core[1], "MY"))
        banks.append((bank, "hi", round(high, 3), core[1], "R0"))
    print(f"floorplan: bank row {row_width:.2f} um wide from x {row_left:.3f}")

    # Line up the link RAM and the copy queue along the north edge, west of the centre
    north = []
    right = centre - NORTH_CHANNEL
    for name, index in (("fakeregfile_128x64", 1), ("fakeregfile_128x64", 0), ("fakeram7_256x32", 0)):
        macro_width, macro_height = sizes[name]
        left = snap(right - macro_width, site_width)
        north.insert(0, (name, index, round(left, 3), round(core[3] - macro_height, 3), "MY"))
        right = left - NORTH_CHANNEL

    # Keep the west and east pins above the bank row
    pin_bottom = round(core[1] + bank_height + MACRO_HALO + PIN_MARGIN, 3)
    pin_top = round(core[3] - PIN_MARGIN, 3)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    lines = [
        "# Falcon-RPL floorplan, written by flow/floorplan.py",
        f"# cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2, utilization {100 * utilization:.2f}%",
        f"set ::env(DIE_AREA) {{{' '.join(f'{value:g}' for value in die)}}}",
        f"set ::env(CORE_AREA) {{{' '.join(f'{value:g}' for value in core)}}}",
        f"set ::floorplan(cell_area) {cell_area:.3f}",
        f"set ::floorplan(macro_area) {macro_area:.3f}",
        f"set ::floorplan(utilization) {utilization:.4f}",
        f"set ::floorplan(centre) {centre:.3f}",
        f"set ::floorplan(pin_bottom) {pin_bottom}",
        f"set ::floorplan(pin_top) {pin_top}",
    ]
    for bank, half, x, y, orient in banks:
        lines.append(f"set ::floorplan(bank,{bank},{half}) {{{x} {y} {orient}}}")
    for name, index, x, y, orient in north:
        lines.append(f"set ::floorplan({name},{index}) {{{x} {y} {orient}}}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
