#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block, and the masks that differ."""
import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
ALLOWED_PURPOSES = ("drawing", "pin", "label")
DEFAULT_ALLOWED = [f"M{level}" for level in range(1, 8)] + [f"V{level}" for level in range(1, 7)]
EXAMPLES = 3


class CompareError(Exception):
    pass


def split_name(name):
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return name, "drawing"


def kit_layers(platform):
    """Mask, purpose and process order of every (layer, datatype) that the platform's KLayout files name."""
    properties = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp")))
    technology = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    if not properties:
        raise CompareError(f"no KLayout layer properties under {platform}/KLayout")
    layers = {}

    # Layer properties: names such as '19   / 0     M1 drawing'
    for node in ElementTree.parse(properties[0]).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", node.findtext("name") or "").strip()
        if source and name:
            key = (int(source.group(1)), int(source.group(2)))
            layers.setdefault(key, split_name(name) + (len(layers),))

    # The technology's LEF/DEF layer map names a few more, such as DIEAREA
    if technology:
        with open(technology[0]) as lyt:
            text = lyt.read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            mask, _, purpose = name.partition(".")
            key = (int(layer), int(datatype))
            layers.setdefault(key, (mask, purpose.lower() or "drawing", len(layers)))
    return layers


def allowed_layers(items, layers):
    allowed = set()
    for item in items:
        pair = re.fullmatch(r"(\d+)/(\d+)", item)
        if pair:
            allowed.add((int(pair.group(1)), int(pair.group(2))))
            continue
        found = {key for key, (mask, purpose, _) in layers.items()
                 if mask.lower() == item.lower() and purpose in ALLOWED_PURPOSES}
        if not found:
            raise CompareError(f"allowed layer {item} is not a layer of the kit")
        allowed |= found
    return allowed


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    return layout


