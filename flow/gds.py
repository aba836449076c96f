import argparse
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
parser.add_argument("--sealring", help="layout whose top cell goes into the design's top cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# LAYERS
PR_BOUNDARY = (189, 0)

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
top.shapes(layout.layer(*PR_BOUNDARY)).insert(die)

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
