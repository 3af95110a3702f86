#!/usr/bin/env python3
"""The masks whose shapes differ between two GDS files of one top cell, and whether any base layer is among them."""

import argparse
import collections
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# metal masks, stack order
METAL_MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# kit marker layers, never masks
MARKER_LAYERS = {"prBoundary", "TEXT", "Recog", "DigiBnd", "DigiSub", "SRAM", "Substrate", "NoRCX", "RES",
                 "TRANS", "HeatTrans", "HeatRes", "NoMetFiller", "EdgeSeal", "IND", "NoDRC", "PolyRes"}

# Every other datatype of a mask layer, block and slit included, takes part in making its mask.
NON_MASK_PURPOSES = {"pin", "label", "text", "net", "boundary", "lvs", "res", "nofill", "noqrc", "iprobe",
                     "diffprb"}

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class InputError(Exception):
    pass


def kit_layers(path):
    """{(layer, datatype): (layer name, purpose)} from the kit's klayout layer properties"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if match and "." in name:
            layer, purpose = name.split(".", 1)
            names.setdefault((int(match.group(1)), int(match.group(2))), (layer, purpose))
    if not names:
        raise InputError(f"no numbered layers in {path}")
    return names


def classify(number, names):
    """(mask or None, kind, name) of one layer/datatype; kind is metal, base or non-mask"""
    # A layer/datatype that the kit does not name might be a base layer.
    if number not in names:
        return "unnamed", "base", f"{number[0]}/{number[1]}"
    layer, purpose = names[number]
    name = f"{layer}.{purpose}"
    if layer in MARKER_LAYERS or purpose in NON_MASK_PURPOSES:
        return None, "non-mask", name
    return layer, "metal" if layer in METAL_MASKS else "base", name


def read(path, top):
    if not os.path.isfile(path):
        raise InputError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        raise InputError(f"no cell {top} in {path}")
    return layout


def shape_key(shape):
    """(whether the shape has an area, its exact text); boxes and rectangles read back alike as polygons"""
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return True, "polygon " + str(shape.polygon)
    if shape.is_path():
        return True, "path " + str(shape.path)
    if shape.is_text():
        return False, f"text {shape.text_string!r} {shape.text_trans} {shape.text_size}"
    return False, str(shape)


def same_shapes(old, new):
    # A top that merged a kit cell twice holds each of its shapes twice; the area is what counts.
    old_keys = set(map(shape_key, old))
    new_keys = set(map(shape_key, new))
    if old_keys == new_keys:
        return True
    if {key for key in old_keys if not key[0]} != {key for key in new_keys if not key[0]}:
        return False
    return (region(old) ^ region(new)).is_empty()


def region(shapes):
    return db.Region(shapes) if len(shapes) else db.Region()


def instance_key(layout, instance):
    array = instance.cell_inst
    key = f"{layout.cell(instance.cell_index).name} {array.cplx_trans}"
    if array.is_regular_array():
        key += f" array {array.a} {array.b} {array.na} {array.nb}"
    return key


class Side:
    """one GDS: its cells by name, the layers of each cell and of each subtree"""

    def __init__(self, layout, top):
        self.layout = layout
        self.cells = {cell.name: cell for cell in layout.each_cell()}
        self.numbers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                        for index in layout.layer_indexes()}
        self.own = {}
        for cell in layout.each_cell():
            self.own[cell.cell_index()] = {index for index in self.numbers if not cell.shapes(index).is_empty()}
        top_cell = layout.cell(top)
        self.under_top = {layout.cell(index).name for index in top_cell.called_cells()} | {top}
        self.subtrees = {}

    def subtree_layers(self, name):
        if name not in self.subtrees:
            cell = self.cells[name]
            indexes = set(self.own[cell.cell_index()])
            for child in cell.called_cells():
                indexes |= self.own[child]
            self.subtrees[name] = {self.numbers[index] for index in indexes}
        return self.subtrees[name]

    def shapes(self, name, number):
        cell = self.cells.get(name)
        index = self.layout.find_layer(*number)
        if cell is None or index is None:
            return []
        return cell.shapes(index)

    def instances(self, name):
        cell = self.cells.get(name)
        if cell is None:
            return set()
        return {instance_key(self.layout, instance) for instance in cell.each_inst()}


def differences(before, after):
    """{(layer, datatype): set of cell names where it differs}, and the number of cells compared"""
    differing = collections.defaultdict(set)
    scope = sorted(before.under_top | after.under_top)
    for name in scope:
        numbers = set()
        for side in (before, after):
            if name in side.cells:
                numbers |= {side.numbers[index] for index in side.own[side.cells[name].cell_index()]}
        # shapes of the cell itself
        for number in numbers:
            if not same_shapes(before.shapes(name, number), after.shapes(name, number)):
                differing[number].add(name)

        # placements in one file alone
        old = before.instances(name)
        new = after.instances(name)
        for side, placed in ((before, old - new), (after, new - old)):
            for child in {key.split(" ", 1)[0] for key in placed}:
                for number in side.subtree_layers(child):
                    differing[number].add(name)
    return differing, len(scope)


def table(names, present, differing):
    masks = collections.defaultdict(set)
    others = {}
    for number in sorted(present):
        mask, kind, name = classify(number, names)
        if mask is None:
            others[number] = name
        else:
            masks[(mask, kind)].add(number)

    def order(item):
        (mask, kind), numbers = item
        return (kind == "metal", METAL_MASKS.index(mask) if kind == "metal" else min(numbers))

    rows = []
    for (mask, kind), numbers in sorted(masks.items(), key=order):
        cells = set().union(*(differing.get(number, set()) for number in numbers))
        rows.append((mask, " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(numbers)), kind, cells))
    return rows, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="# Mask layers", help="first line of the list")
    parser.add_argument("--layers", help="the kit's klayout layer properties; by default from PDK_ROOT")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    try:
        # kit layer names
        if args.layers:
            layers = args.layers
        elif os.environ.get("PDK_ROOT"):
            layers = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)
        else:
            raise InputError("no --layers and no PDK_ROOT")
        names = kit_layers(layers)

        # both layouts
        before_layout = read(args.before, args.top)
        after_layout = read(args.after, args.top)
        if before_layout.dbu != after_layout.dbu:
            raise InputError(f"database units differ: {before_layout.dbu:g} um before, {after_layout.dbu:g} um after")
        before = Side(before_layout, args.top)
        after = Side(after_layout, args.top)
        differing, compared = differences(before, after)

        # mask table
        present = set()
        for side in (before, after):
            for name in side.under_top:
                present |= {side.numbers[index] for index in side.own[side.cells[name].cell_index()]}
        rows, others = table(names, present, differing)
        changed = set().union(*differing.values())
        lines = [args.title,
                 f"Masks drawn under {args.top}, the earlier GDS against the later one cell by cell: the drawn area",
                 f"of each layer/datatype, exact in database units of {before_layout.dbu:g} um, and the placements.",
                 "A placement found in one file alone counts for every layer under the placed cell. Cells under",
                 f"the top in either file: {compared}; cells with a difference: {len(changed)}.", "",
                 f"{'mask':<12} {'layer/datatypes':<24} {'kind':<6} {'differs':<8} {'cells':>6}"]
        for mask, numbers, kind, cells in rows:
            lines.append(f"{mask:<12} {numbers:<24} {kind:<6} {'yes' if cells else 'no':<8} {len(cells):>6}")

        # non-mask data
        lines += ["", "Non-mask data that differs:"]
        listed = [(number, name) for number, name in sorted(others.items()) if differing.get(number)]
        for number, name in listed:
            lines.append(f"{name:<24} {f'{number[0]}/{number[1]}':<8} {len(differing[number]):>6} cells")
        if not listed:
            lines.append("none")

        # verdict
        failed = [mask for mask, _, kind, cells in rows if kind == "base" and cells]
        metal = [mask for mask, _, kind, cells in rows if kind == "metal" and cells]
        lines += ["", f"Base layers differ: {', '.join(failed)}" if failed else "Base layers: none differs."]
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines) + "\n")
    except (InputError, OSError, RuntimeError) as error:
        out.unlink(missing_ok=True)
        print(f"mask_layers: ERROR {error}")
        return 2

    print(f"mask_layers: {args.top}: {len(changed)} of {compared} cells differ; "
          f"metal masks differ: {', '.join(metal) if metal else 'none'}")
    if failed:
        print(f"mask_layers: FAIL base layers differ: {', '.join(failed)}")
        return 1
    print("mask_layers: PASS no base layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
