#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets on a placed DEF
# ============================================================================
import argparse
import gzip
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {
        "units": 1000.0,
        "die": None,
        "components": {},
        "pins": {},
        "nets": {},
        "blockages": [],
    }
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                parse_component(design, text)
            elif section == "PINS":
                parse_pin(design, text)
            elif section == "NETS":
                parse_net(design, text)
            elif section == "BLOCKAGES":
                design["blockages"].append(text)
    return design


def parse_component(design, text):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    if not match:
        raise ValueError(f"unparsed component: {text[:80]}")
    name = match.group(1).replace("\\", "")
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    location = None
    orient = None
    if placed:
        location = (float(placed.group(2)), float(placed.group(3)))
        orient = placed.group(4)
    design["components"][name] = {"master": match.group(2), "location": location, "orient": orient}


def parse_pin(design, text):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        raise ValueError(f"unparsed pin: {text[:80]}")
    name = match.group(1).replace("\\", "")
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    design["pins"][name] = {
        "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
        "layer": layer.group(1) if layer else None,
        "use": use.group(1) if use else "SIGNAL",
    }


def parse_net(design, text):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        raise ValueError(f"unparsed net: {text[:80]}")
    name = match.group(1).replace("\\", "")
    head = text.split("+")[0]
    connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"][name] = connections


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, condition, label, detail):
        status = "ok  " if condition else "FAIL"
        self.lines.append(f"{status} {label}: {detail}")
        if not condition:
            self.failures.append(label)


def microns(design, value):
    return value / design["units"]


