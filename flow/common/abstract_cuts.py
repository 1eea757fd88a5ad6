#!/usr/bin/env python3
# ============================================================================
# abstract_cuts.py : the block's own via cuts near its edges, into its LEF
# ============================================================================
"""Add the via cuts that a block's routed DEF places within the edge band to
the obstructions of its abstract LEF, layer by layer.

The abstract writer keeps each metal shape near the boundary but no cut
shape, so the router of the level above drops its vias onto the edge pins
without seeing the block's own cuts beside them: one top V4 cut stood
0.024 um from a slice's V4 cut on the same pin, under the kit's 0.033 um
spacing (run top-r27), and one 0.03 um from a cut at a north-edge pin (run
top-r28). Cuts of signal and supply wires both count. The vias are read
from the DEF's VIAS section (by their cut rectangles, or by their cut
array) and from the technology LEF's fixed vias.

usage: abstract_cuts.py IN.lef OUT.lef BLOCK.def TECH.lef EDGE_BAND_UM LAYER...
"""
import re
import sys


def fail(message):
    print(f"abstract_cuts.py: {message}", file=sys.stderr)
    sys.exit(1)


def tech_vias(path, layers):
    """Cut rectangles (um, about the via's origin) of the LEF's fixed vias."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer in layers:
            vias[name].append((layer, tuple(float(word) for word in words[1:5])))
    return vias


def def_vias(text, units, layers):
    """Cut rectangles (um) of the vias that the DEF defines."""
    vias = {}
    start = text.find("\nVIAS ")
    if start < 0:
        return vias
    end = text.find("\nEND VIAS", start)
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        cuts = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if layer in layers:
                cuts.append((layer, tuple(int(value) / units for value in (x1, y1, x2, y2))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS \S+ (\S+) \S+\s+\+ CUTSPACING (\d+) (\d+).*?"
                         r"\+ ROWCOL (\d+) (\d+)", entry, re.S)
        if rule:
            width, height, layer, space_x, space_y, rows, columns = rule.groups()
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", entry):
                fail(f"via {name} has an origin, offset or pattern, which this script does not read")
            width, height, space_x, space_y = (int(value) for value in (width, height, space_x, space_y))
            rows, columns = int(rows), int(columns)
            if layer in layers:
                total_x = columns * width + (columns - 1) * space_x
                total_y = rows * height + (rows - 1) * space_y
                for row in range(rows):
                    for column in range(columns):
                        x1 = -total_x / 2 + column * (width + space_x)
                        y1 = -total_y / 2 + row * (height + space_y)
                        cuts.append((layer, (x1 / units, y1 / units, (x1 + width) / units,
                                             (y1 + height) / units)))
        vias[name] = cuts
    return vias


def placed_vias(text, units):
    """(via name, x um, y um) of every via in the routing of NETS and
    SPECIALNETS."""
    placed = []
    for section in ("NETS", "SPECIALNETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            continue
        end = text.find(f"\nEND {section}", start)
        for statement in text[start:end].split(";"):
            routing = re.search(r"\+ (ROUTED|FIXED|COVER)\s", statement)
            if not routing:
                continue
            statement = statement[routing.start():]
            point = None
            for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w\[\]]*)",
                                     statement):
                if token.group(1) is not None:
                    x, y = token.group(1), token.group(2)
                    previous = point or (0, 0)
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                elif point is not None:
                    word = token.group(3)
                    if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "STRIPE", "FOLLOWPIN",
                                "DRCFILL", "RECT", "MASK", "VIRTUAL", "N", "S", "E", "W",
                                "FN", "FS", "FE", "FW", "USE", "SIGNAL", "POWER", "GROUND", "CLOCK",
                                "TAPER", "TAPERRULE", "STYLE", "COREWIRE", "RING", "BLOCKWIRE",
                                "PADRING", "IOWIRE", "FILLWIRE", "BLOCKAGEWIRE"):
                        if word == "NEW":
                            point = None
                        continue
                    placed.append((word, point[0] / units, point[1] / units))
    return placed


def main():
    if len(sys.argv) < 7:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    source, target, def_path, tech_path, band = sys.argv[1:6]
    layers = set(sys.argv[6:])
    band = float(band)
    lines = open(source).read().split("\n")
    text = open(def_path).read()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS line in {def_path}")
    units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"no DIEAREA in {def_path}")
    die = [int(value) / units for value in match.groups()]

    vias = tech_vias(tech_path, layers)
    vias.update(def_vias(text, units, layers))
    cuts = {}
    unknown = set()
    for name, x, y in placed_vias(text, units):
        if name not in vias:
            unknown.add(name)
            continue
        for layer, (x1, y1, x2, y2) in vias[name]:
            box = (x + x1, y + y1, x + x2, y + y2)
            near = (box[0] < die[0] + band or box[1] < die[1] + band
                    or box[2] > die[2] - band or box[3] > die[3] - band)
            if near:
                cuts.setdefault(layer, set()).add(tuple(round(value, 4) for value in box))
    # A word that names no via stands after a point only as a via would
    vias_named = {name for name in unknown if re.match(r"(?i)^(via|v\d)", name)}
    if vias_named:
        fail(f"vias placed in {def_path} without a definition: {', '.join(sorted(vias_named)[:5])}")

    # The block is placed at its origin in its own DEF; the LEF counts from it
    shift_x, shift_y = die[0], die[1]
    obstruction_end = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            obstruction_end = number
            break
    if obstruction_end is None:
        fail(f"no OBS section in {source}")
    added = []
    for layer in sorted(cuts):
        added.append(f"    LAYER {layer} ;")
        for box in sorted(cuts[layer]):
            added.append("     RECT  {:g} {:g} {:g} {:g} ;".format(
                box[0] - shift_x, box[1] - shift_y, box[2] - shift_x, box[3] - shift_y))
    lines[obstruction_end:obstruction_end] = added
    open(target, "w").write("\n".join(lines))
    counts = ", ".join(f"{len(cuts[layer])} on {layer}" for layer in sorted(cuts)) or "none"
    print(f"abstract_cuts.py: {counts} within {band:g} um of the edges added to the obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
