#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_releases.py  Abstract and pins of two releases compared
# ------------------------------------------------------------------

import os
import sys


def lef_lines(path):
    with open(path) as handle:
        return [line.rstrip() for line in handle if not line.lstrip().startswith("#")]


def def_section(path, start, end):
    """Lines from the first line that starts with START to the END line."""
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside and text.startswith(start):
                inside = True
            if inside:
                lines.append(text)
                if text.startswith(end):
                    return lines
    return lines


def antenna_changes(old, new):
    """Pins whose antenna lines differ between two abstracts."""
    def by_pin(lines):
        figures, pin = {}, None
        for line in lines:
            if line.startswith("  PIN "):
                pin = line.split()[1]
            elif line.startswith("  END ") and pin and line.split()[1] == pin:
                pin = None
            elif pin and line.lstrip().startswith("ANTENNA"):
                figures.setdefault(pin, []).append(line.strip())
        return figures
    old_figures, new_figures = by_pin(old), by_pin(new)
    return sum(1 for pin in set(old_figures) | set(new_figures) if old_figures.get(pin) != new_figures.get(pin))


def sram_lines(path):
    """Placement of every SRAM in the COMPONENTS section."""
    return sorted(line for line in def_section(path, "COMPONENTS", "END COMPONENTS")
                  if "RM_IHPSG13_1P_512x64_c2_bm_bist" in line)


def first_difference(old, new):
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a != b:
            return number, a, b
    return min(len(old), len(new)) + 1, "(end)" if len(old) < len(new) else "", "(end)" if len(new) < len(old) else ""


def main():
    arguments = sys.argv[1:]
    new_layout = bool(arguments) and arguments[0] == "--new-layout"
    if new_layout:
        arguments = arguments[1:]
    pairs = []
    while len(arguments) > 4 and arguments[-3] == "--same":
        pairs.insert(0, (arguments[-2], arguments[-1]))
        arguments = arguments[:-3]
    if len(arguments) != 4:
        print("FAIL  release views: usage compare_releases.py [--new-layout] OLD.lef NEW.lef OLD.def NEW.def [--same OLD NEW ...]")
        return 2
    old_lef, new_lef, old_def, new_def = arguments
    failed = False

    # Abstract. A layout made anew has other nets behind its pins, so
    # their antenna figures are its own and are left out of the match.
    old, new = lef_lines(old_lef), lef_lines(new_lef)
    pins = sum(1 for line in old if line.startswith("  PIN "))
    if new_layout:
        changed = antenna_changes(old, new)
        old = [line for line in old if not line.lstrip().startswith("ANTENNA")]
        new = [line for line in new if not line.lstrip().startswith("ANTENNA")]
        print(f"INFO  fsw.lef: antenna figures of {changed} of {pins} pins differ, as the new layout's nets behind them")
    if not old or not new or pins == 0:
        print(f"FAIL  release views: fsw.lef empty or without pins ({len(old)} and {len(new)} lines)")
        failed = True
    elif old != new:
        number, a, b = first_difference(old, new)
        print(f"FAIL  release views: fsw.lef differs from line {number}: '{a}' against '{b}'")
        failed = True
    else:
        print(f"INFO  fsw.lef: {len(old)} lines and {pins} pins equal")

    # Outline and pins of the routed layouts
    for start, end, label in (("DIEAREA", "DIEAREA", "die area"), ("PINS", "END PINS", "pins")):
        old, new = def_section(old_def, start, end), def_section(new_def, start, end)
        if not old or not new:
            print(f"FAIL  release views: no {label} section in one of the DEFs")
            failed = True
        elif old != new:
            number, a, b = first_difference(old, new)
            print(f"FAIL  release views: {label} of the DEFs differ from line {number}: '{a}' against '{b}'")
            failed = True
        else:
            print(f"INFO  {label}: {len(old)} DEF lines equal")

    # SRAM places and orientations, and the supply grid
    old, new = sram_lines(old_def), sram_lines(new_def)
    if len(old) != 8 or old != new:
        print(f"FAIL  release views: SRAM places differ ({len(old)} and {len(new)} SRAMs)")
        failed = True
    else:
        print(f"INFO  SRAMs: {len(old)} places and orientations equal")
    old, new = def_section(old_def, "SPECIALNETS", "END SPECIALNETS"), def_section(new_def, "SPECIALNETS", "END SPECIALNETS")
    if not old or not new:
        print("FAIL  release views: no supply grid in one of the DEFs")
        failed = True
    elif old != new:
        number, a, b = first_difference(old, new)
        print(f"FAIL  release views: supply grids differ from line {number}: '{a[:80]}' against '{b[:80]}'")
        failed = True
    else:
        print(f"INFO  supply grid: {len(old)} DEF lines equal")

    # Constraints and pin order as handed off
    for old_file, new_file in pairs:
        name = os.path.basename(new_file)
        try:
            old, new = lef_lines(old_file), lef_lines(new_file)
        except OSError as error:
            print(f"FAIL  release views: {error}")
            failed = True
            continue
        if not old or old != new:
            print(f"FAIL  release views: {name} differs or is empty")
            failed = True
        else:
            print(f"INFO  {name}: {len(old)} lines equal")

    if failed:
        return 1
    abstract = "abstract (pin antenna figures aside)" if new_layout else "abstract"
    print(f"PASS  release views: {abstract}, outline, pins, SRAM places, supply grid and handed-off files of both releases equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
