#!/usr/bin/env python3
# ------------------------------------------------------------------
# moved_gate_enable.py  New clock gate moved onto another enable
# ------------------------------------------------------------------

# Bad input for the gate proof: the first clock gate of the new netlist
# that the old one lacks takes the enable of the next new gate that has
# a different one, so its flops load in the wrong cycles.

import re
import sys

old_path, new_path, target = sys.argv[1:4]

GATE = re.compile(r"^\s*(sg13g2_s?lgcp_\d+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
ENABLE = re.compile(r"\.GATE\(\s*(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*\)")

with open(old_path) as file:
    old_gates = {match.group(2).strip() for match in GATE.finditer(file.read())}
with open(new_path) as file:
    text = file.read()

new_gates = [match for match in GATE.finditer(text) if match.group(2).strip() not in old_gates]
if not new_gates:
    print("moved_gate_enable: no new clock gate")
    sys.exit(1)
first = new_gates[0]
enable = ENABLE.search(first.group(3)).group(1)
for other in new_gates[1:]:
    moved = ENABLE.search(other.group(3)).group(1)
    if moved.strip() != enable.strip():
        break
else:
    print("moved_gate_enable: every new gate has the same enable")
    sys.exit(1)

body = ENABLE.sub(lambda _: f".GATE({moved})", first.group(3), count=1)
text = text[:first.start(3)] + body + text[first.end(3):]
print(f"moved_gate_enable: {first.group(2).strip()} now on {moved.strip()}, the enable of {other.group(2).strip()}")

with open(target, "w") as file:
    file.write(text)
