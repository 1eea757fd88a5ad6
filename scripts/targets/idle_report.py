#!/usr/bin/env python3
# ============================================================================
# idle_report.py : idle against sustained standard-cell power
# ============================================================================
import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


def read_power(path):
    text = open(path).read()
    notes = re.findall(r"^# (.*)$", text, re.M)
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    pins = re.search(r"^# leaf_pins (\d+)$", text, re.M)
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if match is None:
            raise ValueError(f"{path}: no {group} row in the power report")
        groups[group] = float(match.group(4))
    if annotated is None or pins is None:
        raise ValueError(f"{path}: no count of annotated pins")
    return notes, int(annotated.group(1)), int(pins.group(1)), groups


def main():
    parser = argparse.ArgumentParser(description="Judge the idle power ratio.")
    parser.add_argument("--busy", required=True, help="power report of the sustained window")
    parser.add_argument("--idle", required=True, help="power report of the idle window")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--min-annotated", type=float, default=50.0,
                        help="least share of pins with activity from the dump, percent")
    args = parser.parse_args()

    results = {}
    problems = []
    for label, path in (("busy", args.busy), ("idle", args.idle)):
        try:
            notes, annotated, pins, groups = read_power(path)
        except (OSError, ValueError) as error:
            print(f"idle_power: ERROR {error}")
            return 2
        for note in notes:
            print(f"read {label}: {note}")
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"{label}: standard cells {cells * 1e3:.4f} mW (sequential {groups['Sequential'] * 1e3:.4f}, "
              f"combinational {groups['Combinational'] * 1e3:.4f}, clock {groups['Clock'] * 1e3:.4f}), "
              f"macros {groups['Macro'] * 1e3:.4f} mW left out; {annotated} of {pins} pins annotated ({share:.1f}%)")
        if share < args.min_annotated:
            problems.append(f"{label}: only {share:.1f}% of pins have activity from the dump")
        results[label] = cells

    if results["busy"] <= 0.0:
        print("idle_power: ERROR the sustained window has no standard-cell power")
        return 2
    ratio = 100.0 * results["idle"] / results["busy"]
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    if ratio > args.limit:
        problems.append(f"idle at {ratio:.2f}% of sustained, above {args.limit:g}%")
    if problems:
        for problem in problems:
            print(f"CHECK FAIL idle_power: {problem}")
        return 1
    print(f"CHECK PASS idle_power: idle at {ratio:.2f}% of sustained, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
