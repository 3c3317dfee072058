#!/usr/bin/env python3
# ------------------------------------------------------------------
# dropped_net.py  Hand-off copy whose slow SPEF lost one net
# ------------------------------------------------------------------

import os
import sys

source_dir, target_dir = (os.path.realpath(sys.argv[1]), sys.argv[2])
spef = "fsw_slow_1p08V_125C.spef"

os.makedirs(target_dir, exist_ok=True)
for name in os.listdir(target_dir):
    os.remove(os.path.join(target_dir, name))
for name in os.listdir(source_dir):
    if name != spef:
        os.symlink(os.path.join(source_dir, name), os.path.join(target_dir, name))

# The first net that a cell output drives is left out, from its *D_NET
# line to its *END.
with open(os.path.join(source_dir, spef)) as reading:
    lines = reading.readlines()
dropped = None
start = end = 0
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif line.startswith("*I ") and line.split()[2] == "O":
        end = next(index for index in range(number, len(lines)) if lines[index].startswith("*END"))
        dropped = lines[start].split()[1]
        break
with open(os.path.join(target_dir, spef), "w") as writing:
    writing.writelines(lines if dropped is None else lines[:start] + lines[end + 1:])
if dropped is None:
    sys.exit(f"dropped_net: no net in {spef}")
print(f"dropped_net: net {dropped} left out of {spef}")
