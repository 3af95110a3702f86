#!/usr/bin/env python3
"""The locked supply taps of the top with the current that each carries in the sign-off IR run."""

import argparse
import csv
import os
import re
import sys
import tomllib


def sources(path):
    """[(layer, (x1, y1, x2, y2))] in database units, the full-load watts and the supply volts of an IR run"""
    boxes = watts = volts = None
    with open(path) as script:
        for line in script:
            if line.startswith("set ::so::volts "):
                volts = float(line.split('"')[1])
            elif line.startswith("set ::so::sources "):
                boxes = [(layer, tuple(int(value) for value in box)) for layer, *box in
                         re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
            elif line.startswith("set ::so::watts "):
                watts = sum(float(value) for value in re.findall(r'" "([-+0-9.eE]+)"', line))
    if not boxes or watts is None or volts is None:
        raise ValueError(f"{path}: no sources, instance powers or supply voltage")
    return boxes, watts, volts


def tap_currents(path, boxes, dbu):
    """amperes through the edge of each source box: every resistor with one node inside it"""
    inside = [0.0] * len(boxes)

    def within(layer, x, y):
        for index, (box_layer, (x1, y1, x2, y2)) in enumerate(boxes):
            if layer == box_layer and x1 <= x * dbu <= x2 and y1 <= y * dbu <= y2:
                return index
        return None

    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{path}: columns {header}, expected two nodes and a current")
        for number, row in enumerate(reader, 2):
            try:
                first = within(row[0], float(row[1]), float(row[2]))
                second = within(row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read {row}")
            if first != second:
                for index in (first, second):
                    if index is not None:
                        inside[index] += current
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="the top's locked limits, whose [power] sources are the taps")
    parser.add_argument("--taps", required=True, help="the taps that the grid script drew")
    parser.add_argument("--ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--dbu", type=int, required=True, help="database units a micron of the IR run's layout")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--title", required=True, help="first line of the list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    locked = [(net, layer, x, y) for net, points in limits["power"]["sources"].items() for layer, x, y in points]
    drawn = []
    with open(args.taps) as file:
        for line in file:
            if line.strip():
                net, edge, x, y = line.split()
                drawn.append((net, edge, float(x), float(y)))
    if sorted((net, x, y) for net, _, x, y in locked) != sorted((net, x, y) for net, _, x, y in drawn):
        raise ValueError(f"the grid drew taps {drawn}, the limits lock {locked}")
    edges = {(net, x, y): edge for net, edge, x, y in drawn}

    rows = []
    totals = {}
    for net in dict.fromkeys(net for net, *_ in locked):
        boxes, watts, volts = sources(os.path.join(args.ir, f"{net}.tcl"))
        amperes = tap_currents(os.path.join(args.ir, f"{net}.current.csv"), boxes, args.dbu)
        taps = [(layer, x, y) for name, layer, x, y in locked if name == net]
        if len(taps) != len(boxes):
            raise ValueError(f"{net}: the IR run has {len(boxes)} sources, the limits lock {len(taps)} taps")
        expected = watts / volts
        total = sum(amperes)
        # Every ampere of the load enters or leaves through a tap; a shortfall means a node was missed.
        if abs(total - expected) > 0.01 * expected:
            raise ValueError(f"{net}: the taps carry {1e3 * total:.3f} mA, the load draws {1e3 * expected:.3f} mA")
        totals[net] = (total, expected, watts, volts)
        for layer, x, y in taps:
            found = [index for index, (box_layer, (x1, y1, x2, y2)) in enumerate(boxes)
                     if box_layer == layer and x1 <= x * args.dbu <= x2 and y1 <= y * args.dbu <= y2]
            if len(found) != 1:
                raise ValueError(f"{net} tap at ({x}, {y}) is in {len(found)} sources of the IR run")
            x1, y1, x2, y2 = boxes[found[0]][1]
            rows.append((net, layer, edges[(net, x, y)], x, y, (x2 - x1) / args.dbu, (y2 - y1) / args.dbu, amperes[found[0]]))

    lines = [args.title,
             "The chip grid's taps as the specification's limits lock them ([power] sources), each with the current",
             "that it carries in the sign-off IR run at full load, summed from the grid's currents at the edge of the",
             f"run's source square, and {args.scale:g} times that at {args.scale:g} times full load.", "",
             f"{'net':<4} {'layer':<10} {'edge':<6} {'x um':>9} {'y um':>9} {'source um':>12} {'full load mA':>13} "
             f"{str(args.scale) + ' times mA':>13}"]
    for net, layer, edge, x, y, width, height, current in rows:
        lines.append(f"{net:<4} {layer:<10} {edge:<6} {x:9.2f} {y:9.2f} {f'{width:g} x {height:g}':>12} "
                     f"{1e3 * current:13.3f} {1e3 * args.scale * current:13.3f}")
    lines.append("")
    for net, (total, expected, watts, volts) in totals.items():
        lines.append(f"{net}: the taps carry {1e3 * total:.3f} mA in all; {1e3 * watts:.2f} mW at {volts:.2f} V draws"
                     f" {1e3 * expected:.3f} mA")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"taps: {error}")
        sys.exit(1)
