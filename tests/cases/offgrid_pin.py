#!/usr/bin/env python3
"""Writes a Metal1 pin off the 5 nm grid, beside a kit-named cell with another: offgrid_pin.py OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("offgrid_case")
sram = layout.create_cell("RM_IHPSG13_1P_64x64_c2_bm_bist")

# Metal1 and its pin shape, 1 nm off the grid, in the design's own cell
top.shapes(layout.layer(8, 0)).insert(db.DBox(0.0, 0.0, 2.001, 0.5))
top.shapes(layout.layer(8, 2)).insert(db.DBox(0.0, 0.0, 2.001, 0.5))

# The same inside a kit SRAM cell, which the check takes as a black box
sram.shapes(layout.layer(8, 0)).insert(db.DBox(0.0, 0.0, 2.001, 0.5))
sram.shapes(layout.layer(8, 2)).insert(db.DBox(0.0, 0.0, 2.001, 0.5))
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(10.0, 0.0)))
layout.write(sys.argv[1])
