#!/usr/bin/env python3
"""Writes TopMetal2 test layouts: tm2_parallel_lines.py OUT_PASS.gds OUT_FAIL.gds"""

import sys

import klayout.db as db


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_lines")
    metal = layout.layer(134, 0)
    for left, bottom, right, top_edge in boxes:
        top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


# Each pair below is legal: a gap of 5 um or more, a run of 50 um or less, or both lines 5 um wide
# and narrower.
legal = [
    (0, 0, 6, 100), (11, 0, 17, 100),
    (40, 0, 46, 40), (50, 20, 56, 60),
    (80, 0, 85, 200), (88, 0, 93, 200),
    (120, 0, 126, 50), (129, 0, 135, 50),
]
# A 6 um strap 4 um from a 3 um line over 60 um, and a notch of 4.5 um between two 8 um prongs
# over 80 um.
illegal = legal + [
    (200, 0, 206, 60), (210, 0, 213, 60),
    (300, 0, 308, 100), (312.5, 20, 320.5, 100), (300, 0, 320.5, 20),
]

write(sys.argv[1], legal)
write(sys.argv[2], illegal)
