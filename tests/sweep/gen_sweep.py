#!/usr/bin/env python3
"""Writes the descriptor lists of the repetition throughput sweep (one "Qm E k0 Ncb filler_start filler_len Zc" a
line) for the bench's sweep run.

short:   Ncb' from LOW to HIGH. For each Ncb', the three filler splits with the most word visits of a lap in one
         bank and then in all (two runs of positions, or one) at the two bunched alignments (E/Qm a whole number of
         laps, and that plus 64 positions) and k0 at 0, 1/4, 1/2 and 3/4 of Ncb, and eight other splits with as many
         visits in one bank at a random alignment and k0.
offsets: the slowest geometry of each Ncb' from LOW to HIGH in a finished short sweep (its output as input) at every
         stream offset E/Qm mod Ncb' from 0 to Ncb' - 1, k0 = 0, as a check that the bunched alignments are the worst.
dense:   the three splits of short for each Ncb' from LOW to HIGH at every stream offset and k0 at 0 and Ncb/2.
laps:    the three splits of short for each Ncb' from LOW to HIGH in short codeblocks of 3 to 8 laps, E/Qm within
         four positions of a whole number of laps, k0 = 0.
limited: limited-buffer geometries of the standard (filler at K' - 2Zc to K - 2Zc - 1), Ncb stepped over 64
         consecutive values so that the wrap meets every lane and bank, as many laps as E allows at the one-word
         and one-bank alignments, k0 of redundancy versions 0 and 2.

Usage: gen_sweep.py short LOW HIGH OUT | offsets SWEEP_OUTPUT LOW HIGH OUT | dense LOW HIGH OUT | laps LOW HIGH OUT | limited OUT
"""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.drm import BANK_LANES, BANKS  # noqa: E402

QM = 8
PERIOD = BANK_LANES * BANKS


