#!/usr/bin/env python3
"""Writes random long codeblocks without repetition at 256-QAM (one "Qm E k0 Ncb filler_start filler_len Zc" a line)
for the bench's sweep run. Half of them have a filler span whose start or end lies within two positions of a bank-word
boundary, the other half no filler or a span anywhere.

Usage: gen_norep.py [--count N] [--seed S] OUT
"""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.drm import BANK_LANES, NCB_MAX, ZC_MAX, ZC_MIN, Descriptor, refusal  # noqa: E402

QM = 8

# The measurement's window starts after the 131 beats that fill the FIFO, and we want 20 beats in it at least
FIFO_BEATS = 131
WINDOW_BEATS = 20
E_MIN = 2 * QM * (FIFO_BEATS + WINDOW_BEATS)


def filler_near_boundary(rng, ncb, zc):
    """A filler span (start, length) inside the buffer whose start or end, as decoder index 2Zc + p, lies within two
    positions of a bank-word boundary, or None when this draw finds none."""
    longest = ncb - E_MIN
    length = rng.randint(1, min(64, longest)) if rng.random() < 0.5 else rng.randint(1, longest)
    shift = rng.randint(-2, 2)
    edge = rng.randint(1, ncb - length - 1)
    boundary = (2 * zc + edge) // BANK_LANES * BANK_LANES + shift
    if rng.random() < 0.5:
        start = boundary - 2 * zc
    else:
        start = boundary - 2 * zc - length
    if start < 1 or start + length > ncb - 1:
        return None
    return start, length


def draw(rng, near_boundary):
    zc = rng.randint(ZC_MIN, ZC_MAX)
    ncb = rng.randint(E_MIN + 1, NCB_MAX)
    if near_boundary:
        filler = filler_near_boundary(rng, ncb, zc)
        if filler is None:
            return None
    elif rng.random() < 0.5:
        filler = (0, 0)
    else:
        length = rng.randint(1, ncb - E_MIN)
        filler = (rng.randint(0, ncb - length), length)
    start, length = filler
    ncb_eff = ncb - length
    e = rng.randint(E_MIN, ncb_eff) // QM * QM
    desc = Descriptor(tag=0, e=e, qm=QM, k0=rng.randrange(ncb), ncb=ncb, filler_start=start, filler_len=length, zc=zc)
    if refusal(desc) or desc.e < E_MIN or desc.e > ncb_eff:
        return None
    return desc


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("out")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    while len(lines) < args.count:
        desc = draw(rng, len(lines) % 2 == 1)
        if desc:
            lines.append(f"{desc.qm} {desc.e} {desc.k0} {desc.ncb} {desc.filler_start} {desc.filler_len} {desc.zc}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
