#!/usr/bin/env python3
# A copy of a LEF abstract with the first shape of one pin moved east.
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
inside = False
moved = False
lines = []
for line in open(source):
    if line.strip() == f"PIN {pin}":
        inside = True
    elif inside and not moved and line.strip().startswith("RECT"):
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?[\d.]+", line))
        line = f"        RECT  {x0 + shift:.3f} {y0:.3f} {x1 + shift:.3f} {y1:.3f} ;\n"
        moved = True
    lines.append(line)
if not moved:
    sys.exit(f"{source} has no shape of pin {pin}")
open(target, "w").writelines(lines)
