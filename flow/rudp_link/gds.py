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
    "Metal1": (8, 22, (4.8, 2.0, 1.4, 1.0), 0.43, 0.43),
    "Metal2": (10, 22, (4.0, 2.0, 1.4, 1.0), 0.45, 0.45),
    "Metal3": (30, 22, (4.0, 2.0, 1.4, 1.0), 0.45, 0.45),
    "Metal4": (50, 22, (4.0, 2.0, 1.0), 0.5, 0.5),
    "Metal5": (67, 22, (4.0, 2.0, 1.0), 0.5, 0.5),
    "TopMetal1": (126, 22, (6.0,), 3.5, 3.5),
}
# least space between two fill shapes, from the kit's rules, with 10 nm kept in hand
FILL_SPACE = {"Metal1": 0.425, "Metal2": 0.43, "Metal3": 0.43, "Metal4": 0.43, "Metal5": 0.43, "TopMetal1": 3.01}
# Activ fill: square edge and gap, as the kit's own fill pattern has them. GatPoly needs no fill, since
# the cells and SRAMs alone give it more than the kit's least density.
ACTIV_FILL = (1, 22, 3.4, 1.6)
# Activ and GatPoly fill keep this far from every cell and macro outline, which covers the kit's
# gaps to their wells, Activ, GatPoly and contacts without flattening the SRAMs' front end.
FRONT_END_MARGIN = 2.0
# Filler cells hold no front end, and their outlines count with the cells for Activ fill.
FILLER_PREFIX = "sg13g2_fill_"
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


def drop_close_fill(layout, top, name, layer, datatype, space):
    """Fill placed polygon by polygon can land closer than the kit's fill spacing to its neighbour in
    the next polygon. The layer's fill is flattened into the top cell, and every square closer than
    the spacing to another is dropped."""
    um = 1.0 / layout.dbu
    index = layout.layer(layer, datatype)
    # A region built from a shape iterator reads the layout lazily, so the squares are copied first.
    squares = db.Region()
    squares.insert(top.begin_shapes_rec(index))
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(f"FILL_{name}_"):
            instance.delete()
    for cell in list(layout.each_cell()):
        if cell.name.startswith(f"FILL_{name}_") and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    close = squares.space_check(int(round(space * um))).polygons(1)
    kept = squares.not_interacting(close)
    top.shapes(index).insert(kept)
    return squares.count() - kept.count()


def write(layout, path):
    """Writes without the dates that GDS records by default, so that a layout repeats byte for byte."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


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
    fillers = db.Region()
    for instance in top.each_inst():
        child = instance.cell
        if child.name.startswith("VIA_"):
            continue
        outline = db.Region(instance.bbox())
        if child.name.startswith("RM_"):
            macros += outline
        elif child.name.startswith(FILLER_PREFIX):
            fillers += outline
        else:
            cells += outline
    macros.merge()
    cells.merge()
    fillers.merge()
    inside = die_region.sized(int(-1.0 * um))
    top_layers = set(args.fill_top_layers.split(","))

    report = []
    for name, (layer, datatype, sizes, gap, space) in METAL_FILL.items():
        drawn = region(layout, top, layer, METAL_DRAWN[layer])
        keepout = drawn.sized(int(space * um))
        if name not in top_layers:
            keepout += macros.sized(int(space * um))
        area = (inside - keepout).merged()
        fill(layout, top, die, area, sizes, gap, args.tile, f"FILL_{name}", layer, datatype)
        dropped = drop_close_fill(layout, top, name, layer, datatype, FILL_SPACE[name])
        report.append((name, top.shapes(layout.layer(layer, datatype)).size()))
        print(f"gds: {name} fill, {dropped} squares dropped for spacing", flush=True)
        print(f"gds: {name} filled, {time.process_time():.0f} s", flush=True)

    # Activ and GatPoly fill stay off every cell and macro.
    keepout = (macros + cells + fillers).sized(int(FRONT_END_MARGIN * um))
    area = (inside - keepout).merged()
    layer, datatype, size, gap = ACTIV_FILL
    report.append(("Activ", fill(layout, top, die, area, (size,), gap, args.tile, "FILL_Activ", layer, datatype)))

    for name, count in report:
        print(f"gds: {count} fill shapes on {name}")
    write(layout, args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
