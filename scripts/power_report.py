#!/usr/bin/env python3
"""Standard-cell power of a layout on the workload's activity, by group and by unit."""
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

ANNOTATED_PCT = 95.0
PERIOD_TOLERANCE_PCT = 1.0
SUM_TOLERANCE_PCT = 0.1

# Cells with no Liberty view that are left out by name: fill and tap cells, which carry no logic
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")

# Clock tree cells by the names that the clock tree script gives them
TRUNK = re.compile(r"^(core_clk_(entry|trunk|split|west|east|branch_\d+(_north|_south)?)|fab_clk_(entry|root))$")
TAP = re.compile(r"^(core_clk_tap_\d+_\d+|fab_clk_tap_\d+)$")
BALANCE = re.compile(r"_delay_\d+_\d+$")
MACRO_CLOCK = re.compile(r"\.clock_buffer$")

UNITS = [
    ("u_llr_in_fifo", r"u_llr_in_fifo\."), ("u_desc_queue", r"u_desc_queue\."), ("u_cb_ctrl", r"u_cb_ctrl\."),
    ("u_stream_setup", r"u_stream_setup\."), ("g_stream[..].u_agen", r"g_stream\[\d+\]\.u_agen\."),
    ("g_stream[..].u_gather", r"g_stream\[\d+\]\.u_gather\."), ("u_bank_arbiter", r"u_bank_arbiter\."),
    ("u_sliceN", r"u_slice\d+\."), ("u_word_xbar", r"u_word_xbar\."), ("u_row_router", r"u_row_router\."),
    ("u_drain", r"u_drain\."), ("u_event_sync", r"u_event_sync\."), ("u_ahb_regs", r"u_ahb_regs\."),
    ("spares", r"spare_"),
]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
UNIT_ORDER = [unit for unit, _ in UNITS] + ["clock tree", "other"]

GROUPS = ["clock trunk", "clock taps", "clock leaf", "clock balance and delay", "clock gates", "macro clock buffers",
          "flip-flops gated", "flip-flops ungated", "other logic"]
CLOCK_GROUPS = GROUPS[:6]
TIMER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CLOCK_PORTS = ("core_clk", "fab_clk")


class Failure(Exception):
    pass


