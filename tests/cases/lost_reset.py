#!/usr/bin/env python3
# ------------------------------------------------------------------
# lost_reset.py  RTL copy with the reset of loc_out_valid removed
# ------------------------------------------------------------------

import glob
import os
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
removed = 0
for path in sorted(glob.glob(os.path.join(source, "*.v"))):
    with open(path) as rtl:
        lines = rtl.readlines()
    if os.path.basename(path) == "local_port.v":
        kept = [line for line in lines if line.split() != ["loc_out_valid", "<=", "1'b0;"]]
        removed = len(lines) - len(kept)
        lines = kept
    with open(os.path.join(target, os.path.basename(path)), "w") as copy:
        copy.writelines(lines)

if removed != 1:
    sys.exit(f"lost_reset: {removed} reset lines of loc_out_valid found, expected 1")
print("lost_reset: local_port.v copy without the reset of loc_out_valid")
