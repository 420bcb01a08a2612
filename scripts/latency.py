#!/usr/bin/env python3
"""Falcon-RPL read-to-egress latency check"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "latency"
TOP = "latency_tb"
CASES = ["no_strip", "strip_in_first_beat", "strip_across_three_beats"]


def sources():
    design = ROOT / "design.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    models = sorted(str(path.relative_to(ROOT)) for folder in ("tb/macros", "tb/cells")
                    for path in (ROOT / folder).glob("*.sv"))
    return files + models + ["tb/latency_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description="Measure cycles from the first read request to the first egress beat.")
    parser.add_argument("--max", type=int, default=7, help="bound in cycles (the specification's is 7)")
    parser.add_argument("--period-ns", default="1.111")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    files = sources()
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        print(f"latency: FAIL, missing files: {' '.join(missing)}")
        return 1

    # Build the bench
    print(f"latency: building {TOP} with {len(files)} files", flush=True)
    argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", TOP, "--Mdir", str(BUILD / "obj"), "-o", TOP, "-j", "4", *files]
    try:
        built = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        print("latency: FAIL, verilator not found")
        return 1
    (BUILD / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode:
        print(f"latency: FAIL, the bench does not build; see {BUILD / 'build.log'}")
        return 1

    # Run it
    print("latency: running", flush=True)
    try:
        done = subprocess.run([str(BUILD / "obj" / TOP), f"+period_ns={args.period_ns}"], cwd=ROOT,
                              capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("latency: FAIL, the bench timed out")
        return 1
    (BUILD / "run.log").write_text(done.stdout + done.stderr)

    # Judge every case
    found = dict(re.findall(r"^case (\w+): latency (\d+) cycles", done.stdout, re.M))
    failed = False
    for line in done.stdout.splitlines():
        if line.startswith("case ") or "error" in line:
            print(f"  {line}")
    if done.returncode or "latency bench error" in done.stdout or "latency cases done" not in done.stdout:
        print("latency: FAIL, the bench did not finish its cases")
        failed = True
    for case in CASES:
        if case not in found:
            print(f"latency: FAIL, case {case} has no measurement")
            failed = True
        elif int(found[case]) > args.max:
            print(f"latency: FAIL, case {case} takes {found[case]} cycles, above {args.max}")
            failed = True
    if failed:
        return 1

    worst = max(int(value) for value in found.values())
    print(f"latency {worst} cycles")
    print(f"latency: PASS, every case within {args.max} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
