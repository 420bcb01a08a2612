#!/usr/bin/env python3
"""Bump feed points on the M9 straps of a routed Falcon-RPL database."""

import argparse
import os
import re
import subprocess
import sys

MARKER = "# bump feeds on the M9 straps, written by flow/scripts/power_sources.py"
NETS = ("VDD", "VSS")


def fail(message):
    print(f"power_sources: ERROR: {message}")
    sys.exit(1)


def read_straps(path, layer):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} is not a readable database")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    straps = {}
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            fail(f"no {name} net in {path}")
        straps[name] = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                        for swire in net.getSWires() for box in swire.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == layer]
        if not straps[name]:
            fail(f"no {layer} straps on {name} in {path}")
    return (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu), straps


def feed_points(bump, pad, straps, step):
    """Points on the straps under a square pad, or the nearest strap point if none passes under it."""
    x, y = bump
    half = pad / 2
    points = []
    for x0, y0, x1, y1 in straps:
        left, right = max(x0, x - half), min(x1, x + half)
        bottom, top = max(y0, y - half), min(y1, y + half)
        if left > right or bottom > top:
            continue
        centre = (left + right) / 2
        along = bottom
        while along <= top + 1e-6:
            points.append((round(centre, 3), round(along, 3)))
            along += step
    if points:
        return points
    nearest = min(straps, key=lambda box: abs(min(max(x, box[0]), box[2]) - x) + abs(min(max(y, box[1]), box[3]) - y))
    return [(round((nearest[0] + nearest[2]) / 2, 3), round(min(max(y, nearest[1]), nearest[3]), 3))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--toml", required=True, help="sign-off configuration to update")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump grid pitch in um; VDD and VSS alternate")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--step", type=float, default=8.0, help="spacing of the feed points along a strap under a pad")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        # Read the database in OpenROAD's own Python
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__] + sys.argv[1:])
        sys.exit(result.returncode)

    for path in (args.odb, args.toml):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    print(f"power_sources: reading {args.odb}")
    die, straps = read_straps(args.odb, args.layer)

    # Centre the bump grid on the die and alternate the nets like a checkerboard
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    columns = int((die[2] - die[0]) / 2 // args.pitch)
    rows = int((die[3] - die[1]) / 2 // args.pitch + 0.5)
    xs = [centre_x + i * args.pitch for i in range(-columns, columns + 1)]
    ys = [centre_y + (j + 0.5) * args.pitch for j in range(-rows, rows)]
    sources = {name: [] for name in NETS}
    bumps = {name: 0 for name in NETS}
    for i, x in enumerate(xs):
        for j, y in enumerate(ys):
            name = NETS[(i + j) % 2]
            bumps[name] += 1
            sources[name] += feed_points((x, y), args.pad, straps[name], args.step)
    for name in NETS:
        print(f"power_sources: {name}: {bumps[name]} bumps, {len(sources[name])} feed points")

    # Replace the generated block of the [power] table, or append it
    block = [MARKER,
             f"# ({args.pitch:g} um bump grid, VDD and VSS alternating, {args.pad:g} um pads, from {args.odb})",
             "[power]"]
    for name in NETS:
        points = ", ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in sources[name])
        block.append(f"sources.{name} = [{points}]")
    with open(args.toml) as stream:
        text = stream.read()
    pattern = re.compile(r"^" + re.escape(MARKER) + r"\n.*?(?=^\[(?!power\])|^# (?!\()|\Z)", re.MULTILINE | re.DOTALL)
    if pattern.search(text):
        text = pattern.sub(lambda _: "\n".join(block) + "\n\n", text, count=1)
    else:
        text = text.rstrip("\n") + "\n\n" + "\n".join(block) + "\n"
    with open(args.toml, "w") as stream:
        stream.write(text.rstrip("\n") + "\n")
    print(f"power_sources: wrote the [power] sources into {args.toml}")


if __name__ == "__main__":
    main()
