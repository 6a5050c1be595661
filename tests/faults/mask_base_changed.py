#!/usr/bin/env python3
"""Deliberate test bug: a copy of the final GDS with spare NAND2 of group 7 moved one site east."""
import os
import sys

import klayout.db as db

SOURCE = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/pusch_drm.gds"
COPY = sys.argv[2] if len(sys.argv) > 2 else "build/flow/faults/mask_base_changed.gds"
INSTANCE = "spare_g07_nand2"
SITE_WIDTH_UM = 0.054

layout = db.Layout()
layout.read(SOURCE)
top = layout.top_cell()

# Instance names are the GDS property 1 that the writer puts on every cell instance
found = [instance for instance in top.each_inst() if instance.property(1) == INSTANCE]
if len(found) != 1:
    raise SystemExit(f"{SOURCE}: {len(found)} instances named {INSTANCE}")
instance = found[0]
before = str(instance.trans)
instance.transform(db.Trans(round(SITE_WIDTH_UM / layout.dbu), 0))

# A new file takes the place of the old one, so that a linked original is never written
os.makedirs(os.path.dirname(COPY) or ".", exist_ok=True)
layout.write(COPY + ".new.gds")
os.replace(COPY + ".new.gds", COPY)
print(f"{COPY}: {INSTANCE} ({instance.cell.name}) moved from {before} to {instance.trans}")
