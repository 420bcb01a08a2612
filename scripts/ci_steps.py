#!/usr/bin/env python3
"""Falcon-RPL landing checks"""

import subprocess
import sys
import time

RESULTS = "build/flow/results/asap7/falcon_rpl/base"
REPORTS = "build/flow/reports/asap7/falcon_rpl/base"
PLACED = f"{RESULTS}/3_3_place_gp.odb"
FLOORPLAN_ARGS = f"--report {REPORTS}/synth_stat.txt --pins flow/pins --unstitched"

# Each step: name, command, and whether it must fail (a check shown failing on a bad input)
STEPS = [
    ("function", "signoff run signoff/falcon_rpl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function", False),
    ("latency", "python3 scripts/latency.py", False),
    ("latency-bad", "python3 scripts/latency.py --max 5", True),
    ("slvt-bad", "python3 scripts/slvt_count.py tests/cases/slvt_bad.v", True),
    ("place", "make --no-print-directory ci-place", False),
    ("slvt-synth", f"python3 scripts/slvt_count.py {RESULTS}/1_2_yosys.v", False),
    ("early", f"signoff run signoff/falcon_rpl.toml --early {PLACED} --out build/signoff/ci-early", False),
    ("floorplan", f"python3 scripts/check_floorplan.py --odb {PLACED} {FLOORPLAN_ARGS} --config flow/config.mk", False),
    ("floorplan-bad", f"python3 scripts/check_floorplan.py --odb {PLACED} {FLOORPLAN_ARGS} "
                      "--order east=tests/cases/floorplan_bad_east.txt --config tests/cases/floorplan_bad_config.mk", True),
    ("place-bad", f"python3 scripts/check_place.py --odb {PLACED} --sdc tests/cases/floorplan_bad_constraints.sdc", True),
]


def main():
    passed = 0
    failed = []
    for name, command, must_fail in STEPS:
        print(f"ci: {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        good = (result.returncode != 0) if must_fail else (result.returncode == 0)
        expected = "failed as expected" if must_fail and good else f"exit {result.returncode}"
        print(f"ci: {name}: {'PASS' if good else 'FAIL'} ({expected}, {seconds:.0f} s)", flush=True)
        if good:
            passed += 1
        else:
            failed.append(name)
        # Placement feeds every later step, so stop when it fails
        if name == "place" and not good:
            break
    skipped = len(STEPS) - passed - len(failed)
    if failed:
        print(f"ci: failed steps: {', '.join(failed)}")
    print(f"{passed} passed, {len(failed) + skipped} failed")
    sys.exit(1 if failed or skipped else 0)


if __name__ == "__main__":
    main()
