#!/usr/bin/env python3
"""Constraint, macro and supply checks of a globally placed Falcon-RPL database."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"check_place: {'PASS' if passed else 'FAIL'} {item}: {detail}")


def between(lines, begin, end):
    inside = False
    found = []
    for line in lines:
        if line.startswith(begin):
            inside = True
        elif line.startswith(end):
            return found, True
        elif inside:
            found.append(line)
    return found, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib-dir", default="build/libs")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    for path in (args.odb, args.sdc):
        if not os.path.isfile(path):
            report("inputs", False, f"missing {path}")
            sys.exit(1)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_place.tcl")
    print(f"check_place: checking {args.odb} against {args.sdc}")

    # Run the checks in OpenROAD and keep its log
    with tempfile.TemporaryDirectory(prefix="check_place_") as scratch:
        environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SDC=args.sdc, CHECK_LIB_DIR=args.lib_dir, CHECK_REPORT_DIR=scratch)
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit", script],
                                 env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as problem:
            report("openroad", False, str(problem))
            sys.exit(1)
        log = run.stdout + run.stderr
        with open(os.path.join(os.path.dirname(args.odb), "check_place.log"), "w") as stream:
            stream.write(log)
    lines = log.splitlines()
    finished = any(line == "check_place: done" for line in lines)
    report("openroad", run.returncode == 0 and finished, f"exit code {run.returncode}" + ("" if finished else ", stopped early"))
    if not finished:
        print("\n".join(lines[-15:]))

    # Constraints that match nothing or fail
    constraint_lines, complete = between(lines, "check_place: begin constraints", "check_place: end constraints")
    unmatched = [line for line in constraint_lines if re.search(r"WARNING|ERROR|Error|Warning", line)]
    report("constraints", complete and not unmatched,
           "every constraint matched" if complete and not unmatched else "; ".join(unmatched[:5]) or "constraints not read")

    # Unconstrained endpoints and unclocked registers
    setup_lines, complete = between(lines, "check_place: begin setup check", "check_place: end setup check")
    problems = [line.strip() for line in setup_lines if line.strip()]
    report("endpoints", complete and not problems,
           "no unconstrained endpoint or unclocked register" if complete and not problems else "; ".join(problems[:6]) or "setup check did not run")

    # Macros
    macros = [line for line in lines if line.startswith("check_place: macro ")]
    illegal = [line.split("macro ", 1)[1] for line in macros if " illegal" in line]
    legal = sum(1 for line in macros if line.endswith(" legal"))
    report("macros", legal == 11 and not illegal, f"{legal} legal macros" if not illegal else "; ".join(illegal[:5]))

    # Supplies
    counted = [line for line in lines if line.startswith("check_place: supply pins unconnected ")]
    unconnected = int(counted[0].split()[-1]) if counted else -1
    grids = [line for line in lines if re.match(r"check_place: supply (VDD|VSS) grid checked", line)]
    problems = [line.split(": ", 1)[1] for line in lines if re.match(r"check_place: supply .*(unconnected$|has no grid|grid broken)", line)]
    problems += [line for line in lines if "PSM-" in line and ("ERROR" in line or "WARNING" in line)]
    report("supplies", unconnected == 0 and len(grids) == 2 and not problems,
           "every supply pin is on the grid" if unconnected == 0 and len(grids) == 2 and not problems else "; ".join(problems[:5]) or "grid check did not run")

    # Setup and hold times at the macro inputs carry the 10% check derate
    derates = [line.split()[2:] for line in lines if line.startswith("check_place: derate ")]
    bad = []
    for fields in derates:
        if len(fields) != 7 or "none" in fields:
            bad.append(" ".join(fields))
            continue
        master, _, setup, setup_plain, _, hold, hold_plain = fields
        for kind, derated, plain in (("setup", setup, setup_plain), ("hold", hold, hold_plain)):
            ratio = float(derated) / float(plain) if float(plain) else 0.0
            if abs(ratio - 1.10) > 0.002:
                bad.append(f"{master} {kind} {derated} ps against {plain} ps without the derate")
    report("macro derate", len(derates) == 3 and not bad,
           "setup and hold at the inputs of 3 macro masters derated by 1.10" if len(derates) == 3 and not bad
           else "; ".join(bad[:5]) or f"{len(derates)} of 3 macro masters reported")

    failed = results.count(False)
    print(f"check_place: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
