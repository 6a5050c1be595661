#!/usr/bin/env python3
"""Deliberate test bug: spare group 7 placed 10 um west of where the spare table fixes it."""
import os
import re

LAYOUT = f"{os.environ.get('BUILD', 'build/flow')}/3_5_detail.def"
GROUP = "spare_g07"
SHIFT_UM = 10

with open(LAYOUT) as source:
    text = source.read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def moved(found):
    return f"{found.group(1)}{int(found.group(2)) - SHIFT_UM * unit} {found.group(3)}"


placed = re.compile(rf"(- {GROUP}_\w+ \S+ \+ FIXED \( )(\d+) (\d+ \) \S+ ;)")
text, count = placed.subn(moved, text)
if not count:
    raise SystemExit(f"{LAYOUT}: no fixed cell of {GROUP}")

# A new file takes the place of the old one, so that a linked original is never written
with open(LAYOUT + ".new", "w") as damaged:
    damaged.write(text)
os.replace(LAYOUT + ".new", LAYOUT)
print(f"{LAYOUT}: {count} cells of {GROUP} moved {SHIFT_UM} um west")
