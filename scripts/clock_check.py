#!/usr/bin/env python3
"""Clock latency spread and hold buffers"""

import argparse
import re
import statistics
import sys

REGIONS = [
    ("writer", r"u_ingress/"),
    ("scheduler", r"u_(scheduler|cell_alloc|copy_queue)/"),
    ("bank 0", r"u_cell_buffer/g_bank\\?\[0\\?\]"),
    ("bank 1", r"u_cell_buffer/g_bank\\?\[1\\?\]"),
    ("bank 2", r"u_cell_buffer/g_bank\\?\[2\\?\]"),
    ("bank 3", r"u_cell_buffer/g_bank\\?\[3\\?\]"),
    ("link", r"u_cell_buffer/"),
    ("read lanes", r"u_read_lanes/"),
    ("realigner", r"u_(realigner|egress)/"),
    ("registers", r"u_regs/"),
    ("other", r""),
]
KINDS = ("scan", "port", "data")


def region_of(name):
    for region, pattern in REGIONS:
        if re.match(pattern, name):
            return region
    return "other"


def read_report(path):
    """Return corner, core_clk register latencies by name, macro latencies, hold buffer kinds"""
    corner = None
    registers = {}
    macros = {}
    holds = {}
    unclocked = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "register" and len(fields) == 4:
                if fields[1] == "core_clk":
                    registers[fields[2]] = float(fields[3])
            elif fields[0] == "macro" and len(fields) == 3:
                macros[fields[1]] = float(fields[2])
            elif fields[0] == "hold" and len(fields) == 3 and fields[2] in KINDS:
                holds[fields[1]] = fields[2]
            elif fields[0] == "unclocked" and len(fields) == 2:
                unclocked = int(fields[1])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                sys.exit(f"clock_check: {path}:{number}: unparsed line: {line.strip()}")
    if corner is None or not ended or unclocked is None:
        sys.exit(f"clock_check: {path} is incomplete (no corner, unclocked or end line)")
    if not registers:
        sys.exit(f"clock_check: {path} holds no core_clk register")
    if unclocked:
        sys.exit(f"clock_check: {path}: {unclocked} registers have no single clock")
    return corner, registers, macros, holds


def region_means(registers):
    groups = {}
    for name, latency in registers.items():
        groups.setdefault(region_of(name), []).append(latency)
    return {region: (statistics.mean(values), min(values), max(values), len(values))
            for region, values in groups.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock_report.tcl outputs, one per corner")
    parser.add_argument("--max-spread", type=float, default=80.0, help="ps, register latency on core_clk")
    parser.add_argument("--max-hold-buffers", type=int, default=1200)
    parser.add_argument("--compare", nargs=2, metavar=("TREE", "ROUTED"),
                        help="two reports whose region means must agree within --max-shift")
    parser.add_argument("--max-shift", type=float, default=20.0, help="ps")
    args = parser.parse_args()

    failed = []
    hold_count = None
    for path in args.reports:
        corner, registers, macros, holds = read_report(path)
        latencies = sorted(registers.values())
        mean = statistics.mean(latencies)
        spread = latencies[-1] - latencies[0]
        print(f"clock_check: {corner}: {len(latencies)} core_clk registers, latency {latencies[0]:.1f} to "
              f"{latencies[-1]:.1f} ps (mean {mean:.1f}), spread {spread:.1f} ps")
        print(f"  {'region':12} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7}")
        for region, (region_mean, low, high, count) in sorted(region_means(registers).items()):
            print(f"  {region:12} {count:9d} {region_mean:7.1f} {low:7.1f} {high:7.1f}")
        for name, latency in sorted(macros.items()):
            print(f"  macro {name}: {latency:.1f} ps, {mean - latency:.1f} ps ahead of the register mean")
        if spread > args.max_spread:
            failed.append(f"{corner} spread {spread:.1f} ps over {args.max_spread:.0f}")
        counts = {kind: sum(1 for value in holds.values() if value == kind) for kind in KINDS}
        if hold_count is not None and len(holds) != hold_count:
            sys.exit("clock_check: the reports count different hold buffers; they are not of one database")
        hold_count = len(holds)
        print(f"  hold buffers: {len(holds)} ({', '.join(f'{counts[kind]} {kind}' for kind in KINDS)})")
    if hold_count > args.max_hold_buffers:
        failed.append(f"{hold_count} hold buffers over {args.max_hold_buffers}")

    if args.compare:
        tree = region_means(read_report(args.compare[0])[1])
        routed = region_means(read_report(args.compare[1])[1])
        print("clock_check: region mean latency, tree against routed estimate")
        for region in sorted(tree):
            if region not in routed:
                sys.exit(f"clock_check: region {region} is missing from {args.compare[1]}")
            shift = routed[region][0] - tree[region][0]
            print(f"  {region:12} {tree[region][0]:7.1f} {routed[region][0]:7.1f} {shift:+7.1f}")
            if abs(shift) > args.max_shift:
                failed.append(f"{region} moved {shift:+.1f} ps from the tree to the routed estimate")

    if failed:
        print("clock_check: FAIL: " + "; ".join(failed))
        sys.exit(1)
    print("clock_check: PASS")


if __name__ == "__main__":
    main()
