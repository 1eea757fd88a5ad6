#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of sign-off's static drop per rail
# ============================================================================
import argparse
import glob
import os
import re
import sys

import numpy

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle


class MapError(Exception):
    pass


def supply_volts(log):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", open(log).read(), re.M)
    if match is None:
        raise MapError(f"{log}: no supply voltage line")
    return float(match.group(1))


def read_nodes(path):
    """Instance names, and x, y in um and voltage of every node that the solver wrote."""
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        try:
            name_column = header.index("Instance")
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            raise MapError(f"{path}: unexpected header {header}")
        names = []
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                rows.append([float(fields[column]) for column in columns])
                names.append(fields[name_column].replace("\\", ""))
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if not rows:
        raise MapError(f"{path}: no nodes")
    return names, numpy.array(rows)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, size, block = words[1], None, False
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif name and words[:2] == ["END", name]:
                if block and size:
                    sizes[name] = size
                name = None
    return sizes


def read_def(path, sizes):
    """Die box and the boxes of the placed macros, in um."""
    units = None
    die = None
    boxes = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[2] not in sizes:
                continue
            for index, word in enumerate(parts):
                if word in ("PLACED", "FIXED") and parts[index + 1] == "(":
                    x, y, orient = float(parts[index + 2]), float(parts[index + 3]), parts[index + 5]
                    width, height = sizes[parts[2]]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes.append((parts[1].replace("\\", ""), x / units, y / units, width, height))
                    break
    if units is None or die is None:
        raise MapError(f"{path}: no units or die area")
    return [value / units for value in die], boxes


def bin_max(nodes, drop, die, step):
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = int(numpy.ceil(width / step)), int(numpy.ceil(height / step))
    column = numpy.clip(((nodes[:, 0] - die[0]) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((nodes[:, 1] - die[1]) / step).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(grid, row * columns + column, drop)
    grid = grid.reshape(rows, columns)
    return numpy.ma.masked_less(grid, 0.0)


def main():
    parser = argparse.ArgumentParser(description="Draw sign-off's per-node static drop of each rail.")
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder with NET.voltage.csv and NET.log")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that sign-off read")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros to outline")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--step", type=float, default=1.08, help="bin size in um")
    args = parser.parse_args()

    try:
        paths = sorted(glob.glob(os.path.join(args.ir_dir, "*.voltage.csv")))
        if not paths:
            raise MapError(f"{args.ir_dir}: no voltage files")
        rails = []
        for path in paths:
            rail = os.path.basename(path)[:-len(".voltage.csv")]
            names, nodes = read_nodes(path)
            rails.append((rail, names, nodes, supply_volts(os.path.join(args.ir_dir, f"{rail}.log"))))
        if max(volts for _, _, _, volts in rails) <= 0.0:
            raise MapError(f"{args.ir_dir}: no rail has a supply above 0 V")
        die, boxes = read_def(args.def_file, macro_sizes(args.lef))
    except (OSError, MapError) as error:
        print(f"ir_map: ERROR {error}")
        return 2

    # Drop in mV, from each rail's own supply. The solver writes one node for
    # each macro, at its centre, which fills the macro's box instead of a bin.
    macro_names = {box[0] for box in boxes}
    drops = []
    for rail, names, nodes, volts in rails:
        drop = 1000.0 * numpy.abs(volts - nodes[:, 2])
        macros = {name: value for name, value in zip(names, drop) if name in macro_names}
        cells = numpy.array([name not in macros for name in names])
        drops.append((rail, nodes, drop, cells, macros))
    ceiling = max(float(drop.max()) for _, _, drop, _, _ in drops)
    colours = pyplot.get_cmap("inferno_r")

    figure, axes = pyplot.subplots(1, len(drops), figsize=(4.2 * len(drops) + 1.0, 4.2), dpi=100,
                                   squeeze=False, constrained_layout=True)
    for axis, (rail, nodes, drop, cells, macros) in zip(axes[0], drops):
        grid = bin_max(nodes[cells], drop[cells], die, args.step)
        image = axis.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                            cmap="inferno_r", vmin=0.0, vmax=ceiling, interpolation="nearest")
        for name, x, y, width, height in boxes:
            face = colours(macros[name] / ceiling) if name in macros else "none"
            axis.add_patch(Rectangle((x, y), width, height, facecolor=face, edgecolor="0.45", linewidth=0.5))
        worst = int(numpy.argmax(drop))
        axis.plot(nodes[worst, 0], nodes[worst, 1], marker="o", markersize=7, markerfacecolor="none",
                  markeredgecolor="tab:cyan", markeredgewidth=1.2)
        axis.set_title(f"{rail}: worst node {drop[worst]:.1f} mV", fontsize=9)
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_xlabel("x (um)", fontsize=8)
        axis.set_ylabel("y (um)", fontsize=8)
        axis.tick_params(labelsize=7)
    bar = figure.colorbar(image, ax=axes[0].tolist(), shrink=0.9)
    bar.set_label("static drop (mV), worst node per bin", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    figure.suptitle(args.title, fontsize=10)

    metadata = {"Software": "scripts/targets/ir_map.py",
                "Description": f"Generated by scripts/targets/ir_map.py (make results) from sign-off's ir "
                               f"outputs, {args.title}"}
    figure.savefig(args.output, metadata=metadata)
    for rail, _, drop, cells, macros in drops:
        print(f"ir_map: {rail} {int(cells.sum())} cell nodes and {len(macros)} macros, worst {drop.max():.2f} mV")
    print(f"ir_map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
