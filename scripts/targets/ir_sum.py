#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of slice and top added
# ============================================================================
import argparse
import json
import re
import sys

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S+) \(([^)]*)\)")


def read_drops(path):
    """Per-rail drop items of one sign-off report: {rail: (percent, mV, place)}."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path}: not JSON ({error.msg})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the run has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    rails = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if name is None:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if text is None:
            raise ValueError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text', '')[:80]!r}")
        rails[name.group(1)] = (float(text.group(1)), float(text.group(3)), f"{text.group(4)} ({text.group(5)})")
    if not rails:
        raise ValueError(f"{path}: no drop item in the ir check (status {check.get('status', 'none')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path}: no ir_drop_pct figure (ir check {check.get('status', 'without status')})")
    if abs(max(percent for percent, _, _ in rails.values()) - figure) > 0.001:
        raise ValueError(f"{path}: the worst drop item does not match the ir_drop_pct figure {figure}")
    return report.get("name", "?"), rails, check.get("status", "?")


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the slice and the top, rail by rail.")
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--label", default="base", help="revision of the top")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, each rail")
    args = parser.parse_args()

    levels = {}
    for level, path in (("slice", args.slice), ("top", args.top)):
        try:
            name, rails, status = read_drops(path)
        except ValueError as error:
            print(f"ir: ERROR {args.label}: {error}")
            return 2
        print(f"{level}: run {name}, ir check {status}, {path}")
        levels[level] = rails

    missing = set(levels["slice"]) ^ set(levels["top"])
    if missing:
        print(f"ir: ERROR {args.label}: rails {', '.join(sorted(missing))} are not in both reports")
        return 2

    print(f"{'rail':<6} {'slice %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}  worst top node")
    totals = {}
    for rail in sorted(levels["top"]):
        slice_pct = levels["slice"][rail][0]
        top_pct, _, place = levels["top"][rail]
        totals[rail] = slice_pct + top_pct
        print(f"{rail:<6} {slice_pct:8.3f} {top_pct:8.3f} {totals[rail]:8.3f} {args.limit:8.3g}  {place}")
        print(f"FIGURE ir_drop_pct_total_{rail} {totals[rail]:.3f}")
    print(f"FIGURE ir_drop_pct_total {max(totals.values()):.3f}")

    over = [rail for rail in sorted(totals) if totals[rail] > args.limit]
    for rail in over:
        print(f"CHECK FAIL ir: {args.label} {rail} slice and top together {totals[rail]:.3f}% above {args.limit:g}%")
    if over:
        return 1
    summary = ", ".join(f"{rail} {totals[rail]:.3f}%" for rail in sorted(totals))
    print(f"CHECK PASS ir: {args.label} slice and top together {summary}, at most {args.limit:g}% each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
