import argparse
import fnmatch
import json
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Metal and active fill inside the seal ring, in tiles.")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
parser.add_argument("--tile", type=float, default=400.0, help="side of the tiles that are filled one by one (um)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--filler-cells", default="", help="glob of the row filler cells, which take Metal1 fill between their rails")
parser.add_argument("--report", help="density table to write")
args = parser.parse_args()
start = time.time()

with open(args.rules) as file:
    rules = json.load(file)["drc_rules"]

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill: {args.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# FILL PATTERNS
# One unit cell a pattern, repeated on a grid from the die corner, so that
# units from neighbouring tiles keep the pattern's own spacing. Sizes are
# in um; "keep" is the clearance that the unit's box keeps from every
# keep-out shape, fill already placed included.
#
# The front-end unit is a dummy gate: an Activ:filler square crossed by a
# GatPoly:filler bar that overhangs it by 0.5 um at both ends (GFil.j wants
# 0.18), since both layers fall short of their global minimum otherwise.
# Its keep-out is every cell, the seal ring and the bond pad openings.
#
# Metal units are squares under the largest fill width (MFil.a2, 5 um),
# sized per layer so that the routed layers stay under the 60% global
# maximum. A second pass of 1 um squares fills what the routing leaves
# between its wires, as the large squares alone left the logic bands near
# 15% on Metal2 to Metal5. Row filler cells hold nothing on Metal1 but
# their rails, so Metal1 also gets bars between the rails of every row
# (unit "rows": the grid steps by the row height from the rows' origin);
# without them the logic bands stay under 20% Metal1. TopMetal units are
# 8 um squares 3.2 um apart, as the kit's own fill reports false spacing
# markers at exactly 3.0 um.
def squares(name, pair, size, pitch, keep, layers):
    margin = (pitch - size) / 2
    return {"name": name, "pitch": (pitch, pitch), "keep": keep, "layers": layers,
            "shapes": [(pair, (margin, margin, margin + size, margin + size))]}


metal_keep = rules["MFil_c"]
PATTERNS = [
    {"name": "feol", "pitch": (5.0, 5.7), "keep": 1.5, "layers": ["Activ", "GatPoly", "NWell"],
     "shapes": [((1, 22), (0.3, 0.9, 4.7, 4.7)), ((5, 22), (0.8, 0.4, 4.2, 5.2))]},
    squares("metal1", (8, 22), 4.0, 5.0, metal_keep, ["Metal1"]),
    {"name": "metal1_rows", "pitch": (5.0, None), "keep": metal_keep, "layers": ["Metal1"], "rows": True,
     "shapes": [((8, 22), (0.3, 0.7, 4.7, 3.08))]},
    squares("metal1_small", (8, 22), 1.0, 1.5, metal_keep, ["Metal1"]),
    squares("metal2", (10, 22), 3.6, 5.0, metal_keep, ["Metal2"]),
    squares("metal2_small", (10, 22), 1.0, 1.5, metal_keep, ["Metal2"]),
    squares("metal3", (30, 22), 3.2, 5.0, metal_keep, ["Metal3"]),
    squares("metal3_small", (30, 22), 1.0, 1.5, metal_keep, ["Metal3"]),
    squares("metal4", (50, 22), 3.2, 5.0, metal_keep, ["Metal4"]),
    squares("metal4_small", (50, 22), 1.0, 1.5, metal_keep, ["Metal4"]),
    squares("metal5", (67, 22), 3.2, 5.0, metal_keep, ["Metal5"]),
    squares("metal5_small", (67, 22), 1.0, 1.5, metal_keep, ["Metal5"]),
    squares("topmetal1", (126, 22), 8.0, 11.2, rules["TM1Fil_c"], ["TopMetal1"]),
    squares("topmetal2", (134, 22), 8.0, 11.2, rules["TM2Fil_c"], ["TopMetal2"]),
]

# Drawn and fill layers whose shapes the fill keeps clear of, and that mark
# a cell as using the layer.
DRAWN = {
    "Activ": [(1, 0), (1, 22)], "GatPoly": [(5, 0), (5, 22)], "NWell": [(31, 0)],
    "Metal1": [(8, 0), (8, 22)], "Metal2": [(10, 0), (10, 22)], "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)], "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)], "TopMetal2": [(134, 0), (134, 22)],
}
SEAL_RING = (39, 0)
PAD_OPENING = (41, 0)
BOUNDARY = (189, 0)

