import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Run the kit's DRC deck on a GDS and count the markers by rule.",
    epilog="Other options go to the kit's run_drc.py (for example --disable_extra_rules).")
parser.add_argument("gds")
parser.add_argument("--top", default="epu_chip")
parser.add_argument("--run-dir", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--places", type=int, default=3, help="places to list for each rule")
parser.add_argument("--library-cells", default="",
                    help="glob of the kit's macros whose own markers are listed apart and not failed on")
parser.add_argument("--count-only", action="store_true", help="count the reports of an earlier run in --run-dir")
args, deck_options = parser.parse_known_args()

deck = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
run_dir = Path(args.run_dir).resolve()
run_dir.mkdir(parents=True, exist_ok=True)

# RUN
# The deck runs its tables as parallel KLayout jobs, one a thread, and each
# job gets one thread of its own, so the run keeps to --threads.
command = [os.environ.get("PYTHON_EXE", sys.executable), str(deck), f"--path={Path(args.gds).resolve()}",
           f"--topcell={args.top}", f"--run_dir={run_dir}", f"--mp={args.threads}",
           "--density_thr=1", *deck_options]
status = 0
minutes = 0.0
if not args.count_only:
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    start = time.time()
    with open(run_dir / "run.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60

# COUNTS
# Every report of the run is read. A run that left no report, or a log
# that names a failed table, counts as a check that did not run. A marker
# that lies wholly inside one of the library macros is the kit's own, as
# sign-off reads those macros as black boxes, and is counted apart.
outlines = []
if args.library_cells:
    layout = db.Layout()
    layout.read(args.gds)
    outlines = [instance.dbbox() for instance in layout.cell(args.top).each_inst()
                if fnmatch.fnmatch(instance.cell.name, args.library_cells)]

reports = sorted(run_dir.glob("*.lyrdb"))
text = (run_dir / "run.log").read_text(errors="replace")
broken = re.findall(r"^.*(?:generated an exception|did not generate any result|Traceback).*$", text, re.M)
found = collections.defaultdict(list)
kit_own = collections.Counter()
rules = {}
for report in reports:
    root = ElementTree.parse(report).getroot()
    for category in root.iterfind(".//categories/category"):
        rules[category.findtext("name").strip("'\"")] = " ".join((category.findtext("description") or "").split())
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", values)]
        if points and any(all(outline.left <= x <= outline.right and outline.bottom <= y <= outline.top
                              for x, y in points) for outline in outlines):
            kit_own[rule] += 1
            continue
        if points:
            xs, ys = zip(*points)
            place = f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
        else:
            place = "(?)"
        found[rule].append(place)

lines = [f"drc_trial: {args.gds}, {len(reports)} reports"
         + ("" if args.count_only else f", {minutes:.1f} min, deck exit {status}")]
for rule, places in sorted(found.items(), key=lambda entry: (-len(entry[1]), entry[0])):
    lines.append(f"{rule:24s} {len(places):7d}  {', '.join(places[:args.places])}  {rules.get(rule, '')[:90]}")
total = sum(len(places) for places in found.values())
lines.append(f"drc_trial: {total} markers in {len(found)} rules")
for rule, count in sorted(kit_own.items()):
    lines.append(f"drc_trial: {count} {rule} markers wholly inside {args.library_cells}, not counted")
for line in broken[:10]:
    lines.append(f"drc_trial: deck log: {line.strip()[:160]}")
summary = "\n".join(lines)
(run_dir / "summary.txt").write_text(summary + "\n")
print(summary)

if not reports or broken or status not in (0, 1):
    print("drc_trial: FAIL, the deck did not run to its end")
    sys.exit(2)
sys.exit(1 if total else 0)
