#!/usr/bin/env python3
"""Rates of the slowest codeblocks under repetition, each measured after several different codeblocks before it.

Usage: preceding.py --bench VTB --pool LIST... --cases FILE --count N --seed S --jobs J --period NS --out DIR
"""
import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REQUIRED = 6.0
LINE = re.compile(r"SWEEP (\d+) ([\d.]+) tag \d+ Qm (\d+) E (\d+) k0 (\d+) Ncb (\d+) filler (\d+)\+(\d+) Zc (\d+)$")


def descriptors(path):
    found = []
    for line in open(path):
        fields = line.split("#")[0].split()
        if fields:
            if len(fields) != 7 or not all(field.isdigit() for field in fields):
                sys.exit(f"{path}: unreadable line {line.strip()!r}")
            found.append(" ".join(fields))
    return found


def run(bench, part, period):
    log = part + ".log"
    with open(log, "w") as out:
        subprocess.run([bench, "+test=sweep", f"+sweep={part}", f"+period_ns={period}"], stdout=out,
                       stderr=subprocess.STDOUT, check=False)
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--pool", nargs="+", required=True, help="sweep lists to draw the preceding codeblocks from")
    parser.add_argument("--cases", required=True, help="codeblocks to measure, one descriptor a line")
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--period", default="0.833")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pool = [desc for path in args.pool for desc in descriptors(path)]
    cases = descriptors(args.cases)
    if not pool or not cases:
        sys.exit("preceding: no codeblocks to draw from or to measure")

    # Each case follows a different codeblock in every pair; a part holds whole pairs
    rng = random.Random(args.seed)
    pairs = [(rng.choice(pool), case) for case in cases for _ in range(args.count)]
    os.makedirs(args.out, exist_ok=True)
    parts = []
    for index in range(args.jobs):
        chunk = pairs[index::args.jobs]
        if chunk:
            path = os.path.join(args.out, f"part.{index:02d}")
            with open(path, "w") as out:
                out.write("".join(f"{before}\n{case}\n" for before, case in chunk))
            parts.append((path, chunk))

    with ThreadPoolExecutor(args.jobs) as pool_runner:
        logs = list(pool_runner.map(lambda part: run(args.bench, part[0], args.period), parts))

    # Every second line of a part is a measured case
    rates = {case: [] for case in cases}
    failed = False
    for (path, chunk), log in zip(parts, logs):
        text = open(log).read()
        if "BENCH PASS" not in text:
            print(f"FAIL {log}: no BENCH PASS")
            failed = True
        found = {int(match[1]): float(match[2]) for match in map(LINE.match, text.splitlines()) if match}
        for number, (_, case) in enumerate(chunk):
            rate = found.get(2 * number + 2)
            if rate is None:
                print(f"FAIL {log}: no rate for {case}")
                failed = True
            else:
                rates[case].append(rate)

    print(f"{'codeblock (Qm E k0 Ncb filler start, length, Zc)':<44} {'runs':>4} {'lowest':>7} {'highest':>7}")
    for case, found in rates.items():
        if found:
            print(f"{case:<44} {len(found):>4} {min(found):>7.2f} {max(found):>7.2f}")
            if min(found) < REQUIRED:
                print(f"FAIL {case}: {min(found):.2f} below {REQUIRED}")
                failed = True
    print("PRECEDING FAIL" if failed else "PRECEDING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
