#!/usr/bin/env python3
"""Read back the hand-off views of Falcon-RPL."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_views.tcl")

VIEWS = [
    "falcon_rpl.gds", "falcon_rpl.lef", "falcon_rpl_slow.lib", "falcon_rpl_fast.lib", "falcon_rpl.v",
    "falcon_rpl.spef", "falcon_rpl_func.sdc", "falcon_rpl_shift.sdc", "scan_chains.txt", "falcon_rpl_chains.txt",
    "east_pin_order.txt", "libset.py", "integration.rst",
]

CORE_SCAN_IN = " ".join(f"scan_in[{index}]" for index in range(34) if index != 16)
CORE_SCAN_OUT = " ".join(f"scan_out[{index}]" for index in range(34) if index != 16)

# Port budgets by interface in the func mode (ps, and the output load in fF)
BUDGETS = [
    ("in", "in_valid in_data[*] in_last in_bytes[*]", "in_ready", "core_outside", 445, 4),
    ("cl", "cl_valid cl_port[*] cl_slice[*] cl_profile[*] cl_last", "cl_ready", "core_outside", 445, 4),
    ("out", "out_ready", "out_valid out_data[*] out_bytes[*] out_last out_port[*]", "core_outside", 720, 8),
    ("apb", "apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]", "apb_prdata[*] apb_pready apb_pslverr",
     "apb_outside", 5000, 4),
    ("scan", CORE_SCAN_IN, CORE_SCAN_OUT, "core_outside", 555, 4),
    ("scan16", "scan_in[16]", "scan_out[16]", "apb_outside", 555, 4),
]

EDGES = {"in": "west", "cl": "west", "out": "east"}
STRAP_WIDTH = 2.0
STRAP_PITCH = 10.8
MAX_CHAIN = 500

failures = []
misses = []


def fail(message):
    failures.append(message)
    print(f"read_views: FAIL {message}")


def miss(message):
    """A view that is well formed but misses a limit: the timing sessions still run."""
    misses.append(message)
    fail(message)


def note(message):
    print(f"read_views: {message}", flush=True)


def run_step(step, views, work, environment, tool):
    log = os.path.join(work, f"{step}_{environment.get('READ_CORNER', 'layout')}.log")
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", "4", SCRIPT]
    env = dict(os.environ, READ_STEP=step, READ_VIEWS=views, **environment)
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{step}: {tool} did not run to the end ({error})")
        return []
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors:
        fail(f"{step}: {tool} stopped with exit code {result.returncode}: {' '.join(errors[:2]) or 'see ' + log}")
        return []
    rows = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("RESULT ")]
    if not rows:
        fail(f"{step}: no results in {log}")
    return rows


def expand(entry):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry]
    low, high = int(match[2]), int(match[3])
    step = 1 if high >= low else -1
    return [f"{match[1]}[{index}]" for index in range(low, high + step, step)]


def liberty_ports(path):
    text = open(path).read()
    ports = {}
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text, re.MULTILINE):
        ports[name] = body
    match = re.search(r"library\s*\(\s*(\S+?)\s*\)", text)
    return (match[1] if match else None), ports, text


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        if name in ("VDD", "VSS"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module falcon_rpl_wrapper ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {'input' if direction == 'input' else 'output'}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  falcon_rpl u_block ({connections});", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def has_clock_tree_paths(text):
    return re.search(r"timing_type : (min|max)_clock_tree_path;", text) is not None


def check_files(views):
    note(f"checking the views in {views}")
    for name in VIEWS:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"view {name} is missing or empty")
    if failures:
        return
    with open(os.path.join(views, "falcon_rpl.lef")) as stream:
        text = stream.read()
    if not re.search(r"^END falcon_rpl\s*$", text, re.MULTILINE) or not re.search(r"^END LIBRARY\s*$", text, re.MULTILINE):
        fail("falcon_rpl.lef does not end its macro and library")
    with open(os.path.join(views, "falcon_rpl.spef")) as stream:
        head = stream.read(4096)
    if not head.startswith("*SPEF") or '*DESIGN "falcon_rpl"' not in head:
        fail("falcon_rpl.spef has no SPEF header for falcon_rpl")
    for mode, period in (("func", "1111.0000"), ("shift", "10000.0000")):
        with open(os.path.join(views, f"falcon_rpl_{mode}.sdc")) as stream:
            sdc = stream.read()
        if f"create_clock -name core_clk -period {period}" not in sdc:
            fail(f"falcon_rpl_{mode}.sdc has no core_clk of {period} ps")
    result = subprocess.run([sys.executable, os.path.join(views, "libset.py"), "--help"], capture_output=True, text=True)
    if result.returncode != 0 or "--platform" not in result.stdout:
        fail("libset.py --help does not run")


def check_gds(views, width, height):
    note("reading the GDS in KLayout")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the KLayout Python module is not installed, so the GDS is unread")
        return
    layout = kdb.Layout()
    try:
        layout.read(os.path.join(views, "falcon_rpl.gds"))
    except RuntimeError as error:
        fail(f"falcon_rpl.gds does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["falcon_rpl"]:
        fail(f"falcon_rpl.gds has the top cells {tops}")
        return
    box = layout.top_cell().dbbox()
    note(f"GDS top cell falcon_rpl, {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001 \
            or box.right < width - 1 or box.top < height - 1:
        fail(f"the GDS extent {box} does not fill the abstract's {width:g} x {height:g} um")


def die_area_goal(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal["min"], goal["max"]
    return None


def check_abstract(rows, views, model_ports, area):
    size = [row for row in rows if row[0] == "size"]
    if len(size) != 1:
        fail("the abstract has no size")
        return None
    width, height = float(size[0][1]), float(size[0][2])
    note(f"abstract: {width:g} x {height:g} um ({width * height:.1f} um2), class {size[0][3]}")
    if not area[0] <= width * height <= area[1]:
        fail(f"the abstract's {width * height:.1f} um2 is outside the outline's {area[0]} to {area[1]} um2")

    # Signal pins by edge and layer
    signals = {}
    supplies = {}
    for row in rows:
        if row[0] != "pin":
            continue
        name, kind, layer, edge = row[1:5]
        box = [float(value) for value in row[5:9]]
        if kind == "SIGNAL":
            signals.setdefault(name, []).append((layer, edge, box))
        else:
            supplies.setdefault((name, kind), []).append((layer, box))
    expected = {name for name in model_ports if name not in ("VDD", "VSS")}
    if set(signals) != expected:
        fail(f"the abstract has {len(signals)} signal pins against the model's {len(expected)}"
             f" (missing {sorted(expected - set(signals))[:3]}, extra {sorted(set(signals) - expected)[:3]})")
    layers = {}
    for name, shapes in signals.items():
        prefix = name.split("_")[0]
        side = EDGES.get(prefix, "north")
        for layer, edge, _ in shapes:
            layers.setdefault(edge, set()).add(layer)
            if edge != side:
                fail(f"pin {name} is on the {edge} edge, not the {side}")
            if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
                fail(f"pin {name} is on {layer}, outside M2 to M7")
    for edge in sorted(layers):
        count = sum(1 for shapes in signals.values() if shapes[0][1] == edge)
        note(f"abstract: {count} signal pins on the {edge} edge, on {' '.join(sorted(layers[edge]))}")

    # East pin order, south to north
    order = []
    with open(os.path.join(views, "east_pin_order.txt")) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                order += expand(line.strip())
    east = sorted((shapes[0][2][1], name) for name, shapes in signals.items() if shapes[0][1] == "east")
    if [name for _, name in east] != order:
        fail("the east pins of the abstract are not in the order of east_pin_order.txt")
    else:
        note(f"abstract: the {len(order)} east pins follow east_pin_order.txt")

    # Supply straps on M8 and M9
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = supplies.get((name, kind), [])
        for layer, across in (("M8", 1), ("M9", 0)):
            straps = sorted(box for strap_layer, box in shapes if strap_layer == layer)
            if not straps:
                fail(f"supply pin {name} ({kind}) has no {layer} strap")
                continue
            widths = {round(box[across + 2] - box[across], 3) for box in straps}
            steps = {round(b[across] - a[across], 3) for a, b in zip(straps, straps[1:])}
            note(f"abstract: {name} has {len(straps)} {layer} straps, {' '.join(map(str, sorted(widths)))} um wide,"
                 f" pitch {' '.join(map(str, sorted(steps)))} um")
            if widths != {STRAP_WIDTH} or (steps and steps != {STRAP_PITCH}):
                fail(f"the {layer} straps of {name} are not {STRAP_WIDTH} um at {STRAP_PITCH} um")

    # Obstructions on M1 to M7 only
    blocked = {row[1] for row in rows if row[0] == "obstruction"}
    metals = {layer for layer in blocked if re.fullmatch(r"M\d", layer)}
    note(f"abstract: obstructions on {' '.join(sorted(blocked))}")
    if metals != {f"M{index}" for index in range(1, 8)}:
        fail(f"the abstract obstructs the metals {sorted(metals)}, not M1 to M7")
    return width, height


def read_chains(views):
    summary = {}
    with open(os.path.join(views, "falcon_rpl_chains.txt")) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[3].isdigit():
                fail(f"falcon_rpl_chains.txt has an unparsed line: {line.strip()}")
                continue
            summary[int(fields[0])] = (fields[1], fields[2], int(fields[3]), fields[4])
    listed = {}
    with open(os.path.join(views, "scan_chains.txt")) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                listed[int(match[1])] = (int(match[3]), match[2])
    if sorted(summary) != list(range(34)):
        fail(f"the chain summary has chains {sorted(summary)}, not 0 to 31")
    for number, (scan_in, scan_out, length, clock) in sorted(summary.items()):
        if (scan_in, scan_out) != (f"scan_in[{number}]", f"scan_out[{number}]"):
            fail(f"chain {number} runs from {scan_in} to {scan_out}")
        if length > MAX_CHAIN:
            miss(f"chain {number} has {length} flops, over {MAX_CHAIN}")
        if listed.get(number) != (length, clock):
            fail(f"chain {number} is {length} flops on {clock} in the summary, {listed.get(number)} in scan_chains.txt")
    lengths = [entry[2] for entry in summary.values()]
    if lengths:
        note(f"chains: {len(summary)}, {min(lengths)} to {max(lengths)} flops")
    return summary


def paths_by_group(rows):
    found = {}
    for row in rows:
        if row[0] != "paths":
            continue
        name, delay = row[1], row[2]
        found[(name, delay)] = None if row[3] == "none" else (float(row[4]), float(row[5]), row[6], row[7])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--libs", default="build/libs", help="library set of flow/scripts/libset.py")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--limits", default="signoff/falcon_rpl.limits.toml", help="locked limits with the outline")
    parser.add_argument("--work", help="folder for the sessions' logs (default: the views' folder with _readback)")
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    libs = os.path.abspath(args.libs)
    work = os.path.abspath(args.work or views.rstrip("/") + "_readback")
    os.makedirs(work, exist_ok=True)

    # Files and their form
    check_files(views)
    for path in (args.tech_lef, os.path.join(libs, "libset.mk"), args.limits):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if failures:
        return finish(work)
    area = die_area_goal(args.limits)
    if area is None:
        fail(f"no die_area_um2 goal in {args.limits}")
        return finish(work)
    _, model_ports, _ = liberty_ports(os.path.join(views, "falcon_rpl_slow.lib"))

    # Abstract and layout
    note("reading the abstract in OpenROAD")
    rows = run_step("abstract", views, work, {"READ_TECH_LEF": args.tech_lef}, "openroad")
    outline = check_abstract(rows, views, model_ports, area) if rows else None
    if outline:
        check_gds(views, *outline)
    summary = read_chains(views)
    if len(failures) > len(misses):
        note("the views are malformed, so no timing session is started")
        return finish(work)
    if misses:
        note(f"{len(misses)} limits missed in well-formed views; the timing sessions still run")

    # Shift constraints
    note("reading the netlist with the shift constraints")
    periods = {row[1]: float(row[2]) for row in run_step("shift", views, work, {"READ_CORNER": "slow", "READ_LIBS": libs}, "sta")
               if row[0] == "clock"}
    note(f"shift: clocks {' '.join(f'{name} {period:g} ps' for name, period in sorted(periods.items()))}")
    if periods != {"core_clk": 10000.0, "apb_clk": 10000.0}:
        fail(f"the shift constraints have the clocks {periods}, not core_clk and apb_clk at 10 ns")

    # Netlist with parasitics at each corner
    groups = " ".join(f"{name} {{{inputs}}} {{{outputs}}}" for name, inputs, outputs, *_ in BUDGETS)
    latency = {}
    flat = {}
    for corner in ("slow", "fast"):
        note(f"reading the netlist, parasitics and func constraints at {corner}")
        rows = run_step("netlist", views, work, {"READ_CORNER": corner, "READ_LIBS": libs, "READ_GROUPS": groups}, "sta")
        for row in rows:
            if row[0] == "latency":
                latency[(corner, row[1])] = tuple(float(value) for value in row[2:5]) + (int(row[5]),)
            elif row[0] == "unannotated":
                note(f"{corner}: {row[1]} unannotated drivers, {row[2]} of them with loads")
                if row[2] != "0":
                    fail(f"{corner}: {row[2]} loaded nets have no parasitics")
            elif row[0] == "chain":
                number, count = int(row[1]), int(row[2])
                if number not in summary or summary[number][2] != count:
                    fail(f"{corner}: chain {number} has {count} scan flops in the netlist")
            elif row[0] == "instances":
                note(f"{corner}: {row[1]} instances in the netlist")
        flat[corner] = paths_by_group(rows)
        for clock in ("core_clk", "apb_clk"):
            if (corner, clock) not in latency:
                fail(f"{corner}: no register clock arrival measured on {clock}")
            else:
                mean, least, most, count = latency[(corner, clock)]
                note(f"{corner}: {clock} reaches {count} registers at {least:.1f} to {most:.1f} ps, mean {mean:.1f} ps")
    if len(failures) > len(misses):
        return finish(work)

    # Timing models at each corner against the port budgets
    budgets = " ".join(f"{name} {{{inputs}}} {{{outputs}}} {clock} {budget} {load}"
                       for name, inputs, outputs, clock, budget, load in BUDGETS)
    table = []
    for corner in ("slow", "fast"):
        path = os.path.join(views, f"falcon_rpl_{corner}.lib")
        name, ports, text = liberty_ports(path)
        if name != f"falcon_rpl_{corner}" or set(ports) != set(model_ports):
            fail(f"{path} is library {name} with {len(ports)} pins, against {len(model_ports)} in the slow model")
            continue
        if has_clock_tree_paths(text):
            fail(f"{corner} model: clock tree path groups, which OpenSTA takes off the arcs once more")
        wrapper = os.path.join(work, f"wrapper_{corner}.v")
        write_wrapper(ports, wrapper)
        note(f"timing the {corner} model against the port budgets")
        rows = run_step("model", views, work, {
            "READ_CORNER": corner, "READ_WRAPPER": wrapper, "READ_BUDGETS": budgets,
            "READ_CORE_LATENCY": f"{latency[(corner, 'core_clk')][0]:.2f}",
            "READ_APB_LATENCY": f"{latency[(corner, 'apb_clk')][0]:.2f}"}, "sta")
        found = paths_by_group(rows)
        for group, inputs, outputs, _, budget, _ in BUDGETS:
            for side, ports_given in (("in", inputs), ("out", outputs)):
                if not ports_given:
                    continue
                for delay, check in (("max", "setup"), ("min", "hold")):
                    key = (f"{group}-{side}", delay)
                    model = found.get(key)
                    netlist = flat[corner].get(key)
                    if model is None:
                        fail(f"{corner} model: no {check} path on the {group} {side}puts")
                        continue
                    table.append((corner, group, side, check, budget, model, netlist))
                    if model[0] < 0:
                        fail(f"{corner} model: {group} {side}puts miss {check} by {-model[0]:.1f} ps at {model[3]}")

    # Figures
    print()
    print(f"{'corner':6} {'ports':8} {'check':5} {'budget':>6} {'model slack':>11} {'arrival':>8} {'netlist slack':>13}  worst port")
    for corner, group, side, check, budget, model, netlist in table:
        port = model[2] if side == "in" else model[3]
        flat_slack = f"{netlist[0]:.1f}" if netlist else "-"
        print(f"{corner:6} {group + '-' + side:8} {check:5} {budget:6} {model[0]:11.1f} {model[1]:8.1f} {flat_slack:>13}  {port}")
    for (corner, clock), (mean, least, most, count) in sorted(latency.items()):
        print(f"latency {corner} {clock}: mean {mean:.1f} ps, {least:.1f} to {most:.1f} ps over {count} registers")
    return finish(work)


def finish(work):
    if failures:
        print(f"read_views: FAIL, {len(failures)} faults (logs in {work})")
        return 1
    print(f"read_views: PASS (logs in {work})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
