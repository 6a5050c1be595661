#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one block."""
import argparse
import sys


def tokens(path):
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield word


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise ValueError("file ends inside a statement")


def read_pin(stream, name):
    pin = {"direction": None, "use": None, "shapes": set()}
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
        elif word == "LAYER":
            layer = statement(stream)[0]
        elif word in ("RECT", "POLYGON"):
            values = statement(stream)
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None:
                raise ValueError(f"pin {name}: {word} before any LAYER")
            pin["shapes"].add((layer, word, tuple(round(float(value), 4) for value in values)))
        elif word == "PORT":
            in_port = True
            layer = None
        elif word in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "NETEXPR",
                      "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "TAPERRULE", "MUSTJOIN",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "CLASS"):
            statement(stream)
        else:
            raise ValueError(f"pin {name}: unparsed word {word}")
    raise ValueError(f"pin {name} has no END")


def read_lef(path):
    macros = {}
    stream = tokens(path)
    for word in stream:
        if word != "MACRO":
            continue
        name = next(stream)
        macro = {"size": None, "origin": ("0", "0"), "pins": {}}
        for inner in stream:
            if inner == "SIZE":
                values = statement(stream)
                macro["size"] = (round(float(values[0]), 4), round(float(values[2]), 4))
            elif inner == "ORIGIN":
                values = statement(stream)
                macro["origin"] = tuple(values)
            elif inner == "PIN":
                pin_name = next(stream)
                if pin_name in macro["pins"]:
                    raise ValueError(f"{path}: pin {pin_name} given twice")
                macro["pins"][pin_name] = read_pin(stream, pin_name)
            elif inner == "OBS":
                for obstruction in stream:
                    if obstruction == "END":
                        break
            elif inner == "END":
                if next(stream) == name:
                    break
        macro["origin"] = tuple(round(float(value), 4) for value in macro["origin"])
        macros[name] = macro
    if not macros:
        raise ValueError(f"{path}: no MACRO")
    return macros


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(f'{value:g}' for value in values)}"


def compare(reference, candidate):
    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"macro {name} missing")
            continue
        if name not in reference:
            differences.append(f"macro {name} added")
            continue
        old, new = reference[name], candidate[name]
        for key in ("size", "origin"):
            if old[key] != new[key]:
                differences.append(f"{name} {key.upper()} {old[key]} -> {new[key]}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                differences.append(f"pin {pin} missing")
                continue
            if pin not in old["pins"]:
                differences.append(f"pin {pin} added")
                continue
            before, after = old["pins"][pin], new["pins"][pin]
            for key in ("direction", "use"):
                if before[key] != after[key]:
                    differences.append(f"pin {pin} {key.upper()} {before[key]} -> {after[key]}")
            for shape in sorted(before["shapes"] - after["shapes"]):
                differences.append(f"pin {pin} lost {shape_text(shape)}")
            for shape in sorted(after["shapes"] - before["shapes"]):
                differences.append(f"pin {pin} gained {shape_text(shape)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL lef compare: {error or 'file ends early'}")
        return 1

    differences = compare(reference, candidate)
    for line in differences:
        print(f"FAIL {line}")
    for name in sorted(set(reference) & set(candidate)):
        macro = reference[name]
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        print(f"{name}: SIZE {macro['size'][0]:g} BY {macro['size'][1]:g}, {len(macro['pins'])} pins, {shapes} pin shapes")
    verdict = "passed" if not differences else f"failed, {len(differences)} differences"
    print(f"lef compare: {verdict} ({args.reference} against {args.candidate})")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