def visits(start, length):
    """Word visits per bank of a run of positions that starts at decoder index start (mod PERIOD)."""
    count = [0] * BANKS
    if length <= 0:
        return count
    for word in range(start // BANK_LANES, (start + length - 1) // BANK_LANES + 1):
        count[word % BANKS] += 1
    return count


def shapes(n):
    """Every split of a lap of n positions into runs (start lanes mod PERIOD), with its visits per bank."""
    out = []
    for s1 in range(0, BANK_LANES, 2):                # 2 Zc mod the word; bank rotations are alike
        one = visits(s1, n)
        out.append((max(one), sum(one), s1, n, 0, 0))  # one run: no filler (or filler at either end)
        for a in range(1, n):
            v1 = visits(s1, a)
            for s2 in range(PERIOD):
                v2 = visits(s2, n - a)
                both = [x + y for x, y in zip(v1, v2)]
                fl = (s2 - s1 - a) % PERIOD or PERIOD
                out.append((max(both), sum(both), s1, a, fl, s2))
    return out


def geometry(n, shape):
    """Descriptor fields (Ncb, filler start, filler length, Zc) of a shape of Ncb' = n."""
    _, _, s1, a, fl, _ = shape
    zc = s1 // 2 if s1 >= 4 else s1 // 2 + BANK_LANES // 2
    if fl == 0:
        return n, 0, 0, zc
    return n + fl, a, fl, zc


def laps(n):
    """Laps of each stream: 16, and more on short buffers so that a codeblock outlasts the input FIFO."""
    return max(16, -(-1024 // n))


def pick(n):
    """The splits of Ncb' = n with the most visits in one bank, then in all: up to three, one run or two."""
    every = shapes(n)
    worst = max(s[0] for s in every)
    picked = {}
    for s in sorted(every, key=lambda s: (-s[0], -s[1], s[2], s[3], s[5])):
        if s[0] < worst:
            break
        key = (s[1], s[4] == 0)
        if key not in picked and len(picked) < 3:
            picked[key] = s
    return every, worst, list(picked.values())


def short(low, high, out):
    lines = []
    for n in range(low, high + 1):
        every, worst, picked = pick(n)
        for s in picked:
            ncb, fs, fl, zc = geometry(n, s)
            for e_per in (laps(n) * n, laps(n) * n + PERIOD):
                e = QM * e_per
                for k0 in sorted({0, ncb // 4, ncb // 2, 3 * ncb // 4}):
                    lines.append(f"{QM} {e} {k0} {ncb} {fs} {fl} {zc}")
        # a sample of the other splits with as many visits in one bank, at random alignments and k0
        rng = random.Random(n)
        others = [s for s in every if s[0] == worst]
        for s in rng.sample(others, min(8, len(others))):
            ncb, fs, fl, zc = geometry(n, s)
            e = QM * (laps(n) * n + rng.randrange(n))
            lines.append(f"{QM} {e} {rng.randrange(ncb)} {ncb} {fs} {fl} {zc}")
    write(out, lines)


def offsets(summary, low, high, out):
    slowest = {}
    for line in open(summary):
        f = line.split()
        if len(f) < 3 or f[0] != "SWEEP":
            continue
        rate = float(f[2])
        fields = dict(zip(f[3::2], f[4::2]))
        fs, fl = (int(x) for x in fields["filler"].split("+"))
        ncb, zc = int(fields["Ncb"]), int(fields["Zc"])
        n = ncb - fl
        if low <= n <= high and (n not in slowest or rate < slowest[n][0]):
            slowest[n] = (rate, ncb, fs, fl, zc)
    if not slowest:
        sys.exit(f"no SWEEP lines for Ncb' {low} to {high} in {summary}")
    lines = []
    for n in sorted(slowest):
        _, ncb, fs, fl, zc = slowest[n]
        for d in range(n):
            lines.append(f"{QM} {QM * (laps(n) * n + d)} 0 {ncb} {fs} {fl} {zc}")
    write(out, lines)


def dense(low, high, out):
    lines = []
    for n in range(low, high + 1):
        for s in pick(n)[2]:
            ncb, fs, fl, zc = geometry(n, s)
            for d in range(n):
                for k0 in (0, ncb // 2):
                    lines.append(f"{QM} {QM * (laps(n) * n + d)} {k0} {ncb} {fs} {fl} {zc}")
    write(out, lines)


def few_laps(low, high, out):
    lines = []
    for n in range(low, high + 1):
        for s in pick(n)[2]:
            ncb, fs, fl, zc = geometry(n, s)
            for lap_count in (3, 4, 5, 6, 8):
                for d in range(-4, 5):
                    e_per = lap_count * n + d
                    if e_per >= 264:
                        lines.append(f"{QM} {QM * e_per} 0 {ncb} {fs} {fl} {zc}")
    write(out, lines)


def limited(out):
    # (base graph, Zc, K', Ncb of the first step): K = 22 Zc or 10 Zc, filler K - K' at K' - 2 Zc, and the least
    # Nref of each, 1.5 K' - 55, rounded up to a multiple of PERIOD as the first Ncb of its PERIOD steps
    cases = [(2, 208, 1933), (1, 208, 4237), (1, 384, 8448)]
    lines = []
    for bg, zc, kp in cases:
        k = (22 if bg == 1 else 10) * zc
        n_full = (66 if bg == 1 else 50) * zc
        first = -(-(3 * kp // 2 - 55) // PERIOD) * PERIOD
        first = min(first, 12672 - PERIOD + 1)
        c_rv = (0, 33) if bg == 1 else (0, 25)
        for step in range(PERIOD):
            ncb = first + step
            assert ncb < n_full and ncb <= 12672
            fs, fl = kp - 2 * zc, k - kp
            n = ncb - fl
            lap_count = 16383 // (n + PERIOD)
            for e_per in (lap_count * n, lap_count * n + PERIOD):
                for c in c_rv:
                    k0 = (c * ncb // n_full) * zc
                    lines.append(f"{QM} {QM * e_per} {k0} {ncb} {fs} {fl} {zc}")
    write(out, lines)


def write(out, lines):
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"{out}: {len(lines)} descriptors")


if __name__ == "__main__":
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    if kind == "short" and len(sys.argv) == 5:
        short(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4])
    elif kind == "offsets" and len(sys.argv) == 6:
        offsets(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5])
    elif kind == "dense" and len(sys.argv) == 5:
        dense(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4])
    elif kind == "laps" and len(sys.argv) == 5:
        few_laps(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4])
    elif kind == "limited" and len(sys.argv) == 3:
        limited(sys.argv[2])
    else:
        sys.exit(__doc__)
