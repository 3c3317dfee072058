#!/usr/bin/env python3
# ------------------------------------------------------------------
# rewired_gate.py  Layout netlist with one reused gate rewired
# ------------------------------------------------------------------

# Bad input for the cone list: the first gate of the last run's reuse
# list has its first input tied to the net of its second, so the layout
# no longer computes what the synthesized netlist does at that gate.

import re
import sys

cone_log, netlist, target = sys.argv[1:4]

with open(cone_log) as file:
    reused = [line.split()[-1] for line in file if line.startswith("INFO  reused ")]
with open(netlist) as file:
    text = file.read()

for name in reused:
    match = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        continue
    pins = re.findall(r"\.(A\w*|B\w*|C\w*|D\w*)\(([^)]*)\)", match.group(1))
    if len(pins) < 2 or pins[0][1].strip() == pins[1][1].strip():
        continue
    (first, _), (_, second) = pins[0], pins[1]
    body = re.sub(r"\." + first + r"\([^)]*\)", lambda _: f".{first}({second})", match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]
    print(f"rewired_gate: {name}.{first} now on {second.strip()}")
    break
else:
    print("rewired_gate: no reused gate with two inputs")
    sys.exit(1)

with open(target, "w") as file:
    file.write(text)
