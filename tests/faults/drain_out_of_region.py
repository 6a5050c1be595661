#!/usr/bin/env python3
"""Deliberate test bug: the drain's registers moved into the west region, between the FIFO macros and the bank row."""
import os
import re

LAYOUT = f"{os.environ.get('BUILD', 'build/flow')}/3_5_detail.def"

# The bank row's span and the room in the west region that it is squeezed onto, um
ROW = (63.72, 259.20)
WEST = (25.0, 58.0)

with open(LAYOUT) as source:
    text = source.read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def moved(found):
    x = int(found.group(2)) / unit
    share = min(1.0, max(0.0, (x - ROW[0]) / (ROW[1] - ROW[0])))
    return f"{found.group(1)}{round((WEST[0] + share * (WEST[1] - WEST[0])) * unit)} {found.group(3)}"


placed = re.compile(r"(- u_drain\.\S+ SDF\S+ \+ PLACED \( )(\d+) (\d+ \) \S+ ;)")
text, count = placed.subn(moved, text)
if not count:
    raise SystemExit(f"{LAYOUT}: no placed register of the drain")

# A new file takes the place of the old one, so that a linked original is never written
with open(LAYOUT + ".new", "w") as damaged:
    damaged.write(text)
os.replace(LAYOUT + ".new", LAYOUT)
print(f"{LAYOUT}: {count} registers of the drain moved into the west region")
