#!/usr/bin/env python3
"""Group the endpoints of scripts/stage_timing.tcl by pipeline stage."""
import argparse
import re
import sys

LLR_IN = re.compile(r"^llr_in_(valid|first|data|tag)")
LLR_OUT = re.compile(r"^llr_out_(valid|first|last|data|tag)")

# Stage of an endpoint by its instance, first match wins
STAGES = [
    ("input FIFO", r"^u_llr_in_fifo\."),
    ("row router", r"^u_row_router\."),
    ("stream setup", r"^u_stream_setup\."),
    ("address generators", r"^g_stream\[\d+\]\.u_agen\."),
    ("gather buffers", r"^g_stream\[\d+\]\.u_gather\."),
    ("arbiter and crossbar", r"^u_(bank_arbiter|word_xbar)\."),
    ("read-add-write", r"^u_slice\d\."),
    ("drain", r"^u_drain\."),
    ("cb_ctrl", r"^u_cb_ctrl\."),
    ("crossings", r"^u_(event_sync|desc_queue)\."),
    ("fabric side", r"^u_ahb_regs\."),
]
ORDER = ["LLR input ports", "decoder output ports and llr_out_ready"] + [name for name, _ in STAGES] + ["other"]


def stage(start, end):
    if LLR_IN.match(start) or end == "llr_in_ready":
        return "LLR input ports"
    if LLR_OUT.match(end) or start == "llr_out_ready":
        return "decoder output ports and llr_out_ready"
    for name, pattern in STAGES:
        if re.match(pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--near", type=float, default=30.0, help="also count endpoints below this slack (ps)")
    args = parser.parse_args()
    header = None
    groups = {name: [] for name in ORDER}
    with open(args.endpoints) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.endpoints}:{number}: unparsed line: {line.rstrip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            groups[stage(start, end)].append((slack, start, end))
    if header is None:
        sys.exit(f"{args.endpoints}: no header line, the timing session did not finish")
    print(header)
    print(f"{'stage':40s} {'failing':>7s} {'<' + format(args.near, 'g') + ' ps':>8s} {'worst':>7s}  worst path")
    for name in ORDER:
        paths = sorted(groups[name])
        failing = sum(1 for slack, _, _ in paths if slack < 0)
        near = sum(1 for slack, _, _ in paths if slack < args.near)
        if paths:
            slack, start, end = paths[0]
            print(f"{name:40s} {failing:7d} {near:8d} {slack:7.1f}  {start} -> {end}")
        else:
            print(f"{name:40s} {0:7d} {0:8d} {'':>7s}  none below {args.near:g} ps")


if __name__ == "__main__":
    main()
