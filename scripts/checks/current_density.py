#!/usr/bin/env python3
"""Supply current density of every wire and via segment against the LEF's DC limit."""

import argparse
import bisect
import csv
import os
import re
import sys
from collections import defaultdict

EPSILON = 0.002


def read_limits(path):
    """Layer to (type, DC average limit: mA per um of width or mA per cut)"""
    limits = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        average = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if re.search(r"DCCURRENTDENSITY\s+AVERAGE\s*\n?\s*(WIDTH|CUTAREA)", body):
            raise ValueError(f"{path}: {name} has a table of DC limits, which this check does not read")
        if kind and average:
            limits[name] = (kind.group(1), float(average.group(1)))
    if not limits:
        raise ValueError(f"{path}: no DCCURRENTDENSITY")
    return limits


class Shapes:
    def __init__(self, path, net):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if len(fields) < 7 or fields[1] != net:
                continue
            box = tuple(float(value) for value in fields[3:7])
            if fields[0] == "wire":
                self.wires[fields[2]].append(box)
            elif fields[0] == "via":
                self.vias[frozenset(fields[8:])].append((box, int(fields[7]), fields[2]))
            else:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()}")
        for layer in self.wires:
            self.wires[layer].sort()
        if not self.wires:
            raise ValueError(f"{path}: no wires of {net}")

    def width(self, layer, x0, y0, x1, y1):
        best = None
        for left, bottom, right, top in self.wires.get(layer, ()):
            if left > min(x0, x1) + EPSILON:
                break
            if right + EPSILON < max(x0, x1) or bottom - EPSILON > min(y0, y1) or top + EPSILON < max(y0, y1):
                continue
            across = (top - bottom) if abs(x1 - x0) >= abs(y1 - y0) else (right - left)
            best = across if best is None else max(best, across)
        return best

    def narrowest(self, layer):
        boxes = self.wires.get(layer)
        if not boxes:
            return None
        return min(min(right - left, top - bottom) for left, bottom, right, top in boxes)

    def cuts(self, layers, x, y, reach):
        """The via of these layers nearest the point, within reach: the solver's nodes lie on its own
        grid, up to a few microns off the via"""
        best = None
        for (left, bottom, right, top), count, cut in self.vias.get(frozenset(layers), ()):
            distance = max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top)
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, count, cut)
        return (best[1], best[2]) if best else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=IR_FOLDER=SHAPES: the folder of NET.current.csv files and the supply shapes")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=70.0)
    args = parser.parse_args()

    limits = read_limits(args.tech_lef)
    worst = None
    for level in args.level:
        name, folder, shapes_path = level.split("=")
        for net in args.nets.split(","):
            shapes = Shapes(shapes_path, net)
            path = os.path.join(folder, f"{net}.current.csv")
            segments = 0
            in_cells = 0
            with open(path, newline="") as table:
                reader = csv.reader(table)
                header = next(reader, None)
                if not header or len(header) != 7 or "Current" not in header[-1]:
                    raise ValueError(f"{path}: header {header}")
                for number, row in enumerate(reader, 2):
                    if len(row) != 7:
                        raise ValueError(f"{path}:{number}: {len(row)} fields")
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                    milliamps = abs(float(row[6])) * 1e3 * args.scale
                    if layer0 == layer1:
                        width = shapes.width(layer0, x0, y0, x1, y1)
                        if width is None:
                            # Segments off the supply wires run in the cells' own pin metal, judged
                            # them at the narrowest supply wire of their layer.
                            narrowest = shapes.narrowest(layer0)
                            if narrowest is None:
                                raise ValueError(f"{path}:{number}: no {net} wire on {layer0}")
                            width = narrowest
                            in_cells += 1
                        kind, limit = limits[layer0]
                        density = milliamps / width
                        where = f"{name} {net} {layer0} {width:.2f} um wide at ({x0:.1f}, {y0:.1f})"
                        cut = layer0
                    else:
                        count, cut = shapes.cuts((layer0, layer1), (x0 + x1) / 2, (y0 + y1) / 2,
                                                 abs(x1 - x0) + abs(y1 - y0) + EPSILON)
                        if count is None:
                            raise ValueError(f"{path}:{number}: no {net} via between {layer0} and {layer1}"
                                             f" at ({x0}, {y0})")
                        kind, limit = limits[cut]
                        density = milliamps / count
                        where = f"{name} {net} {cut} of {count} cuts at ({x0:.1f}, {y0:.1f})"
                    share = 100.0 * density / limit
                    segments += 1
                    if worst is None or share > worst[0]:
                        worst = (share, where, milliamps)
            if segments == 0:
                raise ValueError(f"{path}: no segments")
            print(f"{name} {net}: {segments} segments, {in_cells} of them in cell pins")
    verdict = "PASS" if worst[0] <= args.limit_pct else "FAIL"
    print(f"CHECK current_density_pct {worst[0]:.2f} {verdict} (limit <= {args.limit_pct} of the DC limit at"
          f" {args.scale} times the load; worst {worst[1]}, {worst[2]:.4f} mA)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK current_density_pct - FAIL (could not run: {error})")
        sys.exit(1)
