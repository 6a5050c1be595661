#!/usr/bin/env python3
"""Deliberate test bug: the drain's registers placed in the west region, 150 um west of where they are."""
import os
import re

LAYOUT = "build/flow/3_5_detail.def"
SHIFT_UM = 150

with open(LAYOUT) as source:
    text = source.read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def moved(found):
    return f"{found.group(1)}{max(0, int(found.group(2)) - SHIFT_UM * unit)} {found.group(3)}"


placed = re.compile(r"(- u_drain\.\S+ SDF\S+ \+ PLACED \( )(\d+) (\d+ \) \S+ ;)")
text, count = placed.subn(moved, text)
if not count:
    raise SystemExit(f"{LAYOUT}: no placed register of the drain")

# A new file takes the place of the old one, so that a linked original is never written
with open(LAYOUT + ".new", "w") as damaged:
    damaged.write(text)
os.replace(LAYOUT + ".new", LAYOUT)
print(f"{LAYOUT}: {count} registers of the drain moved {SHIFT_UM} um west")
