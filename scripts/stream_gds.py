#!/usr/bin/env python3
# ------------------------------------------------------------------
# stream_gds.py  Routed DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOP = "fsw"

# Layers of the kit's map (GDS layer numbers)
VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
ACTIV = (1, 0)
PIN_DATATYPE = 2
TEXT_DATATYPE = 25


def fail(message):
    print(f"stream_gds: FAILED, {message}")
    sys.exit(1)


def load_options(platform):
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given whole: the technology file counts them from
    # the DEF's folder, and a missing technology LEF drops every via.
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", f"{SRAM}.lef"),
    ]
    config.map_file = os.path.join(platform, "sg13g2.map")

    # Cells and SRAMs take their drawn layouts, not their LEF abstracts
    layouts = []
    for name in ("sg13g2_stdcell.gds", f"{SRAM}.gds"):
        layout = db.Layout()
        layout.read(os.path.join(platform, "gds", name))
        layouts.append(layout)
    config.macro_layouts = layouts
    return options, layouts


def def_ports(def_path):
    ports = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    ports.append(match.group(1).replace("\\", ""))
    return ports


def has_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return False
    return not layout.begin_shapes(cell, index).at_end()


def main():
    if len(sys.argv) != 4:
        fail("usage: stream_gds.py DEF GDS PLATFORM_DIR")
    def_path, gds_path, platform = sys.argv[1:]

    # ==============================================================
    # Read
    # ==============================================================

    options, _ = load_options(platform)
    layout = db.Layout()
    layout.read(def_path, options)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        fail(f"top cells {[cell.name for cell in tops]}, expected one named {TOP}")
    top = tops[0]

    # ==============================================================
    # Checks
    # ==============================================================

    # Every placed master has its drawn layout, with devices in it
    hollow = []
    masters = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_") or cell.name in masters:
            continue
        masters.add(cell.name)
        if cell.name.startswith("sg13g2_fill"):
            continue
        if not has_shapes(layout, cell, *ACTIV):
            hollow.append(cell.name)
    if hollow:
        fail(f"cells without a drawn layout: {' '.join(sorted(hollow)[:10])}")
    if SRAM not in masters:
        fail("no SRAM in the layout")

    # Signal vias are drawn from the technology LEF
    for name, number in VIA_LAYERS.items():
        if not has_shapes(layout, top, number, 0):
            fail(f"no {name} shapes; the technology LEF was not read")

    # Each port has a pin shape (datatype 2) and its name as a text
    # (datatype 25) on the same metal, which LVS takes as the port.
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != TEXT_DATATYPE:
            continue
        pin_index = layout.find_layer(info.layer, PIN_DATATYPE)
        pins = top.shapes(pin_index) if pin_index is not None else None
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            point = db.Box(shape.text.trans.disp, shape.text.trans.disp)
            touched = pins is not None and any(True for _ in pins.each_touching(point.enlarged(1, 1)))
            labels[shape.text.string] = touched
    missing = [port for port in def_ports(def_path) if not labels.get(port, False)]
    if missing:
        fail(f"{len(missing)} ports without a label on a pin shape, first {missing[:5]}")

    # ==============================================================
    # Write
    # ==============================================================

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_path, save)
    print(f"stream_gds: {gds_path}, top cell {TOP}, {len(masters)} masters, {len(labels)} port labels")


if __name__ == "__main__":
    main()
