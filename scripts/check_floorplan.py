#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
HALO_UM = 20.0
CHANNEL_UM = 80.0
MACRO_ORIENTATIONS = {"N", "FS"}  # R0 and MX
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORE_SUPPLY_PADS = {"north": 2, "south": 2, "east": 1, "west": 1}


# LEF
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


# DEF
def def_statements(lines, section):
    inside = False
    statement = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            return
        if not inside:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as def_file:
        lines = def_file.readlines()
    units = 1000
    die = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
    components = {}
    for statement in def_statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[plain(name)] = (master, int(x) / units, int(y) / units, orient)
        else:
            words = statement.split()
            components[plain(words[1])] = (words[2], None, None, None)
    # The pad ring's port nets are special nets, so both sections give
    # connections; only plain nets count for the signal layers.
    nets = {}
    routed_layers = defaultdict(set)
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(lines, section):
            name = plain(statement.split()[1])
            connections = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)
                           if not re.match(r"-?\d+$", inst)]
            nets.setdefault(name, []).extend(connections)
            if section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                    routed_layers[layer].add(name)
    return die, components, nets, routed_layers


def read_outline(path):
    outline = {}
    with open(path) as outline_file:
        for line in outline_file:
            words = line.split()
            if len(words) == 2:
                outline[words[0]] = words[1]
    return outline


