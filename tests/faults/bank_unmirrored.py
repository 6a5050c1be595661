#!/usr/bin/env python3
"""Deliberate test bug: slice 1's set 0 bank placed unmirrored, pins facing away from its channel."""
import os
import re

BUILD = os.environ.get("BUILD", "build/flow")
LAYOUTS = [f"{BUILD}/2_4_taps.def", f"{BUILD}/3_5_detail.def"]
BANK = "u_slice1.u_bank0.u_macro"

for layout in LAYOUTS:
    with open(layout) as source:
        text = source.read()
    placed = re.compile(rf"(- {re.escape(BANK)} fakeram7_256x256 \+ FIXED \( \S+ \S+ \) )FN ;")
    text, count = placed.subn(r"\1N ;", text)
    if count != 1:
        raise SystemExit(f"{layout}: {BANK} is not placed FN")

    # A new file takes the place of the old one, so that a linked original is never written
    with open(layout + ".new", "w") as damaged:
        damaged.write(text)
    os.replace(layout + ".new", layout)
    print(f"{layout}: {BANK} turned from FN to N")
