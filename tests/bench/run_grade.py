#!/usr/bin/env python3
"""Runs the grade testbench at each core period with the plusargs of its sign-off entry, and fails on any miss.
With --late, the bench built with the delaying synchronizer model runs with the named crossings one core period
plus a margin late; --set gives runs and their late crossings for several sets at once."""

import argparse
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def plusargs_of(config, top):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for entry in data.get("extra_bench", []):
        if entry.get("top") == top:
            return entry["plusargs"]
    sys.exit(f"{config}: no extra bench with top {top}")


def run(bench, plusargs, period, out, late, margin_ps):
    if late:
        plusargs += f" +late={late} +late_ps={round(float(period) * 1000) + margin_ps}"
    name = f"{plusargs.replace('+', '').replace(' ', ',')}@{period}"
    log = out / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([str(bench), *plusargs.split(), f"+period_ns={period}"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    sweeps = [line for line in lines if line.startswith("SWEEP ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    errors += [line for line in sweeps if "probes not built" in line]

    # Every named crossing must have found its synchronizer
    for crossing in late.split(",") if late else []:
        if not any(line.startswith("crossing ") and f".u_sync_{crossing}." in line for line in lines):
            errors.append(f"no synchronizer u_sync_{crossing} delayed")
    passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not errors
    detail = "BENCH PASS" if passed else (errors[0] if errors else f"no verdict, exit {status}")
    if len(errors) > 2:
        detail += f" (and {len(errors) - 2} more misses, see {log})"
    return name, passed, seconds, detail, sweeps


def runs_of(runs, tests, config):
    if not tests:
        return runs
    chosen = [plusargs for plusargs in runs if any(f"+test={test}" in plusargs.split() for test in tests)]
    missing = [test for test in tests if not any(f"+test={test}" in plusargs.split() for plusargs in chosen)]
    if missing:
        sys.exit(f"{config}: no run of {', '.join(missing)}")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tests", nargs="+", help="only the runs of these tests")
    parser.add_argument("--late", help="crossings to delay, as core_busy,core_reset")
    parser.add_argument("--late-margin-ps", type=int, default=0, help="delay over one core period")
    parser.add_argument("--set", nargs=2, action="append", metavar=("TESTS", "LATE"),
                        help="runs of these tests (comma separated) with these crossings late")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    runs = plusargs_of(args.config, args.top)
    if args.set and (args.tests or args.late):
        sys.exit("give either --set or --tests and --late")
    sets = [(tests.split(","), late) for tests, late in args.set] if args.set else [(args.tests, args.late)]
    tests = [test for chosen, _ in sets for test in chosen or []]
    if len(tests) != len(set(tests)):
        sys.exit("a test in two sets")
    jobs = [(plusargs, period, late) for chosen, late in sets for period in args.periods
            for plusargs in runs_of(runs, chosen, args.config)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.bench, job[0], job[1], args.out, job[2], args.late_margin_ps),
                                jobs))
    for name, passed, seconds, detail, sweeps in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {seconds:6.2f} s  {detail}")
        for line in sweeps:
            print(f"      {line}")
    failed = sum(not result[1] for result in results)
    print(f"grade bench: {len(results) - failed} of {len(results)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
