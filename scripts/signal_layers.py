#!/usr/bin/env python3
"""Hold every routed signal wire and via of a DEF to Metal1 to Metal5."""
import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    sys.exit(f"signal layers: FAIL, cannot read {args.def_file}: {error}")

match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
if not match:
    sys.exit(f"signal layers: FAIL, no NETS section in {args.def_file}")

# ROUTED WIRES
# Each ROUTED or NEW statement names its layer first. A via to the top
# metals would carry TopVia in its name.
declared = int(match.group(1))
layers = {}
top_vias = set()
routed_nets = 0
count = 0
for net in match.group(2).split(";"):
    head = re.match(r"\s*-\s+(\S+)", net)
    if not head:
        continue
    count += 1
    name = head.group(1)
    statements = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", net)
    if statements:
        routed_nets += 1
    for layer in statements:
        layers.setdefault(layer, set()).add(name)
    if re.search(r"TopVia", net):
        top_vias.add(name)

if count != declared:
    sys.exit(f"signal layers: FAIL, read {count} nets of the {declared} declared")
if routed_nets == 0:
    sys.exit("signal layers: FAIL, no routed signal net")

# REPORT
for layer in sorted(layers):
    print(f"signal layers: {layer:10s} {len(layers[layer]):6d} nets")
failed = False
for layer, names in sorted(layers.items()):
    if layer not in ALLOWED:
        failed = True
        print(f"signal layers: FAIL, {len(names)} nets on {layer}, such as {sorted(names)[:3]}")
if top_vias:
    failed = True
    print(f"signal layers: FAIL, {len(top_vias)} nets with a TopVia, such as {sorted(top_vias)[:3]}")
if failed:
    sys.exit(1)
print(f"signal layers: PASS, {routed_nets} routed signal nets, all on {', '.join(sorted(layers))}")
