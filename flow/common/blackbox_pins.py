#!/usr/bin/env python3
# ============================================================================
# blackbox_pins.py : pin metal of abstract-only macros as GDS
# ============================================================================
"""Write one GDS cell per named LEF macro, holding its pin rectangles on the
drawing layers of the layout's technology file.

The banks have a LEF view and no layout. Without their pin metal, the
slice's grid vias stand alone over each bank in the stream, as 96 nm M4
islands that the DRC deck rejects (rule M4.W.3). Sign-off fills a black box
with its pins only where the box is an instance of the checked level, so a
bank inside a slice must carry them in the slice's own stream.

usage: blackbox_pins.py OUT.gds LYT MACRO LEF [LEF ...]
"""
import re
import sys

import klayout.db as db


def layer_numbers(lyt_path):
    numbers = {}
    for entry in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", open(lyt_path).read(), re.S):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", entry):
            numbers[name] = (int(layer), int(datatype))
    if not numbers:
        raise SystemExit(f"blackbox_pins.py: no layer map in {lyt_path}")
    return numbers


def macro_pins(lef_paths, macro):
    """Rectangles (layer, x1, y1, x2, y2) of every pin port of MACRO."""
    rectangles = []
    size = None
    for path in lef_paths:
        inside = in_pin = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                rectangles.append((layer, *values))
    return size, rectangles


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    out, lyt, macro, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    numbers = layer_numbers(lyt)
    size, rectangles = macro_pins(lefs, macro)
    if size is None or not rectangles:
        print(f"blackbox_pins.py: no pins of {macro} in {' '.join(lefs)}", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(macro)
    for layer, x1, y1, x2, y2 in rectangles:
        if layer not in numbers:
            print(f"blackbox_pins.py: layer {layer} of {macro} is not in {lyt}", file=sys.stderr)
            return 1
        index = layout.layer(*numbers[layer])
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
    layout.write(out)
    print(f"blackbox_pins.py: {macro}, {len(rectangles)} pin rectangles, {size[0]} x {size[1]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
