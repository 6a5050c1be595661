#!/usr/bin/env python3
"""Bad input for the plan check: a placed DEF with a bank turned, a pin moved north and a chain cut."""
import re
import sys

source, target = sys.argv[1:]
with open(source) as placed:
    text = placed.read()

# Set 0's bank of slice 1 turned to face west
text, turned = re.subn(r"(- u_slice1\.u_bank0\.u_macro fakeram7_256x256 \+ FIXED \( \S+ \S+ \)) FN", r"\1 N", text)

# llr_out_data[5] moved to the north edge
height = re.search(r"DIEAREA \( 0 0 \) \( \S+ (\S+) \)", text).group(1)
text, moved = re.subn(r"(- llr_out_data\[5\] \+ NET[^;]*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \) )\S+", rf"\g<1>100000 {height}\2S", text)

# The first scan input in the net list left open, which cuts its chain
net = re.search(r"^\s*- \S+ [^;]*\( \S+ SI \)[^;]*;", text, re.M).group(0)
text = text.replace(net, re.sub(r" \( \S+ SI \)", "", net, count=1))
with open(target, "w") as out:
    out.write(text)
print(f"turned {turned}, moved {moved}, cut in {net.split()[1]}")
