#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of standard cells, per level and unit
# ============================================================================
import argparse
import sys
from pathlib import Path

from layout_files import InputError, flatten_counts, kit_cell, physical_only, read_def, read_verilog_instances


def masters_of(path):
    if path.endswith((".def", ".def.gz")):
        design = read_def(path)
        if not design["components"]:
            raise InputError(f"{path}: no components")
        counts = {}
        for component in design["components"]:
            counts[component["master"]] = counts.get(component["master"], 0) + 1
        return design["name"], counts
    if path.endswith((".v", ".v.gz")):
        return flatten_counts(read_verilog_instances(path))
    raise InputError(f"{path}: neither a netlist (.v) nor a DEF (.def)")


def tally(path):
    name, counts = masters_of(path)
    result = {"name": name, "cells": 0, "slvt": 0, "physical": 0, "blocks": {}}
    for master, number in counts.items():
        cell = kit_cell(master)
        if cell is None:
            result["blocks"][master] = number
        elif physical_only(master):
            result["physical"] += number
        else:
            result["cells"] += number
            if cell[1] == "SL":
                result["slvt"] += number
    if result["cells"] == 0:
        raise InputError(f"{path}: no standard cell of the kit")
    return result


def share(slvt, cells):
    return 100.0 * slvt / cells


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells that are SLVT (_SL).")
    parser.add_argument("--slice", required=True, help="netlist or DEF of tsu_slice")
    parser.add_argument("--top", help="netlist or DEF of tsu_top, slices as blocks")
    parser.add_argument("--slice-module", default="tsu_slice")
    parser.add_argument("--limit", type=float, default=32.0, help="percent")
    args = parser.parse_args()

    try:
        rows = []
        part = tally(args.slice)
        rows.append(("slice", args.slice, part))
        unit_cells, unit_slvt = 0, 0
        if args.top:
            top = tally(args.top)
            copies = top["blocks"].get(args.slice_module, 0)
            if copies == 0:
                raise InputError(f"{args.top}: no instance of {args.slice_module}")
            rows.append(("top", args.top, top))
            unit_cells = copies * part["cells"] + top["cells"]
            unit_slvt = copies * part["slvt"] + top["slvt"]
    except InputError as error:
        print(f"slvt_share: ERROR {error}")
        return 2

    print(f"{'level':<8}{'cells':>9}{'slvt':>8}{'share_pct':>11}  source")
    failed = []
    for level, path, figures in rows:
        value = share(figures["slvt"], figures["cells"])
        print(f"{level:<8}{figures['cells']:>9}{figures['slvt']:>8}{value:>11.2f}  {path}")
        if value > args.limit:
            failed.append(level)
    if args.top:
        value = share(unit_slvt, unit_cells)
        print(f"{'unit':<8}{unit_cells:>9}{unit_slvt:>8}{value:>11.2f}  {copies} x slice + top")
        if value > args.limit:
            failed.append("unit")
    for level, path, figures in rows:
        left_out = [f"{figures['physical']} tap, fill and decap"]
        left_out += [f"{number} {master}" for master, number in sorted(figures["blocks"].items())]
        print(f"note: {level} leaves out {', '.join(left_out)}")
    if not args.top:
        print("note: no top given, so the unit's share is not computed")

    figure = share(unit_slvt, unit_cells) if args.top else share(part["slvt"], part["cells"])
    print(f"FIGURE slvt_share_pct {figure:.2f}")
    if failed:
        print(f"CHECK FAIL slvt_share: {', '.join(failed)} above {args.limit:g}%")
        return 1
    print(f"CHECK PASS slvt_share: every level at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
