#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Write a GDS with one sg13g2_inv_1 whose pin A joins a Metal2 plate through a Via1. "
                "With no driver, no diffusion protects the gate, so the strict antenna check must fail.")
parser.add_argument("out", help="GDS to write")
parser.add_argument("--plate", type=float, default=20.0, help="side of the Metal2 plate in um, 0 for none")
parser.add_argument("--driver", action="store_true",
                    help="add a second inverter whose output joins the plate only through a Metal3 bridge, "
                         "which the kit's deck passes")
parser.add_argument("--top", default="antenna_case")
args = parser.parse_args()

CELL = "sg13g2_inv_1"
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
# Pins of sg13g2_inv_1 in the kit's LEF, on Metal1: A is RECT 0.31 1.52
# 0.625 1.85 and Y is RECT 0.855 0.61 1.085 3.175.
PIN_A = (0.31, 1.52, 0.625, 1.85)
DRIVER_X = -5.0
DRIVER_Y_PIN = (DRIVER_X + 0.97, 1.0)
VIA_SIDE = 0.19

library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
try:
    layout.read(library)
except RuntimeError as error:
    sys.exit(f"antenna_bad_case: cannot read {library}: {error}")
cell = layout.cell(CELL)
if cell is None:
    sys.exit(f"antenna_bad_case: no cell {CELL} in {library}")

top = layout.create_cell(args.top)
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0, 0)))
if args.plate > 0:
    x = (PIN_A[0] + PIN_A[2]) / 2
    y = (PIN_A[1] + PIN_A[3]) / 2
    half = VIA_SIDE / 2
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(x - half, y - half, x + half, y + half))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    plate = db.DBox(x - half - 0.05, y - args.plate, x + args.plate, y + half + 0.05)
    top.shapes(layout.layer(*METAL2)).insert(plate)
if args.plate > 0 and args.driver:
    def square(layer, cx, cy, side):
        top.shapes(layout.layer(*layer)).insert(db.DBox(cx - side / 2, cy - side / 2, cx + side / 2, cy + side / 2))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(DRIVER_X, 0)))
    dx, dy = DRIVER_Y_PIN
    land_x = x + 2.0
    square(VIA1, dx, dy, VIA_SIDE)
    square(METAL2, dx, dy, 0.4)
    square(VIA2, dx, dy, VIA_SIDE)
    square(VIA2, land_x, dy, VIA_SIDE)
    top.shapes(layout.layer(*METAL3)).insert(db.DBox(dx - 0.2, dy - 0.2, land_x + 0.2, dy + 0.2))

# Keep only the test cell and what it uses.
keep = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep])
layout.write(args.out)
area = plate.area() if args.plate > 0 else 0.0
driver = ", driven through Metal3 only" if args.plate > 0 and args.driver else ""
print(f"antenna_bad_case: {args.out}, {CELL} with a Metal2 plate of {area:.0f} um2 on pin A{driver}")
