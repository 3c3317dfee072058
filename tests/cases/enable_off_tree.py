#!/usr/bin/env python3
# ------------------------------------------------------------------
# enable_off_tree.py  DEF with one scan enable off the scan_en tree
# ------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:]
with open(source) as reading:
    text = reading.read()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
if not nets:
    sys.exit("enable_off_tree: no NETS section")
entries = re.split(r"(?m)^(?=\s*- )", nets.group(1))
enable = re.compile(r"\(\s*((?!spare_)\S+)\s+SCE\s*\)\s*")

# The first scan enable of a logic flop leaves its net for the first net
# of the synthesized logic that joins two cells and no port.
tree = None
signal = None
for index, entry in enumerate(entries):
    head = re.split(r"(?=\s\+\s)", entry, maxsplit=1)[0]
    if tree is None and enable.search(head):
        tree = index
    elif signal is None and re.match(r"\s*- _\d+_ ", head) and "( PIN " not in head \
            and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2:
        signal = index
if tree is None or signal is None:
    sys.exit(f"enable_off_tree: no scan enable or signal net found in {source}")
head = re.split(r"(?=\s\+\s)", entries[tree], maxsplit=1)[0]
flop = enable.search(head).group(1)
entries[tree] = entries[tree].replace(enable.search(head).group(0), "", 1)
name = entries[signal].split()[1]
entries[signal] = re.sub(r"^(\s*- \S+ )", rf"\g<1>( {flop} SCE ) ", entries[signal], count=1)

with open(target, "w") as writing:
    writing.write(text[:nets.start(1)] + "".join(entries) + text[nets.end(1):])
print(f"enable_off_tree: {flop}/SCE moved onto {name}")
