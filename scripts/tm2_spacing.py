import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="TopMetal2 lines wider than --width that run beside another line for over --run "
                "must be at least --space apart (rule TM2.bR).")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell; by default the only one")
parser.add_argument("--layer", default="134/0")
parser.add_argument("--width", type=float, default=5.0)
parser.add_argument("--space", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
parser.add_argument("--list", type=int, default=10, help="violations to print, worst first")
parser.add_argument("--nudge", type=float, metavar="UM",
                    help="write a copy with the closest wide line moved this far toward its neighbour")
parser.add_argument("--out", help="the copy that --nudge writes")
args = parser.parse_args()


def fail(message):
    print(f"tm2_spacing: {message}")
    sys.exit(2)


# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.top:
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
    top = tops[0]
layer_number, datatype = (int(part) for part in args.layer.split("/"))
layer = layout.find_layer(layer_number, datatype)
if layer is None:
    fail(f"{args.gds} has no layer {args.layer}")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# MEASURE
# Wide lines are what survives an opening by half the width, so a line of
# exactly the width is not wide. Spacing is measured square to the edges
# (projection metrics) between any two facing edges, notches included. A
# pair counts where the part of one of its edges that bounds a wide line
# is longer than the run limit.
def violations(metal):
    metal = metal.merged()
    wide = metal.sized(-um(args.width / 2)).sized(um(args.width / 2)) & metal
    wide_edges = wide.edges()
    pairs = metal.space_check(um(args.space), False, db.Metrics.Projection, None, um(args.run) + 1, None)
    found = []
    for pair in pairs.each():
        run = max(sum(edge.length() for edge in (db.Edges([edge]) & wide_edges).each())
                  for edge in (pair.first, pair.second))
        if run > um(args.run):
            found.append((pair.distance() * dbu, run * dbu, pair.bbox()))
    return wide, sorted(found, key=lambda item: (item[0], -item[1]))


metal = db.Region(top.begin_shapes_rec(layer))
if metal.is_empty():
    fail(f"{top.name} holds no shape on {args.layer}")


# BAD COPY
# For the check's own test: of the wide top-level lines longer than the
# run limit, the one nearest another polygon is moved toward it, in a copy.
def nudge():
    if not args.out:
        fail("--nudge needs --out")
    merged = metal.merged()
    best = None
    for shape in top.shapes(layer).each():
        box = shape.bbox()
        if min(box.width(), box.height()) * dbu <= args.width or max(box.width(), box.height()) * dbu <= args.run:
            continue
        line = db.Region(shape.polygon)
        others = merged - merged.interacting(line)
        pairs = line.separation_check(others, um(args.space + args.nudge), False, db.Metrics.Projection,
                                      None, um(args.run) + 1, None)
        for pair in pairs.each():
            if best is None or pair.distance() < best[0]:
                best = (pair.distance(), shape, pair)
    if best is None:
        fail(f"no wide line lies within {args.space + args.nudge} um of another polygon")
    distance, shape, pair = best
    step = um(args.nudge)
    toward = pair.second.bbox().center() - pair.first.bbox().center()
    if pair.first.dx() == 0:
        move = db.Vector(step if toward.x > 0 else -step, 0)
    else:
        move = db.Vector(0, step if toward.y > 0 else -step)
    box = shape.bbox()
    shape.transform(db.Trans(move))
    layout.write(args.out)
    print(f"tm2_spacing: moved the line at {box.to_dtype(dbu)} by ({move.x * dbu:.3f}, {move.y * dbu:.3f}) um,"
          f" {distance * dbu:.3f} um from its neighbour, into {args.out}")
    sys.exit(0)


if args.nudge is not None:
    nudge()

# REPORT
wide, found = violations(metal)
print(f"tm2_spacing: {top.name}, layer {args.layer}: {wide.count()} wide shapes, "
      f"limit {args.space} um beside lines over {args.width} um wide for over {args.run} um")
print(f"tm2_spacing: {len(found)} violations")
for distance, run, box in found[:args.list]:
    centre = box.center()
    print(f"  space {distance:7.3f} um  run {run:8.3f} um  at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f})"
          f"  box {box.to_dtype(dbu)}")
if found:
    distance, run, box = found[0]
    print(f"tm2_spacing: FAIL, worst {distance:.3f} um over {run:.3f} um at {box.to_dtype(dbu)}")
    sys.exit(1)
print("tm2_spacing: PASS")
