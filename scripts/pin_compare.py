#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one block by name, side, layer and order along each side."""
import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")
SKIPPED = ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNAMODEL", "ANTENNAMAXAREACAR", "NETEXPR", "TAPERRULE", "MUSTJOIN", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "CLASS")


def tokens(path):
    with open(path) as lef:
        for line in lef:
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise ValueError("file ends inside a statement")


def read_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    in_port = False
    for word in stream:
        if word == "END":
            if in_port:
                in_port = False
                continue
            end = next(stream)
            if end != name:
                raise ValueError(f"pin {name} ends as {end}")
            return pin
        if word == "DIRECTION":
            pin["direction"] = " ".join(statement(stream))
        elif word == "USE":
            pin["use"] = " ".join(statement(stream))
        elif word == "PORT":
            in_port = True
            layer = None
        elif word == "LAYER":
            layer = statement(stream)[0]
        elif word == "RECT":
            values = statement(stream)
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise ValueError(f"pin {name}: unreadable RECT {' '.join(values)}")
            x0, y0, x1, y1 = (float(value) for value in values)
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word in SKIPPED:
            statement(stream)
        else:
            raise ValueError(f"pin {name}: unparsed word {word}")
    raise ValueError(f"pin {name} has no END")


def read_macro(path):
    stream = tokens(path)
    macros = []
    for word in stream:
        if word != "MACRO":
            continue
        name = next(stream)
        macro = {"name": name, "size": None, "pins": {}}
        for inner in stream:
            if inner == "SIZE":
                values = statement(stream)
                macro["size"] = (float(values[0]), float(values[2]))
            elif inner == "ORIGIN":
                if [float(value) for value in statement(stream)] != [0.0, 0.0]:
                    raise ValueError(f"{path}: {name} has an origin other than 0 0")
            elif inner == "PIN":
                pin_name = next(stream)
                if pin_name in macro["pins"]:
                    raise ValueError(f"{path}: pin {pin_name} given twice")
                macro["pins"][pin_name] = read_pin(stream, pin_name)
            elif inner == "OBS":
                for obstruction in stream:
                    if obstruction == "END":
                        break
            elif inner == "END" and next(stream) == name:
                break
        macros.append(macro)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, one expected")
    if macros[0]["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    if not macros[0]["pins"]:
        raise ValueError(f"{path}: no PIN")
    return macros[0]


def edges_touched(shape, size):
    """Sides of the outline that a shape touches, with its position along that side."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    tolerance = 1e-4
    touched = {}
    if abs(x0) < tolerance:
        touched["west"] = (y0 + y1) / 2
    if abs(x1 - width) < tolerance:
        touched["east"] = (y0 + y1) / 2
    if abs(y0) < tolerance:
        touched["south"] = (x0 + x1) / 2
    if abs(y1 - height) < tolerance:
        touched["north"] = (x0 + x1) / 2
    return touched


def signal_pins(macro, label, problems):
    """Side, layers and position of every signal pin. A pin off the outline's edges or on two sides is a problem,
    and it gets no side."""
    pins = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        sides = {}
        for shape in pin["shapes"]:
            for side, position in edges_touched(shape, macro["size"]).items():
                sides.setdefault(side, []).append(position)
        pins[name] = {"side": None, "position": None, "direction": pin["direction"], "use": pin["use"],
                      "layers": sorted({shape[0] for shape in pin["shapes"]})}
        if len(sides) == 1:
            side, positions = next(iter(sides.items()))
            pins[name].update(side=side, position=min(positions))
        else:
            where = " and ".join(sorted(sides)) if sides else "no edge"
            problems.append(f"{label}: pin {name} lies on {where}")
    return pins


def side_order(pins, side):
    """Pins of one side from west to east, or from south to north."""
    placed = sorted((pin["position"], name) for name, pin in pins.items() if pin["side"] == side)
    for (first, first_name), (second, second_name) in zip(placed, placed[1:]):
        if abs(first - second) < 1e-4:
            raise ValueError(f"pins {first_name} and {second_name} share position {first:g} on the {side} side")
    return [name for _, name in placed]


def out_of_order(reference, candidate):
    """Names whose order differs: the pins outside a longest common order of the two sequences."""
    rank = {name: index for index, name in enumerate(reference)}
    sequence = [rank[name] for name in candidate]
    tails, tail_index, previous = [], [], [None] * len(sequence)
    for index, value in enumerate(sequence):
        low, high = 0, len(tails)
        while low < high:
            middle = (low + high) // 2
            if tails[middle] < value:
                low = middle + 1
            else:
                high = middle
        if low == len(tails):
            tails.append(value)
            tail_index.append(index)
        else:
            tails[low] = value
            tail_index[low] = index
        previous[index] = tail_index[low - 1] if low else None
    kept = set()
    index = tail_index[-1] if tail_index else None
    while index is not None:
        kept.add(candidate[index])
        index = previous[index]
    return [name for name in candidate if name not in kept]


def compare(reference, candidate):
    problems = []
    old = signal_pins(reference, "reference", problems)
    new = signal_pins(candidate, "candidate", problems)

    # Names, sides, layers, directions
    for name in sorted(set(old) - set(new)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(new) - set(old)):
        problems.append(f"pin {name} extra")
    common = sorted(set(old) & set(new))
    for name in common:
        before, after = old[name], new[name]
        if None not in (before["side"], after["side"]) and before["side"] != after["side"]:
            problems.append(f"pin {name} moved from the {before['side']} side to the {after['side']} side")
        if before["layers"] != after["layers"]:
            problems.append(f"pin {name} on {' '.join(after['layers'])}, was {' '.join(before['layers'])}")
        for key in ("direction", "use"):
            if before[key] != after[key]:
                problems.append(f"pin {name} {key.upper()} {after[key]}, was {before[key]}")

    # Order along each side, of the pins that both abstracts place on that side
    sides = {}
    for side in ("west", "south", "east", "north"):
        try:
            before = side_order(old, side)
            after = side_order(new, side)
        except ValueError as error:
            problems.append(str(error))
            continue
        shared = set(before) & {name for name in after if name in old and new[name]["side"] == old[name]["side"]}
        before = [name for name in before if name in shared]
        after = [name for name in after if name in shared]
        for name in out_of_order(before, after):
            at = after.index(name)
            neighbour = f"after {after[at - 1]}" if at else "first"
            problems.append(f"pin {name} out of order on the {side} side: {neighbour} in the candidate")
        sides[side] = (sum(pin["side"] == side for pin in new.values()), before == after)

    # Supply pins: name, use and layers; their shapes follow the grid
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        before, after = reference["pins"].get(name), candidate["pins"].get(name)
        supply = [pin for pin in (before, after) if pin and pin["use"] in SUPPLY_USES]
        if not supply:
            continue
        if before is None or after is None:
            problems.append(f"supply pin {name} {'missing' if after is None else 'extra'}")
            continue
        if before["use"] != after["use"]:
            problems.append(f"supply pin {name} USE {after['use']}, was {before['use']}")
        layers = [sorted({shape[0] for shape in pin["shapes"]}) for pin in (before, after)]
        if layers[0] != layers[1]:
            problems.append(f"supply pin {name} on {' '.join(layers[1])}, was {' '.join(layers[0])}")
    return problems, sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("candidate", help="the new abstract")
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL pin compare: {error or 'file ends early'}")
        return 1
    if reference["name"] != candidate["name"]:
        print(f"FAIL pin compare: macro {candidate['name']}, the reference is {reference['name']}")
        return 1

    problems, sides = compare(reference, candidate)
    for line in problems:
        print(f"FAIL {line}")
    for name, macro in (("reference", reference), ("candidate", candidate)):
        print(f"{name}: {macro['name']} SIZE {macro['size'][0]:g} BY {macro['size'][1]:g}, {len(macro['pins'])} pins")
    for side, (count, same) in sides.items():
        print(f"{side}: {count} pins, {'same order' if same else 'order differs'}")
    verdict = "passed" if not problems else f"failed, {len(problems)} differences"
    print(f"pin compare: {verdict} ({args.reference} against {args.candidate})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