def top_cell(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if name is None:
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells ({' '.join(tops)}), name one with --top")
        name = tops[0]
    if name not in tops:
        raise CompareError(f"{path} has no top cell {name}")
    return layout.cell(name), [top for top in tops if top != name]


class Differences:
    def __init__(self, before, after, top):
        self.layouts = {"removed": before, "added": after}
        self.top = top
        self.dbu = before.dbu
        self.shapes = defaultdict(lambda: {"added": 0, "removed": 0})
        self.instances = defaultdict(lambda: {"added": 0, "removed": 0})
        self.windows = defaultdict(db.Region)
        self.unchecked = set()
        self.geometry = {}
        self.texts = {}
        self.examples = defaultdict(list)
        self.instance_examples = []
        self.cell_layers = {}
        self.cell = None
        self.layer = None

    def um(self, value):
        return f"{value * self.dbu:.4f}"

    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, kind, box):
        self.shapes[self.layer][side] += 1
        if self.cell == self.top:
            self.windows[self.layer].insert(box.enlarged(1, 1))
        else:
            self.unchecked.add(self.layer)
        if len(self.examples[self.layer]) < EXAMPLES:
            self.examples[self.layer].append(f"{kind} {side} in {self.cell} at ({self.um(box.left)}, "
                                             f"{self.um(box.bottom)}; {self.um(box.right)}, {self.um(box.top)})")

    def layers_of(self, side, index):
        layout = self.layouts[side]
        if (side, index) not in self.cell_layers:
            cell = layout.cell(index)
            self.cell_layers[(side, index)] = [
                ((layout.get_info(layer).layer, layout.get_info(layer).datatype), layer)
                for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
        return self.cell_layers[(side, index)]

    def instance(self, side, array):
        layout = self.layouts[side]
        layers = self.layers_of(side, array.cell_index)
        for key, layer in layers:
            self.instances[key][side] += array.size()
            if self.cell == self.top:
                self.windows[key].insert(array.bbox(layout, layer).enlarged(1, 1))
            else:
                self.unchecked.add(key)
        if len(self.instance_examples) < EXAMPLES:
            orientation, _, place = str(array.trans).partition(" ")
            x, y = (int(value) for value in place.split(","))
            self.instance_examples.append(f"instance {side} in {self.cell}: {layout.cell(array.cell_index).name} "
                                          f"{orientation} ({self.um(x)}, {self.um(y)}), {len(layers)} layers")

    def changed(self, key):
        counts = (self.shapes[key], self.instances[key])
        return any(count[side] for count in counts for side in ("added", "removed"))

    def flat(self, side, key, windows):
        """Merged shapes and the texts of one layer inside the windows."""
        layout = self.layouts[side]
        layer = layout.find_layer(key[0], key[1])
        if layer is None:
            return db.Region(), Counter()
        top = layout.cell(self.top)
        region = db.Region(db.RecursiveShapeIterator(layout, top, layer, windows, False)) & windows
        texts = Counter()
        shapes = db.RecursiveShapeIterator(layout, top, layer, windows, False)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            if windows.interacting(db.Region(text.bbox().enlarged(1, 1))).count():
                texts[(text.string, text.x, text.y)] += 1
            shapes.next()
        return region, texts

    # Every object that differs in the top cell lies inside the windows, so outside them the flat
    # layer is the same in both files and the difference inside them is the whole difference of the
    # layer. A layer that differs inside a child cell is not measured and counts as changed.
    def measure(self):
        for key, windows in self.windows.items():
            if key in self.unchecked:
                continue
            windows = windows.merged()
            before, texts_before = self.flat("removed", key, windows)
            after, texts_after = self.flat("added", key, windows)
            self.geometry[key] = tuple((region.area() * self.dbu * self.dbu, region.count())
                                       for region in (after - before, before - after))
            self.texts[key] = (sum((texts_after - texts_before).values()),
                               sum((texts_before - texts_after).values()))

    def geometry_changed(self, key):
        if key in self.geometry:
            return any(count for _, count in self.geometry[key]) or any(self.texts[key])
        return self.changed(key)


def compare(before, after, top_before, top_after):
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CompareError(f"database units differ ({before.dbu} and {after.dbu} um)")
    differences = Differences(before, after, top_before.name)

    # Events of KLayout's cell-by-cell diff, before as A and after as B
    diff = db.LayoutDiff()
    diff.on_begin_cell = differences.begin_cell
    diff.on_begin_layer = differences.begin_layer
    for side, suffix in (("removed", "a_only"), ("added", "b_only")):
        setattr(diff, f"on_polygon_in_{suffix}",
                lambda polygon, _, side=side: differences.shape(side, "polygon", polygon.bbox()))
        setattr(diff, f"on_box_in_{suffix}",
                lambda box, _, side=side: differences.shape(side, "box", box))
        setattr(diff, f"on_path_in_{suffix}",
                lambda path, _, side=side: differences.shape(side, "path", path.bbox()))
        setattr(diff, f"on_edge_in_{suffix}",
                lambda edge, _, side=side: differences.shape(side, "edge", edge.bbox()))
        setattr(diff, f"on_text_in_{suffix}",
                lambda text, _, side=side: differences.shape(side, f"text '{text.string}'", text.bbox()))
        setattr(diff, f"on_instance_in_{suffix}",
                lambda array, _, side=side: differences.instance(side, array))

    # Arrays are expanded and boxes and paths taken as polygons, so that only geometry counts.
    # Properties never reach a mask, so they are left out.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoProperties)
    diff.compare(top_before, top_after, flags)
    differences.measure()
    return differences


def used_layers(layout, top):
    return {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
            for layer in layout.layer_indexes() if not top.bbox(layer).empty()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--top", help="top cell (default: the only top cell of the earlier GDS)")
    parser.add_argument("--allow", nargs="+", default=DEFAULT_ALLOWED, metavar="LAYER",
                        help="layers that may change: a kit name (its drawing, pin and label datatypes) "
                             "or LAYER/DATATYPE (default: M1 to M7 and V1 to V6)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="platform folder with the KLayout layer properties (default: $PLATFORM_DIR)")
    parser.add_argument("--masks", help="file to write the changed masks to, one a line")
    args = parser.parse_args()

    if args.masks and os.path.exists(args.masks):
        os.remove(args.masks)
    try:
        if not args.platform:
            raise CompareError("no platform folder: give --platform or set PLATFORM_DIR")
        layers = kit_layers(args.platform)
        allowed = allowed_layers(args.allow, layers)

        start = time.monotonic()
        before = read_layout(args.before)
        after = read_layout(args.after)
        top_before, others_before = top_cell(before, args.before, args.top)
        top_after, others_after = top_cell(after, args.after, top_before.name)
        read_time = time.monotonic() - start

        start = time.monotonic()
        differences = compare(before, after, top_before, top_after)
        compare_time = time.monotonic() - start
    except CompareError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"before {args.before}")
    print(f"after  {args.after}")
    print(f"top cell {top_before.name}, read in {read_time:.1f} s, compared in {compare_time:.1f} s")
    print(f"allowed to change: {' '.join(args.allow)}")
    for path, others in ((args.before, others_before), (args.after, others_after)):
        if others:
            print(f"note: {path} has other top cells, not compared: {' '.join(others)}")

    # One line a layer, in the kit's process order
    keys = used_layers(before, top_before) | used_layers(after, top_after)
    keys |= {key for key in list(differences.shapes) + list(differences.instances) if differences.changed(key)}
    unknown = len(layers)
    keys = sorted(keys, key=lambda key: (layers.get(key, (None, None, unknown))[2], key))
    header = (f"{'layer':<8} {'name':<17} {'shapes +':>8} {'shapes -':>8} {'inst +':>7} {'inst -':>7} "
              f"{'area + um2':>11} {'area - um2':>11}  result")
    print(header)
    print("-" * len(header))
    masks = {}
    failures = []
    for key in keys:
        mask, purpose, order = layers.get(key, (f"{key[0]}/{key[1]}", "", unknown))
        name = f"{mask} {purpose}".strip()
        shapes = differences.shapes[key]
        instances = differences.instances[key]
        areas = [f"{area:>11.4f}" for area, _ in differences.geometry.get(key, ((0, 0), (0, 0)))]
        if key in differences.unchecked:
            areas = [f"{'n/a':>11}"] * 2
        result = "same"
        if differences.changed(key):
            geometry = differences.geometry_changed(key)
            entry = masks.setdefault(mask, {"order": order, "keys": [], "geometry": False})
            entry["keys"].append(key)
            entry["geometry"] |= geometry
            result = "changed" if geometry else "objects only"
            if key not in allowed:
                failures.append((key, name))
                result = "FAIL"
        print(f"{key[0]:>3}/{key[1]:<4} {name:<17} {shapes['added']:>8} {shapes['removed']:>8} "
              f"{instances['added']:>7} {instances['removed']:>7} {areas[0]} {areas[1]}  {result}")

    # Examples of what changed, then the verdict
    for key in keys:
        for example in differences.examples[key]:
            print(f"  {key[0]}/{key[1]}: {example}")
    for example in differences.instance_examples:
        print(f"  {example}")
    for key, name in failures:
        print(f"FAIL: layer {name} ({key[0]}/{key[1]}) differs and may not change")

    # A mask whose objects differ while its merged geometry is the same (a via pad inside a cell pin,
    # say) is listed apart, since its mask need not be made again.
    ordered = sorted(masks, key=lambda mask: masks[mask]["order"])
    changed = [mask for mask in ordered if masks[mask]["geometry"]]
    objects_only = [mask for mask in ordered if not masks[mask]["geometry"]]
    if args.masks:
        with open(args.masks, "w") as listing:
            for mask in ordered:
                datatypes = " ".join(f"{layer}/{datatype}" for layer, datatype in masks[mask]["keys"])
                state = "changed" if masks[mask]["geometry"] else "objects only, merged geometry unchanged"
                listing.write(f"{mask} {datatypes}: {state}\n")
            if not masks:
                listing.write("none\n")
    verdict = "FAIL" if failures else "PASS"
    print(f"changed masks: {' '.join(changed) or 'none'}; "
          f"objects only: {' '.join(objects_only) or 'none'} ({verdict})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
