#!/usr/bin/env python3
"""Cell count of a Falcon-RPL database by unit and by kind."""

import re
import subprocess
import sys

KINDS = [
    ("macro", None),
    ("scan flop", re.compile(r"^SDF")),
    ("flop", re.compile(r"^(DFF|DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("logic", re.compile(r".")),
]


def kind_of(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    for kind, pattern in KINDS[1:]:
        if pattern.match(name):
            return kind
    return "logic"


def main():
    if len(sys.argv) != 2:
        print("cell_count: ERROR: usage: cell_count.py LAYOUT.odb")
        sys.exit(2)
    try:
        import odb
    except ImportError:
        # Read the database in OpenROAD's own Python
        sys.exit(subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, sys.argv[1]]).returncode)

    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
        print(f"cell_count: ERROR: cannot read {sys.argv[1]}")
        sys.exit(2)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    counts = {}
    areas = {}
    vts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        unit = inst.getName().split("/")[0] if "/" in inst.getName() else "top"
        kind = kind_of(master)
        counts.setdefault(unit, {}).setdefault(kind, 0)
        counts[unit][kind] += 1
        areas[kind] = areas.get(kind, 0.0) + master.getWidth() * master.getHeight() / dbu / dbu
        threshold = master.getName().rsplit("_", 1)[-1] if "_ASAP7_" in master.getName() else "macro"
        vts[threshold] = vts.get(threshold, 0) + 1

    kinds = [kind for kind, _ in KINDS]
    print("cell_count: " + f"{'unit':<16}" + "".join(f"{kind:>11}" for kind in kinds) + f"{'total':>9}")
    for unit in sorted(counts):
        row = counts[unit]
        print("cell_count: " + f"{unit:<16}" + "".join(f"{row.get(kind, 0):>11}" for kind in kinds) + f"{sum(row.values()):>9}")
    totals = {kind: sum(row.get(kind, 0) for row in counts.values()) for kind in kinds}
    print("cell_count: " + f"{'all':<16}" + "".join(f"{totals[kind]:>11}" for kind in kinds) + f"{sum(totals.values()):>9}")
    print("cell_count: area um2 " + ", ".join(f"{kind} {areas.get(kind, 0.0):.1f}" for kind in kinds))
    print("cell_count: threshold " + ", ".join(f"{vt} {count}" for vt, count in sorted(vts.items())))
    placed = sum(totals.values()) - totals["tap"]
    print(f"cell_count: {placed} instances without taps, {sum(totals.values())} with them")


if __name__ == "__main__":
    main()
