#!/usr/bin/env python3
# ------------------------------------------------------------------
# unlabelled_pin.py  Routed DEF with one port left without its shape
# ------------------------------------------------------------------

import sys

source, target = sys.argv[1:]
port = "core_clk"
inside = False
dropped = 0
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        if line.startswith(f"    - {port} "):
            inside = True
        elif line.startswith("    - "):
            inside = False
        if inside and line.strip().startswith("+ LAYER"):
            dropped += 1
            continue
        writing.write(line)
if not dropped:
    sys.exit(f"unlabelled_pin: no shape of {port} found")
