#!/usr/bin/env python3
"""Local search for slow codeblocks under repetition: starts from the slowest codeblocks of earlier sweep logs, mutates
Ncb', the filler, Zc, the stream offset and k0 in small and large steps, measures every new codeblock with the bench's
sweep run and keeps the slowest of each geometry as the next generation's parents.

Usage: search.py --bench VTB --low N --high N --generations G --jobs J --out DIR LOG...
"""
import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

QM = 8
LAPS = 16
LINE = re.compile(r"SWEEP \d+ ([\d.]+) tag \d+ Qm (\d+) E (\d+) k0 (\d+) Ncb (\d+) filler (\d+)\+(\d+) Zc (\d+)$")


def parse(path):
    found = []
    for line in open(path):
        match = LINE.match(line.strip())
        if match:
            found.append((float(match[1]), tuple(int(x) for x in match.groups()[1:])))
    return found


def make(n, fs, fl, zc, offset, k0_share, low, high):
    n = max(low, min(high, n))
    fs = max(0, min(n, fs))
    fl = max(0, min(2000, fl))
    zc = max(2, min(384, zc))
    ncb = n + fl
    return (QM, QM * (LAPS * n + offset % n), int(k0_share * ncb) % ncb, ncb, fs, fl, zc)


def mutate(desc, rng, low, high):
    _, e, k0, ncb, fs, fl, zc = desc
    n = ncb - fl
    fields = [n, fs, fl, zc, (e // QM) % n, k0 / ncb]
    for _ in range(rng.randint(1, 3)):
        which = rng.randrange(6)
        if which == 0:
            fields[0] += rng.choice([-2, -1, 1, 2])
        elif which == 1:
            fields[1] += rng.choice([-2, -1, 1, 2, -16, 16, -32, 32, rng.randint(-40, 40)])
        elif which == 2:
            fields[2] += rng.choice([-2, -1, 1, 2, -16, 16, -32, 32, rng.randint(-64, 64)])
        elif which == 3:
            fields[3] += rng.choice([-16, -8, -2, -1, 1, 2, 8, 16])
        elif which == 4:
            fields[4] += rng.choice([-2, -1, 1, 2, rng.randint(0, 128)])
        else:
            fields[5] = rng.choice([0.0, 0.5, rng.random()])
    return make(*fields, low, high)


def measure(bench, descs, jobs, folder, name, period):
    parts = [descs[i::jobs] for i in range(jobs) if descs[i::jobs]]

    def one(index):
        list_path = os.path.join(folder, f"{name}.{index}.txt")
        log_path = list_path[:-4] + ".log"
        with open(list_path, "w") as f:
            f.write("".join(" ".join(map(str, d)) + "\n" for d in parts[index]))
        with open(log_path, "w") as log:
            subprocess.run([bench, "+test=sweep", f"+sweep={list_path}", f"+period_ns={period}"], stdout=log,
                           stderr=subprocess.STDOUT, timeout=1200)
        text = open(log_path).read()
        if "BENCH PASS" not in text:
            sys.exit(f"{log_path}: no BENCH PASS")
        return parse(log_path)

    with ThreadPoolExecutor(len(parts)) as pool:
        results = [r for part in pool.map(one, range(len(parts))) for r in part]
    if len(results) != len(descs):
        sys.exit(f"{name}: {len(results)} of {len(descs)} codeblocks measured")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--low", type=int, required=True)
    parser.add_argument("--high", type=int, required=True)
    parser.add_argument("--generations", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--period", type=float, default=0.833, help="core period in ns")
    parser.add_argument("--parents", type=int, default=50)
    parser.add_argument("--children", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    seen = {}
    for path in args.logs:
        for rate, desc in parse(path):
            n = desc[3] - desc[5]
            if args.low <= n <= args.high and desc[1] // QM >= LAPS * n:
                seen[desc] = min(rate, seen.get(desc, rate))
    if not seen:
        sys.exit(f"no codeblock with Ncb' {args.low} to {args.high} in the logs")

    for generation in range(args.generations):
        parents = []
        geometries = set()
        for rate, desc in sorted((r, d) for d, r in seen.items()):
            geometry = desc[3:]
            if geometry not in geometries:
                geometries.add(geometry)
                parents.append(desc)
            if len(parents) == args.parents:
                break
        children = []
        for desc in parents:
            for _ in range(args.children):
                child = mutate(desc, rng, args.low, args.high)
                if child not in seen and child not in children:
                    children.append(child)
        for rate, desc in measure(args.bench, children, args.jobs, args.out, f"g{generation}", args.period):
            seen[desc] = rate
        best = min((r, d) for d, r in seen.items())
        print(f"generation {generation}: {len(children)} codeblocks, slowest {best[0]:.2f} {' '.join(map(str, best[1]))}",
              flush=True)

    with open(os.path.join(args.out, "slowest.txt"), "w") as f:
        for rate, desc in sorted((r, d) for d, r in seen.items())[:20]:
            f.write(f"{rate:.3f} {' '.join(map(str, desc))}\n")
    best = min((r, d) for d, r in seen.items())
    print(f"search: {len(seen)} codeblocks, slowest {best[0]:.2f} at {' '.join(map(str, best[1]))}")


if __name__ == "__main__":
    main()
