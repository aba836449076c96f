#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef(path):
    """Each routing layer's sheet resistance and default width."""
    layers = {}
    name = None
    kind = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                name, kind = fields[1], None
                layers[name] = {}
            elif name is not None and fields[0] == "TYPE":
                kind = fields[1]
            elif name is not None and kind == "ROUTING" and fields[0] == "WIDTH" and "width" not in layers[name]:
                layers[name]["width"] = float(fields[1])
            elif name is not None and kind == "ROUTING" and fields[:2] == ["RESISTANCE", "RPERSQ"]:
                layers[name]["rpersq"] = float(fields[2])
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                name = None
    routing = {layer: values for layer, values in layers.items() if "width" in values and "rpersq" in values}
    if not routing:
        sys.exit(f"{path}: no routing layer with a width and a sheet resistance")
    return routing


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
ELEMENT = re.compile(
    rf"^(?:\+\s*ROUTED|NEW)\s+(\S+)(\s+TAPER)?\s+{POINT}"
    rf"(?:\s+(?:{POINT}|RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|(\S+)))?\s*;?$")


def read_def(path, layers):
    """Rule widths, and each routed net's rule, wire lengths per layer and via count."""
    rules = {}
    nets = {}
    section = None
    rule = None
    net = None
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if text.startswith("NONDEFAULTRULES"):
                section = "rules"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END NONDEFAULTRULES") or text.startswith("END NETS"):
                section = None
                continue
            if section == "rules":
                fields = text.split()
                if fields[:1] == ["-"]:
                    rule = fields[1]
                    rules[rule] = {}
                elif fields[:2] == ["+", "LAYER"] and "WIDTH" in fields:
                    rules[rule][fields[2]] = int(fields[fields.index("WIDTH") + 1])
            elif section == "nets":
                if text.startswith("- "):
                    fields = text.split()
                    match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    net = {"rule": match.group(1) if match else None, "length": {}, "taper": {},
                           "vias": 0, "signal": "+ USE SIGNAL" in text}
                    nets[fields[1]] = net
                    if text.endswith(";"):
                        net = None
                    continue
                if net is None:
                    continue
                if text.startswith("+ ROUTED") or text.startswith("NEW"):
                    match = ELEMENT.match(text)
                    if not match:
                        sys.exit(f"{path}:{number}: unread wire: {text}")
                    layer, taper, x1, y1, x2, y2, via = match.groups()
                    if via is not None:
                        net["vias"] += 1
                    if x2 is not None:
                        if layer not in layers:
                            sys.exit(f"{path}:{number}: wire on {layer}, which has no sheet resistance")
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / 1000.0
                        key = "taper" if taper else "length"
                        net[key][layer] = net[key].get(layer, 0.0) + length
                elif text.startswith("+"):
                    match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    if match:
                        net["rule"] = match.group(1)
                    net["signal"] = net["signal"] or "+ USE SIGNAL" in text
                elif not text.startswith("(") and not text.startswith("+"):
                    sys.exit(f"{path}:{number}: unread line: {text}")
                if text.endswith(";"):
                    net = None
    if not nets:
        sys.exit(f"{path}: no net")
    return rules, nets


def read_spef(path, wanted):
    """The sum of each wanted net's resistors."""
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = name if name in wanted else None
                section = None
                if net is not None:
                    totals[net] = 0.0
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "map":
                if len(fields) == 2 and keyword.startswith("*"):
                    names[keyword] = fields[1].replace("\\", "")
                else:
                    section = None
            elif section == "*RES" and net is not None:
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: unreadable resistance")
                totals[net] += float(fields[3])
    return totals


def wire_resistance(net, layers, widths):
    total = 0.0
    for key in ("length", "taper"):
        for layer, length in net[key].items():
            width = layers[layer]["width"] if key == "taper" else widths.get(layer, layers[layer]["width"])
            total += length / width * layers[layer]["rpersq"]
    return total


def fit(first, second, measured):
    """Least squares of measured = a * first + b * second."""
    s11 = sum(x * x for x in first)
    s12 = sum(x * y for x, y in zip(first, second))
    s22 = sum(y * y for y in second)
    t1 = sum(x * m for x, m in zip(first, measured))
    t2 = sum(y * m for y, m in zip(second, measured))
    determinant = s11 * s22 - s12 * s12
    if determinant == 0:
        sys.exit("the resistance fit is singular")
    return (t1 * s22 - t2 * s12) / determinant, (s11 * t2 - s12 * t1) / determinant


parser = argparse.ArgumentParser(
    description="Fit each SPEF's net resistance to the DEF's wires at the layers' default width and its vias.")
parser.add_argument("lef")
parser.add_argument("def_file")
parser.add_argument("spef", nargs="+")
parser.add_argument("--plain-nets", type=int, default=3000)
args = parser.parse_args()

layers = read_lef(args.lef)
rules, nets = read_def(args.def_file, layers)
groups = {}
for rule in sorted(rules):
    groups[rule] = [name for name, net in nets.items() if net["rule"] == rule and net["length"]]
groups["no rule (signal)"] = [name for name, net in nets.items()
                              if net["rule"] is None and net["signal"] and net["length"]][:args.plain_nets]
wanted = {name for names in groups.values() for name in names}
spefs = {path: read_spef(path, wanted) for path in args.spef}

for group, names in groups.items():
    if group in rules:
        widths = {layer: width / 1000.0 for layer, width in rules[group].items()}
        drawn = ", ".join(f"{layer} {widths[layer]:g}" for layer in sorted(widths) if layer in layers) + " um"
    else:
        widths = {}
        drawn = "the layers' default widths"
    print(f"{group}: {len(names)} routed nets, drawn at {drawn}")
    if not names:
        continue
    default = [wire_resistance(nets[name], layers, {}) for name in names]
    rule_width = [wire_resistance(nets[name], layers, widths) for name in names]
    vias = [nets[name]["vias"] for name in names]
    print(f"  wire resistance at the drawn width over that at the default width: "
          f"{sum(rule_width) / sum(default):.3f}")
    for path, totals in spefs.items():
        missing = [name for name in names if name not in totals]
        if missing:
            sys.exit(f"{path}: {len(missing)} nets of {group} missing, such as {missing[0]}")
        measured = [totals[name] for name in names]
        wire, via = fit(default, vias, measured)
        errors = sorted(abs(wire * r + via * v - m) / m for r, v, m in zip(default, vias, measured))
        print(f"  {path}: R = {wire:.3f} x (wire R at the default width) + {via:.1f} ohm a via, "
              f"median error {100 * errors[len(errors) // 2]:.1f}%")
