#!/usr/bin/env python3
"""Falcon-RPL four-state reset simulation"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "four_state_tb"
SCENARIOS = {
    "both": "both resets from power-up",
    "core": "core reset alone, after power-up",
    "apb": "APB reset alone, after power-up",
}
SHOWN = re.compile(r"^(X/Z|control|data|egress|scenario \w+:|four-state bench error)")


def sources(rtl):
    design = json.loads((ROOT / "design.json").read_text())["files"]
    files = []
    for name in design:
        path = ROOT / name
        if rtl is not None and name.startswith("rtl/"):
            path = rtl / name[len("rtl/"):]
        files.append(path)
    models = sorted(path for folder in ("tb/macros", "tb/cells") for path in (ROOT / folder).glob("*.sv"))
    return files + models + [ROOT / "tb" / "four_state_tb.sv"]


def build(files, build_dir):
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        print(f"build: FAIL, missing files: {' '.join(missing)}")
        return None
    build_dir.mkdir(parents=True, exist_ok=True)
    program = build_dir / f"{TOP}.vvp"
    program.unlink(missing_ok=True)
    argv = ["iverilog", "-g2012", "-s", TOP, "-o", str(program), *map(str, files)]
    print(f"build: iverilog with {len(files)} files into {build_dir}", flush=True)
    start = time.time()
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        print("build: FAIL, iverilog not found")
        return None
    (build_dir / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode or not program.exists():
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "error" in line.lower()]
        print(f"build: FAIL: {errors[0] if errors else 'see ' + str(build_dir / 'build.log')}")
        return None
    print(f"build: done in {time.time() - start:.1f} s", flush=True)
    return program


def run(program, scenario, build_dir, timeout):
    log = build_dir / f"run.{scenario}.log"
    start = time.time()
    try:
        done = subprocess.run(["vvp", "-n", str(program), f"+scenario={scenario}"], cwd=ROOT,
                              capture_output=True, text=True, errors="replace", timeout=timeout)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {timeout} s\n", 1
    except FileNotFoundError:
        output, code = "vvp not found\n", 1
    log.write_text(output)

    # Judge the run
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("FOUR STATE PASS", "FOUR STATE FAIL")]
    if code:
        reason = f"exit code {code}: {lines[-1] if lines else 'no output'}"
    elif verdicts != ["FOUR STATE PASS"]:
        reason = next((line for line in lines if line.startswith("four-state bench error")),
                      verdicts[-1] if verdicts else "no verdict line")
    else:
        reason = None
    return reason, [line for line in lines if SHOWN.match(line)], time.time() - start, log


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X or Z after reset.")
    parser.add_argument("--rtl", type=Path, help="folder that replaces rtl/ (a patched copy)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "four_state")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    args = parser.parse_args()

    print("four-state: out_data and apb_prdata are data and may stay X until first written; "
          "they are reported, not checked", flush=True)
    program = build(sources(args.rtl), args.build.resolve())
    if program is None:
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for scenario, title in SCENARIOS.items():
        print(f"run {scenario}: {title}", flush=True)
        reason, shown, seconds, log = run(program, scenario, args.build.resolve(), args.timeout)
        for line in shown:
            print(f"  {line}")
        if reason is None:
            passed += 1
            print(f"PASS {scenario} ({seconds:.1f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL {scenario} ({seconds:.1f} s): {reason}; see {log}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
