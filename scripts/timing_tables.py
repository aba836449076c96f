#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SECTIONS = ["session", "slack", "groups", "clock"]
SESSION_KEYS = ["mode", "corner", "netlist", "spef", "sdc", "derates", "unannotated"]
CLOCK_KEYS = ["sinks", "insertion", "earliest", "skew"]

GROUPS = {
    "registers": "core_clk register to register",
    "sram_read": "SRAM read, macro clock to register",
    "sram_write": "SRAM write, register to macro pins",
    "adc_in": "ADC input (adc_data, chirp_trig)",
    "ring_in": "Ring input (ring_sel, ring_in)",
    "ring_out": "Ring output (ring_out)",
    "echo_out": "Echo output (echo_data, echo_valid)",
    "echo_clk_out": "Forwarded clock (echo_clk)",
    "adc_to_core": "Crossing adc_clk to core_clk",
    "core_to_adc": "Crossing core_clk to adc_clk",
    "ring_to_core": "Crossing ring_clk to core_clk",
    "core_to_ring": "Crossing core_clk to ring_clk",
}
DATA_LINES_KEPT = 4
FINAL_LAYOUT = "build/final/epu_chip.def"

NUMBER = r"-?\d+\.\d+"
LINE_FORMS = {
    "session": {
        "mode": r"(func|shift)",
        "corner": r"(\S+)",
        "netlist": r"(\S+)",
        "spef": r"(\S+)",
        "sdc": r"(\S+)",
        "derates": rf"(sdc|script)\t({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})",
        "unannotated": r"(\d+)\t(\d+)",
    },
    "slack": {
        "setup": rf"({NUMBER})\t({NUMBER})",
        "hold": rf"({NUMBER})\t({NUMBER})",
    },
    "clock": {
        "sinks": r"(\d+)",
        "insertion": rf"({NUMBER})\t(\S+)",
        "earliest": rf"({NUMBER})\t(\S+)",
        "skew": rf"({NUMBER})",
    },
}
GROUP_FORM = re.compile(rf"(\w+)\t(setup|hold)\t({NUMBER})\t(\S+)\t(\S+)")


class ReportError(Exception):
    pass


