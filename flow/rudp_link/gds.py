"""Streams a level's final DEF to GDS with the kit's cell and SRAM layouts, and adds fill in tiles."""

import argparse
import sys
import time

import klayout.db as db


# metal fill: layer, datatype of the fill, square edges from the largest down, gap to other fill
# and gap to drawn metal, in um. The kit allows fill from 1 to 5 um wide, 0.42 um apart and 0.42 um
# from drawn metal; TopMetal1 fill is at least 5 um wide and 3 um from anything. Smaller squares go
# into what the larger ones leave, so the narrow gaps between routes take fill too. Metal2 and Metal3
# carry the least routing and need the tightest fill to reach the kit's global 35%.
METAL_FILL = {
    "Metal1": (8, 22, (4.0, 2.0, 1.0), 0.5, 0.5),
    "Metal2": (10, 22, (4.0, 2.0, 1.4, 1.0), 0.45, 0.45),
    "Metal3": (30, 22, (4.0, 2.0, 1.4, 1.0), 0.45, 0.45),
    "Metal4": (50, 22, (4.0, 2.0, 1.0), 0.5, 0.5),
    "Metal5": (67, 22, (4.0, 2.0, 1.0), 0.5, 0.5),
    "TopMetal1": (126, 22, (6.0,), 3.5, 3.5),
}
# Activ fill: square edge and gap, as the kit's own fill pattern has them. GatPoly needs no fill, since
# the cells and SRAMs alone give it more than the kit's least density.
ACTIV_FILL = (1, 22, 3.4, 1.6)
# Activ and GatPoly fill keep this far from every cell and macro outline, which covers the kit's
# gaps to their wells, Activ, GatPoly and contacts without flattening the SRAMs' front end.
FRONT_END_MARGIN = 2.0
METAL_DRAWN = {8: [0, 2], 10: [0, 2], 30: [0, 2], 50: [0, 2], 67: [0, 2], 126: [0, 2]}
PR_BOUNDARY = (189, 0)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow platform")
    parser.add_argument("--map", required=True, help="DEF to GDS layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--fill-top-layers", default="Metal5,TopMetal1",
                        help="metal layers filled over the macros too, where the level owns the routing")
    parser.add_argument("--tile", type=float, default=100.0, help="fill tile edge, um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def stream(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # The DEF's cells stand for the LEF views only: empty them and take the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    final = db.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # Only the cells that the DEF places must have a layout; the kit's SRAMs hold some empty ones.
    placed = {final.cell(index).name for index in top.each_child_cell()}
    missing = [cell.name for cell in final.each_cell() if cell.name in placed and cell.is_empty()]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    orphans = [cell.name for cell in final.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: orphan cells {', '.join(orphans[:5])}")

    # Layers that the map left without a GDS number cannot be written.
    for index in list(final.layer_indexes()):
        info = final.get_info(index)
        if info.layer < 0:
            final.delete_layer(index)
    return final, top


def region(layout, cell, layer, datatypes=(0,)):
    result = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(cell.begin_shapes_rec(index))
    return result.merged()


def fill_cell(layout, name, layer, datatype, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu))))
    return cell


def fill(layout, top, die, area, sizes, gap, tile, name, layer, datatype):
    """Fills area with squares of each size in turn, tile by tile. Each tile is shrunk by half the
    gap, so fill on both sides of a tile edge keeps the gap too."""
    um = 1.0 / layout.dbu
    patterns = []
    for size in sizes:
        pattern = fill_cell(layout, f"{name}_{size:g}", layer, datatype, size, size)
        step = int(round((size + gap) * um))
        patterns.append((pattern, db.Box(0, 0, int(round(size * um)), int(round(size * um))), db.Vector(step, 0), db.Vector(0, step)))
    margin = db.Vector(int(round(gap * um)), int(round(gap * um)))
    count = 0
    edge = int(tile * um)
    for x in range(die.left, die.right, edge):
        for y in range(die.bottom, die.top, edge):
            window = db.Region(db.Box(x, y, min(x + edge, die.right), min(y + edge, die.top)))
            part = area & window.sized(-int(gap * um / 2))
            for pattern, box, step_x, step_y in patterns:
                if part.is_empty():
                    break
                remaining = db.Region()
                before = top.child_instances()
                top.fill_region(part, pattern.cell_index(), box, step_x, step_y, None, remaining, margin, None, db.Box())
                count += top.child_instances() - before
                part = remaining
    for pattern, _, _, _ in patterns:
        if pattern.parent_cells() == 0:
            layout.delete_cell(pattern.cell_index())
    return count


DENSITY_LAYERS = [(1, 0, "Activ"), (5, 0, "GatPoly"), (8, 0, "Metal1"), (10, 0, "Metal2"), (30, 0, "Metal3"),
                  (50, 0, "Metal4"), (67, 0, "Metal5"), (126, 0, "TopMetal1")]


def density(layout, top, layer, datatype):
    """Share of the die under the layer, drawn and fill: routing and vias merged, each placed cell's own
    shapes counted once an instance. Shapes that abutting cells share count twice, so it is an estimate."""
    wiring = db.Region()
    counts = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            wiring += db.Region(instance.cell.begin_shapes_rec(layout.layer(layer, datatype))).transformed(instance.cplx_trans)
        else:
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + instance.size()
    area = 0
    for fill_type in (datatype, 22):
        index = layout.find_layer(layer, fill_type)
        if index is not None:
            wiring += db.Region(top.shapes(index))
        for cell_index, count in counts.items():
            if index is not None:
                area += db.Region(layout.cell(cell_index).begin_shapes_rec(index)).merged().area() * count
    area += wiring.merged().area()
    return area / top.bbox().area()


def main():
    args = arguments()
    layout, top = stream(args)
    print(f"gds: streamed, {time.process_time():.0f} s", flush=True)
    um = 1.0 / layout.dbu
    die = top.bbox()
    die_region = db.Region(die)

    # Outlines of the macros and of every standard cell, from the placed instances
    macros = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        child = instance.cell
        if child.name.startswith("VIA_"):
            continue
        outline = db.Region(instance.bbox())
        if child.name.startswith("RM_"):
            macros += outline
        else:
            cells += outline
    macros.merge()
    cells.merge()
    inside = die_region.sized(int(-2.0 * um))
    top_layers = set(args.fill_top_layers.split(","))

    report = []
    for name, (layer, datatype, sizes, gap, space) in METAL_FILL.items():
        drawn = region(layout, top, layer, METAL_DRAWN[layer])
        keepout = drawn.sized(int(space * um))
        if name not in top_layers:
            keepout += macros.sized(int(space * um))
        # Metal1 fill stays in the channels, clear of the cells' own Metal1.
        if name == "Metal1":
            keepout += cells.sized(int(space * um))
        area = (inside - keepout).merged()
        count = fill(layout, top, die, area, sizes, gap, args.tile, f"FILL_{name}", layer, datatype)
        report.append((name, count))
        print(f"gds: {name} filled, {time.process_time():.0f} s", flush=True)

    # Activ and GatPoly fill stay off every cell and macro.
    keepout = (macros + cells).sized(int(FRONT_END_MARGIN * um))
    area = (inside - keepout).merged()
    layer, datatype, size, gap = ACTIV_FILL
    report.append(("Activ", fill(layout, top, die, area, (size,), gap, args.tile, "FILL_Activ", layer, datatype)))

    for layer, datatype, name in DENSITY_LAYERS:
        print(f"gds: {name} density about {100 * density(layout, top, layer, datatype):.1f}%")
    for name, count in report:
        print(f"gds: {count} fill arrays on {name}")
    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
