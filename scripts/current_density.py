#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import sys
import tomllib
from collections import defaultdict

LOAD_SCALE = 1.25  # targets are set at 1.25 times the workload's power
LIMIT_SHARE = 0.70
BUCKET_UM = 50.0
TOLERANCE_DBU = 2
VIA_REACH_UM = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PAD_CLASSES = {"PAD", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# LEF
def read_lef(paths):
    order, kinds, limits, widths, vias, masters = [], {}, {}, {}, {}, {}
    for path in paths:
        block = None  # (kind, name)
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        block = ("layer", words[1])
                        if words[1] not in order:
                            order.append(words[1])
                    elif words[0] == "VIA" and words[-1] != ";":
                        block = ("via", words[1])
                        vias[words[1]] = []
                    elif words[0] == "MACRO" and len(words) == 2:
                        block = ("macro", words[1])
                        masters[words[1]] = {"class": None, "size": None, "pins": defaultdict(list)}
                    continue
                kind, name = block
                if words[:2] == ["END", name]:
                    block = None
                elif kind == "layer":
                    if words[0] == "TYPE":
                        kinds[name] = words[1]
                    elif words[0] == "WIDTH" and len(words) == 3:
                        widths[name] = float(words[1])
                    elif words[0] == "DCCURRENTDENSITY":
                        # Only the single-value form is read. A WIDTH or
                        # CUTAREA table leaves the layer without a limit,
                        # and every element on it then fails.
                        if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                            limits[name] = float(words[2])
                elif kind == "via":
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        vias[name].append((layer, [float(word) for word in words[1:5]]))
                    elif words[0] == "POLYGON":
                        vias[name].append((layer, None))
                else:
                    master = masters[name]
                    if words[0] == "CLASS" and pin is None:
                        master["class"] = words[1]
                    elif words[0] == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif pin and words[:2] == ["END", pin]:
                        pin = None
                    elif words[0] == "OBS":
                        pin = "OBS"
                    elif pin == "OBS" and words[0] == "END":
                        pin = None
                    elif pin and pin != "OBS" and words[0] == "LAYER":
                        layer = words[1]
                    elif pin and pin != "OBS" and words[0] == "RECT":
                        master["pins"][pin].append((layer, [float(word) for word in words[1:5]]))
    return order, kinds, limits, widths, vias, masters


def cut_between(order, kinds, lower, upper):
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    between = order[low + 1:high]
    cuts = [name for name in between if kinds.get(name) == "CUT"]
    if len(cuts) != 1 or any(kinds.get(name) == "ROUTING" for name in between):
        return None
    return cuts[0]


# DEF
def def_sections(path, names):
    sections = {name: [] for name in names}
    units = None
    current = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in sections:
                    current = words[0]
            elif words[:2] == ["END", current]:
                current = None
            else:
                sections[current].extend(words)
    if units is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    return units, sections


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise Unreadable("a DEF statement has no closing semicolon")


def plus_fields(words):
    fields = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields[key] = []
        else:
            fields[key].append(word)
    return fields


def box_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def union_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def place_box(box, orientation, x, y, width=0, height=0):
    """A master or via box moved to (x, y) in the given DEF orientation."""
    turn = {
        "N": lambda u, v: (u, v),
        "S": lambda u, v: (width - u, height - v),
        "W": lambda u, v: (height - v, u),
        "E": lambda u, v: (v, width - u),
        "FN": lambda u, v: (width - u, v),
        "FS": lambda u, v: (u, height - v),
        "FW": lambda u, v: (v, u),
        "FE": lambda u, v: (height - v, width - u),
    }[orientation]
    (ax, ay), (bx, by) = turn(box[0], box[1]), turn(box[2], box[3])
    return box_of(ax + x, ay + y, bx + x, by + y)


def generated_via(name, words):
    fields = plus_fields(words)
    if "PATTERN" in fields:
        raise Unreadable(f"via {name} leaves out cuts by a PATTERN, which is not read")
    cut_w, cut_h = (int(value) for value in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
    width = columns * cut_w + (columns - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    cuts = (origin_x - width // 2, origin_y - height // 2,
            origin_x - width // 2 + width, origin_y - height // 2 + height)
    lower = (cuts[0] - bottom_x + offsets[0], cuts[1] - bottom_y + offsets[1],
             cuts[2] + bottom_x + offsets[0], cuts[3] + bottom_y + offsets[1])
    upper = (cuts[0] - top_x + offsets[2], cuts[1] - top_y + offsets[3],
             cuts[2] + top_x + offsets[2], cuts[3] + top_y + offsets[3])
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
            "box": union_box([lower, upper])}


def drawn_via(name, shapes, order, kinds):
    if any(box is None for _, box in shapes):
        raise Unreadable(f"via {name} has a polygon, which is not read")
    layers = sorted({layer for layer, _ in shapes}, key=lambda layer: order.index(layer) if layer in order else -1)
    cut_layers = [layer for layer in layers if kinds.get(layer) == "CUT"]
    metals = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    if len(cut_layers) != 1 or len(metals) != 2:
        raise Unreadable(f"via {name} does not join two metals through one cut layer")
    return {"bottom": metals[0], "cut": cut_layers[0], "top": metals[1],
            "cuts": sum(1 for layer, _ in shapes if layer == cut_layers[0]),
            "box": union_box([box for _, box in shapes])}


def read_vias(words, order, kinds, lef_vias, units):
    vias = {}
    for name, shapes in lef_vias.items():
        vias[name] = lambda name=name, shapes=shapes: drawn_via(
            name, [(layer, box and tuple(round(value * units) for value in box)) for layer, box in shapes],
            order, kinds)
    for statement in statements(words):
        if statement[0] == "VIAS":
            continue
        if statement[0] != "-":
            raise Unreadable(f"unexpected word {statement[0]} in VIAS")
        name, body = statement[1], statement[2:]
        if "VIARULE" in body:
            definition = generated_via(name, body)
        else:
            shapes = []
            for index, word in enumerate(body):
                if word == "RECT":
                    values = [int(body[index + position]) for position in (3, 4, 7, 8)]
                    shapes.append((body[index + 1], box_of(*values)))
                elif word == "POLYGON":
                    shapes.append((body[index + 1], None))
            definition = drawn_via(name, shapes, order, kinds)
        vias[name] = lambda definition=definition: definition
    return vias


def read_point(words, index, previous):
    if words[index] != "(":
        raise Unreadable(f"expected a point at {words[index]}")
    x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
    y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
    index += 3
    if words[index] != ")":
        index += 1  # extension
    if words[index] != ")":
        raise Unreadable("a DEF point is not closed")
    return (x, y), index + 1


def path_boxes(points, width):
    boxes = []
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y0 == y1:
            boxes.append((min(x0, x1), y0 - half, max(x0, x1), y0 - half + width))
        elif x0 == x1:
            boxes.append((x0 - half, min(y0, y1), x0 - half + width, max(y0, y1)))
        else:
            raise Unreadable("a diagonal special wire is not read")
    return boxes


def read_special_net(statement, vias):
    """Wires, placed vias and (instance, pin) connections of one special net."""
    wires = []
    placed = []
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        connections.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
        index += 4
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if word == "SHIELD":
                index += 1
            layer, width = statement[index + 1], int(statement[index + 2])
            index += 3
            while index < len(statement) and statement[index] == "+" and \
                    statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            previous = (0, 0)
            while index < len(statement):
                word = statement[index]
                if word == "(":
                    previous, index = read_point(statement, index, previous)
                    points.append(previous)
                elif word in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    break
                elif word == "DO":
                    raise Unreadable("a via array (DO ... BY) in special wiring is not read")
                elif word == "MASK":
                    index += 2
                elif word in vias:
                    orientation = "N"
                    if index + 1 < len(statement) and statement[index + 1] in ORIENTATIONS:
                        orientation = statement[index + 1]
                        index += 1
                    placed.append((word, previous, orientation))
                    index += 1
                else:
                    raise Unreadable(f"unknown word {word} in special wiring")
            if len(points) > 1 and width > 0:
                wires.extend((layer, box) for box in path_boxes(points, width))
        elif word == "+" and statement[index + 1] == "RECT":
            values = [int(statement[index + position]) for position in (4, 5, 8, 9)]
            wires.append((statement[index + 2], box_of(*values)))
            index += 11
        elif word == "+" and statement[index + 1] == "POLYGON":
            raise Unreadable("a polygon in special wiring is not read")
        else:
            index += 1
    return wires, placed, connections


def read_pins(words, nets):
    """Shapes of the block pins of each net."""
    shapes = defaultdict(list)
    for statement in statements(words):
        if statement[0] != "-":
            continue
        fields = statement[2:]
        if "NET" not in fields or fields[fields.index("NET") + 1] not in nets:
            continue
        net = fields[fields.index("NET") + 1]
        ports = [[]]
        for word in fields:
            if word == "PORT":
                ports.append([])
            else:
                ports[-1].append(word)
        for port in ports:
            boxes = []
            place = None
            for index, word in enumerate(port):
                if word == "LAYER":
                    values = [int(port[index + position]) for position in (3, 4, 7, 8)]
                    boxes.append((port[index + 1], box_of(*values)))
                elif word == "POLYGON":
                    raise Unreadable(f"a polygon pin of {net} is not read")
                elif word in ("FIXED", "PLACED", "COVER"):
                    place = (int(port[index + 2]), int(port[index + 3]), port[index + 5])
            if boxes and place is None:
                raise Unreadable(f"a pin of {net} has no place")
            for layer, box in boxes:
                x, y, orientation = place
                shapes[net].append((layer, place_box(box, orientation, x, y)))
    return shapes


def read_components(words):
    for statement in statements(words):
        if statement[0] != "-":
            continue
        fields = statement[3:]
        for index, word in enumerate(fields):
            if word in ("PLACED", "FIXED", "COVER"):
                yield (statement[1].replace("\\", ""), statement[2],
                       int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
                break


# SPATIAL INDEX
def box_distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


class Index:
    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for bx in range(box[0] // self.step, box[2] // self.step + 1):
            for by in range(box[1] // self.step, box[3] // self.step + 1):
                self.buckets[(bx, by)].append((box, item))

    def at(self, point, reach=TOLERANCE_DBU):
        x, y = point
        found = {}
        for bx in range((x - reach) // self.step, (x + reach) // self.step + 1):
            for by in range((y - reach) // self.step, (y + reach) // self.step + 1):
                for box, item in self.buckets.get((bx, by), ()):
                    if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found[id(item)] = item
        return list(found.values())


# LAYOUT
class Layout:
    """The supply nets' wires, vias and pad pins, and the cells they feed."""

    def __init__(self, design, lef_paths, nets):
        self.order, self.kinds, self.limits, widths, lef_vias, self.masters = read_lef(lef_paths)
        self.units, sections = def_sections(design, ("VIAS", "SPECIALNETS", "PINS", "COMPONENTS"))
        self.min_widths = {layer: width * self.units for layer, width in widths.items()}
        self.bucket = round(BUCKET_UM * self.units)
        self.via_reach = round(VIA_REACH_UM * self.units)
        vias = read_vias(sections["VIAS"], self.order, self.kinds, lef_vias, self.units)
        self.shapes = {}     # net -> list of shape dicts
        self.vias = {}       # net -> list of via dicts
        self.shape_index = {}
        self.via_index = {}
        connections = {}
        for statement in statements(sections["SPECIALNETS"]):
            if statement[0] != "-" or statement[1] not in nets:
                continue
            net = statement[1]
            wires, placed, connections[net] = read_special_net(statement, vias)
            self.shapes[net] = [{"layer": layer, "box": box, "kind": "grid"}
                                for layer, box in wires]
            self.vias[net] = []
            for name, (x, y), orientation in placed:
                via = dict(vias[name]())
                via["box"] = place_box(via["box"], orientation, x, y)
                via.update(name=name, center=(x, y))
                self.vias[net].append(via)
        missing = sorted(set(nets) - set(self.shapes))
        if missing:
            raise Unreadable(f"{design} has no special wiring for {', '.join(missing)}")
        for net, boxes in read_pins(sections["PINS"], set(nets)).items():
            self.shapes[net].extend({"layer": layer, "box": box, "kind": "pad"}
                                    for layer, box in boxes)

        # Pad-ring cells and bond pads carry the supply from the bond pad to
        # the pad links, so their pin metal is judged. Standard cells and
        # SRAMs are the kit's own and only mark where their pins lie.
        self.cells = Index(self.bucket)
        self.pad_cells = Index(self.bucket)
        for name, master_name, x, y, orientation in read_components(sections["COMPONENTS"]):
            master = self.masters.get(master_name)
            if master is None or master["size"] is None:
                raise Unreadable(f"no LEF gives the size of {master_name}")
            width, height = (round(value * self.units) for value in master["size"])
            outline = place_box((0, 0, width, height), orientation, x, y, width, height)
            if master["class"] not in PAD_CLASSES:
                self.cells.add(outline, name)
                continue
            self.pad_cells.add(outline, name)
            for net in nets:
                for instance, pin in connections[net]:
                    if instance not in ("*", name) or pin not in master["pins"]:
                        continue
                    for layer, box in master["pins"][pin]:
                        box = tuple(round(value * self.units) for value in box)
                        self.shapes[net].append({"layer": layer, "kind": "pad",
                                                 "box": place_box(box, orientation, x, y, width, height)})
        for net in nets:
            self.shape_index[net] = defaultdict(lambda: Index(self.bucket))
            for shape in self.shapes[net]:
                self.shape_index[net][shape["layer"]].add(shape["box"], shape)
            self.via_index[net] = defaultdict(lambda: Index(self.bucket))
            for via in self.vias[net]:
                self.via_index[net][(via["bottom"], via["top"])].add(via["box"], via)


# CURRENTS
def read_currents(path, units):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [cell.strip() for cell in rows[0]] != HEADER:
        raise Unreadable(f"{path}: the header is not {', '.join(HEADER)}")
    segments = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise Unreadable(f"{path} line {number}: {len(row)} columns")
        try:
            first = (round(float(row[1]) * units), round(float(row[2]) * units))
            second = (round(float(row[4]) * units), round(float(row[5]) * units))
            amperes = float(row[6])
        except ValueError:
            raise Unreadable(f"{path} line {number}: not a number in {row}")
        if amperes != amperes or abs(amperes) == float("inf"):
            raise Unreadable(f"{path} line {number}: current {row[6]}")
        segments.append((number, row[0].strip(), first, row[3].strip(), second, abs(amperes)))
    if not segments:
        raise Unreadable(f"{path} has no segments")
    return segments


def direction(first, second):
    return "h" if abs(second[0] - first[0]) >= abs(second[1] - first[1]) else "v"


def strip_widths(placed, min_widths, step):
    """Width of the metal strip that each segment stands for.

    Where the solver has several parallel segments side by side in one
    shape (wide rings, pad pins and via arrays), each carries only the
    current of its strip, which ends midway to the next parallel segment
    and at the shape's edges. Segments closer than the layer's minimum
    width count as one line.
    """
    registry = defaultdict(lambda: defaultdict(list))
    for entry in placed:
        for shape in entry["owners"]:
            bins = registry[(id(shape), entry["way"])]
            for number in range(int(entry["low"]) // step, int(entry["high"]) // step + 1):
                bins[number].append(entry)
    for entry in placed:
        widths = []
        for shape in entry["owners"]:
            bins = registry[(id(shape), entry["way"])]
            lines = {entry["line"]}
            for number in range(int(entry["low"]) // step, int(entry["high"]) // step + 1):
                for other in bins[number]:
                    if other["low"] < entry["high"] and other["high"] > entry["low"]:
                        lines.add(other["line"])
            lines = sorted(lines)
            gap = min_widths.get(entry["layer"], 0)
            groups = [[lines[0]]]
            for line in lines[1:]:
                if line - groups[-1][-1] < gap:
                    groups[-1].append(line)
                else:
                    groups.append([line])
            place = next(number for number, group in enumerate(groups) if entry["line"] in group)
            box = shape["box"]
            low, high = (box[1], box[3]) if entry["way"] == "h" else (box[0], box[2])
            start = low if place == 0 else max(low, (groups[place - 1][-1] + groups[place][0]) / 2)
            end = high if place + 1 == len(groups) else min(high, (groups[place][-1] + groups[place + 1][0]) / 2)
            widths.append(end - start)
        entry["width"] = min(widths)


def judge_net(net, segments, layout):
    units = layout.units
    shape_index = layout.shape_index[net]
    via_index = layout.via_index[net]
    problems = []
    skipped = defaultdict(int)

    wire_current = defaultdict(float)
    via_current = defaultdict(float)
    for line, layer0, first, layer1, second, amperes in segments:
        if layer0 == layer1:
            if first == second:
                problems.append(f"line {line}: a {layer0} segment of no length")
                continue
            wire_current[(layer0, min(first, second), max(first, second))] += amperes
            continue
        lower, upper = sorted((layer0, layer1),
                              key=lambda name: layout.order.index(name) if name in layout.order else -1)
        if cut_between(layout.order, layout.kinds, lower, upper) is None:
            problems.append(f"line {line}: {layer0} and {layer1} are not joined by one cut layer")
            continue
        # The solver joins a via to the nearest nodes of each metal, which
        # can lie a few um outside the cut array, so the via nearest to both
        # nodes takes the current.
        index = via_index.get((lower, upper))
        found = (index.at(first, layout.via_reach) + index.at(second, layout.via_reach)) if index is not None else []
        if found:
            via = min(found, key=lambda via: box_distance(via["box"], first) + box_distance(via["box"], second))
            via_current[id(via)] += amperes
        elif layout.pad_cells.at(first) or layout.pad_cells.at(second):
            skipped["vias inside pad cells"] += 1
        elif layout.cells.at(first) or layout.cells.at(second):
            skipped["vias inside cells and SRAMs"] += 1
        else:
            problems.append(f"line {line}: no {lower}-{upper} via of {net} at "
                            f"({first[0] / units:g}, {first[1] / units:g})")

    # Each segment goes to the widest shape that holds it whole, or else to
    # the widest shape at each end.
    placed = []
    for (layer, first, second), amperes in wire_current.items():
        index = shape_index.get(layer)
        at_first = index.at(first) if index else []
        at_second = index.at(second) if index else []
        way = direction(first, second)

        def across(shape):
            box = shape["box"]
            return box[3] - box[1] if way == "h" else box[2] - box[0]

        second_ids = {id(shape) for shape in at_second}
        both = [shape for shape in at_first if id(shape) in second_ids]
        if both:
            owners = [max(both, key=across)]
        elif at_first and at_second:
            owners = [max(at_first, key=across), max(at_second, key=across)]
        elif layout.cells.at(first) or layout.cells.at(second):
            skipped["segments on cell and SRAM pins"] += 1
            continue
        else:
            problems.append(f"line of {layer} ({first[0] / units:g}, {first[1] / units:g}) to "
                            f"({second[0] / units:g}, {second[1] / units:g}) lies on no supply metal of {net}")
            continue
        along = 0 if way == "h" else 1
        placed.append({"layer": layer, "first": first, "second": second, "amperes": amperes, "way": way,
                       "owners": owners, "line": (first[1 - along] + second[1 - along]) / 2,
                       "low": min(first[along], second[along]), "high": max(first[along], second[along])})
    strip_widths(placed, layout.min_widths, layout.bucket)

    results = []
    for entry in placed:
        layer, first, second, amperes, owners = (entry[key] for key in ("layer", "first", "second", "amperes", "owners"))
        width = entry["width"]
        kind = owners[0]["kind"] if len(owners) == 1 else "pad" if any(
            shape["kind"] == "pad" for shape in owners) else "grid"
        if width <= 0:
            problems.append(f"{layer} segment at ({first[0] / units:g}, {first[1] / units:g}) has no width")
            continue
        density = LOAD_SCALE * amperes * 1e3 / (width / units)
        where = (f"({first[0] / units:g}, {first[1] / units:g}) to ({second[0] / units:g}, {second[1] / units:g}), "
                 f"{width / units:.3g} um")
        results.append((layer, kind, "mA/um", density, where))
    vias = {id(via): via for via in layout.vias[net]}
    for key, amperes in via_current.items():
        via = vias[key]
        density = LOAD_SCALE * amperes * 1e3 / via["cuts"]
        where = f"({via['center'][0] / units:g}, {via['center'][1] / units:g}), {via['cuts']} cuts, {via['name']}"
        results.append((via["cut"], "grid", "mA/cut", density, where))
    return results, problems, skipped


# REPORT
def config_lefs(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    paths = list(config.get("platform", {}).get("lef", []))
    paths += [macro["lef"] for macro in config.get("macro", []) if "lef" in macro]
    return [os.path.expandvars(path) for path in paths]


def main():
    parser = argparse.ArgumentParser(
        description="Current density of the supply grid at 1.25 times the load of a sign-off run, "
                    "against 70% of the technology LEF's DC limits.")
    parser.add_argument("--run", default="build/signoff/epu_chip", help="sign-off run folder")
    parser.add_argument("--def", dest="design", help="DEF that the run analysed (RUN/layout/final.def)")
    parser.add_argument("--config", default="signoff/epu_chip.toml", help="sign-off configuration, for its LEFs")
    parser.add_argument("--lef", action="append", help="LEF files in place of the configuration's")
    parser.add_argument("--share", type=float, default=LIMIT_SHARE, help="share of the DC limit allowed")
    parser.add_argument("--worst", type=int, default=1, help="elements listed for each layer")
    args = parser.parse_args()

    try:
        files = sorted(glob.glob(os.path.join(args.run, "ir", "*.current.csv")))
        if not files:
            raise Unreadable(f"no ir/*.current.csv in {args.run}")
        nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
        lefs = args.lef or config_lefs(args.config)
        layout = Layout(args.design or os.path.join(args.run, "layout", "final.def"), lefs, set(nets))
    except (Unreadable, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"current density: cannot run: {error}")
        return 1

    print(f"current density at {LOAD_SCALE:g} times the load of {args.run}, "
          f"limit {100 * args.share:g}% of DCCURRENTDENSITY")
    print(f"{'net':5}  {'layer':9}  {'metal':5}  {'elements':>8}  {'worst':>8}  {'limit':>7}  {'unit':6}  "
          f"{'of DC':>6}  {'over':>5}  where")
    failures = 0
    for net, path in nets.items():
        try:
            segments = read_currents(path, layout.units)
        except (Unreadable, OSError) as error:
            print(f"{net}: cannot read: {error}")
            failures += 1
            continue
        results, problems, skipped = judge_net(net, segments, layout)
        for problem in problems[:10]:
            print(f"{net}: cannot judge {problem}")
        if len(problems) > 10:
            print(f"{net}: cannot judge {len(problems) - 10} more")
        failures += len(problems)
        groups = defaultdict(list)
        for layer, kind, unit, density, where in results:
            groups[(layer, kind, unit)].append((density, where))
        for (layer, kind, unit), entries in sorted(groups.items(),
                                                   key=lambda entry: (layout.order.index(entry[0][0]), entry[0][1])):
            if layer not in layout.limits:
                print(f"{net:5}  {layer:9}  {kind:5}  {len(entries):8}  no DCCURRENTDENSITY value is read for the layer")
                failures += 1
                continue
            limit = args.share * layout.limits[layer]
            entries.sort(reverse=True)
            over = sum(1 for density, _ in entries if density > limit)
            failures += over
            for rank, (density, where) in enumerate(entries[:max(1, args.worst)]):
                label = f"{net:5}  {layer:9}  {kind:5}  {len(entries):8}" if rank == 0 else " " * 34
                tail = f"{limit:7.3f}  {unit:6}" if rank == 0 else " " * 7 + f"  {unit:6}"
                count = f"{over:5}" if rank == 0 else " " * 5
                print(f"{label}  {density:8.4f}  {tail}  {100 * density / layout.limits[layer]:5.1f}%  {count}  {where}")
        for what, count in sorted(skipped.items()):
            print(f"{net:5}  not judged: {count} {what}, which are the cells' own metal")
    print(f"current density: {'FAIL' if failures else 'PASS'}, {failures} over the limit or unread")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
