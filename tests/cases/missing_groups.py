#!/usr/bin/env python3
# ------------------------------------------------------------------
# missing_groups.py  DEF without the named spare groups
# ------------------------------------------------------------------

import re
import sys

source, target, *groups = sys.argv[1:]
if not groups:
    sys.exit("missing_groups: no group named")
with open(source) as reading:
    text = reading.read()
cell = r"spare_(?:" + "|".join(re.escape(group) for group in groups) + r")_[a-z0-9]+"


def section(text, name, edit):
    """Apply edit to the entries of one DEF section and renumber it."""
    match = re.search(r"^" + name + r" (\d+) ;\n(.*?)^END " + name + r"\n", text, re.M | re.S)
    if not match:
        sys.exit(f"missing_groups: no {name} section")
    entries = re.split(r"(?m)^(?=\s*- )", match.group(2))
    kept = [entry for entry in (edit(entry) for entry in entries if entry.strip()) if entry]
    body = f"{name} {len(kept)} ;\n{''.join(kept)}END {name}\n"
    return text[:match.start()] + body + text[match.end():], int(match.group(1)) - len(kept)


# Components of the groups go, and so do their pins on every net. A net
# left without pins (the groups' tie nets) goes too.
def component(entry):
    return None if re.match(r"\s*- " + cell + r" ", entry) else entry


def net(entry):
    head, *tail = re.split(r"(?=\s\+\s)", entry, maxsplit=1)
    head = re.sub(r"\(\s*" + cell + r"\s+\S+\s*\)\s*", "", head)
    if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
        return None
    return head + "".join(tail)


text, removed = section(text, "COMPONENTS", component)
if not removed:
    sys.exit(f"missing_groups: no cell of {', '.join(groups)} in {source}")
text, dropped = section(text, "NETS", net)

with open(target, "w") as writing:
    writing.write(text)
print(f"missing_groups: {removed} cells and {dropped} nets of {', '.join(groups)} removed")
