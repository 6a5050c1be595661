#!/usr/bin/env python3
"""Lay out the spare cell groups on the floorplan's rows and write their table for the spares stage."""
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
REACH = 25.0
HALO = 1.0
BANK = "fakeram7_256x256"
FIFO = "fakeregfile_128x64"

# One group, as two rows of cells that start at the same site. The lower row holds the
# flops, the tie cell and, in every second group, the clock gate.
LOWER = [("flop0", "SDFHx1"), ("flop1", "SDFHx1"), ("tie", "TIELOx1"), ("inv0", "INVx2")]
UPPER = [("inv1", "INVx4"), ("buf", "BUFx4"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"),
         ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xor2", "XOR2x1")]
GATE = ("icg", "ICGx1")
FLAVOUR = "_ASAP7_75t_R"


def units(value, unit):
    return float(value) / unit


class Floorplan:
    """Rows, fixed cells, macros and blockages of a floorplan DEF."""

    def __init__(self, path):
        text = open(path).read()
        unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = []
        for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0, y0 = units(x, unit), units(y, unit)
            self.rows.append((y0, x0, x0 + int(count) * units(step, unit), orient))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        self.fixed = []
        self.macros = []
        for _, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \)", section):
            self.fixed.append((master, units(x, unit), units(y, unit)))
            if master in (BANK, FIFO):
                self.macros.append((master, units(x, unit), units(y, unit)))
        self.blockages = [tuple(units(v, unit) for v in box) for box in re.findall(
            r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        self.pins = [(name, units(x, unit), units(y, unit)) for name, x, y in re.findall(
            r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", pins.group(1) if pins else "", re.S)]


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


def spread(low, high, count):
    step = (high - low) / count
    return [low + (index + 0.5) * step for index in range(count)]


def targets(plan, sizes, core):
    """Group centers by region, each with its clock. The grid is finer where control logic sits."""
    x0, y0, x1, y1 = core
    banks = sorted((x, y) for master, x, y in plan.macros if master == BANK)
    bank_width = sizes[BANK][0]
    fifos = [(x, y) for master, x, y in plan.macros if master == FIFO]
    strip_north = min(y for _, y in banks)
    row_west = banks[0][0]
    channels = [(set0[0] + bank_width, set1[0]) for set0, set1 in zip(banks[0::2], banks[1::2])]
    drain_west = sum(channels[-1]) / 2
    fifo_east = max(x for x, _ in fifos) + sizes[FIFO][0]
    fifo_north = max(y for _, y in fifos) + sizes[FIFO][1]
    found = []

    # South strip, west part: descriptor queue, AHB registers, event synchronizers and codeblock
    # control. The fabric's registers fill the middle half of it, so its two middle columns
    # take fab_clk.
    for column, x in enumerate(spread(x0, row_west, 4)):
        for y in spread(y0, strip_north, 3):
            found.append((x, y, "fab_clk" if column in (1, 2) else "core_clk"))

    # West region north of the strip: the input FIFO's registers, router and stream set-up, and
    # the corner above the FIFO macros. The fabric side's descriptor queue and event
    # synchronizers reach up here beside the bank row, so the two columns nearest the row
    # alternate the clocks, fab_clk first at the lowest group of the nearest column.
    for column, x in enumerate(spread(fifo_east, row_west, 3)):
        for line, y in enumerate(spread(strip_north, y1, 4)):
            fabric = column > 0 and (column + line) % 2 == 0
            found.append((x, y, "fab_clk" if fabric else "core_clk"))
    found.append(((x0 + fifo_east) / 2, (fifo_north + y1) / 2, "core_clk"))

    # South strip under the bank row: address generators and gather buffers in the lower half,
    # and the arbiter and crossbar's slice-mouth registers on a finer pitch along the top
    middle_low = y0 + (strip_north - y0) / 4
    middle_high = strip_north - (strip_north - y0) / 4
    found += [(x, middle_low, "core_clk") for x in spread(row_west, drain_west, 5)]
    found += [(x, middle_high, "core_clk") for x in spread(row_west, drain_west, 7)]

    # South strip's east end, from the middle of the last channel: the drain's collection and
    # output stage
    for x in spread(drain_west, x1, 2):
        for y in spread(y0, strip_north, 3):
            found.append((x, y, "core_clk"))

    # Slice channels: the read-add-write pipelines. A group in the middle of a channel reaches
    # its rows up to half a channel across, which leaves a reach along the channel of
    # sqrt(REACH^2 - half^2) each way; the count covers the channel's height with that.
    for west, east in channels:
        half = (east - west) / 2 - HALO
        along = math.sqrt(REACH ** 2 - half ** 2)
        count = math.ceil((y1 - strip_north) / (2 * along))
        for y in spread(strip_north, y1, count):
            found.append(((west + east) / 2, y, "core_clk"))

    # The AHB-Lite pins run along the south edge east of the strip's west part, and the bus's staging registers sit
    # beside them, beyond the reach of the west part's fab_clk groups: one fab_clk group at the middle of the pins
    bus = [x for name, x, _ in plan.pins if name.startswith("ahb_")]
    if not bus:
        raise SystemExit("spare_grid: no AHB-Lite pins in the floorplan")
    found.append(((min(bus) + max(bus)) / 2, y0 + (strip_north - y0) / 8, "fab_clk"))
    return found


class Rows:
    """Free sites of the rows: row pieces less the fixed cells and placement blockages."""

    def __init__(self, plan, sizes):
        self.pieces = {}
        for y, start, end, orient in plan.rows:
            self.pieces.setdefault(round(y, 3), []).append((start, end, orient))
        self.taken = {}
        for master, x, y in plan.fixed:
            width, height = sizes[master]
            for row in self.pieces:
                if y - 1e-6 <= row < y + height - 1e-6:
                    self.taken.setdefault(row, []).append((x, x + width))
        for bx0, by0, bx1, by1 in plan.blockages:
            for row in self.pieces:
                if by0 - 1e-6 <= row < by1 - 1e-6:
                    self.taken.setdefault(row, []).append((bx0, bx1))
        self.ys = sorted(self.pieces)

    def free(self, y, start, end):
        """The row's orientation where start to end lies inside one row piece and clear of fixed cells."""
        for low, high, orient in self.pieces.get(round(y, 3), []):
            if low - 1e-6 <= start and end <= high + 1e-6:
                if all(end <= a + 1e-6 or b <= start + 1e-6 for a, b in self.taken.get(round(y, 3), [])):
                    return orient
        return None

    def claim(self, y, start, end):
        self.taken.setdefault(round(y, 3), []).append((start, end))


def width_of(cells, sizes):
    return sum(sizes[master + FLAVOUR][0] for _, master in cells)


def place_group(rows, sizes, target, lower, upper):
    """The nearest free two-row site to the target: the group's lower-left corner and orientations."""
    tx, ty = target
    width = max(width_of(lower, sizes), width_of(upper, sizes))
    origin = min(start for pieces in rows.pieces.values() for start, _, _ in pieces)
    candidates = []
    for index in range(len(rows.ys) - 1):
        y = rows.ys[index]
        if abs(rows.ys[index + 1] - y - ROW_HEIGHT) > 1e-6 or abs(y + ROW_HEIGHT - ty) > 20:
            continue
        first = round((tx - width / 2 - origin) / SITE_WIDTH)
        for offset in range(-400, 401):
            x = round(origin + (first + offset) * SITE_WIDTH, 3)
            candidates.append((math.hypot(x + width / 2 - tx, y + ROW_HEIGHT - ty), x, y))
    best = None
    for distance, x, y in sorted(candidates):
        low = rows.free(y, x, x + width_of(lower, sizes))
        high = rows.free(y + ROW_HEIGHT, x, x + width_of(upper, sizes))
        if low and high:
            best = (distance, x, y, low, high)
            break
    if not best:
        raise SystemExit(f"no free site for a spare group near ({tx:.1f}, {ty:.1f})")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF of the floorplan with its taps")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    figures = {k: float(v) for k, v in re.findall(r"^set (\w+) (\S+)", open(args.outline).read(), re.M)}
    core = (figures["core_margin_x"], figures["core_margin_y"], figures["core_margin_x"] + figures["core_width"],
            figures["core_margin_y"] + figures["core_height"])
    sizes = lef_sizes(args.lef)
    plan = Floorplan(args.floorplan)
    rows = Rows(plan, sizes)

    lines = ["# Generated by flow/spare_grid.py from the floorplan; do not edit", "instance,master,x,y,orient,clock"]
    centers = []
    for number, (tx, ty, clock) in enumerate(targets(plan, sizes, core)):
        lower = LOWER + ([GATE] if number % 2 == 0 else [])
        distance, x, y, low, high = place_group(rows, sizes, (tx, ty), lower, UPPER)
        if distance > 5:
            print(f"group {number}: {distance:.1f} um from its grid point ({tx:.1f}, {ty:.1f})")
        for row_y, orient, cells in ((y, low, lower), (y + ROW_HEIGHT, high, UPPER)):
            left = x
            for kind, master in cells:
                lines.append(f"spare_g{number:02d}_{kind},{master}{FLAVOUR},{left:.3f},{row_y:.3f},{orient},{clock}")
                left = round(left + sizes[master + FLAVOUR][0], 3)
            rows.claim(row_y, x, left)
        width = max(width_of(lower, sizes), width_of(UPPER, sizes))
        centers.append((x + width / 2, y + ROW_HEIGHT))

    # Every free site of the rows must have a group within reach
    worst = (0.0, None)
    for y in rows.ys:
        for start, end, _ in rows.pieces[y]:
            x = start
            while x <= end:
                nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centers)
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
                x += 1.0
    print(f"{len(centers)} groups, {len(lines) - 2} cells; farthest row site from a group: "
          f"{worst[0]:.1f} um at ({worst[1][0]:.1f}, {worst[1][1]:.1f})")
    if worst[0] > REACH:
        sys.exit(f"a row site lies {worst[0]:.1f} um from the nearest group, more than {REACH} um")
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
