#!/usr/bin/env python3
"""Runs the grade testbench at each core period with the plusargs of its sign-off entry, and fails on any miss."""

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


def run(bench, plusargs, period, out):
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
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not errors
    detail = "BENCH PASS" if passed else (errors[0] if errors else f"no verdict, exit {status}")
    if len(errors) > 2:
        detail += f" (and {len(errors) - 2} more misses, see {log})"
    return name, passed, seconds, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    jobs = [(plusargs, period) for period in args.periods for plusargs in plusargs_of(args.config, args.top)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.bench, job[0], job[1], args.out), jobs))
    for name, passed, seconds, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {seconds:6.2f} s  {detail}")
    failed = sum(not passed for _, passed, _, _ in results)
    print(f"grade bench: {len(results) - failed} of {len(results)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
