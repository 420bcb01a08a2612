#!/usr/bin/env python3
"""Floorplan and scan targets of a placed Falcon-RPL database."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
BANK_CHANNEL = 14.0
HALO = 2.0
ROUTING_LAYER = "M7"
ALLOWED_ORIENTATIONS = {"R0", "MY"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
RESET_SYNC = re.compile(r"reset_sync|rst_sync", re.IGNORECASE)
SYNC_FIRST_STAGE = re.compile(r"_sync/meta")
SCAN_CHAINS = 34
CHAIN_LIMIT = 500

results = []
pending = {}
pending_seen = set()


def report(item, passed, detail):
    # An item listed in signoff/pending still fails, but as an open item. Its key there is
    # the item's name with underscores for spaces.
    key = item.replace(" ", "_")
    if not passed and key in pending:
        pending_seen.add(key)
        print(f"check_floorplan: OPEN {item}: {detail} (pending: {pending[key]})")
        return
    if passed and key in pending:
        print(f"check_floorplan: FAIL pending row {key}: nothing fails under it, so the row must go")
        results.append(False)
    results.append(passed)
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {item}: {detail}")


def read_pending(path):
    with open(path) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""


def error(message):
    print(f"check_floorplan: FAIL {message}")
    sys.exit(1)


def read_pin_order(path):
    names = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(line)
    return names


def read_make_variable(path, name):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\s*(?:export\s+)?%s\s*[:?]?=\s*(\S+)" % name, line)
            if found:
                return found.group(1)
    return None


def load_block(args, odb):
    database = odb.dbDatabase.create()
    if args.odb:
        if odb.read_db(database, args.odb) is None:
            error(f"cannot read {args.odb}")
    else:
        with open(args.lefs) as stream:
            lefs = [args.tech_lef] + [line.strip() for line in stream if line.strip()]
        for lef in lefs:
            odb.read_lef(database, lef)
        if odb.read_def(database.getTech(), args.def_file) is None:
            error(f"cannot read {args.def_file}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        error("no block in the database")
    return chip.getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(args, block, dbu, macros):
    import floorplan

    core = box_um(block.getCoreArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core {width:.3f} x {height:.3f} um, {aspect:.3f} (target 1.5)")

    cell_area = floorplan.read_cell_area(args.report, os.path.dirname(args.lefs))
    macro_area = sum((m.getBBox().getDX() / dbu) * (m.getBBox().getDY() / dbu) for m in macros)
    utilization = (cell_area + macro_area) / (width * height)
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting {100 * utilization:.2f}% from {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros (target 46 +/- 1%)")

    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                 for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL"))
    print(f"check_floorplan: note placed utilization {100 * (placed + macro_area) / (width * height):.2f}% "
          f"({placed:.1f} um2 of cells)")
    return core


def check_macros(block, dbu, core, macros):
    orientations = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in ALLOWED_ORIENTATIONS]
    report("macro orientation", not orientations, "all R0 or MY" if not orientations else ", ".join(orientations))

    banks = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x128"), key=lambda m: m.getBBox().xMin())
    north = [m for m in macros if m.getMaster().getName() != "fakeram_256x128"]
    problems = []
    if len(banks) != 8 or len(north) != 3:
        problems.append(f"found {len(banks)} bank and {len(north)} north macros, expected 8 and 3")
    for index, macro in enumerate(banks):
        box = box_um(macro.getBBox(), dbu)
        if abs(box[1] - core[1]) > 0.001:
            problems.append(f"{macro.getName()} is not flush with the south edge")
        expected = "MY" if index % 2 == 0 else "R0"
        if macro.getOrient() != expected:
            problems.append(f"{macro.getName()} is {macro.getOrient()}, expected {expected} at position {index}")
        if index > 0:
            gap = box[0] - box_um(banks[index - 1].getBBox(), dbu)[2]
            expected_gap = BANK_CHANNEL if index % 2 == 1 else 0.0
            if abs(gap - expected_gap) > 0.06:
                problems.append(f"{macro.getName()} is {gap:.3f} um from its west neighbour, expected {expected_gap}")
        numbers = re.findall(r"bank[^0-9]*([0-9]+)", macro.getName(), re.IGNORECASE)
        if not numbers or int(numbers[0]) != index // 2:
            problems.append(f"{macro.getName()} stands in bank slot {index // 2}")
    if banks:
        left = box_um(banks[0].getBBox(), dbu)[0] - core[0]
        right = core[2] - box_um(banks[-1].getBBox(), dbu)[2]
        if abs(left - right) > 0.2:
            problems.append(f"bank row is off centre by {(left - right) / 2:.3f} um")
    centre = (core[0] + core[2]) / 2
    for macro in north:
        box = box_um(macro.getBBox(), dbu)
        if abs(box[3] - core[3]) > 0.001:
            problems.append(f"{macro.getName()} is not flush with the north edge")
        if box[2] > centre:
            problems.append(f"{macro.getName()} reaches east of the centre")
        if macro.getOrient() != "MY":
            problems.append(f"{macro.getName()} is {macro.getOrient()}, expected MY")
    report("macro placement", not problems, "; ".join(problems) if problems else "bank row on the south edge, link RAM and copy queue on the north edge")


def check_keepouts(block, dbu, macros):
    halos = [(m.getName(), (lambda b: (b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO))(box_um(m.getBBox(), dbu))) for m in macros]
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    intruding = {name for name, halo in halos for row in rows if overlaps(shrink(row), halo)}
    report("keep-outs", not intruding and bool(rows),
           f"no row within {HALO} um of a macro" if not intruding else "rows under the halo of " + ", ".join(sorted(intruding)))


def shrink(box):
    return (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)


def check_pins(block, dbu, pin_dir, overrides):
    die = box_um(block.getDieArea(), dbu)
    positions = {}
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                positions[bterm.getName()] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
                layers[bterm.getName()] = box.getTechLayer().getName() if box.getTechLayer() else "?"
    listed = []
    for side, edge, axis in (("west", 0, 1), ("east", 2, 1), ("north", 3, 0)):
        path = overrides.get(side, os.path.join(pin_dir, f"{side}.txt"))
        if not os.path.exists(path):
            report(f"pins {side}", False, f"missing {path}")
            continue
        names = read_pin_order(path)
        listed += names
        problems = []
        for name in names:
            if name not in positions:
                problems.append(f"{name} is not placed")
                continue
            coordinate = positions[name][0 if edge in (0, 2) else 1]
            if abs(coordinate - die[edge]) > 0.5:
                problems.append(f"{name} is not on the {side} edge")
        placed = [name for name in names if name in positions]
        order = sorted(placed, key=lambda name: positions[name][axis])
        if order != placed:
            first = next(index for index, (a, b) in enumerate(zip(order, placed)) if a != b)
            problems.append(f"order differs from {path} at {placed[first]} (found {order[first]})")
        report(f"pins {side}", not problems, f"{len(names)} pins in order" if not problems else "; ".join(problems[:5]))
    unlisted = sorted(set(positions) - set(listed))
    report("pins listed", not unlisted, "every port is in a pin-order file" if not unlisted else "not listed: " + " ".join(unlisted[:10]))
    return layers


def check_layers(config, layers):
    setting = read_make_variable(config, "MAX_ROUTING_LAYER")
    report("routing layer", setting == ROUTING_LAYER, f"MAX_ROUTING_LAYER = {setting} (target {ROUTING_LAYER})")
    high = sorted(name for name, layer in layers.items() if layer in ("M8", "M9"))
    report("pin layers", not high, "no pin above M7" if not high else "pins on M8 or M9: " + " ".join(high[:10]))


def trace_to_port(net, depth=0):
    """Port name that drives a net through buffers and even inverter pairs, with the inversion count."""
    if net is None or depth > 40:
        return None, 0
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName(), 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if not re.match(r"^(BUF|INV|HB)", master):
                return None, 0
            inputs = [term for term in iterm.getInst().getITerms() if term.isInputSignal()]
            if len(inputs) != 1:
                return None, 0
            port, inversions = trace_to_port(inputs[0].getNet(), depth + 1)
            return port, inversions + (1 if master.startswith("INV") else 0)
    return None, 0


def check_cells(block):
    masters = [(inst.getName(), inst.getMaster().getName()) for inst in block.getInsts()]
    slvt = [f"{name} ({master})" for name, master in masters if master.endswith("_SL")]
    report("SLVT cells", not slvt, f"0 of {len(masters)} instances" if not slvt else f"{len(slvt)}: " + ", ".join(slvt[:5]))

    flops = [inst for inst in block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())]
    plain = [inst for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    unscanned = [inst.getName() for inst in plain if not RESET_SYNC.search(inst.getName())]
    synchronizers = len(plain) - len(unscanned)
    report("scan flops", bool(flops) and not unscanned,
           f"{len(flops) - len(plain)} scan flops, {synchronizers} reset synchronizer flops left plain"
           if not unscanned else f"{len(unscanned)} flops without scan: " + ", ".join(unscanned[:5]))

    tied = sum(1 for inst in flops if SCAN_FLOP.match(inst.getMaster().getName()) and inst.findITerm("SI").getNet() is not None
               and any(term.getInst().getMaster().getName().startswith("TIELO") for term in inst.findITerm("SI").getNet().getITerms()))
    if tied:
        print(f"check_floorplan: note {tied} scan flops have SI tied low")

    enables = {}
    for inst in flops:
        if SCAN_FLOP.match(inst.getMaster().getName()):
            port, inversions = trace_to_port(inst.findITerm("SE").getNet())
            key = port if port and inversions % 2 == 0 else "other"
            enables[key] = enables.get(key, 0) + 1
    stray = sum(count for key, count in enables.items() if key != "scan_en")
    report("scan enable", bool(enables) and stray == 0,
           f"SE of {enables.get('scan_en', 0)} scan flops driven by scan_en" if stray == 0 else f"{stray} scan flops with SE not driven by scan_en")


def driver_of(net, depth=0):
    """First driver of a net that is not a buffer or inverter, as (kind, name, pin), with the inversion count."""
    if net is None or depth > 40:
        return ("none", "", ""), 0
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName(), ""), 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if re.match(r"^(BUF|INV|HB)", master):
                inputs = [term for term in inst.getITerms() if term.isInputSignal()]
                found, inversions = driver_of(inputs[0].getNet(), depth + 1)
                return found, inversions + (1 if master.startswith("INV") else 0)
            return ("inst", inst.getName(), iterm.getMTerm().getName()), 0
    return ("none", "", ""), 0


def clock_domain(net, depth=0):
    """Clock port behind a clock net, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                return clock_domain(inst.findITerm("CLK").getNet(), depth + 1)
            if re.match(r"^(BUF|INV|HB)", master):
                return clock_domain(inst.findITerm("A").getNet(), depth + 1)
            return None
    return None


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                if len(words) < 2 or not words[1].isdigit() or not {"clock", "length", "inverted"} <= set(fields):
                    error(f"{path}:{number}: chain line without index, clock, length or inversion: {raw.strip()}")
                chains.append({"index": int(words[1]), "clock": fields["clock"], "length": int(fields["length"]),
                               "inverted": int(fields["inverted"]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                error(f"{path}:{number}: unparsed line: {raw.strip()}")
    return chains


def check_chains(block, path):
    chains = read_chains(path)
    print(f"check_floorplan: reading {len(chains)} chains from {path}")
    indexes = sorted(chain["index"] for chain in chains)
    report("chain count", indexes == list(range(SCAN_CHAINS)),
           f"{len(chains)} chains, scan ports {indexes[0] if indexes else '-'} to {indexes[-1] if indexes else '-'} (target {SCAN_CHAINS})")

    lengths = [f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}"
               for chain in chains if len(chain["flops"]) != chain["length"]]
    lengths += [f"chain {chain['index']} has {len(chain['flops'])} flops" for chain in chains
                if not chain["flops"] or len(chain["flops"]) > CHAIN_LIMIT]
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    report("chain length", bool(chains) and not lengths,
           f"longest {longest} flops (limit {CHAIN_LIMIT})" if not lengths else "; ".join(lengths[:5]))

    # Every scan flop in exactly one chain
    instances = {inst.getName(): inst for inst in block.getInsts()}
    scan_flops = {name for name, inst in instances.items() if SCAN_FLOP.match(inst.getMaster().getName())}
    seen = {}
    problems = []
    for chain in chains:
        for name in chain["flops"]:
            if name in seen:
                problems.append(f"{name} is in chains {seen[name]} and {chain['index']}")
            seen[name] = chain["index"]
            if name not in scan_flops:
                problems.append(f"{name} in chain {chain['index']} is not a scan flop of the database")
    missing = sorted(scan_flops - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    report("chain membership", not problems, f"each of {len(scan_flops)} scan flops in exactly one chain" if not problems else "; ".join(problems[:5]))

    # One clock domain in each chain, and none ending on a synchronizer's first stage
    problems = []
    ends = []
    for chain in chains:
        domains = {clock_domain(instances[name].findITerm("CLK").getNet()) for name in chain["flops"] if name in instances}
        if domains != {chain["clock"]}:
            problems.append(f"chain {chain['index']} is listed on {chain['clock']} and clocked by {', '.join(sorted(map(str, domains)))}")
        if chain["flops"] and SYNC_FIRST_STAGE.search(chain["flops"][-1]):
            ends.append(f"chain {chain['index']} ends on {chain['flops'][-1]}")
    report("chain domains", bool(chains) and not problems, "each chain on one clock" if not problems else "; ".join(problems[:5]))
    report("chain ends", bool(chains) and not ends, "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends[:5]))

    # Connections in the database, through buffers and inverters
    problems = []
    for chain in chains:
        if any(name not in instances for name in chain["flops"]):
            continue
        index = chain["index"]
        inversions = 0
        expected = ("port", f"scan_in[{index}]", "")
        for name in chain["flops"]:
            found, count = driver_of(instances[name].findITerm("SI").getNet())
            if found != expected:
                problems.append(f"SI of {name} in chain {index} is driven by {found[1]}{'/' + found[2] if found[2] else ''}")
                break
            inversions += count + 1
            expected = ("inst", name, "QN")
        port = block.findBTerm(f"scan_out[{index}]")
        found, count = driver_of(port.getNet() if port else None)
        if found != expected:
            problems.append(f"scan_out[{index}] is driven by {found[1]}{'/' + found[2] if found[2] else ''}, not by the last flop")
        elif (inversions + count) % 2 != chain["inverted"]:
            problems.append(f"chain {index} inverts {(inversions + count) % 2}, listed as {chain['inverted']}")
    report("chain stitching", bool(chains) and not problems,
           "scan_in, every QN to SI and scan_out connected as listed" if not problems else "; ".join(problems[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--lefs", default="build/libs/lefs.txt", help="LEF list of the library set")
    parser.add_argument("--report", required=True, help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--pins", required=True, help="folder of the pin-order files")
    parser.add_argument("--order", action="append", default=[], metavar="SIDE=FILE", help="pin-order file for one side, in place of the folder's")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    stitching = parser.add_mutually_exclusive_group(required=True)
    stitching.add_argument("--chains", help="chain list of a stitched database (scan_chains.txt)")
    stitching.add_argument("--unstitched", action="store_true", help="the database is placed and its chains not stitched yet")
    parser.add_argument("--pending", help="open items (signoff/pending); an item listed there is reported as open")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        # Read the layout in OpenROAD's own Python
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__] + sys.argv[1:])
        sys.exit(result.returncode)

    for path in (args.odb or args.def_file, args.lefs, args.report, args.config, args.chains or args.config,
                 args.pending or args.config):
        if not os.path.isfile(path):
            error(f"missing {path}")
    if args.pending:
        read_pending(args.pending)
    print(f"check_floorplan: reading {args.odb or args.def_file}")
    block = load_block(args, odb)
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    core = check_outline(args, block, dbu, macros)
    check_macros(block, dbu, core, macros)
    check_keepouts(block, dbu, macros)
    overrides = dict(item.split("=", 1) for item in args.order)
    layers = check_pins(block, dbu, args.pins, overrides)
    check_layers(args.config, layers)
    check_cells(block)
    if args.chains:
        check_chains(block, args.chains)
    else:
        print("check_floorplan: note the chains are not stitched in this database, so they are not checked")

    failed = results.count(False)
    opened = f", {len(pending_seen)} open" if pending_seen else ""
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed{opened}")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
