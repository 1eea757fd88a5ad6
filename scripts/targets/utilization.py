#!/usr/bin/env python3
# ============================================================================
# utilization.py : placed utilization of the slice and the top
# ============================================================================
import argparse
import sys

from layout_files import InputError, kit_cell, physical_only, read_def, read_lef


def row_box(design, sites, path):
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statement, so the core is unknown")
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        site = sites.get(row["site"])
        if site is None or site["size"] is None:
            raise InputError(f"{path}: site {row['site']} has no size in the LEF files")
        width, height = site["size"]
        across = row["across"] * (row["step_x"] / units if row["step_x"] else width)
        up = row["up"] * (row["step_y"] / units if row["step_y"] else height)
        if row["across"] > 1 and row["step_x"] == 0:
            raise InputError(f"{path}: row without STEP")
        x, y = row["x"] / units, row["y"] / units
        boxes.append((x, y, x + max(across, width), y + max(up, height)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def measure(def_path, macros, sites):
    design = read_def(def_path)
    if not design["components"]:
        raise InputError(f"{def_path}: no components")
    x0, y0, x1, y1 = row_box(design, sites, def_path)
    core = (x1 - x0) * (y1 - y0)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    unplaced = 0
    missing = set()
    for component in design["components"]:
        master = component["master"]
        view = macros.get(master)
        if view is None or view["size"] is None:
            missing.add(master)
            continue
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            unplaced += 1
        area = view["size"][0] * view["size"][1]
        if kit_cell(master) is None:
            kind = "macros"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif physical_only(master):
            kind = "fill"
        else:
            kind = "cells"
        areas[kind] += area
        counts[kind] += 1
    if missing:
        raise InputError(f"{def_path}: no LEF size for {', '.join(sorted(missing)[:8])}")
    if unplaced:
        raise InputError(f"{def_path}: {unplaced} components are not placed")
    die = design["die"]
    units = design["units"]
    return {
        "name": design["name"],
        "die": ((die[2] - die[0]) / units, (die[3] - die[1]) / units),
        "core_box": (x0, y0, x1, y1),
        "core": core,
        "areas": areas,
        "counts": counts,
        "utilization": 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core,
        "density": 100.0 * (areas["cells"] + areas["taps"]) / (core - areas["macros"]),
    }


def main():
    parser = argparse.ArgumentParser(description="Utilization of placed DEFs from LEF sizes.")
    parser.add_argument("--slice", required=True, help="placed DEF of tsu_slice")
    parser.add_argument("--top", help="placed DEF of tsu_top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and slice LEF files")
    parser.add_argument("--target", type=float, default=56.0, help="slice utilization, percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        results = [("slice", args.slice, measure(args.slice, macros, sites))]
        if args.top:
            results.append(("top", args.top, measure(args.top, macros, sites)))
    except InputError as error:
        print(f"utilization: ERROR {error}")
        return 2

    print(f"{'level':<7}{'die_um':>16}{'core_um2':>11}{'cells_um2':>11}{'taps_um2':>10}"
          f"{'macros_um2':>12}{'util_pct':>10}{'density_pct':>13}  source")
    for level, path, figures in results:
        width, height = figures["die"]
        areas = figures["areas"]
        print(f"{level:<7}{width:>8.2f}x{height:<7.2f}{figures['core']:>11.1f}{areas['cells']:>11.1f}"
              f"{areas['taps']:>10.1f}{areas['macros']:>12.1f}{figures['utilization']:>10.2f}"
              f"{figures['density']:>13.2f}  {path}")
    print("note: util_pct is cells, taps and macros over the core (row area); density_pct leaves the macros' "
          "area out of both; fill and decap count in neither")

    slice_figures = results[0][2]
    value = slice_figures["utilization"]
    print(f"FIGURE slice_utilization_pct {value:.2f}")
    if args.top:
        print(f"FIGURE top_utilization_pct {results[1][2]['utilization']:.2f}")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    if not low <= value <= high:
        side = "above" if value > high else "below"
        print(f"CHECK FAIL utilization: slice at {value:.2f}%, {side} the target of {args.target:g}% "
              f"+- {args.tolerance:g} points")
        return 1
    print(f"CHECK PASS utilization: slice at {value:.2f}%, within the target of {args.target:g}% "
          f"+- {args.tolerance:g} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
