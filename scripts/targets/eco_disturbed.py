#!/usr/bin/env python3
# ============================================================================
# eco_disturbed.py : instances an ECO added or moved, per level
# ============================================================================
import argparse
import sys

from layout_files import InputError, physical_only, read_def


def placed_cells(path):
    """Placed components of a DEF by name, taps, fill and decap left out."""
    design = read_def(path)
    cells = {}
    physical = 0
    for component in design["components"]:
        if physical_only(component["master"]):
            physical += 1
            continue
        if component["location"] is None:
            raise InputError(f"{path}: {component['name']} is not placed")
        cells[component["name"]] = (component["master"], component["location"], component["orient"])
    if not cells:
        raise InputError(f"{path}: no placed cell")
    return cells, physical


def compare(base, revised):
    added = [name for name in revised if name not in base]
    removed = [name for name in base if name not in revised]
    moved, resized = [], []
    for name, (master, location, orient) in revised.items():
        if name not in base:
            continue
        base_master, base_location, base_orient = base[name]
        if (location, orient) != (base_location, base_orient):
            moved.append(name)
        elif master != base_master:
            resized.append(name)
    return {"added": added, "moved": moved, "removed": removed, "resized": resized}


def report(level, base_count, change, limit):
    disturbed = len(change["added"]) + len(change["moved"])
    share = 100.0 * disturbed / base_count
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{level:<10}{base_count:>9}{len(change['added']):>8}{len(change['moved']):>8}"
          f"{len(change['removed']):>9}{len(change['resized']):>9}{share:>10.2f}{limit:>8.1f}  {verdict}")
    return verdict == "PASS", share


def main():
    parser = argparse.ArgumentParser(description="Instances that an ECO added or moved against its base.")
    parser.add_argument("--base", required=True, help="DEF of the base top")
    parser.add_argument("--eco", required=True, help="DEF of the revised top")
    parser.add_argument("--slice-base", help="DEF of the slice that the base top holds")
    parser.add_argument("--slice-eco", help="DEF of the slice that the revised top holds")
    parser.add_argument("--slice-master", default="tsu_slice")
    parser.add_argument("--top-limit", type=float, default=12.0, help="percent of the base top's instances")
    parser.add_argument("--slice-limit", type=float, default=2.0, help="percent of a slice's instances")
    args = parser.parse_args()
    if (args.slice_base is None) != (args.slice_eco is None):
        print("eco_disturbed: ERROR --slice-base and --slice-eco go together")
        return 2

    try:
        base, _ = placed_cells(args.base)
        revised, _ = placed_cells(args.eco)
        top = compare(base, revised)
        slices = sorted(name for name, (master, _, _) in base.items() if master == args.slice_master)
        if not slices:
            raise InputError(f"{args.base}: no instance of {args.slice_master}")
        inner = None
        if args.slice_base:
            slice_base, _ = placed_cells(args.slice_base)
            slice_revised, _ = placed_cells(args.slice_eco)
            inner = compare(slice_base, slice_revised)
    except InputError as error:
        print(f"eco_disturbed: ERROR {error}")
        return 2

    print(f"{'level':<10}{'base':>9}{'added':>8}{'moved':>8}{'removed':>9}{'resized':>9}"
          f"{'share_pct':>10}{'limit':>8}")
    passed, top_share = report("top", len(base), top, args.top_limit)
    failed = [] if passed else ["top"]

    # A slice that the top moved, turned or replaced counts as wholly disturbed
    for name in slices:
        touched = name in top["moved"] or name in top["removed"] or name in top["resized"]
        if inner is not None:
            count = len(slice_base)
            change = inner
        else:
            count = 1
            change = {"added": [], "moved": [], "removed": [], "resized": []}
        if touched:
            change = dict(change, moved=list(range(count)))
        passed, _ = report(name, count, change, args.slice_limit)
        if not passed:
            failed.append(name)
    if inner is None:
        print("note: no slice DEF given, so each slice counts as one instance, disturbed only if the top moved it")

    print(f"FIGURE eco_disturbed_top_pct {top_share:.2f}")
    if failed:
        print(f"CHECK FAIL eco_disturbed: {', '.join(failed)} over the limit")
        return 1
    print("CHECK PASS eco_disturbed: every level within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
