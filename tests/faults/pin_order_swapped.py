#!/usr/bin/env python3
"""Deliberate test bug: a copy of the LEF abstract with two neighbouring south pins, ahb_haddr[2] and [3], swapped."""
import os
import re
import sys

SOURCE = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/pusch_drm.lef"
COPY = sys.argv[2] if len(sys.argv) > 2 else SOURCE
PINS = ("ahb_haddr[2]", "ahb_haddr[3]")

with open(SOURCE) as source:
    text = source.read()

# Each pin's PORT block, from PORT to its END, changes places with the other's
ports = []
for name in PINS:
    found = re.search(rf"^  PIN {re.escape(name)}\n.*?(    PORT\n.*?    END\n)  END {re.escape(name)}\n", text,
                      re.DOTALL | re.MULTILINE)
    if not found:
        raise SystemExit(f"{SOURCE}: no pin {name} with one PORT")
    ports.append(found.span(1))
(first_start, first_end), (second_start, second_end) = sorted(ports)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])

# A new file takes the place of the old one, so that a linked original is never written
os.makedirs(os.path.dirname(COPY) or ".", exist_ok=True)
with open(COPY + ".new", "w") as damaged:
    damaged.write(text)
os.replace(COPY + ".new", COPY)
print(f"{COPY}: the shapes of {PINS[0]} and {PINS[1]} swapped")