def read_planned_sides(path):
    sides = {}
    pattern = re.compile(r"^(\w+)(\[(\d+):(\d+)\])?\s+(in|out)\s+(north|south|east|west)\s")
    with open(path) as doc:
        for line in doc:
            match = pattern.match(line)
            if not match:
                continue
            name, bus, high, low, _, side = match.groups()
            if bus:
                for bit in range(int(low), int(high) + 1):
                    sides[f"{name}[{bit}]"] = side
            else:
                sides[name] = side
    return sides


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side_of(bounds, die):
    centre_x = (bounds[0] + bounds[2]) / 2
    centre_y = (bounds[1] + bounds[3]) / 2
    distance = {
        "west": centre_x - die[0],
        "east": die[2] - centre_x,
        "south": centre_y - die[1],
        "north": die[3] - centre_y,
    }
    return min(distance, key=distance.get)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return max(dx, dy)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/place/epu_chip.def")
    parser.add_argument("--outline", default="build/floorplan/outline.txt")
    parser.add_argument("--scan", default="build/floorplan/scan_swap.txt")
    parser.add_argument("--interface", default=os.path.join(root, "doc", "interface.rst"))
    arguments = parser.parse_args()

    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
            os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{cell}.lef") for cell in (
        "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
        "RM_IHPSG13_1P_1024x32_c2_bm_bist")]
    sizes, classes = read_lef_sizes(lefs)
    die, components, nets, routed_layers = read_def(arguments.def_file)
    outline = read_outline(arguments.outline)
    faults = []

    # CORE
    core_x0 = core_y0 = float(outline["core_origin_um"])
    core_x1 = core_x0 + float(outline["core_width_um"])
    core_y1 = core_y0 + float(outline["core_height_um"])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    if abs(die[2] - die[0] - float(outline["die_side_um"])) > 1e-3 or abs(die[3] - die[1] - die[2] + die[0]) > 1e-3:
        faults.append(f"outline: die {die} is not the square of side {outline['die_side_um']} um")

    unplaced = [name for name, component in components.items() if component[1] is None]
    if unplaced:
        faults.append(f"placement: {len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # UTILIZATION
    cells = {name: c for name, c in components.items() if classes.get(c[0]) == "CORE" and c[1] is not None}
    macros = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    fill = re.compile(r"sg13g2_(fill|decap)_")
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values() if not fill.match(c[0]))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"check utilization: {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2), target {TARGET_UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")
    if abs(utilization - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        faults.append(f"utilization: {utilization:.1f}% is outside {TARGET_UTILIZATION_PCT:.0f} "
                      f"+- {UTILIZATION_TOLERANCE_PCT:.0f}%")

    # MACROS
    print(f"check macros: {len(macros)} placed, orientations {sorted({c[3] for c in macros.values()})}")
    if len(macros) != 12:
        faults.append(f"macros: {len(macros)} found, 12 expected")
    macro_boxes = {}
    for name, macro in sorted(macros.items()):
        if macro[3] not in MACRO_ORIENTATIONS:
            faults.append(f"macro orientation: {name} is {macro[3]}, only R0 (N) and MX (FS) are allowed")
        bounds = box(macro, sizes)
        macro_boxes[name] = bounds
        if bounds[0] < core_x0 or bounds[1] < core_y0 or bounds[2] > core_x1 + 1e-6 or bounds[3] > core_y1 + 1e-6:
            faults.append(f"macro: {name} leaves the core")
        if bounds[0] - HALO_UM < core_x0 + CHANNEL_UM - 1e-6 or bounds[2] + HALO_UM > core_x1 - CHANNEL_UM + 1e-6:
            faults.append(f"channel: {name} with its halo reaches into the {CHANNEL_UM:.0f} um edge channel")
    names = sorted(macro_boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if gap(macro_boxes[first], macro_boxes[second]) < HALO_UM - 1e-6:
                faults.append(f"halo: macros {first} and {second} stand closer than {HALO_UM:.0f} um")

    # HALOS
    intruders = []
    for name, cell in cells.items():
        bounds = box(cell, sizes)
        for macro_name, macro_box in macro_boxes.items():
            if (bounds[0] < macro_box[2] + HALO_UM - 1e-6 and bounds[2] > macro_box[0] - HALO_UM + 1e-6 and
                    bounds[1] < macro_box[3] + HALO_UM - 1e-6 and bounds[3] > macro_box[1] - HALO_UM + 1e-6):
                intruders.append(f"{name} in the halo of {macro_name}")
                break
    print(f"check halos: {len(intruders)} cells within {HALO_UM:.0f} um of a macro")
    faults += [f"halo: {text}" for text in intruders[:10]]
    if len(intruders) > 10:
        faults.append(f"halo: and {len(intruders) - 10} more cells")

    # PIN SIDES
    planned = read_planned_sides(arguments.interface)
    pads = {name: c for name, c in components.items() if classes.get(c[0]) == "PAD" and c[0].startswith("sg13g2_IOPad")}
    wrong = 0
    for port, side in sorted(planned.items()):
        pad = [inst for inst, pin in nets.get(port, []) if pin == "pad" and inst in pads]
        if len(pad) != 1:
            faults.append(f"pin side: port {port} reaches {len(pad)} pad cells")
            continue
        placed_side = side_of(box(pads[pad[0]], sizes), die)
        if placed_side != side:
            wrong += 1
            faults.append(f"pin side: {port} ({pad[0]}) is on the {placed_side} side, planned {side}")
    supply = defaultdict(int)
    for name, pad in pads.items():
        if pad[0] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            supply[(side_of(box(pad, sizes), die), pad[0])] += 1
    for side, count in CORE_SUPPLY_PADS.items():
        for master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            if supply[(side, master)] != count:
                faults.append(f"pin side: {supply[(side, master)]} {master} on the {side} side, planned {count}")
    print(f"check pin sides: {len(planned)} signal ports, {wrong} on the wrong side; "
          f"{len(pads)} pads, core supply by side {dict(sorted(supply.items()))}")

    # ROUTING LAYERS
    low, high = outline["signal_layers"].split("-")
    print(f"check routing layers: signals on {low} to {high}")
    if SIGNAL_LAYER_ORDER.index(high) > SIGNAL_LAYER_ORDER.index(TOP_SIGNAL_LAYER):
        faults.append(f"routing layers: the flow routes signals up to {high}, above {TOP_SIGNAL_LAYER}")
    for layer in SIGNAL_LAYER_ORDER[SIGNAL_LAYER_ORDER.index(TOP_SIGNAL_LAYER) + 1:]:
        if routed_layers.get(layer):
            faults.append(f"routing layers: {len(routed_layers[layer])} signal nets are routed on {layer}")

    # SCAN
    plain_flops = sorted(name for name, c in cells.items() if re.match(r"sg13g2_df", c[0]))
    scan_flops = {name for name, c in cells.items() if re.match(r"sg13g2_sdf", c[0])}
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    if plain_flops:
        faults.append(f"scan: {len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    with open(arguments.scan) as scan_file:
        swapped = int(scan_file.readline().split()[1])
    chains = check_chains(nets, pins_of, components, scan_flops, faults)
    print(f"check scan: {len(scan_flops)} scan flops ({swapped} swapped after the floorplan), "
          f"{len(plain_flops)} plain flops, {chains}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


# SCAN CHAINS
# Before stitching, every SCD is tied to its own Q. Once stitched, each
# chain runs from the scan_in pad through buffers, lockup latches and scan
# flops to its scan_out pad, and every scan flop lies on exactly one chain.
THROUGH = {"A": "X", "D": "Q"}


def check_chains(nets, pins_of, components, scan_flops, faults):
    def pad_net(port, pin):
        for inst, pad_pin in nets.get(port, []):
            if pad_pin == "pad":
                return pins_of[inst].get(pin)
        return None

    chain_inputs = [pad_net(f"scan_in[{index}]", "p2c") for index in range(4)]
    stitched = any(inst in scan_flops and pin == "SCD"
                   for net in chain_inputs if net for inst, pin in nets[net])
    if not stitched:
        untied = [flop for flop in scan_flops if pins_of[flop].get("SCD") != pins_of[flop].get("Q")]
        if untied:
            faults.append(f"scan: chains are not stitched, and {len(untied)} SCD pins are not tied to Q, "
                          f"such as {untied[0]}")
        return "chains not stitched yet, SCD tied to Q"

    # Repair may buffer a flop's output for its functional loads, so the
    # next scan pin can hang behind any buffer of that tree.
    def next_stops(net, end):
        stops = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                stops.append(("end", None))
                continue
            for inst, pin in nets.get(current, []):
                master = components[inst][0]
                if inst in scan_flops and pin == "SCD":
                    stops.append(("flop", inst))
                elif pin in THROUGH and re.match(r"sg13g2_(buf|dlygate|dllrq)", master):
                    output = pins_of[inst].get(THROUGH[pin])
                    if output is not None:
                        queue.append(output)
        return stops

    seen = set()
    for index, net in enumerate(chain_inputs):
        end = pad_net(f"scan_out[{index}]", "c2p")
        length = 0
        reached = False
        while net is not None:
            stops = next_stops(net, end)
            if len(stops) > 1:
                faults.append(f"scan: chain {index} forks after {length} flops")
                return "chains broken"
            if not stops:
                break
            kind, inst = stops[0]
            if kind == "end":
                reached = True
                break
            if inst in seen:
                faults.append(f"scan: chain {index} meets {inst} a second time")
                return "chains broken"
            seen.add(inst)
            length += 1
            net = pins_of[inst].get("Q") or pins_of[inst].get("Q_N")
        if not reached:
            faults.append(f"scan: chain {index} does not reach scan_out[{index}] after {length} flops")
    missing = scan_flops - seen
    if missing:
        faults.append(f"scan: {len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")
    return f"{len(seen)} flops on the chains"


if __name__ == "__main__":
    sys.exit(main())
