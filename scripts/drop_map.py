#!/usr/bin/env python3
"""Worst static drop in each tile of the die, from the sign-off's voltage table of one rail."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="RAIL.voltage.csv of the sign-off's ir check")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts")
    parser.add_argument("--tile", type=float, default=28.0, help="tile edge in um")
    args = parser.parse_args()

    worst = {}
    with open(args.voltages) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"{args.voltages}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{args.voltages}:{number}: unparsed line")
            drop = volts if args.rail == "VSS" else args.supply - volts
            key = (int(x // args.tile), int(y // args.tile))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"{args.voltages}: no nodes")

    columns = max(i for i, _ in worst) + 1
    rows_count = max(j for _, j in worst) + 1
    print(f"{args.rail} worst drop in mV per {args.tile:g} um tile, north row first, west column first")
    for j in reversed(range(rows_count)):
        print(" ".join(f"{worst[(i, j)] * 1000:5.1f}" if (i, j) in worst else "    -" for i in range(columns)))


if __name__ == "__main__":
    main()
