#!/usr/bin/env python3
"""Falcon-RPL testbench runner"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "falcon_rpl_tb"
PERIOD_NS = "1.111"

# The runs of design.json, where +then plays more vector files after the first
DESIGN_RUNS = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]

# The count of merged decrements comes from the macro-rule monitors, so only this runner asks for it
MONITOR_RUNS = [
    "+test=drop_merge +merged_drops=32",
]

RUNS = DESIGN_RUNS + MONITOR_RUNS

WINDOW_PARAMETER = re.compile(r"(parameter\s+int\s+WINDOW_BYTES\s*=\s*)\d+")

REPORT_LINE = re.compile(r"^- (Verilator|S i m|.*: Verilog )|^FIGURE ")


def design_files(rtl, monitors):
    design = ROOT / "design.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))

    # Use the patched copy of rtl/ when given
    if rtl is not None:
        files = [str(rtl / Path(name).relative_to("rtl")) if name.startswith("rtl/") else name
                 for name in files]

    models = sorted(str(path.relative_to(ROOT)) for folder in ("tb/macros", "tb/cells")
                    for path in (ROOT / folder).glob("*.sv"))

    # The macro-pin rules reach inside the design, so only this runner adds them.
    # Sign-off builds the bench that design.json names, which must stay at the ports.
    return files + models + ["tb/falcon_rpl_tb.sv"] + (["tb/macro_rules.sv"] if monitors else [])


def patched_rtl(folder, patch):
    copy = folder / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    done = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch)],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode:
        print(f"patch: {patch.name} does not apply: {done.stdout.strip()}")
        return None
    print(f"patch: design from rtl/ with {patch.name}", flush=True)
    return copy / "rtl"


def sized_rtl(folder, rtl, window):
    """A copy of the design (rtl/ or its patched copy) with WINDOW_BYTES set at the top."""
    if rtl is None:
        copy = folder / "sized" / "rtl"
        shutil.rmtree(copy.parent, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", copy)
        rtl = copy
    top = rtl / "falcon_rpl.sv"
    text, count = WINDOW_PARAMETER.subn(rf"\g<1>{window}", top.read_text())
    if count != 1:
        print(f"window: {count} WINDOW_BYTES parameters in {top}, expected one")
        return None
    top.write_text(text)
    print(f"window: design with WINDOW_BYTES = {window}", flush=True)
    return rtl


def build(folder, threads, rtl, monitors):
    folder.mkdir(parents=True, exist_ok=True)
    files = design_files(rtl, monitors)
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        print(f"build: missing files: {' '.join(missing)}")
        return None

    argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", TOP,
            "--Mdir", str(folder / "obj"), "-o", TOP, "-j", str(threads), *files]
    print(f"build: verilator with {len(files)} files into {folder}", flush=True)
    start = time.time()
    log = folder / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(argv, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        print(f"build: FAILED after {time.time() - start:.1f} s: {errors[0] if errors else 'see ' + str(log)}")
        return None
    print(f"build: done in {time.time() - start:.1f} s", flush=True)
    return folder / "obj" / TOP


def verdict(output, code):
    """None for a pass, otherwise the reason."""
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0]
    error = re.search(r"^%(Error|Fatal).*|^%Warning.*\$readmem.*", output, re.M)
    if error:
        return error[0]
    if code:
        return f"exit code {code}"
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not REPORT_LINE.match(line)]
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line is {lines[-1]!r}" if lines else "no output"
    return None


def run(folder, program, plusargs, timeout, monitors):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"run.{name}.log"
    argv = [str(program), *plusargs.split(), f"+period_ns={PERIOD_NS}", "+verilator+seed+1"]
    start = time.time()
    try:
        done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=timeout)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nBENCH FAIL time-out after {timeout} s\n"
        code = 1
    seconds = time.time() - start
    log.write_text(output)
    reason = verdict(output, code)
    figures = re.findall(r"^(?:FIGURE|result) (\w+) (\S+)", output, re.M)
    rules = re.findall(r"^macro rules: .*", output, re.M)
    if reason is None and monitors and not rules:
        reason = "the macro-pin rules gave no summary"
    return name, reason, seconds, figures, rules, log


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run every run.")
    parser.add_argument("runs", nargs="*", help="plusargs of the runs, for example +test=corners")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "bench", help="folder for the model and logs")
    parser.add_argument("--patch", type=Path, help="run on a copy of rtl/ with this patch applied (a bad input)")
    parser.add_argument("--ports-only", action="store_true",
                        help="leave out the macro-pin monitors and their own runs, as sign-off builds the bench")
    parser.add_argument("--window", type=int, choices=(64, 96),
                        help="WINDOW_BYTES of falcon_rpl, set in a copy of the design (default: as in rtl/)")
    args = parser.parse_args()

    folder = args.build.resolve()
    rtl = None
    if args.patch:
        rtl = patched_rtl(folder, args.patch.resolve())
        if rtl is None:
            print("0 passed, 1 failed")
            return 1
    if args.window:
        rtl = sized_rtl(folder, rtl, args.window)
        if rtl is None:
            print("0 passed, 1 failed")
            return 1

    monitors = not args.ports_only
    program = build(folder, args.threads, rtl, monitors)
    if program is None:
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    total = 0.0
    for plusargs in args.runs or (RUNS if monitors else DESIGN_RUNS):
        name, reason, seconds, figures, rules, log = run(folder, program, plusargs, args.timeout, monitors)
        total += seconds
        for figure, value in figures:
            print(f"  {name}: FIGURE {figure} {value}")
        for line in rules:
            print(f"  {name}: {line}")
        if reason is None:
            passed += 1
            print(f"PASS {name} ({seconds:.1f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.1f} s): {reason}; see {log}", flush=True)
    print(f"runs took {total:.1f} s together")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
