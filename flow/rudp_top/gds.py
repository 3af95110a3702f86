"""Streams the top's final DEF to GDS with the kit's cell and SRAM layouts and the partition's own GDS,
and adds fill in tiles with the partition's fill rules."""

import argparse
import importlib.util
import os
import sys
import time

import klayout.db as db

# The fill rules and the tiled fill are the partition's, so both levels fill alike.
LINK_GDS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rudp_link", "gds.py")
spec = importlib.util.spec_from_file_location("link_gds", LINK_GDS)
link_gds = importlib.util.module_from_spec(spec)
spec.loader.exec_module(link_gds)

# TopMetal2 carries the top's supply only. Its straps give more than the kit's least density, so it
# takes no fill.
PARTITION = "rudp_link"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow platform")
    parser.add_argument("--map", required=True, help="DEF to GDS layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and SRAMs")
    parser.add_argument("--partition-gds", required=True, help="the partition's final GDS; may not exist yet")
    parser.add_argument("--fill-top-layers", default="Metal5,TopMetal1",
                        help="metal layers filled over the SRAMs, where the top owns the routing")
    parser.add_argument("--tile", type=float, default=100.0, help="fill tile edge, um")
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

    # The DEF's cells stand for the LEF views only: empty them and take the real layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
    partition = os.path.exists(args.partition_gds)
    if partition:
        layout.read(args.partition_gds)

    final = db.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    placed = {final.cell(index).name for index in top.each_child_cell()}
    missing = [cell.name for cell in final.each_cell() if cell.name in placed and cell.is_empty()]
    if not partition:
        missing = [name for name in missing if name != PARTITION]
        print(f"gds: no partition GDS at {args.partition_gds}; {PARTITION} stays an empty cell")
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    for index in list(final.layer_indexes()):
        if final.get_info(index).layer < 0:
            final.delete_layer(index)
    return final, top, partition


def drawn(layout, top, layer, datatypes, skip):
    """Drawn shapes of a layer in the top and its cells, without the partitions' own layout, which
    their outline keeps fill away from anyway."""
    result = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip is not None:
            shapes.unselect_cells([skip])
        result += db.Region(shapes)
    return result.merged()


def drop_close_fill(layout, top, prefix, layer, datatype, space):
    """Fill placed tile by tile can land closer than the kit's fill spacing to a square of the next
    tile. The top's own fill of one layer is flattened into the top cell, and every square closer
    than the spacing to another is dropped. The partitions' fill stays in their own cell."""
    um = 1.0 / layout.dbu
    index = layout.layer(layer, datatype)
    holder = layout.create_cell(f"{prefix}_HOLD")
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(prefix):
            holder.insert(instance.cell_inst)
            instance.delete()
    squares = db.Region()
    squares.insert(holder.begin_shapes_rec(index))
    layout.delete_cell_rec(holder.cell_index())
    for cell in list(layout.each_cell()):
        if cell.name.startswith(prefix) and cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
            layout.delete_cell(cell.cell_index())
    close = squares.space_check(int(round(space * um))).polygons(1)
    kept = squares.not_interacting(close)
    top.shapes(index).insert(kept)
    return squares.count() - kept.count()


def main():
    args = arguments()
    layout, top, partition = stream(args)
    print(f"gds: streamed, {time.process_time():.0f} s", flush=True)
    um = 1.0 / layout.dbu
    die = top.bbox()
    die_region = db.Region(die)

    # Outlines: SRAMs, which the top may fill above on its own layers, the partitions, which have
    # their own fill on every layer up to TopMetal1, and every standard cell
    srams = db.Region()
    partitions = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        outline = db.Region(instance.bbox())
        if name.startswith("RM_"):
            srams += outline
        elif name == PARTITION:
            partitions += outline
        else:
            cells += outline
    srams.merge()
    partitions.merge()
    cells.merge()
    inside = die_region.sized(int(-2.0 * um))
    skip = layout.cell(PARTITION).cell_index() if layout.has_cell(PARTITION) else None
    top_layers = set(args.fill_top_layers.split(","))

    report = []
    for name, (layer, datatype, sizes, gap, space) in link_gds.METAL_FILL.items():
        shapes = drawn(layout, top, layer, link_gds.METAL_DRAWN[layer], skip)
        keepout = shapes.sized(int(space * um)) + partitions.sized(int(space * um))
        if name not in top_layers:
            keepout += srams.sized(int(space * um))
        if name == "Metal1":
            keepout += cells.sized(int(space * um))
        area = (inside - keepout).merged()
        count = link_gds.fill(layout, top, die, area, sizes, gap, args.tile, f"TOP_FILL_{name}", layer, datatype)
        dropped = drop_close_fill(layout, top, f"TOP_FILL_{name}_", layer, datatype, link_gds.FILL_SPACE[name])
        report.append((name, count))
        print(f"gds: {name} fill, {dropped} squares dropped for spacing", flush=True)
        print(f"gds: {name} filled, {time.process_time():.0f} s", flush=True)

    keepout = (srams + partitions + cells).sized(int(link_gds.FRONT_END_MARGIN * um))
    area = (inside - keepout).merged()
    layer, datatype, size, gap = link_gds.ACTIV_FILL
    report.append(("Activ", link_gds.fill(layout, top, die, area, (size,), gap, args.tile, "TOP_FILL_Activ", layer, datatype)))

    # Densities are left to the kit's deck: an estimate here would merge every shape of the four
    # partitions on each layer.
    for name, count in report:
        print(f"gds: {count} fill arrays on {name}")
    if not partition:
        print("gds: the partitions are empty cells, so fill inside them is not counted")
    link_gds.write(layout, args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
