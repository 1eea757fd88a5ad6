#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of slice and top added
# ============================================================================
import argparse
import json
import sys


def read_drop(path):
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
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path}: no ir_drop_pct figure (ir check {check.get('status', 'without status')})")
    return report.get("name", "?"), float(figure), check.get("status", "?")


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the slice and the top.")
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, each rail")
    args = parser.parse_args()

    total = 0.0
    for level, path in (("slice", args.slice), ("top", args.top)):
        try:
            name, figure, status = read_drop(path)
        except ValueError as error:
            print(f"ir: ERROR {error}")
            return 2
        print(f"{level:<6} {figure:6.3f} %  run {name}, ir check {status}, {path}")
        total += figure
    print("note: each run's figure is its worst rail, so the sum bounds every rail from above")
    print(f"FIGURE ir_drop_pct_total {total:.3f}")
    if total > args.limit:
        print(f"CHECK FAIL ir: slice and top together {total:.3f}% above {args.limit:g}%")
        return 1
    print(f"CHECK PASS ir: slice and top together {total:.3f}%, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
