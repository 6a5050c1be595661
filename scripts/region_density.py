#!/usr/bin/env python3
"""Density of each floorplan region and where each unit's registers lie, from a placed or routed DEF."""
import argparse
import re
import sys
from collections import defaultdict

BANK = "fakeram7_256x256"
FIFO = "fakeregfile_128x64"

# Units by register name, and the regions that the floorplan gives each (specification, section Release 4.0)
UNITS = [
    (r"u_llr_in_fifo\.", "input FIFO", ["west"]),
    (r"u_row_router\.", "row router", ["west"]),
    (r"u_stream_setup\.", "stream setup", ["west", "strip_west"]),
    (r"g_stream\[\d\]\.u_agen\.", "address generators", ["west", "strip_west"]),
    (r"u_cb_ctrl\.", "codeblock control", ["west", "strip_west"]),
    (r"u_desc_queue\.", "descriptor queue", ["west", "strip_west"]),
    (r"u_ahb_regs\.", "AHB-Lite registers", ["west", "strip_west"]),
    (r"u_event_sync\.", "event synchronizers", ["west", "strip_west"]),
    (r"u_bank_arbiter\.", "bank arbiter", ["west", "strip_west", "strip_middle"]),
    (r"g_stream\[\d\]\.u_gather\.", "gather buffers", ["strip_west", "strip_middle", "strip_east", "channels"]),
    (r"u_word_xbar\.", "crossbar", ["strip_middle", "channels"]),
    (r"u_drain\.", "drain", ["strip_east", "channels"]),
    (r"u_slice\d\.", "slice pipelines", ["channels"]),
]
SHORT = {"west": "W", "strip_west": "SW", "strip_middle": "SM", "strip_east": "SE", "channels": "C"}
REGIONS = ["west", "strip_west", "strip_middle", "strip_east", "channels"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"{path}: no COMPONENTS section")
        self.cells = []
        self.macros = []
        unplaced = 0
        for statement in section.group(1).split(";"):
            found = re.match(r"\s*- (\S+) (\S+)", statement)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
            if master not in sizes:
                sys.exit(f"{path}: no size for {master}")
            if not placed:
                unplaced += 1
                continue
            x, y = float(placed.group(1)) / unit, float(placed.group(2)) / unit
            width, height = sizes[master]
            if master in (BANK, FIFO):
                self.macros.append((master, x, y, x + width, y + height))
            else:
                self.cells.append((name, master, x, y, width * height))
        if unplaced:
            sys.exit(f"{path}: {unplaced} components are not placed")
        self.rows = [(float(x) / unit, float(y) / unit, int(n) * float(step) / unit)
                     for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        core = re.findall(r"^ROW", text, re.M)
        if not self.rows or not core:
            sys.exit(f"{path}: no rows")


def regions_of(layout):
    """Region boxes from the macros: west of the bank row, the strip under it in three parts, the channels.

    The strip is cut at the middle of the first and of the last slice channel, so that its west part lies
    under the west half of slice 0, its east part under the east half of the last slice, and the middle
    part between them."""
    banks = sorted((box for box in layout.macros if box[0] == BANK), key=lambda b: b[1])
    if len(banks) != 4:
        sys.exit(f"expected 4 banks, found {len(banks)}")
    x0 = min(x for x, _, _ in layout.rows)
    y0 = min(y for _, y, _ in layout.rows)
    x1 = max(x + length for x, _, length in layout.rows)
    y1 = max(y for _, y, _ in layout.rows) + 0.27
    row_west, strip_north = banks[0][1], min(b[2] for b in banks)
    channels = [(banks[2 * k][3], banks[2 * k + 1][1]) for k in range(len(banks) // 2)]
    middles = [(west + east) / 2 for west, east in channels]
    boxes = {
        "west": [(x0, y0, row_west, y1)],
        "strip_west": [(row_west, y0, middles[0], strip_north)],
        "strip_middle": [(middles[0], y0, middles[-1], strip_north)],
        "strip_east": [(middles[-1], y0, x1, strip_north)],
        "channels": [(west, strip_north, east, y1) for west, east in channels],
    }
    return boxes


def region_at(boxes, x, y):
    for name, parts in boxes.items():
        if any(bx0 <= x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in parts):
            return name
    return None


def density_map(layout, sizes, step):
    """Cell area over row area in square bins, north at the top; '-' where a bin has no rows."""
    x0 = min(x for x, _, _ in layout.rows)
    y0 = min(y for _, y, _ in layout.rows)
    x1 = max(x + length for x, _, length in layout.rows)
    y1 = max(y for _, y, _ in layout.rows) + 0.27
    columns, lines = int((x1 - x0) // step) + 1, int((y1 - y0) // step) + 1
    rows = [[0.0] * columns for _ in range(lines)]
    cells = [[0.0] * columns for _ in range(lines)]
    for x, y, length in layout.rows:
        line = int((y - y0) // step)
        position = x
        while position < x + length - 1e-6:
            column = int((position - x0) // step)
            end = min(x + length, x0 + (column + 1) * step)
            rows[line][column] += (end - position) * 0.27
            position = end
    for name, master, x, y, area in layout.cells:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        column = min(columns - 1, int((x + width / 2 - x0) // step))
        line = min(lines - 1, int((y + height / 2 - y0) // step))
        cells[line][column] += area
    print(f"density map, {step:g} um bins, percent of the bin's rows (west at the left, north at the top)")
    for line in reversed(range(lines)):
        print(" ".join(f"{100 * cells[line][c] / rows[line][c]:3.0f}" if rows[line][c] > 0.1 * step * step else "  -"
                       for c in range(columns)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--budget", type=float, default=0.0, help="highest density of a region, percent of its rows")
    parser.add_argument("--share", type=float, default=0.0, help="least share of a unit's registers in its region, percent")
    parser.add_argument("--map", type=float, default=0.0, help="also print a density map in bins of this size, um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    boxes = regions_of(layout)

    # Row area of each region, less the macros' footprints
    rows = defaultdict(float)
    for x, y, length in layout.rows:
        step = 0.054
        for index in range(int(round(length / step))):
            name = region_at(boxes, x + (index + 0.5) * step, y + 0.135)
            if name:
                rows[name] += step * 0.27
    area = defaultdict(float)
    fill = defaultdict(float)
    where = defaultdict(lambda: defaultdict(int))
    for name, master, x, y, cell_area in layout.cells:
        width, height = sizes[master]
        region = region_at(boxes, x + width / 2, y + height / 2) or "outside"
        if master.startswith(("FILLER", "DECAP")):
            fill[region] += cell_area
            continue
        area[region] += cell_area
        if master.startswith("SDF") and not name.startswith("spare_"):
            for pattern, unit, _ in UNITS:
                if re.match(pattern, name):
                    where[unit][region] += 1
                    break

    if args.map:
        density_map(layout, sizes, args.map)

    faults = []
    print(f"{'region':14s} {'rows um2':>9s} {'cells um2':>9s} {'density':>8s}")
    for name in REGIONS + (["outside"] if area.get("outside") else []):
        density = 100 * area[name] / rows[name] if rows[name] else 0.0
        print(f"{name:14s} {rows[name]:9.0f} {area[name]:9.0f} {density:7.1f}%")
        if args.budget and name != "outside" and density > args.budget:
            faults.append(f"region {name} is {density:.1f}% dense, over the budget of {args.budget}%")
    # Each channel on its own as well, since the union can hide one crowded channel
    channel_boxes = boxes["channels"]
    for index, (bx0, by0, bx1, by1) in enumerate(channel_boxes):
        inside = lambda x, y: bx0 <= x < bx1 and by0 <= y < by1
        channel_rows = 0.0
        for x, y, length in layout.rows:
            if by0 <= y + 0.135 < by1:
                channel_rows += max(0.0, min(x + length, bx1) - max(x, bx0)) * 0.27
        channel_area = sum(area for name, master, x, y, area in layout.cells
                           if not master.startswith(("FILLER", "DECAP"))
                           and inside(x + sizes[master][0] / 2, y + sizes[master][1] / 2))
        density = 100 * channel_area / channel_rows if channel_rows else 0.0
        print(f"{'  channel ' + str(index):14s} {channel_rows:9.0f} {channel_area:9.0f} {density:7.1f}%")
        if args.budget and density > args.budget:
            faults.append(f"channel {index} is {density:.1f}% dense, over the budget of {args.budget}%")
    outside_channels = [r for r in REGIONS if r != "channels"]
    total_rows = sum(rows[r] for r in outside_channels)
    total_area = sum(area[r] for r in outside_channels)
    print(f"{'outside channels':14s} {total_rows:9.0f} {total_area:9.0f} {100 * total_area / total_rows:7.1f}%")

    print(f"\n{'unit':22s} {'flops':>6s} {'planned':>10s} {'share':>6s} " + " ".join(f"{SHORT[r]:>5s}" for r in REGIONS))
    for _, unit, planned in UNITS:
        counts = where[unit]
        total = sum(counts.values())
        if not total:
            faults.append(f"no register of {unit} found")
            continue
        share = 100 * sum(counts[r] for r in planned) / total
        print(f"{unit:22s} {total:6d} {'+'.join(SHORT[r] for r in planned):>10s} {share:5.0f}% "
              + " ".join(f"{100 * counts[r] / total:4.0f}%" for r in REGIONS))
        if args.share and share < args.share:
            faults.append(f"{unit}: {share:.0f}% of its registers in {' and '.join(planned)}, the plan has at least {args.share:g}%")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"region check: {'passed' if not faults else f'{len(faults)} faults'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
