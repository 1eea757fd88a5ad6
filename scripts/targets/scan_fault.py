#!/usr/bin/env python3
# ============================================================================
# scan_fault.py : netlist copy with two links of one chain swapped
# ============================================================================
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops of one chain.")
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--hops", type=int, default=6, help="flops between the two swapped links")
    parser.add_argument("--first", help="regular expression that the first swapped flop's name must match")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = {}
    drivers = {}
    single = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if master.startswith("SDF") and "SI" in pins and "QN" in pins:
            flops[name] = (match, pins)
            drivers[pins["QN"]] = name
        elif set(pins) == {"A", "Y"}:
            single[pins["A"]] = pins["Y"]

    # Follow one chain forward from its first flop whose output reaches
    # another flop's scan input, through buffers and inverters.
    by_input = {}
    for name, (match, pins) in flops.items():
        by_input.setdefault(pins["SI"], []).append(name)

    def next_flop(name):
        net = flops[name][1]["QN"]
        for _ in range(32):
            if net in by_input:
                return by_input[net][0]
            if net not in single:
                return None
            net = single[net]
        return None

    for start in sorted(flops):
        if args.first and not re.search(args.first, start):
            continue
        path = [start]
        while len(path) <= args.hops:
            following = next_flop(path[-1])
            if following is None or following in path:
                break
            path.append(following)
        if len(path) > args.hops:
            break
    else:
        print(f"scan_fault: ERROR no chain long enough to break{' from ' + args.first if args.first else ''}")
        return 2

    first, second = path[0], path[-1]
    edits = []
    for name, other in ((first, second), (second, first)):
        match, pins = flops[name]
        body = match.group(0)
        changed = re.sub(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", f".SI({flops[other][1]['SI']})", body)
        edits.append((match.start(), match.end(), changed))
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    open(args.output, "w").write(text)
    print(f"scan_fault: scan inputs of {first} and {second} swapped, {args.hops} links apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
