#!/usr/bin/env python3
"""Falcon-RPL scan shift simulation"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "scan_shift_tb"
LIB_KINDS = ["SEQ", "SIMPLE", "INVBUF", "AO", "OA"]
LIB_VTS = ["RVT", "LVT"]
SCAN_PORTS = 34
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")

ICG_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"


class CheckError(Exception):
    pass


def parse_flag(word):
    word = word.lower()
    if word in ("1", "yes", "true", "odd", "inverted", "inverting"):
        return 1
    if word in ("0", "no", "false", "even", "none", "non-inverting", "noninverting"):
        return 0
    raise CheckError(f"inversion value {word!r} is neither 0 nor 1")


def read_chains(path):
    """Chains by index, each with its flops in shift order, its inversion and its clock."""
    chains = {}
    current = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0].lower() == "chain":
            if len(words) < 2 or not words[1].isdigit():
                raise CheckError(f"{path}:{number}: chain line without an index: {raw!r}")
            index = int(words[1])
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            fields = dict(zip(words[2::2], words[3::2]))
            inversion = next((fields[key] for key in ("inverted", "inversion", "invert") if key in fields), None)
            if inversion is None:
                raise CheckError(f"{path}:{number}: chain {index} gives no inversion")
            current = {"flops": [], "inverted": parse_flag(inversion), "length": fields.get("length"),
                       "clock": fields.get("clock", "")}
            chains[index] = current
        elif current is None:
            raise CheckError(f"{path}:{number}: flop before any chain line: {raw!r}")
        elif len(words) == 1 or line.startswith("{"):
            # Names come as Tcl words, with brackets escaped or the whole name braced
            name = line[1:-1] if line.startswith("{") and line.endswith("}") else re.sub(r"\\(.)", r"\1", line)
            current["flops"].append(name)
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {raw!r}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for index, chain in chains.items():
        if chain["length"] is not None and int(chain["length"]) != len(chain["flops"]):
            raise CheckError(f"{path}: chain {index} says length {chain['length']} but lists "
                             f"{len(chain['flops'])} flops")
        if not chain["flops"]:
            raise CheckError(f"{path}: chain {index} has no flops")
    return chains


def read_netlist(path):
    """Cell of every instance, and for every cell whether any instance has connections."""
    instances = {}
    connected = {}
    module_count = 0
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("module "):
            module_count += 1
            continue
        found = INSTANCE.match(line)
        if not found or found[1] in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cell, name, rest = found[1], found[2].lstrip("\\"), found[3]
        instances[name] = cell
        connected[cell] = connected.get(cell, False) or bool(rest.strip(" );"))
    if module_count != 1:
        raise CheckError(f"{path}: expected one flat module, found {module_count}")
    return instances, connected


def write_netlist(odb, out, log):
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {out}\nexit\n")
    print(f"netlist: writing {out.name} from {odb}", flush=True)
    try:
        done = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)],
                              capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("openroad not found")
    log.write_text(done.stdout + done.stderr)
    if done.returncode or not out.exists():
        raise CheckError(f"openroad could not write the netlist; see {log}")


def find_libs(folder):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = []
    for kind in LIB_KINDS:
        for vt in LIB_VTS:
            pattern = f"asap7sc7p5t_{kind}_{vt}_TT_nldm_*.lib*"
            found = sorted(folder.glob(pattern)) or sorted(platform.glob(pattern))
            if not found:
                raise CheckError(f"no Liberty file {pattern} in {folder} or {platform}")
            libs.append(found[0])
    return libs


def cell_models(cells, connected, libs, build):
    """Write Verilog models of the kit cells that the netlist uses."""
    models = build / "cells.v"
    commands = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    log = build / "yosys.log"
    print(f"models: reading {len(libs)} Liberty files", flush=True)
    try:
        done = subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                               f"{commands}; write_verilog -noattr {build / 'liberty.v'}"],
                              capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("yosys not found")
    if done.returncode:
        raise CheckError(f"yosys read_liberty failed; see {log}")

    # Keep the used cells, add clock gates and the cells without pins
    text = (build / "liberty.v").read_text()
    bodies = {match[1]: match[0] for match in re.finditer(r"^module (\w+)\((?:.|\n)*?^endmodule\n", text, re.M)}
    macros = {path.stem for path in (ROOT / "tb" / "macros").glob("*.sv")}
    kept = []
    for cell in sorted(cells):
        if cell in macros:
            continue
        if cell in bodies:
            kept.append(bodies[cell])
        elif re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell):
            kept.append(ICG_MODEL.read_text().replace(ICG_MODEL.stem, cell))
        elif not connected[cell]:
            kept.append(f"module {cell} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {cell}")
    models.write_text("// Cell models from Liberty, clock gates added\n\n" + "\n".join(kept))
    print(f"models: {len(kept)} cells in {models}", flush=True)
    return models


def write_flops(instances, build):
    """The bench's include: the QN of every scan flop, numbered in name order."""
    names = sorted(name for name, cell in instances.items() if cell.startswith("SDF"))
    lines = [f"localparam int FLOPS = {len(names)};", "wire [FLOPS-1:0] flop_qn;"]
    lines += [f"assign flop_qn[{number}] = dut.\\{name} .QN;" for number, name in enumerate(names)]
    (build / "scan_flops.svh").write_text("\n".join(lines) + "\n")
    return {name: number for number, name in enumerate(names)}


