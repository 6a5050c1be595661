#!/usr/bin/env python3
"""Deliberate test bug: spare_g07_flop1's D back on its group's tie net in the ECO's final netlist and DEF."""
import os
import re

NETLIST = "build/eco2/flow/final/pusch_drm.v"
LAYOUT = "build/eco2/flow/final/pusch_drm.def"
FLOP = "spare_g07_flop1"
TIE = "spare_g07_low"


def replace(path, text):
    # A new file takes the place of the old one, so that a linked original is never written
    with open(path + ".new", "w") as damaged:
        damaged.write(text)
    os.replace(path + ".new", path)


with open(NETLIST) as source:
    text = source.read()
found = re.search(rf"\s{FLOP}\s+\((.*?)\);", text, re.S)
if not found or not re.search(r"\.D\(\w+\)", found.group(1)):
    raise SystemExit(f"{NETLIST}: no D pin found on {FLOP}")
pins = re.sub(r"\.D\(\w+\)", f".D({TIE})", found.group(1), count=1)
replace(NETLIST, text[:found.start(1)] + pins + text[found.end(1):])

# In the DEF the pin leaves its net's connections and joins the tie net's
with open(LAYOUT) as source:
    text = source.read()
pin = f"( {FLOP} D )"
owner = re.search(rf"^\s+- (\S+) [^;]*?{re.escape(pin)}", text, re.M)
if not owner:
    raise SystemExit(f"{LAYOUT}: {FLOP} D is on no net")
text = text[:owner.start()] + owner.group(0).replace(f" {pin}", "") + text[owner.end():]
tie = re.search(rf"^(\s+- {TIE} )", text, re.M)
if not tie:
    raise SystemExit(f"{LAYOUT}: no net {TIE}")
text = text[:tie.end()] + pin + " " + text[tie.end():]
replace(LAYOUT, text)
print(f"{NETLIST}, {LAYOUT}: D of {FLOP} moved from {owner.group(1)} to {TIE}")
