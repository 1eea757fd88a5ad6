#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py : block pins take their own edge wires
# ============================================================================
"""Move the obstruction rectangles that touch a pin on its layer into the
pin's port, in a block LEF written with exact edge shapes.

Such a rectangle is the block's own wire to the pin, so it carries the
pin's net. Left as an obstruction, it overlaps the pin, and the router of
the level above checks every via it drops on the pin against it (run
top-r16). Only rectangles within the edge band move, so the closed interior
of a layer never joins a pin.

usage: abstract_pins.py IN.lef OUT.lef EDGE_BAND_UM
"""
import sys


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    source, target, band = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(source).read().split("\n")

    # Pin ports and obstructions by layer
    size = None
    pins = {}
    port_ends = {}
    obstructions = []
    supplies = set()
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "END" and pin and len(words) == 1:
            port_ends.setdefault(pin, number)
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if pin:
                pins.setdefault(pin, []).append((layer, box))
            elif in_obs:
                obstructions.append((number, layer, box))
    if size is None or not pins:
        print(f"abstract_pins.py: no block size or pins in {source}", file=sys.stderr)
        return 1

    def in_band(box):
        return (box[2] <= band or box[3] <= band
                or box[0] >= size[0] - band or box[1] >= size[1] - band)

    # Wires joined to each pin, rectangle by rectangle
    owner = {}
    for name, shapes in pins.items():
        if name in supplies:
            continue
        reach = list(shapes)
        grown = True
        while grown:
            grown = False
            for number, layer, box in obstructions:
                if number in owner or not in_band(box):
                    continue
                if any(layer == pin_layer and touches(box, pin_box) for pin_layer, pin_box in reach):
                    owner[number] = name
                    reach.append((layer, box))
                    grown = True

    # Rewrite: moved rectangles leave OBS and join their pin's port
    added = {}
    for number, name in owner.items():
        layer = next(item[1] for item in obstructions if item[0] == number)
        added.setdefault(name, []).append((layer, lines[number].strip()))
    result = []
    for number, line in enumerate(lines):
        if number in owner:
            continue
        for name, end in port_ends.items():
            if number == end and name in added:
                for layer, rect in added[name]:
                    result.append(f"      LAYER {layer} ;")
                    result.append(f"        {rect}")
        result.append(line)
    open(target, "w").write("\n".join(result))
    print(f"abstract_pins.py: {len(owner)} edge rectangles moved into {len(added)} pin ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
