#!/usr/bin/env python3
# ============================================================================
# floorplan_fault.py : moves one sector pin to the south edge
# ============================================================================
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(- sec_data\[0\] [^;]*?\+ PLACED \(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))", re.S)
moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}0{m.group(5)}", text, count=1)
if count != 1:
    raise SystemExit("floorplan fault: pin sec_data[0] not found with a placement")
open(target, "w").write(moved)
print("floorplan fault: sec_data[0] moved to the south edge")
