#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff_gds.py  Hand-off GDS read back against the abstract
# ------------------------------------------------------------------

import os
import re
import sys

import gdstk

TOP = "fsw"
PIN_DATATYPE = 2
TEXT_DATATYPE = 25
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def layer_numbers(map_path):
    numbers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and "NET" in words[1].split(","):
                numbers[words[0]] = int(words[2])
    return numbers


def read_abstract(lef_path):
    """Outline and {pin: [(layer, x0, y0, x1, y1)]} of the one macro."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and not in_obstruction:
                pins[pin].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        raise ValueError(f"{lef_path}: no SIZE or no pins")
    return size, pins


def main():
    if len(sys.argv) != 4:
        print("usage: check_handoff_gds.py GDS LEF LAYER_MAP")
        print("FAIL  handoff fsw.gds: bad arguments")
        return 1
    gds_path, lef_path, map_path = sys.argv[1:]
    problems = []

    try:
        numbers = layer_numbers(map_path)
        size, pins = read_abstract(lef_path)
        library = gdstk.read_gds(gds_path)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  handoff fsw.gds: {error}")
        return 1

    # ==============================================================
    # Cells
    # ==============================================================

    tops = library.top_level()
    if len(tops) != 1 or tops[0].name != TOP:
        print(f"FAIL  handoff fsw.gds: top cells {[cell.name for cell in tops]}, not {TOP} alone")
        return 1
    top = tops[0]

    # A reference to a cell that the file does not define reads as a name.
    missing = sorted({reference.cell for cell in library.cells for reference in cell.references
                      if isinstance(reference.cell, str)})
    if missing:
        problems.append(f"{len(missing)} cells referenced but not in the file, first {missing[:3]}")

    (x0, y0), (x1, y1) = top.bounding_box()
    if (round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)) != (0, 0, *size):
        problems.append(f"outline {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}, the abstract is 0 0 {size[0]} {size[1]}")

    # Chip power alone runs on TopMetal2.
    top_metal2 = numbers["TopMetal2"]
    used = sorted({cell.name for cell in library.cells
                   if any(polygon.layer == top_metal2 for polygon in cell.polygons)
                   or any(top_metal2 in path.layers for path in cell.paths)})
    if used:
        problems.append(f"shapes on TopMetal2 in {used[:3]}")

    # ==============================================================
    # Pins
    # ==============================================================

    # Each pin of the abstract has its name as a text on its layer, inside
    # one of its rectangles, and a pin shape that covers that rectangle.
    texts = {}
    for label in top.labels:
        if label.texttype == TEXT_DATATYPE:
            texts.setdefault(label.text, []).append((label.layer, *label.origin))
    boxes = {}
    for polygon in top.polygons:
        if polygon.datatype == PIN_DATATYPE:
            (px0, py0), (px1, py1) = polygon.bounding_box()
            boxes.setdefault(polygon.layer, []).append((px0, py0, px1, py1))

    unlabelled = []
    uncovered = []
    for name, rectangles in pins.items():
        labelled = covered = False
        for layer, rx0, ry0, rx1, ry1 in rectangles:
            number = numbers[layer]
            for text_layer, tx, ty in texts.get(name, []):
                if text_layer == number and rx0 <= tx <= rx1 and ry0 <= ty <= ry1:
                    labelled = True
            for bx0, by0, bx1, by1 in boxes.get(number, []):
                if bx0 <= rx0 + 1e-3 and by0 <= ry0 + 1e-3 and bx1 >= rx1 - 1e-3 and by1 >= ry1 - 1e-3:
                    covered = True
        if not labelled:
            unlabelled.append(name)
        if not covered:
            uncovered.append(name)
    if unlabelled:
        problems.append(f"{len(unlabelled)} pins without their text on a pin rectangle, first {unlabelled[:3]}")
    if uncovered:
        problems.append(f"{len(uncovered)} pins without a pin shape under the abstract's, first {uncovered[:3]}")

    extra = sorted(set(texts) - set(pins))
    if extra:
        problems.append(f"{len(extra)} texts that name no pin of the abstract, first {extra[:3]}")

    # ==============================================================
    # Verdict
    # ==============================================================

    name = os.path.basename(gds_path)
    for problem in problems:
        print(f"FAIL  handoff {name}: {problem}")
    if problems:
        return 1
    print(f"INFO  {name}: top cell {TOP}, {len(library.cells)} cells, {size[0]} x {size[1]} um, "
          f"{len(pins)} pins labelled and drawn as in the abstract, nothing on TopMetal2")
    print(f"PASS  handoff {name}: read back by gdstk {gdstk.__version__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
