#!/usr/bin/env python3
# ============================================================================
# clock_report.py : skew and insertion delay from the latency reports
# ============================================================================
import argparse
import re
import sys


def read_report(path):
    header = {}
    notes = []
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        if not line.startswith("# "):
            continue
        key, _, value = line[2:].partition(" ")
        header[key] = value
        notes.append(line[2:])
    block = re.search(r"^rise -> rise\n(.*?)^-+\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s+(-?[\d.]+) skew",
                      text, re.M | re.S)
    if block is None:
        raise ValueError(f"{path}: no rise latency block")
    pins = re.findall(r"network latency (\S+)", block.group(1))
    if len(pins) != 2:
        raise ValueError(f"{path}: expected the earliest and latest pins, found {len(pins)}")
    for key in ("level", "corner", "register_clock_pins"):
        if key not in header:
            raise ValueError(f"{path}: header has no {key}")
    return {
        "header": header,
        "notes": notes,
        "earliest": float(block.group(2)),
        "latest": float(block.group(3)),
        "skew": float(block.group(4)),
        "earliest_pin": pins[0],
        "latest_pin": pins[1],
    }


def main():
    parser = argparse.ArgumentParser(description="Judge clock skew and insertion delay.")
    parser.add_argument("reports", nargs="+", help="latency reports written by clock_tree.tcl")
    parser.add_argument("--skew-limit", type=float, default=120.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=650.0, help="ps")
    args = parser.parse_args()

    failures = []
    figures = {}
    for path in args.reports:
        try:
            report = read_report(path)
        except (OSError, ValueError) as error:
            print(f"clock: ERROR {error}")
            return 2
        header = report["header"]
        level = header["level"]
        for note in report["notes"]:
            print(f"read: {note}")
        spread = report["latest"] - report["earliest"]
        print(f"{level}: {header['register_clock_pins']} register clock pins of clk, "
              f"arrival {report['earliest']:.1f} to {report['latest']:.1f} ps at {header['corner']}")
        print(f"{level}: earliest {report['earliest_pin']}")
        print(f"{level}: latest   {report['latest_pin']}")
        print(f"FIGURE clock_skew_ps_{level} {spread:.1f}")
        print(f"FIGURE clock_insertion_ps_{level} {report['latest']:.1f}")
        figures[level] = (spread, report["latest"])

        trees = [header.get("top_tree", "0"), header.get("slice_tree", "0")] if level == "unit" \
            else [header.get("slice_tree", "0")]
        if "0" in trees:
            failures.append(f"{level}: a level has no clock tree yet, so its clock net is unbuffered "
                            f"and the figures say nothing of the tree")
            continue
        missing = [note for note in report["notes"] if note.endswith("parasitics none")]
        if missing:
            print(f"note: {level}: {', '.join(missing)}; those wires count with no delay")
        if spread > args.skew_limit:
            failures.append(f"{level}: skew {spread:.1f} ps above {args.skew_limit:g}")
        if report["latest"] > args.insertion_limit:
            failures.append(f"{level}: insertion delay {report['latest']:.1f} ps above {args.insertion_limit:g}")

    if failures:
        for failure in failures:
            print(f"CHECK FAIL clock: {failure}")
        return 1
    print(f"CHECK PASS clock: skew at most {args.skew_limit:g} ps and insertion at most "
          f"{args.insertion_limit:g} ps at every level read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