# READING
def read_summary(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("== "):
            current = line[3:].strip()
            if current not in SECTIONS or current in sections:
                raise ReportError(f"{where}: unexpected section '{current}'")
            sections[current] = {} if current != "groups" else []
            continue
        if current is None:
            raise ReportError(f"{where}: line before the first section")
        if current == "groups":
            match = GROUP_FORM.fullmatch(line)
            if not match or match.group(1) not in GROUPS:
                raise ReportError(f"{where}: cannot read group line '{line}'")
            name, check, slack, start, end = match.groups()
            sections[current].append((name, check, float(slack), start, end))
            continue
        key, _, rest = line.partition("\t")
        form = LINE_FORMS[current].get(key)
        match = re.fullmatch(form, rest) if form else None
        if not match or key in sections[current]:
            raise ReportError(f"{where}: cannot read '{line}'")
        sections[current][key] = match.groups()
    for name in SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: section '{name}' is missing")
    expected = {"session": SESSION_KEYS, "slack": ["setup", "hold"], "clock": CLOCK_KEYS}
    for name, keys in expected.items():
        missing = [key for key in keys if key not in sections[name]]
        if missing:
            raise ReportError(f"{path}: section '{name}' lacks {', '.join(missing)}")
    if not sections["groups"]:
        raise ReportError(f"{path}: section 'groups' is empty")
    return sections


def read_path(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path}: no path")
    lines = lines[starts[0]:]
    ends = [index for index, line in enumerate(lines) if re.search(r"slack \((MET|VIOLATED)\)", line)]
    if not ends:
        raise ReportError(f"{path}: no slack line")
    return lines[: ends[0] + 1]


# TRIMMING
def trim_path(lines):
    rules = [index for index, line in enumerate(lines) if line.startswith("-----")]
    arrivals = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if not rules or not arrivals:
        raise ReportError("cannot find the data path in a path report")
    first, last = rules[0] + 1, arrivals[0]
    body = lines[first:last]
    if len(body) > 2 * DATA_LINES_KEPT + 1:
        body = body[:DATA_LINES_KEPT] + ["   ..."] + body[-DATA_LINES_KEPT:]
    return lines[:first] + body + lines[last:]


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def format_row(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule]


def corner_label(corner):
    return corner.split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit")
    args = parser.parse_args()

    commit = args.commit
    if not commit:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()

    try:
        runs = {}
        for mode in MODES:
            for corner in CORNERS:
                folder = args.reports / mode / corner
                summary = read_summary(folder / "timing.txt")
                if summary["session"]["mode"][0] != mode or summary["session"]["corner"][0] != corner:
                    raise ReportError(f"{folder}: report is for {summary['session']['mode'][0]} "
                                      f"{summary['session']['corner'][0]}")
                runs[mode, corner] = summary
            names = [[row[:2] for row in runs[mode, corner]["groups"]] for corner in CORNERS]
            if any(rows != names[0] for rows in names):
                raise ReportError(f"the corners of {mode} mode report different groups")
        worst_setup = min(runs, key=lambda run: float(runs[run]["slack"]["setup"][0]))
        worst_hold = min(runs, key=lambda run: float(runs[run]["slack"]["hold"][0]))
        excerpts = {
            "setup": (worst_setup, trim_path(read_path(args.reports.joinpath(*worst_setup, "worst_setup.rpt")))),
            "hold": (worst_hold, trim_path(read_path(args.reports.joinpath(*worst_hold, "worst_hold.rpt")))),
        }
    except ReportError as error:
        sys.exit(f"timing_tables: {error}")

    first = runs[MODES[0], CORNERS[0]]["session"]
    out = [
        ".. Generated by scripts/timing_tables.py from the reports of ``make timing-report``.",
        f".. Layout {args.layout} at commit {commit}. Edit the script, not this file.",
        "",
        "Timing",
        "======",
        "",
        f"These figures come from the hand-off views of the layout ``{args.layout}`` at",
        f"commit {commit}: the netlist ``{Path(first['netlist'][0]).name}``, each corner's SPEF and each mode's SDC.",
        "Every mode and corner is timed in a session of its own, with only that corner's",
        "libraries loaded and the clocks propagated. Sign-off extracts and times the",
        "layout itself, and its figures are the ones that bind.",
        "",
    ]
    if args.layout != FINAL_LAYOUT:
        out += [f"Note that this layout is not the final one. The tables will be made again from",
                f"``{FINAL_LAYOUT}`` for the release.", ""]

    derates = [runs[run]["session"]["derates"] for run in runs]
    factors = {tuple(float(factor) for factor in values[1:]) for values in derates}
    if {values[0] for values in derates} == {"sdc"} and len(factors) == 1:
        early, late = next(iter(factors))[:2]
        out += [f"The SDCs set the derates ({early:g} early and {late:g} late, on cells and nets).", ""]
    else:
        out += ["Some derates were missing from the SDC and were set by the report script.", ""]

    unannotated = {run: int(runs[run]["session"]["unannotated"][0]) for run in runs}
    loadless = sorted({int(runs[run]["session"]["unannotated"][1]) for run in runs})
    if any(unannotated.values()):
        counts = ", ".join(f"{count} in {mode} at {corner}" for (mode, corner), count in unannotated.items() if count)
        out += [f"Some loaded nets have no parasitics ({counts}).", ""]
    else:
        out += ["Every loaded net is annotated. Drivers without a load have no wire and are not",
                f"counted ({', '.join(map(str, loadless))} such drivers).", ""]

    out += ["Slack", "-----", "", "Times are in ns.", ""]
    rows = []
    for mode, corner in runs:
        slack = runs[mode, corner]["slack"]
        rows.append([mode, corner, *slack["setup"], *slack["hold"]])
    out += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"], rows) + [""]

    out += ["Path groups", "-----------", "",
            "Each row gives the worst path of the group at each corner, in ns, and its start and end",
            "points at the corner with the least slack.", ""]
    for mode in MODES:
        out += [f"{mode.capitalize()} mode", "~" * (len(mode) + 5), ""]
        rows = []
        for index, (name, check, *_) in enumerate(runs[mode, CORNERS[0]]["groups"]):
            entries = [runs[mode, corner]["groups"][index] for corner in CORNERS]
            worst = min(entries, key=lambda entry: entry[2])
            rows.append([GROUPS[name], check, *(f"{entry[2]:.3f}" for entry in entries), worst[3], worst[4]])
        out += table(["Group", "Check", *map(corner_label, CORNERS), "Start point", "End point"], rows) + [""]

    out += ["Core clock", "----------", "",
            "Insertion is the latest late rising arrival at a register or macro clock pin on core_clk,",
            "counted from the core_clk port. Skew is the spread of those arrivals. The port figure",
            "holds the SDC's board drive into the pad, which the insertion target leaves out: the",
            "clock check (``make clock-check``) counts insertion from the pad cell's input.", ""]
    rows = []
    for mode, corner in runs:
        clock = runs[mode, corner]["clock"]
        rows.append([mode, corner, clock["sinks"][0], clock["insertion"][0], clock["skew"][0], clock["insertion"][1]])
    out += table(["Mode", "Corner", "Sinks", "Insertion", "Skew", "Latest sink"], rows) + [""]

    out += ["Worst paths", "-----------", ""]
    for check, ((mode, corner), lines) in excerpts.items():
        out += [f"Worst {check} path of all, {mode} mode at {corner}:",
                "", "::", ""]
        out += ["   " + line if line else "" for line in lines] + [""]

    args.out.write_text("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
