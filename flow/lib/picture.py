"""Draws a level's floorplan from its DEF and LEF views into a PNG for the documents."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# colours
BACKGROUND = 0xFFFFFF
DIE_FRAME = 0x404040
CELL_FILL = 0xE2E2E2
TEXT = 0x1A1A1A
UNGROUPED = 0x9A9A9A
# fill and frame of each block master, the largest master first
BLOCK_COLORS = [
    (0xC6DBEF, 0x2C5D8F),
    (0xFDD8B0, 0xA6500A),
    (0xD4ECC9, 0x2A7A3B),
    (0xE5D3EA, 0x6D3A83),
    (0xF3E6BF, 0x85640F),
]
PORT_COLORS = [0x1F77B4, 0xD62728, 0x2CA02C, 0x9467BD, 0xFF7F0E, 0x8C564B, 0xE377C2, 0x17BECF, 0x8A8A00]

# KLayout's bitmap fonts: advance and line pitch in pixels of each font size
FONTS = {0: (8, 15), 1: (9, 17), 2: (11, 20), 3: (13, 25)}
# size of the port labels, title and legend
LABEL_FONT = 1
CHAR_WIDTH, LINE_HEIGHT = FONTS[LABEL_FONT]

# marks and margins, in pixels
EDGE_GAP = 4
BAR = 5
LANE = 8
LABEL_GAP = 5
PAD = 10
SWATCH = 11
# Pins of a group further apart than this along an edge get bars of their own, so that a bar never
# suggests pins where there are none.
SEGMENT_GAP = 12


def fail(message):
    sys.exit(f"picture: {message}")


def wrap(name, width):
    """Breaks a hierarchical name after its dividers into lines of at most width characters."""
    lines = [""]
    for part in re.split(r"(?<=[./])", name):
        if lines[-1] and len(lines[-1]) + len(part) > width:
            lines.append("")
        lines[-1] += part
    return lines


def lay_out_ports(ports, groups, scale):
    """Bars of each port group along the die edges, a lane each where groups overlap, at scale um a pixel."""
    sides = {}
    for side, pins in ports.items():
        positions = {}
        for position, group in pins:
            positions.setdefault(group, []).append(position)

        marks = []
        for group, along in positions.items():
            along.sort()
            segments = [[along[0], along[0]]]
            for position in along[1:]:
                if position - segments[-1][1] > SEGMENT_GAP * scale:
                    segments.append([position, position])
                else:
                    segments[-1][1] = position
            start = along[0]
            # On the south and north edges the label sits in the lane, before the first bar.
            if side in "SN" and groups[group][0]:
                start -= (LABEL_GAP + CHAR_WIDTH * len(groups[group][0])) * scale
            marks.append([start, along[-1], group, segments, 0])

        lane_ends = []
        for mark in sorted(marks):
            lane = next((i for i, end in enumerate(lane_ends) if end + PAD * scale < mark[0]), len(lane_ends))
            if lane == len(lane_ends):
                lane_ends.append(mark[1])
            lane_ends[lane] = mark[1]
            mark[4] = lane
        sides[side] = (len(lane_ends), marks)
    return sides


def show_layers(view, layers, font):
    """Shows the shapes, later ones on top, and over them the texts of one font size or none."""
    view.clear_layers()
    for index, fill, frame, width, hollow, size in sorted(layers, key=lambda layer: layer[5] is not None):
        if size is not None and size != font:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    if font is not None:
        view.set_config("default-font-size", str(font))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--ports", action="append", default=[], metavar="NAME=PATTERN[,PATTERN...]",
                        help="port group: pins whose names match a pattern, first group first")
    parser.add_argument("--size", type=int, default=1000, help="long side of the picture in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    groups = []
    for spec in args.ports:
        name, _, patterns = spec.partition("=")
        if not name or not patterns:
            fail(f"port group '{spec}' is not NAME=PATTERN[,PATTERN...]")
        groups.append((name, patterns.split(","), PORT_COLORS[len(groups) % len(PORT_COLORS)]))

    # masters
    masters = {}
    for path in args.lef:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = ["", 0.0, 0.0]
                elif master and words[0] == "CLASS":
                    masters[master][0] = words[1]
                elif master and words[0] == "SIZE":
                    masters[master][1:] = [float(words[1]), float(words[3])]
                elif master and words[0] == "END" and words[1:2] == [master]:
                    master = None

    # supply pins
    supplies = set()
    with open(args.def_file) as def_text:
        in_pins = False
        for line in def_text:
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) .*\+ USE (POWER|GROUND)", line)
                if match:
                    supplies.add(match.group(1))

    # layout
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(args.def_file, options)
    except RuntimeError as error:
        fail(f"cannot read {args.def_file}: {error}")
    top = layout.top_cell()
    if top is None or top.child_instances() == 0:
        fail(f"{args.def_file} places no components")
    outline = layout.find_layer("OUTLINE")
    if outline is None or top.shapes(outline).is_empty():
        fail(f"{args.def_file} has no die area")
    die = db.Region(top.shapes(outline)).bbox().to_dtype(layout.dbu)

    # instances
    cells = db.Region()
    blocks = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        if master not in masters:
            fail(f"master {master} of {instance.property('name')} is in no LEF")
        kind, master_width, master_height = masters[master]
        box = db.DBox(0, 0, master_width, master_height).transformed(instance.dcplx_trans)
        if kind == "BLOCK":
            blocks.append((instance.property("name"), master, box))
        else:
            cells.insert(box.to_itype(layout.dbu))
    cells.merge()
    block_masters = sorted({master for _, master, _ in blocks}, key=lambda master: -masters[master][1] * masters[master][2])

    # ports
    ports = {}
    ungrouped = set()
    matched = [0] * len(groups)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            name = shape.property("pin")
            if name is None or name in supplies:
                continue
            group = next((i for i, (_, patterns, _) in enumerate(groups)
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), -1)
            if group < 0:
                ungrouped.add(name)
            else:
                matched[group] += 1
            center = shape.dbbox().center()
            distances = {"W": center.x - die.left, "E": die.right - center.x,
                         "S": center.y - die.bottom, "N": die.top - center.y}
            side = min(distances, key=distances.get)
            ports.setdefault(side, []).append((center.y if side in "WE" else center.x, group))
    for (name, _, _), count in zip(groups, matched):
        if count == 0:
            fail(f"port group {name} matches no pin")
    groups.append(("", [], UNGROUPED))

    # scale and margins
    # The margins hold the port lanes and labels, whose widths are fixed in pixels, so the scale that
    # brings the long side to the asked size is found in a few rounds.
    title = f"{top.name}  {die.width():.2f} x {die.height():.2f} um"
    legend = [("standard cells", CELL_FILL, CELL_FILL)]
    legend += [(master, *BLOCK_COLORS[i % len(BLOCK_COLORS)]) for i, master in enumerate(block_masters)]
    scale = max(die.width(), die.height()) / args.size
    for _ in range(4):
        sides = lay_out_ports(ports, groups, scale)
        margin = {}
        for side in "WESN":
            lanes, marks = sides.get(side, (0, []))
            if side in "WE" and marks:
                label = max(len(groups[mark[2]][0]) for mark in marks) * CHAR_WIDTH
                margin[side] = EDGE_GAP + lanes * LANE + LABEL_GAP + label + PAD
            elif marks:
                margin[side] = EDGE_GAP + lanes * LINE_HEIGHT + PAD
            else:
                margin[side] = PAD
        canvas_width = die.width() / scale + margin["W"] + margin["E"]
        rows = [[]]
        used = PAD + len(title) * CHAR_WIDTH + 2 * PAD
        for entry in legend:
            entry_width = SWATCH + LABEL_GAP + len(entry[0]) * CHAR_WIDTH + 2 * PAD
            if used + entry_width > canvas_width - PAD and rows[-1]:
                rows.append([])
                used = PAD
            rows[-1].append((used, entry))
            used += entry_width
        margin["N"] += len(rows) * LINE_HEIGHT + PAD
        scale = max(die.width() / (args.size - margin["W"] - margin["E"]),
                    die.height() / (args.size - margin["S"] - margin["N"]))
    width = round(die.width() / scale + margin["W"] + margin["E"])
    height = round(die.height() / scale + margin["S"] + margin["N"])
    canvas = db.DBox(die.left - margin["W"] * scale, die.bottom - margin["S"] * scale, 0, 0)
    canvas.right = canvas.left + width * scale
    canvas.top = canvas.bottom + height * scale

    # picture layers: index, fill, frame, frame width, hollow, font size of its texts
    picture = db.Layout()
    picture.dbu = layout.dbu
    sheet = picture.create_cell(top.name)
    layers = []
    text_layers = {}

    def shape_layer(fill, frame, width=1, hollow=False):
        layers.append((len(layers), fill, frame, width, hollow, None))
        return picture.layer(len(layers) - 1, 0)

    def text(string, x, y, size=LABEL_FONT, color=TEXT, horizontal=db.Text.HAlignCenter):
        if (size, color) not in text_layers:
            text_layers[size, color] = picture.layer(len(layers), 0)
            layers.append((len(layers), color, color, 0, False, size))
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = horizontal
        label.valign = db.Text.VAlignCenter
        sheet.shapes(text_layers[size, color]).insert(label)

    # die and standard cells
    sheet.shapes(shape_layer(CELL_FILL, CELL_FILL)).insert(cells)
    sheet.shapes(shape_layer(BACKGROUND, DIE_FRAME, width=2, hollow=True)).insert(die)

    # blocks and their names
    # A name takes the largest font that fits inside its block. A name that fits nowhere goes onto a
    # white label on the block's top or bottom edge, in the largest font and at the place covering
    # the least of the block that clear the other blocks and labels.
    label_layers = {}
    for i, master in enumerate(block_masters):
        fill, frame = BLOCK_COLORS[i % len(BLOCK_COLORS)]
        layer = shape_layer(fill, frame, width=2)
        for _, block_master, box in blocks:
            if block_master == master:
                sheet.shapes(layer).insert(box)
        label_layers[master] = shape_layer(BACKGROUND, frame)
    taken = [box for _, _, box in blocks]
    for name, master, box in sorted(blocks):
        inner = box.enlarged(-2 * scale, -2 * scale)
        center = box.center()
        choices = []
        for size, (advance, pitch) in sorted(FONTS.items(), reverse=True):
            lines = wrap(name, max(1, int((inner.width() / scale - 2 * LABEL_GAP) / advance)))
            half_width = (max(len(line) for line in lines) * advance + 2 * LABEL_GAP) * scale / 2
            half_height = (len(lines) * pitch + 4) * scale / 2
            label = db.DBox(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)
            choices.append((size, lines, label))
        inside = [choice for choice in choices if choice[2].inside(inner)]
        if inside:
            size, lines, label = inside[0]
            text("\n".join(lines), center.x, center.y, size)
            continue

        others = [other for other in taken if other != box]
        size, lines, label = choices[-1]
        for choice_size, choice_lines, choice_label in choices:
            steps = range(int(choice_label.height() / scale) + 1)
            shifts = [box.top + 2 * scale - choice_label.bottom - step * scale for step in steps]
            shifts += [box.bottom - 2 * scale - choice_label.top + step * scale for step in steps]
            candidates = [choice_label.moved(0, shift) for shift in shifts]
            free = [candidate for candidate in candidates
                    if candidate.inside(die) and not any(candidate.overlaps(other) for other in others)]
            if free:
                size, lines = choice_size, choice_lines
                label = min(free, key=lambda candidate: (candidate & box).height() if candidate.overlaps(box) else 0)
                break
        taken.append(label)
        sheet.shapes(label_layers[master]).insert(label)
        text("\n".join(lines), label.center().x, label.center().y, size)

    # port bars and labels
    # West and east labels go beyond the lanes and are spread apart where they would collide; south
    # and north labels sit in their lane before the first bar.
    port_layers = [shape_layer(color, color, width=0) for _, _, color in groups]
    edge_labels = {"W": [], "E": []}
    for side, (_, marks) in sides.items():
        for _, end, group, segments, lane in marks:
            name, _, color = groups[group]
            for low, high in segments:
                middle = (low + high) / 2
                half = max(high - low, 3 * scale) / 2
                if side in "WE":
                    offset = (EDGE_GAP + lane * LANE) * scale
                    x = die.left - offset - BAR * scale if side == "W" else die.right + offset
                    bar = db.DBox(x, middle - half, x + BAR * scale, middle + half)
                else:
                    offset = (EDGE_GAP + (lane + 0.5) * LINE_HEIGHT) * scale
                    y = die.bottom - offset if side == "S" else die.top + offset
                    bar = db.DBox(middle - half, y - BAR * scale / 2, middle + half, y + BAR * scale / 2)
                sheet.shapes(port_layers[group]).insert(bar)
            if not name:
                continue
            if side in "WE":
                edge_labels[side].append([(segments[0][0] + end) / 2, group])
            else:
                offset = (EDGE_GAP + (lane + 0.5) * LINE_HEIGHT) * scale
                y = die.bottom - offset if side == "S" else die.top + offset
                text(name, segments[0][0] - LABEL_GAP * scale, y, color=color, horizontal=db.Text.HAlignRight)
    for side, labels in edge_labels.items():
        labels.sort()
        for previous, label in zip(labels, labels[1:]):
            label[0] = max(label[0], previous[0] + LINE_HEIGHT * scale)
        offset = (EDGE_GAP + sides.get(side, (0,))[0] * LANE + LABEL_GAP) * scale
        for y, group in labels:
            name, _, color = groups[group]
            if side == "W":
                text(name, die.left - offset, y, color=color, horizontal=db.Text.HAlignRight)
            else:
                text(name, die.right + offset, y, color=color, horizontal=db.Text.HAlignLeft)

    # title and legend
    text(title, canvas.left + PAD * scale, canvas.top - (PAD + LINE_HEIGHT / 2) * scale, horizontal=db.Text.HAlignLeft)
    for row, entries in enumerate(rows):
        y = canvas.top - (PAD + (row + 0.5) * LINE_HEIGHT) * scale
        for x, (name, fill, frame) in entries:
            left = canvas.left + x * scale
            swatch = db.DBox(left, y - SWATCH * scale / 2, left + SWATCH * scale, y + SWATCH * scale / 2)
            sheet.shapes(shape_layer(fill, frame)).insert(swatch)
            text(name, left + (SWATCH + LABEL_GAP) * scale, y, horizontal=db.Text.HAlignLeft)

    # drawing
    # A view draws all its texts in one font size, so the texts of each size are drawn in a pass of
    # their own and patched onto a picture without texts.
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    show_layers(view, layers, None)
    view.max_hier()
    bare = view.get_pixels_with_options(width, height, 0, 1, 0, canvas)
    image = bare.dup()
    for size in sorted({size for size, _ in text_layers}):
        show_layers(view, layers, size)
        image.patch(bare.diff(view.get_pixels_with_options(width, height, 0, 1, 0, canvas)))
    image.write_png(args.out)

    pins = sum(len(pins) for pins in ports.values())
    print(f"picture: {args.out}, {width} x {height} pixels, {os.path.getsize(args.out) // 1024} KB, "
          f"{len(blocks)} blocks, {pins} pin shapes, {len(ungrouped)} pins in no group")


if __name__ == "__main__":
    main()
