#!/usr/bin/env python3
"""Picture of a placed DEF: macros, every cell, and the registers coloured by unit as the floorplan groups them."""
import argparse
import re
import struct
import sys
import zlib

import region_density

COLOURS = {
    "input FIFO": (230, 60, 60), "row router": (250, 150, 40), "stream setup": (250, 210, 40),
    "address generators": (170, 230, 50), "codeblock control": (60, 200, 230), "descriptor queue": (40, 120, 250),
    "AHB-Lite registers": (150, 90, 250), "event synchronizers": (240, 90, 200), "bank arbiter": (255, 255, 255),
    "gather buffers": (60, 200, 90), "crossbar": (0, 230, 200), "drain": (250, 120, 120), "slice pipelines": (200, 160, 90),
}
BACKGROUND, OTHER, MACRO, EDGE = (0, 0, 0), (70, 70, 70), (150, 150, 170), (120, 120, 120)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = region_density.lef_sizes(args.lef)
    layout = region_density.Layout(args.def_file, sizes)
    text = open(args.def_file).read()
    die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = int(die[2] / unit * args.scale) + 1, int(die[3] / unit * args.scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[row + px] = colour

    for _, x0, y0, x1, y1 in layout.macros:
        fill(x0, y0, x1, y1, MACRO)
    for name, master, x, y, _ in layout.cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        colour = OTHER
        if master.startswith("SDF"):
            for pattern, unit_name, _ in region_density.UNITS:
                if re.match(pattern, name):
                    colour = COLOURS[unit_name]
                    break
        w, h = sizes[master]
        fill(x, y, x + w, y + h, colour)
    for px in range(width):
        pixels[px] = pixels[(height - 1) * width + px] = EDGE
    for py in range(height):
        pixels[py * width] = pixels[py * width + width - 1] = EDGE
    write_png(args.output, pixels, width, height)
    print(f"{args.output}: {width} x {height} pixels; " + ", ".join(f"{k} {'#%02x%02x%02x' % v}" for k, v in COLOURS.items()))


if __name__ == "__main__":
    sys.exit(main())