def write_table(chains, numbers, path):
    """The run's chain table: lengths, inversions, first entries, then flop numbers."""
    words = [len(chains[index]["flops"]) for index in range(SCAN_PORTS)]
    words += [chains[index]["inverted"] for index in range(SCAN_PORTS)]
    start = 0
    for index in range(SCAN_PORTS):
        words.append(start)
        start += len(chains[index]["flops"])
    for index in range(SCAN_PORTS):
        words += [numbers[name] for name in chains[index]["flops"]]
    path.write_text("".join(f"{word:x}\n" for word in words))


def build_bench(simulator, files, build, threads):
    """Build the bench, or reuse the last build when none of its inputs changed."""
    if simulator == "verilator":
        # Compile the C++ without optimization. The shift takes seconds, and -O0 cuts the
        # C++ build of a full netlist from about 150 s to 30 s.
        program = build / "obj" / TOP
        argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-assign", "unique", "--x-initial", "unique", "--top-module", TOP, f"-I{build}",
                "--Mdir", str(build / "obj"), "-o", TOP, "-j", str(threads),
                "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *map(str, files)]
        command = [str(program), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        program = build / f"{TOP}.vvp"
        argv = ["iverilog", "-g2012", "-s", TOP, f"-I{build}", "-o", str(program), *map(str, files)]
        command = ["vvp", "-n", str(program)]

    digest = hashlib.sha1(" ".join(argv).encode())
    for path in [*files, build / "scan_flops.svh"]:
        digest.update(Path(path).read_bytes())
    stamp = build / f"{simulator}.sha1"
    if program.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"build: {simulator} bench reused, its inputs are unchanged", flush=True)
        return command
    stamp.unlink(missing_ok=True)

    log = build / "build.log"
    start = time.time()
    print(f"build: {simulator} with {len(files)} files", flush=True)
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError(f"{simulator} not found")
    log.write_text(done.stdout + done.stderr)
    if done.returncode or not program.exists():
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "rror" in line]
        raise CheckError(f"the bench does not build: {errors[0] if errors else 'see ' + str(log)}")
    stamp.write_text(digest.hexdigest())
    print(f"build: done in {time.time() - start:.1f} s", flush=True)
    return command


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--chains", type=Path, required=True, help="chain list (scan_chains.txt)")
    parser.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--netlist", type=Path, help="netlist, in place of --odb")
    parser.add_argument("--libs", type=Path, default=ROOT / "build" / "libs", help="folder of Liberty files")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="build jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    chain_count = SCAN_PORTS
    try:
        # Read the chain list and the netlist
        for path in (args.chains, args.odb, args.netlist):
            if path is not None and not path.exists():
                raise CheckError(f"missing file {path}")
        if (args.odb is None) == (args.netlist is None):
            raise CheckError("give exactly one of --odb and --netlist")
        chains = read_chains(args.chains)
        chain_count = max(SCAN_PORTS, len(chains))
        extra = sorted(set(chains) - set(range(SCAN_PORTS)))
        absent = sorted(set(range(SCAN_PORTS)) - set(chains))
        if extra or absent:
            raise CheckError(f"chain list covers scan ports {sorted(chains)}, not 0 to {SCAN_PORTS - 1}")
        total = sum(len(chain["flops"]) for chain in chains.values())
        print(f"chains: {len(chains)} chains, {total} flops, from {args.chains}", flush=True)

        netlist = args.netlist.resolve() if args.netlist else build / "netlist.v"
        if args.odb:
            write_netlist(args.odb.resolve(), netlist, build / "openroad.log")
        instances, connected = read_netlist(netlist)
        print(f"netlist: {len(instances)} instances in {netlist}", flush=True)

        # Every scan flop in exactly one chain, every listed flop a scan flop
        listed = {}
        for index, chain in chains.items():
            for name in chain["flops"]:
                if name in listed:
                    raise CheckError(f"flop {name} is in chain {listed[name]} and chain {index}")
                listed[name] = index
                if name not in instances:
                    raise CheckError(f"chain {index}: flop {name} is not in the netlist")
                if not instances[name].startswith("SDF"):
                    raise CheckError(f"chain {index}: {name} is a {instances[name]}, not a scan flop")
        unlisted = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
        if unlisted:
            raise CheckError(f"{len(unlisted)} scan flops are in no chain, for example {unlisted[0]}")

        # Build the bench for this netlist, then run it on this chain list
        models = cell_models(set(instances.values()), connected, find_libs(args.libs), build)
        numbers = write_flops(instances, build)
        table = build / f"{args.chains.stem}.hex"
        write_table(chains, numbers, table)
        macros = sorted((ROOT / "tb" / "macros").glob("*.sv"))
        command = build_bench(args.simulator, [models, *macros, netlist, ROOT / "tb" / "scan_shift_tb.sv"],
                              build, args.threads)
        print("shift: running", flush=True)
        start = time.time()
        log = build / f"run.{args.chains.stem}.log"
        try:
            done = subprocess.run([*command, f"+chains={table}"], cwd=ROOT, capture_output=True, text=True,
                                  errors="replace", timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation timed out after {args.timeout} s")
        output = done.stdout + done.stderr
        log.write_text(output)
        print(f"shift: done in {time.time() - start:.1f} s", flush=True)
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        print(f"0 passed, {chain_count} failed")
        return 1

    # Judge every chain
    for line in output.splitlines():
        if line.startswith("shift:"):
            print(f"  {line}")
    passed = failed = 0
    for index in range(SCAN_PORTS):
        chain = chains[index]
        found = re.search(rf"^chain {index}: length (\d+), inverted (\d+), marker after (-?\d+) cycles, "
                          rf"(\d+) scan_out mismatches, (\d+) flop mismatches$", output, re.M)
        problems = []
        if not found:
            problems.append("no result from the bench")
        else:
            length, _, delay, out_errors, flop_errors = map(int, found.groups())
            if delay != length:
                problems.append(f"marker after {delay} cycles" if delay >= 0 else "marker never seen")
            if out_errors:
                problems.append(f"{out_errors} scan_out mismatches")
            if flop_errors:
                positions = [int(position) for position in
                             re.findall(rf"^flop mismatch: chain {index} position (\d+)", output, re.M)]
                names = ", ".join(chain["flops"][position] for position in sorted(set(positions)))
                problems.append(f"{flop_errors} flop mismatches (at {names})")
        if problems:
            failed += 1
            print(f"FAIL chain {index}: {len(chain['flops'])} flops: {'; '.join(problems)}", flush=True)
        else:
            passed += 1
            print(f"PASS chain {index}: {chain['clock'] or 'clock not listed'}, {len(chain['flops'])} flops, "
                  f"inverted {chain['inverted']}, pattern out after {delay} cycles", flush=True)
    verdicts = [line.strip() for line in output.splitlines() if line.strip() in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL")]
    if not failed and (done.returncode or verdicts != ["SCAN SHIFT PASS"]):
        failed += 1
        print(f"scan shift: FAIL, the bench ended with {verdicts[-1] if verdicts else 'no verdict'} "
              f"(exit code {done.returncode}); see {log}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
