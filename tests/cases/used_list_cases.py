#!/usr/bin/env python3
# ------------------------------------------------------------------
# used_list_cases.py  Bad used-spare lists and layouts for the check
# ------------------------------------------------------------------

# From a layout and its list of used spares, with SPARE one of the listed
# spares, writes PREFIX_unlisted.list (SPARE left out),
# PREFIX_recelled.def (SPARE of the next drive strength),
# PREFIX_moved.def (SPARE one site east), PREFIX_garbled.list (SPARE's
# line without its y) and PREFIX_idle.list (an unused spare gate added).

import re
import sys

# Cells of the same pins for each spare cell type
TWIN = {
    "sg13g2_inv_1": "sg13g2_inv_2",
    "sg13g2_nand2_1": "sg13g2_nand2_2",
    "sg13g2_nor2_1": "sg13g2_nor2_2",
    "sg13g2_a21oi_1": "sg13g2_a21oi_2",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_mux2_1": "sg13g2_mux2_2",
    "sg13g2_xor2_1": "sg13g2_and2_1",
    "sg13g2_xnor2_1": "sg13g2_nand2_1",
    "sg13g2_buf_4": "sg13g2_buf_8",
    "sg13g2_dlygate4sd3_1": "sg13g2_dlygate4sd2_1",
    "sg13g2_sdfrbp_1": "sg13g2_sdfrbp_2",
}
SITE_UM = 0.48


def main():
    layout, listing, spare, prefix = sys.argv[1:]
    with open(listing) as reading:
        lines = reading.read().splitlines()
    entries = [line.split() for line in lines if line.strip() and not line.lstrip().startswith("#")]
    listed = {words[0] for words in entries}
    if spare not in listed:
        sys.exit(f"used_list_cases: {spare} is not in {listing}")

    with open(f"{prefix}_unlisted.list", "w") as writing:
        writing.writelines(line + "\n" for line in lines if not line.split()[:1] == [spare])
    with open(f"{prefix}_garbled.list", "w") as writing:
        for line in lines:
            words = line.split()
            writing.write(" ".join(words[:3]) + "\n" if words[:1] == [spare] else line + "\n")

    with open(layout) as reading:
        text = reading.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    place = re.compile(r"^(\s*- " + re.escape(spare) + r" )(\S+)( \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$",
                       re.M)
    found = place.search(text)
    if not found:
        sys.exit(f"used_list_cases: {spare} not placed in {layout}")
    master = found.group(2)
    if master not in TWIN:
        sys.exit(f"used_list_cases: no cell of the pins of {master}")

    def write(name, replacement):
        with open(f"{prefix}_{name}.def", "w") as writing:
            writing.write(text[:found.start()] + replacement + text[found.end():])

    write("recelled", found.group(1) + TWIN[master] + found.group(3) + found.group(4) + " " + found.group(5)
          + found.group(6))
    write("moved", found.group(1) + master + found.group(3) + str(int(found.group(4)) + round(SITE_UM * units))
          + " " + found.group(5) + found.group(6))

    idle = None
    for match in re.finditer(r"^\s*- (spare_[a-z0-9]+_nand[01]) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(1) not in listed:
            idle = match
            break
    if idle is None:
        sys.exit(f"used_list_cases: no unused spare NAND2 in {layout}")
    name, cell, x, y = idle.groups()
    with open(f"{prefix}_idle.list", "w") as writing:
        writing.writelines(line + "\n" for line in lines)
        writing.write(f"{name} {cell} {int(x) / units:.3f} {int(y) / units:.3f}\n")

    print(f"used_list_cases: {spare} ({master}) left out, made {TWIN[master]}, moved and garbled; "
          f"{name} listed unused")


if __name__ == "__main__":
    main()
