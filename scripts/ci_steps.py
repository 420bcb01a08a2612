#!/usr/bin/env python3
"""Falcon-RPL landing checks"""

import subprocess
import sys
import threading
import time

RESULTS = "build/flow/results/asap7/falcon_rpl/base"
REPORTS = "build/flow/reports/asap7/falcon_rpl/base"
PLACED = f"{RESULTS}/3_3_place_gp.odb"
FLOORPLAN_ARGS = f"--report {REPORTS}/synth_stat.txt --pins flow/pins --unstitched --pending signoff/pending"

# Each step: name, command, whether it must fail (a check shown failing on a bad input), and
# the step whose pass it waits for. Steps that wait for nothing start together.
STEPS = [
    ("function", "signoff run signoff/falcon_rpl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function", False, None),
    ("latency", "python3 scripts/latency.py", False, None),
    ("latency-bad", "python3 scripts/latency.py --max 5", True, "latency"),
    ("slvt-bad", "python3 scripts/slvt_count.py tests/cases/slvt_bad.v", True, None),
    ("clock-bad", "python3 scripts/clock_check.py tests/cases/clock_report_bad.txt", True, None),
    ("place", "make --no-print-directory ci-place", False, None),
    ("slvt-synth", f"python3 scripts/slvt_count.py {RESULTS}/1_2_yosys.v", False, "place"),
    ("early", f"signoff run signoff/falcon_rpl.toml --early {PLACED} --out build/signoff/ci-early", False, "place"),
    ("floorplan", f"python3 scripts/check_floorplan.py --odb {PLACED} {FLOORPLAN_ARGS} --config flow/config.mk", False, "place"),
    ("floorplan-bad", f"python3 scripts/check_floorplan.py --odb {PLACED} {FLOORPLAN_ARGS} "
                      "--order east=tests/cases/floorplan_bad_east.txt --config tests/cases/floorplan_bad_config.mk", True, "place"),
    ("place-bad", f"python3 scripts/check_place.py --odb {PLACED} --sdc tests/cases/floorplan_bad_constraints.sdc", True, "place"),
    ("derate-bad", "make --no-print-directory check-derate-bad", False, "place"),
]

# A shell gives 126 and 127 for a command it can't start, and 128 and up for a signal. Such an
# exit is never the expected failure of a bad input.
LAST_VERDICT_CODE = 125

output_lock = threading.Lock()
verdicts = {}


def say(text):
    with output_lock:
        print(text, flush=True)


def run_step(name, command, must_fail):
    say(f"ci: {name}: {command}")
    start = time.time()

    # Prefix each line of the step, since several steps run at once
    try:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            say(f"{name}| {line.rstrip()}")
        code = process.wait()
    except OSError as problem:
        say(f"ci: {name}: {problem}")
        code = None
    seconds = time.time() - start

    if code is None:
        good = False
    elif must_fail:
        good = 0 < code <= LAST_VERDICT_CODE
    else:
        good = code == 0
    expected = "failed as expected" if must_fail and good else f"exit {code}"
    say(f"ci: {name}: {'PASS' if good else 'FAIL'} ({expected}, {seconds:.0f} s)")
    return good, seconds


def run_chain(name, command, must_fail):
    good, seconds = run_step(name, command, must_fail)
    verdicts[name] = (good, seconds)

    # Start the steps that wait for this one, or leave them out when it failed
    followers = [step for step in STEPS if step[3] == name]
    if not good:
        for follower in followers:
            say(f"ci: {follower[0]}: not run, since {name} failed")
        return
    threads = [threading.Thread(target=run_chain, args=follower[:3]) for follower in followers]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()


def main():
    start = time.time()
    threads = [threading.Thread(target=run_chain, args=step[:3]) for step in STEPS if step[3] is None]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Summary in step order
    passed = 0
    failed = []
    print("ci: summary")
    for name, _, _, _ in STEPS:
        if name in verdicts:
            good, seconds = verdicts[name]
            print(f"ci:   {name:14} {'PASS' if good else 'FAIL'} {seconds:5.0f} s")
        else:
            good = False
            print(f"ci:   {name:14} FAIL  not run")
        if good:
            passed += 1
        else:
            failed.append(name)
    print(f"ci: wall time {time.time() - start:.0f} s")
    if failed:
        print(f"ci: failed steps: {', '.join(failed)}")
    print(f"{passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