def edge_of(design, location, tolerance):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def cell_box(design, sizes, component):
    width, height = sizes[component["master"]]
    x, y = (microns(design, v) for v in component["location"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


def check_pin_sides(report, design, sides):
    tolerance = 0.5 * design["units"]
    for prefix, side in sides.items():
        pins = [name for name, pin in design["pins"].items() if name.startswith(prefix) and pin["use"] == "SIGNAL"]
        wrong = [name for name in pins if design["pins"][name]["location"] is None
                 or edge_of(design, design["pins"][name]["location"], tolerance) != side]
        report.check(pins and not wrong, f"pins {prefix}* on the {side} edge",
                     f"{len(pins)} pins, {len(wrong)} elsewhere" + (f" (e.g. {wrong[0]})" if wrong else ""))


def std_cells(design, sizes, macro_masters):
    for name, component in design["components"].items():
        if component["master"] in macro_masters or component["location"] is None:
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        yield name, component


def check_keepouts(report, design, sizes, macro_masters, regions):
    for label, region in regions.items():
        inside = [name for name, component in std_cells(design, sizes, macro_masters)
                  if overlaps(cell_box(design, sizes, component), region)]
        report.check(not inside, f"no cells in {label}",
                     f"region {region}, {len(inside)} cells" + (f" (e.g. {inside[0]})" if inside else ""))


def utilization(design, sizes):
    x0, y0, x1, y1 = (microns(design, v) for v in design["die"])
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def follow_chains(design, chain_count, is_scan_cell):
    # Drivers and loads by net
    loads = defaultdict(list)
    output_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                output_net[inst] = net
            loads[net].append((inst, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
    repeater = re.compile(r"(BUF|INV|HB)")
    masters = {name: c["master"] for name, c in design["components"].items()}

    # Next scan input from a net, through buffers and inverters that repair added
    def next_scan_input(net, end):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                return "END"
            scan_inputs = [inst for inst, pin in loads[current] if pin == "SI"]
            if len(scan_inputs) == 1:
                return scan_inputs[0]
            if len(scan_inputs) > 1:
                return None
            for inst, pin in loads[current]:
                if pin == "A" and repeater.match(masters.get(inst, "")) and inst in output_net:
                    frontier.append(output_net[inst])
        return None

    chains = []
    for index in range(chain_count):
        end = pin_net.get(f"scan_out[{index}]")
        members = []
        net = pin_net.get(f"scan_in[{index}]")
        complete = False
        while net is not None and len(members) <= len(masters):
            following = next_scan_input(net, end)
            if following == "END":
                complete = True
                break
            if following is None:
                break
            members.append(following)
            net = output_net.get(following)
        chains.append((index, members, complete))
    return chains


def check_scan(report, design, chain_count, scan_prefix, exempt_pattern):
    scan_cells = {name for name, component in design["components"].items()
                  if component["master"].startswith(scan_prefix)}
    chains = follow_chains(design, chain_count, lambda name: name in scan_cells)
    broken = [index for index, members, complete in chains if not complete]
    report.check(not broken, f"{chain_count} chains from scan_in to scan_out",
                 f"broken: {broken[:8]}" if broken else "all complete")
    stitched = [name for _, members, _ in chains for name in members]
    report.check(len(stitched) == len(set(stitched)), "each scan flop in one chain",
                 f"{len(stitched)} links, {len(set(stitched))} distinct")
    missing = scan_cells - set(stitched)
    report.check(not missing, "every scan flop stitched",
                 f"{len(scan_cells)} scan flops, {len(missing)} unstitched" + (f" (e.g. {sorted(missing)[0]})" if missing else ""))
    exempt = [name for name in stitched if re.search(exempt_pattern, name)]
    report.check(not exempt, "no synchronizer first stage in a chain", f"{len(exempt)} found")
    # Chains are balanced within each clock domain; APB flops keep a chain of their own
    domains = defaultdict(list)
    for _, members, _ in chains:
        apb = sum(1 for name in members if name.startswith("u_apb")) > len(members) / 2
        domains["apb_pclk" if apb else "clk"].append(len(members))
    for domain, lengths in sorted(domains.items()):
        if max(lengths) == 0:
            continue
        spread = max(lengths) - min(lengths)
        report.check(spread <= max(2, 0.05 * max(lengths)), f"{domain} chains balanced",
                     f"{len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}")
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF|DHL|DLL", component["master"]) and not re.search(exempt_pattern, name)]
    report.check(not plain, "no plain flop outside the synchronizers' first stages",
                 f"{len(plain)} found" + (f" (e.g. {plain[0]})" if plain else ""))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??[:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"\s*set\s+(?:::)?([A-Za-z_]+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

REGFILE = "fakeregfile_64x64"
RAM = "fakeram7_128x64"
SYNC_FIRST = r"sync_stage1"


def check_slice(report, design, sizes, args):
    x0, y0, x1, y1 = (microns(design, v) for v in design["die"])
    width = x1 - x0
    height = y1 - y0
    report.check(abs(width - height) <= 0.01 * width, "slice outline square", f"{width:.2f} x {height:.2f} um")
    value = utilization(design, sizes)
    report.check(args.util_min <= value <= args.util_max, "placed slice utilization",
                 f"{value:.1f}% (band {args.util_min} to {args.util_max}, after repair and taps)")
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        start = utilization(floorplan, sizes)
        report.check(abs(start - 56.0) <= 2.0, "slice utilization at the floorplan",
                     f"{start:.1f}% of the core (target 56%)")

    banks = [c for c in design["components"].values() if c["master"] == REGFILE]
    report.check(len(banks) == 8, "eight staging banks", f"{len(banks)} found")
    facing_west = [c for c in banks if c["orient"] == "N"]
    facing_east = [c for c in banks if c["orient"] in ("FN", "MY")]
    report.check(len(facing_west) == 4 and len(facing_east) == 4, "banks in facing columns",
                 f"{len(facing_west)} unmirrored, {len(facing_east)} mirrored")
    if banks:
        eastmost = max(cell_box(design, sizes, c)[2] for c in banks)
        report.check(abs(eastmost - x1) <= 2.0, "east column flush with the east edge",
                     f"east bank edge at {eastmost:.2f} um, die edge {x1:.2f} um")
        # Each mirrored bank's pins face an unmirrored bank across a strip
        unfaced = []
        for bank in facing_east:
            box = cell_box(design, sizes, bank)
            partners = [c for c in facing_west if cell_box(design, sizes, c)[0] > box[2]
                        and abs(cell_box(design, sizes, c)[1] - box[1]) < 1.0]
            if not partners:
                unfaced.append(bank)
        report.check(not unfaced, "mirrored banks face an unmirrored bank", f"{len(unfaced)} without a partner")

    check_pin_sides(report, design, {"rdd_": "west", "rdq_": "west", "tile_": "west", "sec_": "north"})
    check_scan(report, design, 16, "SDF", SYNC_FIRST)


def check_top(report, design, sizes, args):
    x0, y0, x1, y1 = (microns(design, v) for v in design["die"])
    width = x1 - x0
    height = y1 - y0
    ratio = width / height
    report.check(1.0 <= ratio <= 1.2, "top aspect ratio about 1.1:1", f"{width:.1f} x {height:.1f} um, {ratio:.2f}:1")

    slices = {name: c for name, c in design["components"].items() if c["master"] == "tsu_slice"}
    report.check(len(slices) == 4, "four slice instances", f"{len(slices)} found")
    report.check(len({c["orient"] for c in slices.values()}) == 1, "slices in one orientation",
                 f"{sorted({c['orient'] for c in slices.values()})}")
    boxes = sorted(cell_box(design, sizes, c) for c in slices.values())
    channels = {}
    if len(boxes) == 4:
        west = sorted([b for b in boxes if b[0] == min(b[0] for b in boxes)], key=lambda b: b[1])
        east = sorted([b for b in boxes if b[0] != min(b[0] for b in boxes)], key=lambda b: b[1])
        vertical = east[0][0] - west[0][2]
        horizontal = west[1][1] - west[0][3]
        report.check(0 < vertical <= 12.0 and 0 < horizontal <= 12.0, "channels at most 12 um",
                     f"vertical {vertical:.2f} um, horizontal {horizontal:.2f} um")
        channels["vertical channel"] = (west[0][2], west[0][1], east[0][0], west[1][3])
        channels["horizontal channel"] = (west[0][0], west[0][3], east[1][2], west[1][1])
        channels["south channel"] = (west[0][0], y0, east[0][2], west[0][1])
        top_of_slices = max(b[3] for b in boxes)
        strip = (east[1][2], east[1][1], x1, top_of_slices)
        channels["east strip"] = strip
        report.check(x1 - strip[0] >= 23.9, "east strip at least 24 um wide", f"{x1 - strip[0]:.2f} um")
        banks = [c for c in design["components"].values() if c["master"] == REGFILE]
        north = [c for c in banks if cell_box(design, sizes, c)[1] >= top_of_slices]
        report.check(len(banks) == 18 and len(north) == 18, "18 line-buffer banks in the north band",
                     f"{len(banks)} banks, {len(north)} above the slices")
        mirrored = [c for c in north if c["orient"] in ("FN", "MY")]
        report.check(len(mirrored) == 9, "line-buffer banks in mirrored pairs", f"{len(mirrored)} of 18 mirrored")
        rams = [c for c in design["components"].values() if c["master"] == RAM]
        south_west = [c for c in rams if cell_box(design, sizes, c)[2] <= west[0][0] + 0.5
                      and cell_box(design, sizes, c)[1] < (y0 + y1) / 2]
        report.check(len(rams) == 2 and len(south_west) == 2, "queue RAMs at the south of the west column",
                     f"{len(rams)} RAMs, {len(south_west)} there")
    check_keepouts(report, design, sizes, {REGFILE, RAM, "tsu_slice"}, channels)

    check_pin_sides(report, design, {"smem_": "west", "fab_": "north", "desc_": "south", "apb_": "south", "scan_": "south"})
    check_scan(report, design, 16, "SDF", SYNC_FIRST)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="flow settings of the level")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--floorplan-def", help="the level's DEF after the floorplan")
    parser.add_argument("--util-min", type=float, default=54.0)
    parser.add_argument("--util-max", type=float, default=68.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    report = Report()
    if design["die"] is None:
        report.check(False, "die area", "no DIEAREA in the DEF")
    else:
        unknown = {c["master"] for c in design["components"].values() if c["master"] not in sizes}
        report.check(not unknown, "every master has a LEF size", f"{len(unknown)} unknown {sorted(unknown)[:4]}")
        if not unknown:
            if args.level == "slice":
                check_slice(report, design, sizes, args)
            else:
                check_top(report, design, sizes, args)

    settings = read_settings(args.settings)
    layer = settings.get("MAX_ROUTING_LAYER") or settings.get("routing_layers", "").split("-")[-1] or None
    report.check(layer == args.top_layer, "top routing layer in the flow settings",
                 f"MAX_ROUTING_LAYER {layer}, target {args.top_layer}")

    print("\n".join(report.lines))
    print(f"floorplan {args.level}: {len(report.lines) - len(report.failures)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
