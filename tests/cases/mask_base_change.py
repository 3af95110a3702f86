#!/usr/bin/env python3
"""Two layouts of one top, the later with one Activ shape moved: mask_base_change.py BEFORE.gds AFTER.gds"""

import sys

import klayout.db as db

ACTIV = (1, 0)
METAL2 = (10, 0)


def write(path, moved):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mask_case")
    device = layout.create_cell("mask_case_device")

    # placed cell, one Activ shape moved
    shift = 0.1 if moved else 0.0
    device.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.0, 0.0, 1.0, 0.5))
    device.shapes(layout.layer(*ACTIV)).insert(db.DBox(1.5 + shift, 0.0, 2.5 + shift, 0.5))
    for x in (0.0, 5.0, 10.0):
        top.insert(db.DCellInstArray(device.cell_index(), db.DTrans(x, 0.0)))

    # the top's own Activ and Metal2
    top.shapes(layout.layer(*ACTIV)).insert(db.DBox(0.0, 2.0, 12.5, 2.5))
    metal2 = layout.layer(*METAL2)
    top.shapes(metal2).insert(db.DBox(0.0, 1.0, 12.5, 1.2))
    top.shapes(metal2).insert(db.DPath([db.DPoint(1.0, 3.0), db.DPoint(11.0, 3.0)], 0.2))
    layout.write(path)


write(sys.argv[1], moved=False)
write(sys.argv[2], moved=True)