# FILL AREA
# Inside the seal ring, kept 5 um off its inner edge (Seal.b asks 4.9 um of
# Activ), and off the bond pad openings by the pad-to-Activ distance
# (Pad.d1R) on every layer, as no pad needs fill under it.
seal = db.Region(top.begin_shapes_rec(layer(*SEAL_RING))).merged()
if seal.is_empty():
    sys.exit("fill: the layout has no seal ring (EdgeSeal), so it has no fill area")
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
inside = inside.merged().sized(-um(5.0))
openings = db.Region(top.begin_shapes_rec(layer(*PAD_OPENING))).merged()
inside -= openings.sized(um(rules["Pad_d1R"] + 1.0))

# CELLS
# Each instance in the top cell is a cell of the design, but for the vias
# that the DEF reader draws as cells (VIA_*) and the seal ring. A cell
# keeps fill out of its outline on every layer that its own layout uses,
# and every cell keeps the front-end fill out, so no device layer is drawn
# over a cell.
cells = {}
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_") and cell.bbox(layer(*SEAL_RING)).empty():
        cells.setdefault(cell.cell_index(), []).append(instance)


def uses(cell_index, names):
    cell = layout.cell(cell_index)
    return any(not cell.bbox(layer(*pair)).empty() for name in names for pair in DRAWN[name])


fillers = {cell_index for cell_index in cells
           if args.filler_cells and fnmatch.fnmatch(layout.cell(cell_index).name, args.filler_cells)}
outlines = {}
for pattern in PATTERNS:
    region = db.Region()
    blocking = []
    for cell_index, instances in cells.items():
        if pattern.get("rows") and cell_index in fillers:
            continue
        if pattern["name"] == "feol" or uses(cell_index, pattern["layers"]):
            blocking.append(cell_index)
            for instance in instances:
                region.insert(instance.bbox())
    outlines[pattern["name"]] = (region.merged(), blocking)

# ROWS
# The first filler's outline gives the row height and the rows' origin.
rows = None
for cell_index in fillers:
    instance = cells[cell_index][0]
    outline = layout.cell(cell_index).bbox(layer(189, 4)).transformed(instance.cplx_trans)
    rows = (outline.bottom, outline.height())
    break


