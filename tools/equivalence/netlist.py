#!/usr/bin/env python3
# ============================================================================
# netlist.py : layout netlist copy for the equivalence check
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--invert-d", metavar="PREFIX", help="invert D of the first register so named")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    text = stream.read()

if len(re.findall(r"^module\s", text, re.M)) != 1:
    sys.exit(f"netlist: {arguments.source} does not hold exactly one module")

# Ports removed from the header, kept as wires
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
ports = [name.strip() for name in header.group(1).split(",")]
for port in arguments.remove_port:
    if port not in ports:
        sys.exit(f"netlist: no port {port}")
    ports.remove(port)
    text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)};",
                          rf"\1wire\2{port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"netlist: no single output declaration of {port}")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

# Fill, tap and decap cells connect nothing and have no Liberty view
text, dropped = re.subn(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[\w$\[\].]+)\s*\(\s*\);\n", "", text, flags=re.M)

# Fault for the negative test
if arguments.invert_d:
    candidates = []
    for found in re.finditer(r"^\s*\S+\s+\\?(\S+)\s*\(", text, re.M):
        if found.group(1).startswith(arguments.invert_d):
            end = text.index(");", found.end())
            if re.search(r"\.D\(", text[found.end():end]):
                candidates.append((found.group(1), found.end(), end))
    if not candidates:
        sys.exit(f"netlist: no register named {arguments.invert_d}*")
    name, start, end = sorted(candidates)[0]
    block = text[start:end]
    pin = re.search(r"\.D\(([^()]*)\)", block)
    block = block[:pin.start()] + ".D(fault_inverted_d)" + block[pin.end():]
    inverter = (f"\n INVx1_ASAP7_75t_R fault_inverter (.A({pin.group(1)}),\n"
                f"    .Y(fault_inverted_d));\n")
    text = text[:start] + block + text[end:end + 2] + inverter + text[end + 2:]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + " wire fault_inverted_d;\n" + text[first_wire.start():]
    print(f"netlist: D of register {name} inverted (net {pin.group(1).strip()})")

with open(arguments.target, "w") as stream:
    stream.write(text)
print(f"netlist: {arguments.target}, ports removed {arguments.remove_port or 'none'}, "
      f"{dropped} unconnected cells dropped")
