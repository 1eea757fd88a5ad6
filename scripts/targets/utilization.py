#!/usr/bin/env python3
# ============================================================================
# utilization.py : slice utilization at synthesis, placed and routed
# ============================================================================
import argparse
import fnmatch
import re
import sys

from layout_files import InputError, kit_cell, physical_only, read_def, read_lef, verilog_statements

INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
SKIPPED = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
           "parameter", "localparam", "defparam", "specify", "endspecify"}


def read_scan_twins(path):
    """Flop masters and their scan twins, from the flow's kit settings."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set scan_twins \{([^}]*)\}", text, re.M)
    if match is None:
        raise InputError(f"{path}: no scan_twins list")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise InputError(f"{path}: the scan_twins list does not pair its masters")
    return dict(zip(words[0::2], words[1::2]))


def netlist_leaves(path):
    """Leaf instances of the root module as (name, master), through the hierarchy."""
    modules = {}
    current = None
    for statement in verilog_statements(path):
        word = statement.split(None, 1)[0]
        if word == "module":
            current = re.match(r"module\s+(\\\S+|\w+)", statement).group(1)
            modules[current] = []
            continue
        if current is None or word in SKIPPED or word.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise InputError(f"{path}: unparsed statement in {current}: {statement[:80]}")
        modules[current].append((match.group(2).lstrip("\\"), match.group(1)))
    used = {master for body in modules.values() for _, master in body if master in modules}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise InputError(f"{path}: expected one root module, found {', '.join(roots) or 'none'}")

    leaves = []

    def expand(module, prefix, depth):
        if depth > 64:
            raise InputError(f"{path}: module nesting too deep at {module}")
        for name, master in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{name}/", depth + 1)
            else:
                leaves.append((prefix + name, master))

    expand(roots[0], "", 0)
    return roots[0], leaves


def area_of(master, macros, path):
    view = macros.get(master)
    if view is None or view["size"] is None:
        raise InputError(f"{path}: no LEF size for {master}")
    return view["size"][0] * view["size"][1]


def synthesis_area(path, macros, twins, exclude):
    """Cell and macro area of a synthesized netlist, flops as their scan twins."""
    design, leaves = netlist_leaves(path)
    cells = macros_area = 0.0
    flops = swapped = 0
    for name, master in leaves:
        if master in twins:
            flops += 1
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude):
                master = twins[master]
                swapped += 1
        area = area_of(master, macros, path)
        if kit_cell(master) is None:
            macros_area += area
        else:
            cells += area
    return {"design": design, "instances": len(leaves), "flops": flops, "swapped": swapped,
            "cells": cells, "macros": macros_area}


def core_box(design, sites, path):
    """Row area of a DEF, which the flow makes the core."""
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statement, so the core is unknown")
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        site = sites.get(row["site"])
        if site is None or site["size"] is None:
            raise InputError(f"{path}: site {row['site']} has no size in the LEF files")
        width, height = site["size"]
        if row["across"] > 1 and row["step_x"] == 0:
            raise InputError(f"{path}: row without STEP")
        across = row["across"] * (row["step_x"] / units if row["step_x"] else width)
        up = row["up"] * (row["step_y"] / units if row["step_y"] else height)
        x, y = row["x"] / units, row["y"] / units
        boxes.append((x, y, x + max(across, width), y + max(up, height)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def layout_area(def_path, macros, sites):
    """Core, and the area of cells, taps and macros that a DEF places in it."""
    design = read_def(def_path)
    if not design["components"]:
        raise InputError(f"{def_path}: no components")
    x0, y0, x1, y1 = core_box(design, sites, def_path)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = 0
    for component in design["components"]:
        master = component["master"]
        area = area_of(master, macros, def_path)
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            unplaced += 1
        if kit_cell(master) is None:
            areas["macros"] += area
        elif master.startswith("TAPCELL"):
            areas["taps"] += area
        elif not physical_only(master):
            areas["cells"] += area
    if unplaced:
        raise InputError(f"{def_path}: {unplaced} components are not placed")
    die = design["die"]
    units = design["units"]
    return {"design": design["name"], "core": (x1 - x0) * (y1 - y0),
            "die": ((die[2] - die[0]) / units, (die[3] - die[1]) / units), **areas}


def main():
    parser = argparse.ArgumentParser(description="Slice utilization at synthesis, with the placed and routed "
                                                 "figures beside it.")
    parser.add_argument("--synth", required=True, help="synthesized netlist of tsu_slice")
    parser.add_argument("--outline", required=True, help="any DEF of tsu_slice, for its core")
    parser.add_argument("--placed", help="placed DEF of tsu_slice")
    parser.add_argument("--routed", help="routed DEF of tsu_slice")
    parser.add_argument("--top", help="placed DEF of tsu_top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and slice LEF files")
    parser.add_argument("--scan-twins", required=True, help="flow settings that list each flop's scan twin")
    parser.add_argument("--scan-exclude", nargs="*", default=[], help="instance patterns left unscanned")
    parser.add_argument("--target", type=float, default=56.0, help="slice utilization at synthesis, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either side")
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        twins = read_scan_twins(args.scan_twins)
        synth = synthesis_area(args.synth, macros, twins, args.scan_exclude)
        outline = layout_area(args.outline, macros, sites)
        layouts = [(label, path, layout_area(path, macros, sites))
                   for label, path in (("placed", args.placed), ("routed", args.routed), ("top", args.top)) if path]
    except InputError as error:
        print(f"utilization: ERROR {error}")
        print("CHECK FAIL utilization: the inputs could not be read")
        return 2
    if synth["design"] != "tsu_slice" or outline["design"] != "tsu_slice":
        print(f"utilization: ERROR the netlist holds {synth['design']} and the outline {outline['design']}, "
              f"not tsu_slice")
        print("CHECK FAIL utilization: the inputs are not the slice's")
        return 2

    core = outline["core"]
    width, height = outline["die"]
    value = 100.0 * (synth["cells"] + synth["macros"]) / core
    print(f"slice outline {width:.2f} x {height:.2f} um, core {core:.1f} um2 ({args.outline})")
    print(f"slice at synthesis: {synth['instances']} instances, {synth['swapped']} of {synth['flops']} flops "
          f"counted as their scan twins, cells {synth['cells']:.1f} um2, banks {synth['macros']:.1f} um2, "
          f"{value:.2f}% of the core ({args.synth})")
    print(f"FIGURE slice_utilization_pct {value:.2f}")

    if layouts:
        print()
        print(f"{'layout':<8}{'core_um2':>11}{'cells_um2':>11}{'taps_um2':>10}{'macros_um2':>12}"
              f"{'util_pct':>10}  source")
    for label, path, figures in layouts:
        used = figures["cells"] + figures["taps"] + figures["macros"]
        share = 100.0 * used / figures["core"]
        print(f"{label:<8}{figures['core']:>11.1f}{figures['cells']:>11.1f}{figures['taps']:>10.1f}"
              f"{figures['macros']:>12.1f}{share:>10.2f}  {path}")
        name = "top_utilization_pct" if label == "top" else f"slice_utilization_{label}_pct"
        print(f"FIGURE {name} {share:.2f}")
    if layouts:
        print("note: a layout's figure counts its cells, taps and macros over its core, fill and decap left out; "
              "these figures are reported, not judged")

    low, high = args.target - args.tolerance, args.target + args.tolerance
    if not low <= value <= high:
        side = "above" if value > high else "below"
        print(f"CHECK FAIL utilization: slice at {value:.2f}% at synthesis, {side} the target of "
              f"{args.target:g}% +- {args.tolerance:g} points")
        return 1
    print(f"CHECK PASS utilization: slice at {value:.2f}% at synthesis, within the target of {args.target:g}% "
          f"+- {args.tolerance:g} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