# UNIT CELLS
fill_holder = layout.create_cell(f"{top.name}_fill")
top.insert(db.CellInstArray(fill_holder.cell_index(), db.Trans()))
units = {}
for pattern in PATTERNS:
    unit = layout.create_cell(f"{top.name}_fill_{pattern['name']}")
    for pair, (x0, y0, x1, y1) in pattern["shapes"]:
        unit.shapes(layer(*pair)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    units[pattern["name"]] = unit


# TILES
# The die is filled tile by tile, on one grid for each pattern from the die
# corner. A tile is a whole number of pitches, and its fill area reaches
# past its far edges by one unit less a pitch, so that every grid site
# belongs to exactly one tile. A unit is placed where its box, grown by the
# clearance, lies inside the fill area and off every keep-out shape.
# KLayout's fill_region places the units and joins rows of them into arrays.
die = top.bbox()
boundary = top.bbox(layer(*BOUNDARY))
if not boundary.empty():
    die = boundary


def keep_out(pattern, box):
    region, blocking = outlines[pattern["name"]]
    reach = box.enlarged(um(pattern["keep"]) + 1, um(pattern["keep"]) + 1)
    shapes = db.Region()
    for name in pattern["layers"]:
        for pair in DRAWN[name]:
            found = top.begin_shapes_rec_touching(layer(*pair), reach)
            found.unselect_cells(blocking + [units[pattern["name"]].cell_index()])
            shapes.insert(found)
    shapes += region.interacting(db.Region(reach))
    return shapes


for pattern in PATTERNS:
    unit = units[pattern["name"]]
    footprint = unit.bbox().enlarged(um(pattern["keep"]), um(pattern["keep"]))
    if pattern.get("rows"):
        if rows is None:
            continue
        pitch_x, pitch_y = um(pattern["pitch"][0]), rows[1]
        origin = db.Point(die.left + footprint.left, rows[0] + footprint.bottom)
    else:
        pitch_x, pitch_y = (um(value) for value in pattern["pitch"])
        origin = db.Point(die.left, die.bottom)
    tile_x = pitch_x * max(1, round(um(args.tile) / pitch_x))
    tile_y = pitch_y * max(1, round(um(args.tile) / pitch_y))
    first_x = origin.x - -(-(origin.x - die.left) // tile_x) * tile_x
    first_y = origin.y - -(-(origin.y - die.bottom) // tile_y) * tile_y
    for tile_bottom in range(first_y, die.top, tile_y):
        for tile_left in range(first_x, die.right, tile_x):
            reach = db.Box(tile_left, tile_bottom, tile_left + tile_x - pitch_x + footprint.width(),
                           tile_bottom + tile_y - pitch_y + footprint.height())
            area = inside & db.Region(reach)
            if area.is_empty():
                continue
            fill_holder.fill_region(area, unit.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                                    origin, exclude_area=keep_out(pattern, reach))
    layout.update()
    count = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                for instance in fill_holder.each_inst() if instance.cell_index == unit.cell_index())
    print(f"fill: {pattern['name']}: {count} units, {time.time() - start:.0f} s", flush=True)

# WRITE
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(args.out, save)
print(f"fill: wrote {args.out} in {time.time() - start:.0f} s", flush=True)

# DENSITY
# Drawn and fill shapes over the die, in windows of 800 um at a step of
# 400 um; the windows of the last row and column end on the die edge. This
# is an estimate for the flow: the kit's density deck is the check. A
# window is given by its lower-left corner.
DENSITY = [("Activ", [(1, 0), (1, 22)], (35, 55), (25, 65)), ("GatPoly", [(5, 0), (5, 22)], (15, None), None),
           ("Metal1", [(8, 0), (8, 22)], (35, 60), (25, 75)), ("Metal2", [(10, 0), (10, 22)], (35, 60), (25, 75)),
           ("Metal3", [(30, 0), (30, 22)], (35, 60), (25, 75)), ("Metal4", [(50, 0), (50, 22)], (35, 60), (25, 75)),
           ("Metal5", [(67, 0), (67, 22)], (35, 60), (25, 75)), ("TopMetal1", [(126, 0), (126, 22)], (25, 70), None),
           ("TopMetal2", [(134, 0), (134, 22)], (25, 70), None)]
window = um(800.0)
step = um(400.0)


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, column, row, tile_box, value, dbu, clip):
        self.area[(tile_box.left, tile_box.bottom)] = value


def tile_areas(pairs, origin_x, origin_y):
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.frame = db.Box(origin_x, origin_y, die.right, die.top).to_dtype(dbu)
    processor.tile_size(step * dbu, step * dbu)
    processor.tile_origin(origin_x * dbu, origin_y * dbu)
    names = []
    for at, pair in enumerate(pairs):
        processor.input(f"a{at}", layout, top.cell_index(), layer(*pair))
        names.append(f"a{at}")
    receiver = Areas()
    processor.output("o", receiver)
    processor.queue(f"_output(o, (({' + '.join(names)}) & _tile).merged.area)")
    processor.execute("density")
    return receiver.area


# Windows start on the step grid from the die corner, and the last row and
# column end on the far edges, so further grids of tiles, over those strips
# alone, serve them.
def windows(pairs):
    far_x = die.right - window
    far_y = die.top - window
    starts_x = sorted(set(range(die.left, die.right - window + 1, step)) | {die.right - window})
    starts_y = sorted(set(range(die.bottom, die.top - window + 1, step)) | {die.top - window})
    grids = {}
    densities = []
    for x in starts_x:
        for y in starts_y:
            origin = (die.left if (x - die.left) % step == 0 else far_x,
                      die.bottom if (y - die.bottom) % step == 0 else far_y)
            if origin not in grids:
                grids[origin] = tile_areas(pairs, *origin)
            areas = grids[origin]
            total = sum(areas.get((x + dx, y + dy), 0) for dx in (0, step) for dy in (0, step))
            densities.append((total / (window * window), x, y))
    whole = sum(grids[(die.left, die.bottom)].values()) / die.area()
    return whole, min(densities), max(densities)


def outside(value, limits):
    low, high = limits
    return value < low or (high is not None and value > high)


def shown(limits):
    if limits is None:
        return "-"
    low, high = limits
    return f"{low}-{high}" if high is not None else f">={low}"


def corner(entry):
    return f"({entry[1] * dbu:.0f}, {entry[2] * dbu:.0f})"


lines = [f"{'layer':10s} {'global %':>9s} {'limits':>7s} {'window min %':>13s} {'at':>12s}"
         f" {'window max %':>13s} {'at':>12s} {'limits':>7s}"]
failed = []
for name, pairs, global_limits, window_limits in DENSITY:
    whole, lowest, highest = windows(pairs)
    lines.append(f"{name:10s} {100 * whole:9.1f} {shown(global_limits):>7s} {100 * lowest[0]:13.1f} {corner(lowest):>12s}"
                 f" {100 * highest[0]:13.1f} {corner(highest):>12s} {shown(window_limits):>7s}")
    if outside(100 * whole, global_limits) or (window_limits and (outside(100 * lowest[0], window_limits)
                                                                 or outside(100 * highest[0], window_limits))):
        failed.append(name)
text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as file:
        file.write(text + "\n")
print(f"fill: density estimate done in {time.time() - start:.0f} s"
      + (f", outside the limits: {' '.join(failed)}" if failed else ", within the limits"))
