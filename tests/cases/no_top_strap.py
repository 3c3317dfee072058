#!/usr/bin/env python3
# ------------------------------------------------------------------
# no_top_strap.py  DEF with the TopMetal1 straps of VSS removed
# ------------------------------------------------------------------

import sys

source, target = sys.argv[1:]
net = "VSS"
inside = False
section = False
dropped = 0
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            section = False
        elif section and line.startswith("    - "):
            inside = line.startswith(f"    - {net} ")
        if inside and "+ ROUTED TopMetal1" in line:
            sys.exit(f"no_top_strap: the first wire of {net} is on TopMetal1, which this case can't drop")
        if inside and line.lstrip().startswith("NEW TopMetal1"):
            dropped += 1
            continue
        writing.write(line)
if not dropped:
    sys.exit(f"no_top_strap: no TopMetal1 strap of {net} found")
