#!/usr/bin/env python3
"""Compares port slacks of the block's constraints with those of a hand-off SDC, by interface.

The hand-off SDC may be stricter than the block's constraints, never looser. The report gives, for each
interface, how much stricter its setup and hold checks are (block slack minus hand-off slack)."""

import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("LLR input", re.compile(r"^llr_in_")),
    ("LLR output", re.compile(r"^llr_out_")),
    ("AHB-Lite", re.compile(r"^ahb_")),
    ("status", re.compile(r"^sts_")),
    ("scan", re.compile(r"^scan_")),
    ("reset", re.compile(r"_rst_n$")),
]


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("input", "output") or fields[2] not in ("max", "min"):
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            direction, port, side, slack = fields
            slacks[(direction, port, side)] = None if slack == "none" else float(slack)
    if not slacks:
        sys.exit(f"{path}: no port slacks")
    return slacks


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.search(port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="slacks under the block's constraints")
    parser.add_argument("handoff", help="slacks under the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps of rounding allowed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    block = read(args.block)
    handoff = read(args.handoff)
    faults = []
    if set(block) != set(handoff):
        faults.append(f"port lists differ: {sorted(set(block) ^ set(handoff))[:4]}")
    offsets = defaultdict(list)
    for key in sorted(set(block) & set(handoff)):
        direction, port, side = key
        mine, theirs = block[key], handoff[key]
        if (mine is None) != (theirs is None):
            faults.append(f"{direction} {port} {side}: timed under one set only ({mine} against {theirs})")
            continue
        if mine is None:
            continue
        offset = mine - theirs
        if offset < -args.tolerance:
            faults.append(f"{direction} {port} {side}: the hand-off SDC is {-offset:.1f} ps looser")
        offsets[(interface(port), direction, "setup" if side == "max" else "hold")].append(offset)

    lines = [f"Hand-off SDC against the block's constraints, worst slack a port ({args.block} against {args.handoff})",
             f"{'interface':12} {'dir':7} {'check':6} {'ports':>5} {'stricter by (ps)':>18}"]
    for (name, direction, check), values in sorted(offsets.items()):
        spread = f"{min(values):.1f}" if max(values) - min(values) < 0.05 else f"{min(values):.1f} to {max(values):.1f}"
        lines.append(f"{name:12} {direction:7} {check:6} {len(values):5} {spread:>18}")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("port offset: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
