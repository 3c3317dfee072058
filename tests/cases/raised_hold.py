#!/usr/bin/env python3
# ------------------------------------------------------------------
# raised_hold.py  Hand-off copy with raised slow hold arcs
# ------------------------------------------------------------------

import os
import re
import shutil
import sys

MODEL = "fsw_shift_slow_1p08V_125C.lib"
RAISE = 0.020

source_dir, target_dir = os.path.realpath(sys.argv[1]), sys.argv[2]
shutil.rmtree(target_dir, ignore_errors=True)
os.makedirs(target_dir)
for name in os.listdir(source_dir):
    if name != MODEL:
        os.symlink(os.path.join(source_dir, name), os.path.join(target_dir, name))

# Every value of a hold_rising group goes up by 20 ps, a little more than
# the comparison allows. The hold figures that OpenSTA's clock mux slews
# have not already pushed 5 ps or more apart must then fail.
number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
lines = open(os.path.join(source_dir, MODEL)).read().split("\n")
in_hold = False
raised = 0
for index, line in enumerate(lines):
    if re.match(r"\s*(timing|pin|bus)\s*\(", line):
        in_hold = False
    elif re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", line):
        in_hold = True
    elif in_hold and re.match(r"\s*(values\s*\(|\")", line):
        head, quote, rest = line.partition('"')
        lines[index] = head + quote + number.sub(lambda match: f"{float(match.group(0)) + RAISE:.5f}", rest)
        raised += 1
if not raised:
    sys.exit(f"raised_hold: no hold_rising table in {MODEL}")
with open(os.path.join(target_dir, MODEL), "w") as handle:
    handle.write("\n".join(lines))
print(f"raised_hold: {target_dir}/{MODEL}, {raised} table rows of hold arcs raised by {RAISE * 1000:.0f} ps")