def bare(name):
    """A Verilog name as the layout tools print it: no escape and no trailing space."""
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    """Instances of a flat gate-level netlist, each with its master and the net on every connected pin."""

    STATEMENT = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.masters = {}
        self.pins = {}
        self.nets = set()
        self.ports = set()
        for statement in re.split(r";(?=\s*(?:\n|$))", body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                found = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+)\s*$", statement, re.S)
                if not found:
                    raise Failure(f"netlist: unparsed declaration: {statement[:80]}")
                name = bare(found.group(3))
                if found.group(1) is not None:
                    high, low = int(found.group(1)), int(found.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                self.nets.update(bits)
                if keyword != "wire":
                    self.ports.update(bits)
                continue
            if keyword == "assign":
                raise Failure(f"netlist: an assign statement, which the activity cannot follow: {statement[:80]}")
            found = self.STATEMENT.match(statement)
            if not found:
                raise Failure(f"netlist: unparsed statement: {statement[:80]}")
            master, instance = found.group(1), bare(found.group(2))
            self.masters[instance] = master
            connections = found.group(3)
            matched = self.CONNECTION.findall(connections)
            if len(matched) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", connections)):
                raise Failure(f"netlist: unparsed connection of {instance}: {connections[:80]}")
            for pin, net in matched:
                if net.startswith("{"):
                    parts = [bare(part) for part in net[1:-1].split(",")]
                    for bit, part in enumerate(reversed(parts)):
                        if part:
                            self.pins[instance, f"{pin}[{bit}]"] = part
                elif net:
                    self.pins[instance, pin] = bare(net)


def read_saif_nets(path, scope):
    """Duration, time scale and the record of every net in the scope of the simulator's SAIF file."""
    source = Path(path)
    if not source.is_file() or source.stat().st_size == 0:
        raise Failure(f"activity file {path} is missing or empty")
    header = {}
    records = {}
    stack = []
    found_scope = False
    with open(source) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if not stack:
                    raise Failure(f"{path} line {number}: unbalanced parenthesis")
                stack.pop()
                continue
            if line == "(SAIFILE" and not stack:
                stack.append("file")
                continue
            opened = re.fullmatch(r"\((INSTANCE|NET|PORT)(?:\s+(\S+))?", line)
            if opened and stack:
                if opened.group(1) == "INSTANCE":
                    stack.append(saif_unescape(opened.group(2) or ""))
                    found_scope |= stack[1:] == scope
                else:
                    stack.append("net")
                continue
            entry = re.fullmatch(r"\((\w+)\s+(.*)\)", line)
            if entry and stack == ["file"]:
                header[entry.group(1)] = entry.group(2).strip()
                continue
            record = re.fullmatch(r"\((\S+)\s+((?:\((?:T0|T1|TX|TZ|TC|TB|IG|IK)\s+\d+\)\s*)+)\)", line)
            if record and stack and stack[-1] == "net":
                if stack[1:-1] == scope:
                    records[saif_unescape(record.group(1))] = record.group(2).strip()
                continue
            raise Failure(f"{path} line {number}: unparsed: {line[:80]}")
    if stack:
        raise Failure(f"{path} ends inside {stack[-1]}")
    if not found_scope:
        raise Failure(f"activity file {path} has no scope {'/'.join(scope)}")
    duration = re.fullmatch(r"\d+", header.get("DURATION", ""))
    if not duration or int(duration.group()) == 0 or "TIMESCALE" not in header:
        raise Failure(f"activity file {path} has no duration or time scale")
    if not records:
        raise Failure(f"activity file {path} holds no net of {'/'.join(scope)}")
    return header, records


def write_pin_activity(args):
    """Every cell pin gets the record of its net: in a zero-delay simulation all pins of a net switch together."""
    scope = args.scope.split("/")
    header, records = read_saif_nets(args.saif, scope)
    netlist = Netlist(args.netlist)
    missing = sorted(net for net in netlist.nets if net not in records)
    by_instance = defaultdict(list)
    for (instance, pin), net in netlist.pins.items():
        if net in records:
            by_instance[instance].append((pin, records[net]))

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.design}")',
             "(DIVIDER / )", f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})"]
    lines += [f"(INSTANCE {saif_name(name)}" for name in scope]
    lines.append("(NET")
    lines += [f"({saif_name(port)} {records[port]})" for port in sorted(netlist.ports) if port in records]
    lines.append(")")
    for instance in sorted(by_instance):
        lines += [f"(INSTANCE {saif_name(instance)}", "(NET"]
        lines += [f"({saif_name(pin)} {record})" for pin, record in sorted(by_instance[instance])]
        lines += [")", ")"]
    lines += [")"] * len(scope) + [")"]
    Path(args.output).write_text("\n".join(lines) + "\n")

    pins = len(netlist.pins)
    given = sum(len(entries) for entries in by_instance.values())
    duration_ns = int(header["DURATION"]) * timescale_ns(header["TIMESCALE"])
    print(f"activity: {args.saif}, {duration_ns:.2f} ns, {len(records)} nets recorded")
    print(f"activity: {given} of {pins} connected pins of {len(netlist.masters)} instances given their net's record")
    if missing:
        print(f"activity: {len(missing)} nets of the netlist have no record, such as {', '.join(missing[:5])}")

    # The run's clock against the period asked for
    toggles = re.search(r"\(TC\s+(\d+)\)", records.get(args.clock, ""))
    if not toggles or int(toggles.group(1)) == 0:
        raise Failure(f"activity file {args.saif} has no toggles on {args.clock}")
    period = 2 * duration_ns / int(toggles.group(1))
    print(f"activity: {args.clock} ran at {period:.4f} ns over the run, asked for {args.period:.4f} ns")
    if abs(period / args.period - 1) * 100 > PERIOD_TOLERANCE_PCT:
        raise Failure(f"{args.clock} ran at {period:.4f} ns, not at {args.period:.4f} ns")


