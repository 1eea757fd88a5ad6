#!/usr/bin/env python3
# ============================================================================
# register_fault.py : netlist copy with one register holding its value
# ============================================================================
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Feed one flop's data input from its own output.")
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True, help="regular expression matching exactly one flop's name")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"register_fault: ERROR {error}")
        return 2

    found = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if "D" in pins and ("Q" in pins or "QN" in pins) and re.search(args.register, name):
            found.append((match, master, name, pins))
    if len(found) != 1:
        names = ", ".join(name for _, _, name, _ in found[:5])
        print(f"register_fault: ERROR {len(found)} flops match /{args.register}/ in {args.netlist}"
              f"{': ' + names if names else ''}")
        return 2

    # A flop with only an inverted output toggles from that output, which
    # keeps an unknown start value unknown just as a held one does.
    match, master, name, pins = found[0]
    output = pins.get("Q", pins.get("QN"))
    if not output:
        print(f"register_fault: ERROR {name} has no connected output")
        return 2
    body = match.group(0)
    changed = re.sub(r"\.D\s*\(\s*" + re.escape(pins["D"]) + r"\s*\)", f".D({output})", body, count=1)
    if changed == body:
        print(f"register_fault: ERROR the data input of {name} was not found")
        return 2
    text = text[:match.start()] + changed + text[match.end():]
    open(args.output, "w").write(text)
    print(f"register_fault: {master} {name} now takes its data input from {output}, was {pins['D']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
