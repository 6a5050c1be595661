#!/usr/bin/env python3
"""Liberty views against the block's own timing: port by port, never optimistic."""
import argparse
import re
import sys

# The views hold their tables to 0.01 ps, and a parent reads them between table points.
# A view may be up to 0.1 ps optimistic at a port before the check fails, which is ten
# times that rounding and well below the block's smallest port hold slack.
TOLERANCE_PS = 0.1
CHECKS = (("input", "setup"), ("input", "hold"), ("output", "late"), ("output", "early"))
LISTED = 20


def liberty_ports(path):
    """Ports of the view's one cell as (name, direction, range or None), in the file's order."""
    with open(path) as source:
        text = source.read()
    ranges = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        bits = [re.search(rf"{key}\s*:\s*(\d+)", body) for key in ("bit_from", "bit_to")]
        if all(bits):
            ranges[name] = f"[{bits[0].group(1)}:{bits[1].group(1)}]"
    cells = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    ports = []
    depth = 0
    group = None
    for line in text.splitlines():
        opened = re.match(r'\s*(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if opened and depth == 2:
            group = {"kind": opened.group(1), "name": opened.group(2), "direction": None, "type": None}
        elif group and depth == 3:
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            bus_type = re.match(r'\s*bus_type\s*:\s*"?(\w+)"?', line)
            if direction:
                group["direction"] = direction.group(1)
            if bus_type:
                group["type"] = bus_type.group(1)
        depth += line.count("{") - line.count("}")
        if group and depth == 2:
            if group["direction"] not in ("input", "output", "inout"):
                raise ValueError(f"{path}: port {group['name']} has no direction")
            bits = None
            if group["kind"] == "bus":
                if group["type"] not in ranges:
                    raise ValueError(f"{path}: bus {group['name']} has no known type")
                bits = ranges[group["type"]]
            ports.append((group["name"], group["direction"], bits))
            group = None
    if not ports:
        raise ValueError(f"{path} has no ports")
    return cells[0], ports


def write_wrapper(view, output):
    cell, ports = liberty_ports(view)
    lines = [f"module {cell}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {cell} u_block ({connections});")
    lines.append("endmodule")
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    corner = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] in ("input", "output") and len(words) == 5:
                kind, port, check, edge, value = words
                figures[(kind, check, port, edge)] = None if value == "none" else float(value)
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if corner is None or not figures:
        raise ValueError(f"{path} has no corner line or no figures")
    return corner, figures


def optimism(kind, check, block, view):
    """How much better the view reads than the block (ps); negative where it is stricter."""
    if kind == "input" or check == "early":
        return view - block
    return block - view


def compare(pairs, tolerance, layout, output):
    lines = [f"Liberty views of {layout} against the block's own timing, tolerance {tolerance:.2f} ps",
             "optimism is the view's slack less the block's at inputs, and the block's late arrival less the "
             "view's (or the view's early arrival less the block's) at outputs", ""]
    lines.append(f"{'corner':8}{'check':16}{'compared':>9}  {'most optimistic':34}{'most pessimistic':34}")
    faults = []
    unused = []
    for block_path, view_path in pairs:
        corner, block = read_figures(block_path)
        view_corner, view = read_figures(view_path)
        if corner != view_corner:
            raise ValueError(f"{block_path} is at {corner}, {view_path} at {view_corner}")
        for key in sorted(set(view) - set(block)):
            faults.append(f"{corner} {' '.join(key)}: in the view, not in the block's timing")
        for kind, check in CHECKS:
            gaps = []
            for key in sorted(k for k in block if k[0] == kind and k[1] == check):
                _, _, port, edge = key
                if key not in view:
                    faults.append(f"{corner} {kind} {check} {port} {edge}: missing in the view")
                elif (block[key] is None) != (view[key] is None):
                    side = "the view" if view[key] is None else "the block"
                    faults.append(f"{corner} {kind} {check} {port} {edge}: no path in {side}")
                elif block[key] is None:
                    unused.append((corner, port))
                else:
                    gap = optimism(kind, check, block[key], view[key])
                    gaps.append((gap, port, edge))
                    if gap > tolerance:
                        faults.append(f"{corner} {kind} {check} {port} {edge}: view {view[key]:.3f}, "
                                      f"block {block[key]:.3f}, {gap:+.3f} ps optimistic")
            if not gaps:
                faults.append(f"{corner} {kind} {check}: nothing compared")
                continue
            high = max(gaps)
            low = min(gaps)
            lines.append(f"{corner:8}{kind + ' ' + check:16}{len(gaps):9}  "
                         f"{f'{high[0]:+.2f} ps {high[1]} {high[2]}':34}{f'{low[0]:+.2f} ps {low[1]} {low[2]}':34}")
    lines.append("")
    for corner in dict.fromkeys(corner for corner, _ in unused):
        ports = sorted(set(port for where, port in unused if where == corner))
        lines.append(f"{corner}: no path in the block nor in the view at {len(ports)} ports: {' '.join(ports)}")
    verdict = f"view check: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}"
    failed = [f"FAIL {fault}" for fault in faults]
    with open(output, "w") as target:
        target.write("\n".join(lines + failed + [verdict]) + "\n")
    if len(faults) > LISTED:
        failed = failed[:LISTED] + [f"... and {len(faults) - LISTED} more in {output}"]
    print("\n".join(lines + failed + [verdict]))
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a netlist with the view as its only cell")
    wrapper.add_argument("view")
    wrapper.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="the view's port timing against the block's")
    check.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BLOCK", "VIEW"))
    check.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    check.add_argument("--layout", required=True, help="the folder of the layout and its views")
    check.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.view, args.output)
            return 0
        return 0 if compare(args.pair, args.tolerance, args.layout, args.output) else 1
    except (OSError, ValueError) as error:
        print(f"view check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
