#!/usr/bin/env python3
"""SLVT instance count of a netlist or a layout database."""

import os
import re
import subprocess
import sys

SLVT = re.compile(r"_SL$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"slvt_count: ERROR: {message}")
    sys.exit(2)


def verilog_masters(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.DOTALL)
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        fail(f"{path}: no module found")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.DOTALL)
        if match and match.group(1) not in KEYWORDS:
            masters.append((match.group(2), match.group(1)))
    return masters


def def_masters(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        fail(f"{path}: COMPONENTS declares {section.group(1)} but {len(masters)} were read")
    return masters


def odb_masters(path):
    try:
        import odb
    except ImportError:
        # Read the database in OpenROAD's own Python
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, path])
        sys.exit(result.returncode)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path}: not a readable database")
    block = database.getChip().getBlock()
    return [(instance.getName(), instance.getMaster().getName()) for instance in block.getInsts()]


def main():
    if len(sys.argv) != 2:
        fail("usage: slvt_count.py NETLIST.v | LAYOUT.def | LAYOUT.odb")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    print(f"slvt_count: reading {path}")
    if path.endswith(".odb"):
        masters = odb_masters(path)
    elif path.endswith(".def"):
        masters = def_masters(path)
    elif path.endswith((".v", ".sv")):
        masters = verilog_masters(path)
    else:
        fail(f"{path}: unknown file type")
    if not masters:
        fail(f"{path}: no instances found")

    slvt = [(name, master) for name, master in masters if SLVT.search(master)]
    for name, master in slvt[:20]:
        print(f"slvt_count: {master} {name}")
    print(f"slvt_count: {len(slvt)} SLVT instances of {len(masters)} in {path}")
    sys.exit(1 if slvt else 0)


if __name__ == "__main__":
    main()
