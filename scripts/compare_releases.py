#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_releases.py  Abstract and pins of two releases compared
# ------------------------------------------------------------------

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


def first_difference(old, new):
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a != b:
            return number, a, b
    return min(len(old), len(new)) + 1, "(end)" if len(old) < len(new) else "", "(end)" if len(new) < len(old) else ""


def main():
    if len(sys.argv) != 5:
        print("FAIL  release views: usage compare_releases.py OLD.lef NEW.lef OLD.def NEW.def")
        return 2
    old_lef, new_lef, old_def, new_def = sys.argv[1:]
    failed = False

    # Abstract
    old, new = lef_lines(old_lef), lef_lines(new_lef)
    pins = sum(1 for line in old if line.startswith("  PIN "))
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

    if failed:
        return 1
    print("PASS  release views: abstract, outline and pins of both releases equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
