#!/usr/bin/env python3
"""TopMetal2 space where a line is wider than 5 um and runs beside another over more than 50 um."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing, LAYER/DATATYPE")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space, um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run above this, um")
    parser.add_argument("--top", help="top cell, default the only one")
    parser.add_argument("--allow-empty", action="store_true", help="a layout without the layer passes")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise SystemExit(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"{len(tops)} top cells in {args.gds}; name one with --top")
        top = tops[0]
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty() and not args.allow_empty:
        raise SystemExit(f"no shapes on {args.layer} in {top.name}")

    # Wide parts are what survives shrinking and regrowing by half the width, as the kit's deck
    # finds them. The kit's deck checks them against the layer by separation, which misses a notch
    # of one polygon, so every space and notch over the run length is taken, keeping the pairs in
    # which one edge lies on a wide part.
    dbu = layout.dbu
    half = int(round(args.width / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    candidates = metal.space_check(
        int(round(args.space / dbu)), False, db.Region.Euclidian, None,
        int(round(args.run / dbu)) + 1, None)
    violations = db.EdgePairs()
    for pair in candidates.each():
        for edge in (pair.first, pair.second):
            middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
            probe = db.Region(db.Box(middle.x - 2, middle.y - 2, middle.x + 2, middle.y + 2))
            if not wide.interacting(probe).is_empty():
                violations.insert(pair)
                break

    print(f"{metal.count()} TopMetal2 polygons, {wide.count()} wide parts in {top.name}")
    closest = None
    for number, pair in enumerate(violations.each()):
        distance = pair.distance() * dbu
        closest = distance if closest is None else min(closest, distance)
        if number < 20:
            box = pair.bbox()
            print(f"violation: {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
                  f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    count = violations.count()
    verdict = "PASS" if count == 0 else "FAIL"
    detail = f"closest {closest:.3f} um, " if closest is not None else ""
    print(f"CHECK tm2_wide_space_violations {count} {verdict} ({detail}limit 0 below {args.space} um"
          f" where a line is wider than {args.width} um over more than {args.run} um)")
    return 0 if count == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"CHECK tm2_wide_space_violations - FAIL (could not run: {stop.code})")
            sys.exit(1)
        raise
    except Exception as error:
        print(f"CHECK tm2_wide_space_violations - FAIL (could not run: {error})")
        sys.exit(1)
