#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_frozen.py  Frozen except list from the ECO's removed cells
# ------------------------------------------------------------------

import re
import sys

# Entries with a wildcard name the new flops and are kept. Every other
# entry is a removed cell and is replaced by the list of the last run.
EXCEPT = re.compile(r"^(except\s*=\s*)\[(.*?)\]", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        print("usage: eco_frozen.py TOML REMOVED_LIST")
        return 1
    toml_path, removed_path = sys.argv[1:]
    with open(toml_path) as file:
        text = file.read()
    with open(removed_path) as file:
        removed = sorted(set(file.read().split()))
    table = re.search(r"^\[frozen\]\s*$", text, re.M)
    match = EXCEPT.search(text, table.end()) if table else None
    if not match or re.search(r"^\[", text[table.end():match.start()], re.M):
        print(f"FAIL  eco frozen: no except list in the [frozen] table of {toml_path}")
        return 1

    old = re.findall(r'"([^"]*)"', match.group(2))
    flops = [name for name in old if "*" in name]
    names = flops + removed
    indent = " " * (len(match.group(1)) + 1)
    lines = [" ".join(f'"{name}",' for name in flops)]
    line = ""
    for name in removed:
        item = f'"{name}", '
        if line and len(indent) + len(line) + len(item) > 80:
            lines.append(line.rstrip())
            line = ""
        line += item
    lines.append(line.rstrip())
    lines[-1] = lines[-1].rstrip(",")
    body = ("\n" + indent).join(lines)
    text = text[:match.start()] + match.group(1) + "[" + body + "]" + text[match.end():]
    with open(toml_path, "w") as file:
        file.write(text)

    dropped = sorted(set(old) - set(names))
    added = sorted(set(names) - set(old))
    print(f"eco frozen: {len(removed)} removed cells listed, {len(added)} new, {len(dropped)} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
