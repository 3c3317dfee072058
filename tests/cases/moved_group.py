#!/usr/bin/env python3
# ------------------------------------------------------------------
# moved_group.py  DEF with one spare group shifted east
# ------------------------------------------------------------------

import re
import sys

source, target, group, shift_um = sys.argv[1:]
with open(source) as reading:
    text = reading.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = round(float(shift_um) * units)

# Every cell of the group keeps its row and moves by the same amount.
place = re.compile(r"^(\s*- spare_" + re.escape(group) + r"_\w+ \S+ \+ \w+ \( )(-?\d+)( -?\d+ \))", re.M)
text, moved = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)
if not moved:
    sys.exit(f"moved_group: no cell of spare group {group} in {source}")

with open(target, "w") as writing:
    writing.write(text)
print(f"moved_group: {moved} cells of {group} moved by {shift_um} um")
