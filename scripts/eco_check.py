#!/usr/bin/env python3
"""Check a spare cell ECO's netlist and DEF against its connection table and the start netlist."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from def_wires import net_statements, unescape
from scan_sim import Netlist

OUTPUTS = {"Y", "QN", "GCLK", "L"}


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if rows[0] != ["instance", "pin", "net"]:
        raise ValueError(f"{path}: the header is not instance,pin,net")
    for row in rows[1:]:
        if len(row) != 3:
            raise ValueError(f"{path}: unreadable row {','.join(row)}")
    return [tuple(row) for row in rows[1:]]


def read_spares(path):
    """Spare cells as instance -> (group, kind, clock)."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    spares = {}
    for row in csv.DictReader(lines):
        found = re.fullmatch(r"(spare_g\d+)_(\w+)", row["instance"])
        if not found:
            raise ValueError(f"{path}: spare name {row['instance']} is not spare_gNN_kind")
        spares[row["instance"]] = (found.group(1), found.group(2), row["clock"])
    return spares


def def_pins(path):
    """(instance, pin) -> net of the DEF's NETS section."""
    pins = {}
    for net, statement in net_statements(Path(path).read_text()):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                pins[unescape(instance), unescape(pin)] = net
    return pins


def by_instance(pins, instances):
    """Pins of the given instances as instance -> {pin: net}."""
    found = defaultdict(dict)
    for (instance, pin), net in pins.items():
        if instance in instances:
            found[instance][pin] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the ECO's connection table")
    parser.add_argument("--spares", required=True, help="the spare cell table of the floorplan")
    parser.add_argument("--start", required=True, help="netlist of the layout that the ECO started from")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    args = parser.parse_args()

    for path in (args.table, args.spares, args.start, args.netlist, args.def_file):
        if not Path(path).is_file():
            sys.exit(f"eco check: no {path}")
    table = read_table(args.table)
    spares = read_spares(args.spares)
    start = Netlist(Path(args.start).read_text())
    views = {"netlist": Netlist(Path(args.netlist).read_text()).pins, "DEF": def_pins(args.def_file)}
    start_spares = by_instance(start.pins, spares)

    # Nets of the table, with cell/pin references taken from the start
    expected = {}
    renamed = {}
    for instance, pin, net in table:
        if "/" in net:
            source = tuple(net.rsplit("/", 1))
            if source not in start.pins:
                sys.exit(f"eco check: {net} is on no net in {args.start}")
            net = start.pins[source]
        expected[instance, pin] = net
        if pin in OUTPUTS and (instance, pin) in start.pins:
            renamed[start.pins[instance, pin]] = net

    print(f"ECO check of {args.netlist} and {args.def_file} against {args.table}")
    misses = []
    for view, pins in views.items():
        found = 0
        for (instance, pin), net in expected.items():
            actual = pins.get((instance, pin))
            if actual == net:
                found += 1
            else:
                misses.append(f"{instance}/{pin} is on {actual or 'no net'}, the table gives {net} ({view})")
        print(f"{view}: {found} of {len(expected)} connections of the table")

        # Every other pin of a spare cell as in the start, with the renamed scan nets followed
        view_spares = by_instance(pins, spares)
        for instance in spares:
            if instance not in start.cells:
                misses.append(f"{instance} is not in the start netlist")
                continue
            names = set(start_spares[instance]) | set(view_spares[instance])
            for pin in sorted(names - {pin for cell, pin in expected if cell == instance}):
                was = start_spares[instance].get(pin)
                now = view_spares[instance].get(pin)
                if now != renamed.get(was, was):
                    misses.append(f"{instance}/{pin} is on {now or 'no net'}, was on {was or 'no net'} ({view})")

    # Used and left spares of each group: a left spare has every input on its group's tie net
    used = {instance for instance, _ in expected if instance in spares}
    netlist = by_instance(views["netlist"], spares)
    groups = defaultdict(lambda: {"used": [], "left": []})
    regions = defaultdict(lambda: {"used": 0, "left": 0, "groups": set()})
    for instance, (group, kind, clock) in spares.items():
        if kind == "tie":
            continue
        region = "fabric region (fab_clk)" if clock == "fab_clk" else "core region (core_clk)"
        regions[region]["groups"].add(group)
        if instance in used:
            state = "used"
        else:
            inputs = [pin for pin in netlist[instance] if pin not in OUTPUTS
                      and not (kind.startswith("flop") and pin in ("CLK", "SE", "SI"))]
            tied = inputs and all(netlist[instance][pin] == f"{group}_low" for pin in inputs)
            if not tied:
                misses.append(f"{instance} is neither in the table nor on {group}_low")
                continue
            state = "left"
        groups[group][state].append(kind)
        regions[region][state] += 1
    for group in sorted(groups):
        if groups[group]["used"]:
            print(f"{group}: used {' '.join(groups[group]['used'])}; left on the tie {' '.join(groups[group]['left'])}")
    for region in sorted(regions):
        names = sorted(regions[region]["groups"])
        listed = f" ({', '.join(names)})" if len(names) <= 8 else ""
        print(f"{region}, {len(names)} groups{listed}: {regions[region]['used']} spares used, "
              f"{regions[region]['left']} left on their ties")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"eco check: {'failed' if misses else 'passed'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
