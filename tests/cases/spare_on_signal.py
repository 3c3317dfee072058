#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_on_signal.py  DEF with one spare input on a signal net
# ------------------------------------------------------------------

import re
import sys

source, target, spare, pin = sys.argv[1:]
with open(source) as reading:
    text = reading.read()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
if not nets:
    sys.exit("spare_on_signal: no NETS section")
entries = re.split(r"(?m)^(?=\s*- )", nets.group(1))
connection = re.compile(r"\(\s*" + re.escape(spare) + r"\s+" + re.escape(pin) + r"\s*\)\s*")

# The pin leaves its tie net for the first net of the synthesized logic
# that joins two cells and no port.
tie = None
signal = None
for index, entry in enumerate(entries):
    head = re.split(r"(?=\s\+\s)", entry, maxsplit=1)[0]
    if connection.search(head):
        tie = index
    elif signal is None and re.match(r"\s*- _\d+_ ", head) and "( PIN " not in head \
            and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2:
        signal = index
if tie is None or signal is None:
    sys.exit(f"spare_on_signal: {spare}/{pin} or a signal net not found in {source}")
entries[tie] = connection.sub("", entries[tie], count=1)
name = entries[signal].split()[1]
entries[signal] = re.sub(r"^(\s*- \S+ )", rf"\g<1>( {spare} {pin} ) ", entries[signal], count=1)

with open(target, "w") as writing:
    writing.write(text[:nets.start(1)] + "".join(entries) + text[nets.end(1):])
print(f"spare_on_signal: {spare}/{pin} moved onto {name}")
