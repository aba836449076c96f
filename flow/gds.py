import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a DEF into GDS with the library layouts merged in.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--gds", action="append", default=[], help="library layouts, searched in order")
parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
parser.add_argument("--sealring", help="layout whose top cell goes into the design's top cell")
parser.add_argument("--bond-pad", default="bondpad_70x70")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# LAYERS
# GDS numbers of the kit, by layer name.
LAYERS = {
    "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0),
    "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0), "TopVia2": (133, 0),
    "Passiv": (9, 0), "dfpad": (41, 0), "prBoundary": (189, 0),
}

with open(args.rules) as file:
    rules = json.load(file)["drc_rules"]

# READ DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
# The reader takes a relative LEF path from the DEF's folder, so every path
# is made absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_regions = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: the DEF gave {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
print(f"gds: read {args.def_file} as {top.name} in {time.time() - start:.1f} s")

# MACROS
# Every master of the DEF must come from a LEF, as the reader places a
# macro that it does not know as an empty cell without its size.
masters = {instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")}
lef_macros = set()
for path in args.lef:
    with open(path) as file:
        lef_macros.update(re.findall(r"^\s*MACRO (\S+)", file.read(), re.M))
unknown = sorted(masters - lef_macros)
if unknown:
    sys.exit(f"gds: no LEF macro for {' '.join(unknown[:10])}")

# LIBRARY LAYOUTS
# Each master that a library holds is emptied and gets a copy of the
# library's cell tree. Cells below a master may share names across the
# libraries (the SRAMs share their own cells), and copy_tree keeps each
# library's copy apart.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {library.dbu}, the DEF {dbu}")
    libraries.append((path, library))

merged = {}
for name in sorted(masters):
    for path, library in libraries:
        if library.has_cell(name):
            cell = layout.cell(name)
            cell.clear()
            cell.copy_tree(library.cell(name))
            merged[name] = path
            break


# BOND PAD
# The kit ships no bond pad cell, so it is drawn here on the LEF outline.
# The pad opening (dfpad and Passiv) stops short of the edge that abuts the
# pad cell by the exit length of rule Pad.fR, so the pad's own metal forms
# the exit. The via arrays lie in that strip only, as no TopVia2 may lie
# under the opening (Pad.kR). The edge that faces the pad cell is the top
# edge (y = height), as the pad is placed in the pad cell's orientation.
def via_array(cell, layer, box, size, space):
    pitch = size + space
    columns = int((box.width() - size) // pitch) + 1
    rows = int((box.height() - size) // pitch) + 1
    x0 = box.left + (box.width() - (columns - 1) * pitch - size) / 2
    y0 = box.bottom + (box.height() - (rows - 1) * pitch - size) / 2
    shapes = cell.shapes(layout.layer(*LAYERS[layer]))
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * pitch
            y = y0 + row * pitch
            shapes.insert(db.DBox(x, y, x + size, y + size))


def lef_size(name):
    pattern = re.compile(rf"^MACRO {re.escape(name)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", re.M | re.S)
    for path in args.lef:
        with open(path) as file:
            found = pattern.search(file.read())
        if found:
            return float(found[1]), float(found[2])
    sys.exit(f"gds: no LEF gives the size of {name}")


def draw_bond_pad(cell):
    cell.clear()
    width, height = lef_size(cell.name)
    plate = db.DBox(0, 0, width, height)
    exit_length = rules["Pad_fR"]
    opening = db.DBox(0, 0, width, height - exit_length)
    passivation = opening.enlarged(-rules["Pas_c"], -rules["Pas_c"])
    for metal in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        cell.shapes(layout.layer(*LAYERS[metal])).insert(plate)
    cell.shapes(layout.layer(*LAYERS["dfpad"])).insert(opening)
    cell.shapes(layout.layer(*LAYERS["Passiv"])).insert(passivation)

    # Cuts keep twice their own spacing, clear of the array rules, and one
    # micron inside the strip on every side.
    strip = db.DBox(1.0, height - exit_length + 1.0, width - 1.0, height - 1.0)
    for via, size, space in (("Via2", rules["Vn_a"], 2 * rules["Vn_b1"]),
                             ("Via3", rules["Vn_a"], 2 * rules["Vn_b1"]),
                             ("Via4", rules["Vn_a"], 2 * rules["Vn_b1"]),
                             ("TopVia1", rules["TV1_a"], 2 * rules["TV1_b"]),
                             ("TopVia2", rules["TV2_a"], 2 * rules["TV2_b"])):
        via_array(cell, via, strip, size, space)


if args.bond_pad in masters and args.bond_pad not in merged:
    draw_bond_pad(layout.cell(args.bond_pad))
    merged[args.bond_pad] = "drawn"

missing = sorted(masters - set(merged))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# SEAL RING
if args.sealring:
    ring = db.Layout()
    ring.read(args.sealring)
    ring_top = ring.top_cells()
    if len(ring_top) != 1:
        sys.exit(f"gds: {args.sealring} has {len(ring_top)} top cells")
    holder = layout.create_cell("sealring_placed")
    holder.copy_tree(ring_top[0])
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))

# BOUNDARY
# The die area goes on prBoundary, which the density rules measure over.
die = None
for shape in top.shapes(layout.layer(189, 4)).each():
    die = shape.bbox()
if die is None:
    sys.exit("gds: the DEF has no DIEAREA")
top.shapes(layout.layer(*LAYERS["prBoundary"])).insert(die)

# WRITE
for cell in [cell for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(args.out, save)

counts = {}
for name, source in merged.items():
    counts[source] = counts.get(source, 0) + 1
for source, count in counts.items():
    print(f"gds: {count} masters from {source}")
print(f"gds: wrote {args.out} in {time.time() - start:.1f} s")
