"""Draws a level's layout from its DEF and LEF views into a PNG for the documents."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow platform")
    parser.add_argument("--map", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
