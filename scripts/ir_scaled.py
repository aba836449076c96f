#!/usr/bin/env python3
import argparse
import json
import re
import sys

LOAD_SCALE = 1.25  # targets are set at 1.25 times the workload's power
SUPPLY_V = 1.2
LIMIT_PCT = 2.0

# Sign-off states each rail's drop as "0.98 % (at most 1.6), 11.8 mV at ...".
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at ")


def main():
    parser = argparse.ArgumentParser(
        description="Static drop of each rail at 1.25 times the workload's power, from a sign-off report.")
    parser.add_argument("--report", default="build/signoff/epu_chip/report.json")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"ir scaled: cannot run: {error}")
        return 1

    check = report.get("checks", {}).get("ir")
    if check is None:
        print(f"ir scaled: cannot run: {args.report} has no ir check")
        return 1
    figures = report.get("figures", {})
    missing = [name for name in ("ir_drop_pct", "ir_drop_mv") if not isinstance(figures.get(name), (int, float))]
    if missing:
        print(f"ir scaled: cannot run: {args.report} lacks the figures {', '.join(missing)} "
              f"(ir check {check.get('status')})")
        return 1

    rails = {}
    failures = 0
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            print(f"ir scaled: cannot read {name}: {item.get('text')!r}")
            failures += 1
            continue
        rails[name[len("drop/"):]] = (float(match["pct"]), float(match["mv"]))
    missing = [rail for rail in args.rails if rail not in rails]
    if missing:
        print(f"ir scaled: the ir check of {args.report} gives no drop for {', '.join(missing)}")
        failures += len(missing)
    if not rails:
        return 1

    worst_mv = max(mv for _, mv in rails.values())
    if abs(worst_mv - figures["ir_drop_mv"]) > 0.01 * worst_mv + 0.05:
        print(f"ir scaled: the rails' worst drop {worst_mv:g} mV differs from ir_drop_mv {figures['ir_drop_mv']:g} mV")
        failures += 1

    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1e3
    print(f"static drop at {LOAD_SCALE:g} times the load of {args.report}, limit {LIMIT_PCT:g}% of "
          f"{SUPPLY_V:g} V ({limit_mv:g} mV)")
    print(f"{'rail':6}  {'measured (mV)':>13}  {'scaled (mV)':>11}  {'scaled (%)':>10}  result")
    for rail, (_, mv) in sorted(rails.items()):
        scaled_mv = LOAD_SCALE * mv
        passed = scaled_mv <= limit_mv
        failures += 0 if passed else 1
        print(f"{rail:6}  {mv:13.2f}  {scaled_mv:11.2f}  {100 * scaled_mv / (SUPPLY_V * 1e3):10.3f}  "
              f"{'pass' if passed else 'FAIL'}")
    print(f"ir scaled: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