def timescale_ns(text):
    found = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", text)
    if not found:
        raise Failure(f"unknown time scale {text}")
    return int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[found.group(2)]


def read_session(folder):
    """The timer's output: its groups, each instance, the annotation, the masters and the session's facts."""
    folder = Path(folder)
    for name in ("session.txt", "annotation.txt", "groups.txt", "instances.txt", "masters.txt"):
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            raise Failure(f"the session wrote no {name} in {folder}")

    facts = {"clock": {}}
    for line in (folder / "session.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "clock":
            clock, period = value.split()
            facts["clock"][clock] = float(period)
        elif key in ("layout", "parasitics", "activity", "tree_built"):
            facts[key] = value
        else:
            raise Failure(f"session.txt: unparsed line: {line}")
    for key in ("layout", "parasitics", "activity", "tree_built"):
        if key not in facts:
            raise Failure(f"session.txt has no {key} line")

    annotation = {}
    for line in (folder / "annotation.txt").read_text().splitlines():
        found = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if not found:
            raise Failure(f"annotation.txt: unparsed line: {line}")
        annotation[found.group(1)] = int(found.group(2))
    if "unannotated" not in annotation:
        raise Failure("annotation.txt has no count of unannotated pins")

    groups = {}
    lines = (folder / "groups.txt").read_text().splitlines()
    number = r"(-?\d+\.\d+e[-+]\d+)"
    for line in lines:
        found = re.fullmatch(rf"(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+\d+\.\d%", line.strip())
        if found:
            groups[found.group(1)] = [float(found.group(k)) * 1e3 for k in range(2, 6)]
        elif not (re.fullmatch(r"-+", line.strip()) or re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total",
                  line.strip()) or re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", line.strip())
                  or re.fullmatch(r"(\d+\.\d%\s*){3}", line.strip())):
            raise Failure(f"groups.txt: unparsed line: {line}")
    for group in TIMER_GROUPS:
        if group not in groups:
            raise Failure(f"groups.txt has no {group} row")

    instances = {}
    for line in (folder / "instances.txt").read_text().splitlines():
        found = re.fullmatch(rf"{number}\s+{number}\s+{number}\s+{number}\s+(\S+)", line.strip())
        if found:
            instances[saif_unescape(found.group(5))] = [float(found.group(k)) * 1e3 for k in range(1, 5)]
        elif not (re.fullmatch(r"-+", line.strip()) or re.fullmatch(r"Internal\s+Switching\s+Leakage\s+Total",
                  line.strip()) or re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", line.strip())):
            raise Failure(f"instances.txt: unparsed line: {line}")
    if not instances:
        raise Failure("instances.txt lists no instance")

    masters = {}
    directions = defaultdict(dict)
    for line in (folder / "masters.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "master" and words[3] in ("liberty", "none"):
            masters[words[1]] = (int(words[2]), words[3] == "liberty", words[4])
        elif len(words) == 4 and words[0] == "pin":
            directions[words[1]][words[2]] = words[3]
        else:
            raise Failure(f"masters.txt: unparsed line: {line}")
    return facts, annotation, groups, instances, masters, directions


def unit_of_name(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


class Design:
    """Connections with directions, the clock network traced from the clock ports, and each cell's group and unit."""

    def __init__(self, netlist, masters, directions):
        self.netlist = netlist
        self.masters = netlist.masters
        self.directions = directions
        self.macro = {name for name, master in netlist.masters.items() if masters[master][2] == "BLOCK"}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for (instance, pin), net in netlist.pins.items():
            master = netlist.masters[instance]
            direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise Failure(f"{master} has no pin {pin} in the database")
            if direction == "OUTPUT":
                self.drivers[net] = (instance, pin)
                self.outputs[instance].append(net)
            else:
                self.loads[net].append((instance, pin))
                self.inputs[instance].append(net)
        self.trace_clocks()

    def kind(self, instance):
        master = self.masters[instance]
        if instance in self.macro:
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if "CLK" in self.directions[master]:
            return "register"
        if BUFFERS.match(master):
            return "buffer"
        return "logic"

    def trace_clocks(self):
        """Clock buffers and gates from the clock ports down to the register and macro clock pins."""
        self.clock_cells = set()
        self.gate_of = {}
        self.clock_of = {}
        self.stray_loads = []
        queue = deque((port, None, port) for port in CLOCK_PORTS if port in self.netlist.nets)
        seen = set()
        while queue:
            net, gate, clock = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "macro":
                    continue
                if kind == "gate" and pin == "CLK":
                    self.clock_cells.add(instance)
                    queue.extend((output, instance, clock) for output in self.outputs[instance])
                elif kind == "buffer":
                    self.clock_cells.add(instance)
                    queue.extend((output, gate, clock) for output in self.outputs[instance])
                elif kind == "register" and pin == "CLK":
                    self.gate_of[instance] = gate
                    self.clock_of[instance] = clock
                else:
                    self.stray_loads.append(f"{instance}/{pin}")

    def group(self, instance):
        kind = self.kind(instance)
        if kind == "gate":
            return "clock gates"
        if instance in self.clock_cells:
            if TRUNK.match(instance):
                return "clock trunk"
            if TAP.match(instance):
                return "clock taps"
            if BALANCE.search(instance):
                return "clock balance and delay"
            if MACRO_CLOCK.search(instance):
                return "macro clock buffers"
            return "clock leaf"
        if kind == "register":
            return "flip-flops gated" if self.gate_of.get(instance) else "flip-flops ungated"
        return "other logic"

    def units(self, cells):
        """Each cell's unit: by its name, or else by the one unit that its outputs reach, or else that its inputs
        come from, through cells without a unit's name."""
        named = {}
        for instance in self.masters:
            if instance in self.clock_cells and self.kind(instance) != "gate":
                named[instance] = "clock tree"
            else:
                unit = unit_of_name(instance)
                if unit is None and self.kind(instance) in ("register", "gate", "macro"):
                    unit = "other"
                if unit is not None:
                    named[instance] = unit

        def endpoints(net, side):
            if side == "forward":
                ends = [instance for instance, _ in self.loads.get(net, [])]
            else:
                ends = [self.drivers[net][0]] if net in self.drivers else []
            found = set()
            through = []
            for instance in ends:
                if instance in named:
                    found.add(named[instance])
                else:
                    through.extend(self.outputs[instance] if side == "forward" else self.inputs[instance])
            return found, through

        def reach(side):
            memo = {}
            visiting = set()
            for root in self.netlist.nets:
                stack = [root]
                while stack:
                    net = stack[-1]
                    if net in memo:
                        stack.pop()
                        continue
                    found, through = endpoints(net, side)
                    if net not in visiting:
                        visiting.add(net)
                        stack.extend(next_net for next_net in through if next_net not in memo and next_net not in visiting)
                        continue
                    for next_net in through:
                        found |= memo.get(next_net, set())
                    memo[net] = frozenset(found)
                    visiting.discard(net)
                    stack.pop()
            return memo

        forward = reach("forward")
        backward = reach("backward")
        result = {}
        for instance in cells:
            if instance in named:
                result[instance] = (named[instance], "named")
                continue
            ahead = set().union(*(forward.get(net, set()) for net in self.outputs[instance]))
            behind = set().union(*(backward.get(net, set()) for net in self.inputs[instance]))
            if len(ahead) == 1:
                result[instance] = (ahead.pop(), "attributed")
            elif len(behind) == 1:
                result[instance] = (behind.pop(), "attributed")
            else:
                result[instance] = ("other", "attributed")
        return result


def mw(value):
    return f"{value:9.3f}"


def write_table(args):
    facts, annotation, groups, powers, masters, directions = read_session(args.session)
    misses = []

    # Activity and cells without a Liberty view
    activity = Path(facts["activity"])
    if not activity.is_file() or activity.stat().st_size == 0:
        raise Failure(f"activity file {activity} is missing or empty")
    unknown = sorted(master for master, (_, liberty, _) in masters.items() if not liberty and not PHYSICAL_ONLY.match(master))
    if unknown:
        misses.append(f"no Liberty cell for {', '.join(unknown)} "
                      f"({sum(masters[master][0] for master in unknown)} instances)")
    excluded = {master: masters[master][0] for master in masters if not masters[master][1] and PHYSICAL_ONLY.match(master)}
    annotated = sum(count for source, count in annotation.items() if source in ("saif", "vcd"))
    pins = sum(annotation.values())
    share = 100.0 * annotated / pins if pins else 0.0
    if share < ANNOTATED_PCT:
        misses.append(f"{share:.1f}% of {pins} pins annotated from the activity file, at least {ANNOTATED_PCT:g}%")

    # The netlist must be the database's, less the cells without a view
    netlist = Netlist(args.netlist)
    for name, master in netlist.masters.items():
        if master not in masters:
            raise Failure(f"master {master} of {name} is not in the database")
    cells = {name for name, master in netlist.masters.items() if masters[master][1]}
    listed = set(powers)
    if cells != listed:
        only_netlist = sorted(cells - listed)
        only_session = sorted(listed - cells)
        raise Failure(f"the netlist and the database differ: {len(only_netlist)} instances only in the netlist "
                      f"({', '.join(only_netlist[:3])}), {len(only_session)} only in the database "
                      f"({', '.join(only_session[:3])})")
    total_listed = sum(power[3] for power in powers.values())
    if abs(total_listed - groups["Total"][3]) > SUM_TOLERANCE_PCT / 100 * groups["Total"][3]:
        misses.append(f"the instances add up to {total_listed:.3f} mW, the timer's total is {groups['Total'][3]:.3f} mW")

    design = Design(netlist, masters, directions)
    by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_clock = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: {"cells": 0, "flops": 0, "ungated": 0, "named": 0.0, "attributed": 0.0, "leakage": 0.0})
    standard = [name for name in cells if name not in design.macro]
    units = design.units(standard)
    rows = []
    for name in sorted(cells):
        power = powers[name]
        group = "macros" if name in design.macro else design.group(name)
        entries = [by_group[group]]
        if group.startswith("flip-flops"):
            entries.append(by_clock[group, design.clock_of.get(name, "no clock")])
        for entry in entries:
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += power[index]
        unit, how = units.get(name, ("macros", "named"))
        if name not in design.macro:
            figures = by_unit[unit]
            figures["cells"] += 1
            figures["flops"] += group.startswith("flip-flops")
            figures["ungated"] += group == "flip-flops ungated"
            figures[how] += power[3]
            figures["leakage"] += power[2]
        rows.append(f"{name}\t{netlist.masters[name]}\t{group}\t{unit}\t{how}\t" + "\t".join(f"{value:.6e}" for value in power))
    Path(args.output).with_suffix(".tsv").write_text(
        "instance\tmaster\tgroup\tunit\tunit_from\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n" + "\n".join(rows) + "\n")

    # The tree's cells are known by the clock tree script's names, so a renamed trunk or tap must not pass as leaf
    if facts["tree_built"] == "1":
        for group, kind in (("clock trunk", "trunk"), ("clock taps", "tap")):
            for port in CLOCK_PORTS:
                if not any(name.startswith(port) and design.group(name) == group for name in design.clock_cells):
                    misses.append(f"the clock trees stand, but no {port} cell has a {kind} buffer's name")

    def total(selected):
        return [sum(by_group[group][index] for group in selected) for index in range(5)]

    standard_total = total(GROUPS)
    clock_total = total(CLOCK_GROUPS)
    macro_total = by_group["macros"]
    lines = [f"Power of {facts['layout']}",
             f"corner TT, mode func, core_clk {facts['clock'].get('core_clk', 0) / 1000:.3f} ns, "
             f"fab_clk {facts['clock'].get('fab_clk', 0) / 1000:.3f} ns",
             f"activity {facts['activity']}",
             f"parasitics {facts['parasitics']}",
             f"clocks {'propagated through the trees' if facts['tree_built'] == '1' else 'ideal, no clock tree'}",
             f"annotated {annotated} of {pins} pins from the activity file ({share:.1f}%, at least {ANNOTATED_PCT:g}%)",
             f"excluded {sum(excluded.values())} cells without a Liberty view, which carry no logic: "
             + ", ".join(f"{master} {count}" for master, count in sorted(excluded.items())),
             ""]

    header = f"{'group':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'uW each':>8s}"
    lines += ["By group (mW)", header]
    def row(name, figures):
        count, internal, switching, leakage, power = figures
        each = f"{1000 * power / count:8.2f}" if count else f"{'-':>8s}"
        return f"{name:26s} {count:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(power)} {each}"

    for group in GROUPS:
        lines.append(row(group, by_group[group]))
        for (flops, clock), figures in sorted(by_clock.items()):
            if flops == group and len([key for key in by_clock if key[0] == group]) > 1:
                lines.append(row(f"  on {clock}", figures))
        if group == CLOCK_GROUPS[-1]:
            lines.append(f"{'  clock network':26s} {clock_total[0]:7d} " + " ".join(mw(v) for v in clock_total[1:]))
    lines.append(f"{'standard cells':26s} {standard_total[0]:7d} " + " ".join(mw(v) for v in standard_total[1:]))
    lines.append(f"{'macros, apart':26s} {macro_total[0]:7d} " + " ".join(mw(v) for v in macro_total[1:]))
    lines.append("")

    lines += ["The timer's own groups (mW)", f"{'group':26s} {'':7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}"]
    for group in TIMER_GROUPS:
        lines.append(f"{group:26s} {'':7s} " + " ".join(mw(v) for v in groups[group]))
    timer_standard = [groups["Total"][index] - groups["Macro"][index] for index in range(4)]
    lines.append(f"{'Total less Macro':26s} {'':7s} " + " ".join(mw(v) for v in timer_standard))
    lines.append("")

    lines += ["By unit (mW): a cell without a unit's name counts to the one unit that its outputs reach, else to the one "
              "that feeds it", f"{'unit':24s} {'cells':>7s} {'flops':>6s} {'ungated':>7s} {'named':>9s} {'attributed':>10s} "
              f"{'total':>9s} {'leakage':>9s} {'share':>6s}"]
    for unit in UNIT_ORDER:
        figures = by_unit[unit]
        power = figures["named"] + figures["attributed"]
        lines.append(f"{unit:24s} {figures['cells']:7d} {figures['flops']:6d} {figures['ungated']:7d} {mw(figures['named'])} "
                     f"{figures['attributed']:10.3f} {mw(power)} {mw(figures['leakage'])} "
                     f"{100 * power / standard_total[4]:5.1f}%")
    lines.append(f"{'standard cells':24s} {standard_total[0]:7d} {sum(f['flops'] for f in by_unit.values()):6d} "
                 f"{sum(f['ungated'] for f in by_unit.values()):7d} {mw(sum(f['named'] for f in by_unit.values()))} "
                 f"{sum(f['attributed'] for f in by_unit.values()):10.3f} {mw(standard_total[4])} {mw(standard_total[3])}")
    lines.append("")
    if design.stray_loads:
        lines.append(f"note: {len(design.stray_loads)} clock net loads are neither clock pins nor tree cells, "
                     f"such as {', '.join(design.stray_loads[:3])}")

    lines.append(f"standard_cell_power_mw {standard_total[4]:.3f}")
    lines += [f"FAIL {miss}" for miss in misses]
    lines.append(f"power report: {'passed' if not misses else 'failed'}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity", help="pin activity for the timer from the simulator's net activity")
    activity.add_argument("netlist")
    activity.add_argument("saif", help="the simulator's SAIF file")
    activity.add_argument("--scope", required=True, help="the netlist's instance in the file, such as tb/dut")
    activity.add_argument("--design", required=True)
    activity.add_argument("--clock", required=True, help="the clock port whose period is checked")
    activity.add_argument("--period", type=float, required=True, help="ns")
    activity.add_argument("-o", "--output", required=True)
    table = commands.add_parser("table", help="the table from the timer's output")
    table.add_argument("session", help="folder of the timer's output")
    table.add_argument("--netlist", required=True)
    table.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "activity":
            write_pin_activity(args)
        else:
            write_table(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        print("power report: failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
