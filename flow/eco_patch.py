#!/usr/bin/env python3
"""Functional patch of a routed netlist from two syntheses, written as edits for the layout's ECO stage."""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cells whose outputs start a cone: flip-flops, clock gates, macros and ties
LEAF = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake|TIE)")
FLOW_BUFFER = re.compile(r"^(BUF|HB)")
SIZE = re.compile(r"x(p\d+|\d+(p\d+)?)_ASAP7_75t_(L|R|SL)$")


def family(master):
    """The logic function of a cell, without size and threshold."""
    return SIZE.sub("", master)


def lef_directions(paths):
    """Output pins of every LEF macro."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def liberty_functions(paths):
    """Each cell's output functions from Liberty, compiled to operations on bit-parallel patterns."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = chunk[:chunk.index(")")].strip().strip('"')
            for part in re.split(r"\bpin\s*\(", chunk)[1:]:
                pin = part[:part.index(")")].strip().strip('"')
                direction = re.search(r"\bdirection\s*:\s*(\w+)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
                if direction and direction.group(1) == "output" and function:
                    functions[cell][pin] = compile_function(function.group(1))
    return functions


def compile_function(expression):
    """A Liberty function of sums of products, as a function of the pins' patterns and the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda v, m: m ^ operand(v, m)
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function {expression}")
            result = inner
        elif token in ("0", "1"):
            constant = token == "1"
            result = lambda v, m: m if constant else 0
        else:
            result = lambda v, m, pin=token: v[pin]
        while peek() == "'":
            take()
            result = (lambda operand: lambda v, m: m ^ operand(v, m))(result)
        return result

    def product():
        factors = [primary()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            factors.append(primary())
        if len(factors) == 1:
            return factors[0]

        def conjunction(v, m):
            result = m
            for factor in factors:
                result &= factor(v, m)
            return result
        return conjunction

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        if len(terms) == 1:
            return terms[0]

        def parity(v, m):
            result = 0
            for term in terms:
                result ^= term(v, m)
            return result
        return parity

    def sum_of():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        if len(terms) == 1:
            return terms[0]

        def disjunction(v, m):
            result = 0
            for term in terms:
                result |= term(v, m)
            return result
        return disjunction

    function = sum_of()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function {expression}")
    return function


def escaped(text):
    """A register name as the layout database keeps names read from Verilog, with its brackets escaped."""
    return text.replace("[", "\\[").replace("]", "\\]")


def plain(text):
    """A name for a new net or gate, in word characters only."""
    return re.sub(r"\W", "_", text)


def name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: instances, pins, ports and each net's driver and loads."""

    def __init__(self, path, outputs):
        self.output_pins = outputs
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in self.statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            if head[0] in ("input", "output", "inout", "wire"):
                self.declare(head[0], head[1])
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            master, inst = match.group(1), name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = [name(n) for n in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = name(net)
            self.cells[inst] = master
            self.pins[inst] = pins
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    @staticmethod
    def statements(body):
        """Statements split on semicolons outside escaped names."""
        current = []
        escaped = False
        for char in body:
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == ";":
                yield "".join(current).strip()
                current = []
                continue
            current.append(char)

    def declare(self, kind, rest):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.*)", rest.strip(), re.S)
        names = [name(n) for n in match.group(4).split(",") if n.strip()]
        bits = []
        for base in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits += [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(base)
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    def leaf(self, inst):
        return bool(LEAF.match(self.cells[inst]))

    def simulate(self, functions, width, seed):
        """Values of every net over random patterns: leaves by name, gates by their Liberty functions."""
        mask = (1 << width) - 1
        value = {}

        def leaf_value(key):
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            return int.from_bytes(hashlib.shake_256(digest).digest(width // 8), "little")

        for net in list(self.driver) + list(self.inputs):
            stack = [(net, False)]
            on_path = set()
            while stack:
                top, expanded = stack.pop()
                if top in value:
                    continue
                if top in self.inputs:
                    value[top] = leaf_value("port:" + top)
                    continue
                if top not in self.driver:
                    raise ValueError(f"net {top} has no driver")
                inst, pin = self.driver[top]
                master = self.cells[inst]
                if self.leaf(inst) and not master.startswith("TIE"):
                    value[top] = leaf_value(f"leaf:{inst}/{pin}")
                    continue
                if master not in functions or pin not in functions[master]:
                    raise ValueError(f"no function for {master} pin {pin}")
                inputs = [n for p, n in self.pins[inst].items() if p not in self.output_pins[master]]
                if not expanded:
                    if top in on_path:
                        raise ValueError(f"combinational loop through {top}")
                    on_path.add(top)
                    stack.append((top, True))
                    stack.extend((n, False) for n in inputs if n not in value)
                    continue
                on_path.discard(top)
                pins = {p: value[n] for p, n in self.pins[inst].items() if p not in self.output_pins[master]}
                value[top] = functions[master][pin](pins, mask)
        return value

    def endpoints(self):
        """Leaf cells' data and enable inputs and the output ports, each with the net that reaches it."""
        points = {}
        for inst, pins in self.pins.items():
            if self.leaf(inst) and not self.cells[inst].startswith("TIE"):
                for pin, net in pins.items():
                    if net not in self.driver or self.driver[net] != (inst, pin):
                        points[(inst, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


class Patch:
    """The cones of the new netlist that the layout lacks, built from what the layout already has."""

    # A net is matched by its pattern only when both values occur often enough to tell functions apart
    SPREAD = 64

    def __init__(self, new, layout, functions, width, inserted):
        self.new, self.layout = new, layout
        self.inserted = inserted
        self.value = layout.simulate(functions, width, 1)
        self.value1 = new.simulate(functions, width, 1)
        self.width = width
        self.by_value = {}
        for net, value in self.value.items():
            if net not in layout.inputs and self.spread(value):
                self.by_value.setdefault(value, net)
        self.memo = {}
        self.cells = []
        self.nets = []
        self.connects = []
        self.flops = []
        self.rewires = []
        self.reused = set()
        self.created = set()
        self.rectified = 0

    def spread(self, value):
        ones = bin(value).count("1")
        return self.SPREAD <= ones <= self.width - self.SPREAD

    def build(self, net1):
        """The layout net that will carry net1 of the new netlist, adding cells where none does."""
        if net1 in self.memo:
            return self.memo[net1]
        value = self.value1[net1]
        net = self.by_value.get(value) if self.spread(value) else None
        if net:
            self.reused.add(net)
            self.memo[net1] = net
            return net
        if net1 not in self.new.driver:
            raise ValueError(f"new net {net1} has no driver and no match in the layout")
        inst, pin = self.new.driver[net1]
        master = self.new.cells[inst]
        if self.new.leaf(inst):
            if inst in self.layout.cells:
                raise ValueError(f"output {pin} of {inst} has no match in the layout")
            net = "eco1_" + plain(net1)
            self.memo[net1] = net
            self.nets.append(net)
            return net
        net = "eco1_" + plain(net1)
        self.memo[net1] = net
        self.nets.append(net)
        cell = "eco1_" + plain(inst)
        self.connects.append((cell, pin, net))
        if cell in self.created:
            return net
        self.created.add(cell)
        self.cells.append((cell, master))
        for other_pin, other_net in sorted(self.new.pins[inst].items()):
            if other_pin not in self.new.output_pins[master]:
                self.connects.append((cell, other_pin, self.build(other_net)))
        return net

    def attach_point(self, inst, pin):
        """Where a changed input is joined: ahead of the buffers that serve this pin alone."""
        while True:
            net = self.layout.pins[inst][pin]
            driver = self.layout.driver.get(net)
            if driver is None or len(self.layout.loads[net]) != 1:
                return inst, pin
            buffer, _ = driver
            if not FLOW_BUFFER.match(self.layout.cells[buffer]):
                return inst, pin
            inst, pin = buffer, "A"

    def run(self):
        points = self.new.endpoints()
        changed = []
        for point, net1 in sorted(points.items()):
            inst, pin = point
            if pin == "CLK" and inst in self.layout.cells:
                continue
            if inst == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in self.inserted):
                continue
            if inst == "port":
                net = point[1]
            elif inst in self.layout.cells:
                net = self.layout.pins[inst].get(pin)
            else:
                changed.append(point)
                continue
            if net is not None and self.value.get(net) == self.value1[net1]:
                continue
            if inst != "port" and self.new.cells[inst].startswith("ICG"):
                raise ValueError(f"clock gate {inst} changed, which this stage does not handle")
            changed.append(point)

        for inst, pin in changed:
            if inst != "port" and inst not in self.layout.cells:
                continue
            net1 = points[(inst, pin)]
            if inst == "port":
                if net1 not in self.layout.driver:
                    raise ValueError(f"output {net1} has no driver in the layout")
                driver, _ = self.layout.driver[net1]
                if not FLOW_BUFFER.match(self.layout.cells[driver]):
                    raise ValueError(f"output {net1} is driven by {driver}, not an output buffer")
                target = self.attach_point(driver, "A")
            else:
                target = self.attach_point(inst, pin)
            if not self.rectify(target, net1):
                self.rewires.append((target[0], target[1], self.build(net1)))

        for inst in sorted(set(i for i, _ in changed if i != "port" and i not in self.layout.cells)):
            master = self.new.cells[inst]
            match = re.match(r"^DFF([HL])QN(x[1-3])_ASAP7_75t_(L|R|SL)$", master)
            if not match:
                raise ValueError(f"new register {inst} is a {master}, which has no scan twin")
            scan = f"SDF{match.group(1)}{match.group(2)}_ASAP7_75t_{match.group(3)}"
            clock = self.clock_root(self.new.pins[inst]["CLK"])
            qn = self.build(self.new.pins[inst]["QN"]) if "QN" in self.new.pins[inst] else ""
            self.flops.append((escaped(inst), scan, clock, qn))
            self.rewires.append((escaped(inst), "D", self.build(self.new.pins[inst]["D"])))
        return changed

    def rectify(self, target, net1):
        """Rewire the inputs of the gate that drives a changed input, where that gate is the new one's
        function and serves this input alone, so that the gate stays and only its differing inputs move."""
        net = self.layout.pins[target[0]][target[1]]
        driver = self.layout.driver.get(net)
        if driver is None or len(self.layout.loads[net]) != 1 or net1 not in self.new.driver:
            return False
        gate, pin = driver
        gate1, pin1 = self.new.driver[net1]
        if self.layout.leaf(gate) or self.new.leaf(gate1) or pin != pin1:
            return False
        if family(self.layout.cells[gate]) != family(self.new.cells[gate1]):
            return False
        inputs = [p for p in self.new.pins[gate1] if p not in self.new.output_pins[self.new.cells[gate1]]]
        moves = []
        for input_pin in sorted(inputs):
            input1 = self.new.pins[gate1][input_pin]
            here = self.layout.pins[gate].get(input_pin)
            if here is not None and self.value.get(here) == self.value1[input1]:
                continue
            moves.append((input_pin, input1))
        if len(moves) == len(inputs):
            return False
        self.rectified += 1
        for input_pin, input1 in moves:
            if not self.rectify((gate, input_pin), input1):
                self.rewires.append((gate, input_pin, self.build(input1)))
        return True

    def clock_root(self, net1):
        """The clock port or clock gate behind a new register's clock pin."""
        while net1 not in self.new.inputs:
            inst, _ = self.new.driver[net1]
            if self.new.cells[inst].startswith("ICG"):
                return inst
            if not FLOW_BUFFER.match(self.new.cells[inst]):
                raise ValueError(f"clock net {net1} comes from {inst}")
            net1 = self.new.pins[inst]["A"]
        return net1

    def dead(self):
        """Cells of the layout that drive nothing once the changed inputs are joined to their new cones."""
        loads = {net: set(l) for net, l in self.layout.loads.items()}
        for inst, pin, _ in self.rewires:
            if inst in self.layout.pins and pin in self.layout.pins[inst]:
                loads[self.layout.pins[inst][pin]].discard((inst, pin))
        kept = self.reused | {net for _, _, net in self.connects} | {net for _, _, net in self.rewires}
        removed = []
        queue = [self.layout.pins[i][p] for i, p, _ in self.rewires if i in self.layout.pins and p in self.layout.pins[i]]
        while queue:
            net = queue.pop()
            if loads.get(net) or net in kept or net in self.layout.outputs or net not in self.layout.driver:
                continue
            inst, _ = self.layout.driver[net]
            if inst in removed or self.layout.leaf(inst):
                continue
            removed.append(inst)
            for pin, input_net in self.layout.pins[inst].items():
                if pin not in self.layout.output_pins[self.layout.cells[inst]]:
                    loads[input_net].discard((inst, pin))
                    queue.append(input_net)
        return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds, such as scan")
    parser.add_argument("--patterns", type=int, default=32768, help="random patterns of the functional comparison")
    parser.add_argument("-o", "--output", required=True, help="Tcl edits for the ECO stage")
    parser.add_argument("--report", required=True, help="summary of the patch")
    args = parser.parse_args()

    outputs = lef_directions(args.lef)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)
    patch = Patch(new, layout, liberty_functions(args.liberty), args.patterns, args.inserted)
    changed = patch.run()
    removed = patch.dead()

    lines = [f"# ECO edits generated by flow/eco_patch.py from {args.new} and {args.layout}"]
    lines += [f"eco_net {{{net}}}" for net in patch.nets]
    lines += [f"eco_cell {{{cell}}} {master}" for cell, master in patch.cells]
    lines += [f"eco_flop {{{inst}}} {master} {{{clock}}} {{{qn}}}" for inst, master, clock, qn in patch.flops]
    lines += [f"eco_connect {{{inst}}} {pin} {{{net}}}" for inst, pin, net in patch.connects]
    lines += [f"eco_rewire {{{inst}}} {pin} {{{net}}}" for inst, pin, net in patch.rewires]
    lines += [f"eco_remove {{{inst}}}" for inst in removed]
    Path(args.output).write_text("\n".join(lines) + "\n")

    report = [
        f"changed endpoints {len(changed)}",
        *(f"  {inst} {pin}" for inst, pin in changed),
        f"new registers {len(patch.flops)}",
        *(f"  {inst} {master} on {clock}" for inst, master, clock, _ in patch.flops),
        f"new gates {len(patch.cells)}",
        *(f"  {cell} {master}" for cell, master in patch.cells),
        f"layout nets reused {len(patch.reused)}",
        f"inputs joined {len(patch.rewires)}",
        f"gates kept with inputs moved {patch.rectified}",
        f"cells removed {len(removed)}",
        *(f"  {inst} {layout.cells[inst]}" for inst in removed),
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(r for r in report if not r.startswith("  ")))


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"eco patch: {error}")
