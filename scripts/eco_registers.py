#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_registers.py  Used spare flops under their register names
# ------------------------------------------------------------------
"""Usage: eco_registers.py REGISTER_MAP NETLIST OUT_NETLIST"""

import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        print("FAIL  eco registers: bad arguments")
        return 1
    map_path, netlist_path, out_path = sys.argv[1:]
    names = {}
    with open(map_path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"FAIL  eco registers: unparsed line in {map_path}: {line}")
                return 1
            names[fields[0]] = fields[1]
    with open(netlist_path) as file:
        text = file.read()
    for spare, register in names.items():
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(register) + match.group(2), text)
        if count != 1:
            print(f"FAIL  eco registers: {spare} found {count} times in {netlist_path}")
            return 1
    with open(out_path, "w") as file:
        file.write(text)
    print(f"eco registers: {len(names)} spare flops renamed in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
