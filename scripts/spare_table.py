#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_table.py  Spare cells of a layout, for hand-off and ECO
# ------------------------------------------------------------------
"""Usage: spare_table.py [--used LIST] LEF DEF TABLE_CSV SUMMARY_TXT"""

import argparse
import csv
import math
import re
import sys

# cell, master, kind
SPARE_TYPES = [
    ("inv0", "sg13g2_inv_1", "gate"),
    ("inv1", "sg13g2_inv_1", "gate"),
    ("nand0", "sg13g2_nand2_1", "gate"),
    ("nand1", "sg13g2_nand2_1", "gate"),
    ("nor0", "sg13g2_nor2_1", "gate"),
    ("nor1", "sg13g2_nor2_1", "gate"),
    ("aoi", "sg13g2_a21oi_1", "gate"),
    ("oai", "sg13g2_o21ai_1", "gate"),
    ("mux", "sg13g2_mux2_1", "gate"),
    ("xor", "sg13g2_xor2_1", "xor"),
    ("xnor", "sg13g2_xnor2_1", "xor"),
    ("buf", "sg13g2_buf_4", "gate"),
    ("dly", "sg13g2_dlygate4sd3_1", "gate"),
    ("dff0", "sg13g2_sdfrbp_1", "flop"),
    ("dff1", "sg13g2_sdfrbp_1", "flop"),
    ("diode", "sg13g2_antennanp", "none"),
    ("tiehi", "sg13g2_tiehi", "none"),
    ("tielo0", "sg13g2_tielo", "none"),
    ("tielo1", "sg13g2_tielo", "none"),
    ("tielo2", "sg13g2_tielo", "none"),
    ("tielo3", "sg13g2_tielo", "none"),
]
MASTER = {cell: master for cell, master, _ in SPARE_TYPES}
KIND = {cell: kind for cell, _, kind in SPARE_TYPES}

LINK_UNITS = ["u_align_a", "u_align_b", "u_tx_a", "u_tx_b", "u_rx_a", "u_rx_b"]
REACH_UM = 200.0
NEED = {"flop": 12, "xor": 10, "gate": 60}


def fail(message):
    print(f"FAIL  spare table: {message}")
    sys.exit(1)


# ==================================================================
# LEF and DEF
# ==================================================================

def read_lef(path):
    """Size, input pins and output pins of every cell"""
    sizes = {}
    inputs = {}
    outputs = {}
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
            inputs[master] = set()
            outputs[master] = set()
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
            inputs[master].add(pin)
        elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs[master].add(pin)
    return sizes, inputs, outputs


# Splits off what stands before the first "+" or ";" of a DEF entry.
ENTRY_END = re.compile(r"(?:^|\s)[+;](?:\s|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Units, components (name: master, x, y, orient) and the pins of every net."""
    units = None
    components = {}
    nets = {}
    section = None
    entry = ""
    net = None
    heading = True
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                entry += " " + line.strip()
                if not entry.rstrip().endswith(";"):
                    continue
                place = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                 entry)
                if place:
                    name, master, x, y, orient = place.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif entry.lstrip().startswith("- spare_"):
                    fail(f"spare not placed: {entry.strip()}")
                entry = ""
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    heading = True
                if not heading:
                    continue
                text = line
                end = ENTRY_END.search(line)
                if end:
                    text = line[:end.start()]
                    heading = False
                for inst, pin in CONNECTION.findall(text):
                    nets.setdefault(net, []).append((inst.replace("\\", ""), pin))
    if units is None:
        fail(f"no UNITS in {path}")
    if not components:
        fail(f"no components read from {path}")
    return units, components, nets


def centre(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# ==================================================================
# Table
# ==================================================================

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--used", help="spares that an ECO used, one a line: INSTANCE MASTER X_UM Y_UM")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("summary")
    arguments = parser.parse_args()

    sizes, input_pins, output_pins = read_lef(arguments.lef)
    if not sizes:
        fail(f"no cell sizes in {arguments.lef}")
    units, components, nets = read_def(arguments.def_file)

    spares = {}
    faults = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_([a-z0-9]+)_([a-z0-9]+)", name)
        if not match or match.group(2) not in MASTER:
            faults.append(f"{name} is no known spare cell")
            continue
        if component[0] != MASTER[match.group(2)]:
            faults.append(f"{name} is {component[0]}, not {MASTER[match.group(2)]}")
        spares[name] = match.groups()
    if not spares and not faults:
        fail(f"no spare cell in {arguments.def_file}")

    # used spares with the cell and place of the ECO's start database
    used = set()
    if arguments.used:
        try:
            lines = open(arguments.used).read().split("\n")
        except OSError as error:
            fail(f"used list: {error}")
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            entry = re.fullmatch(r"(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)", line)
            if not entry:
                faults.append(f"line {number} of the used list is not INSTANCE MASTER X_UM Y_UM: '{line}'")
                continue
            name, master, x, y = entry.groups()
            if name not in spares:
                faults.append(f"{name} of the used list is no spare of the layout")
                continue
            placed = components[name]
            if placed[0] != master or placed[1] != round(float(x) * units) or placed[2] != round(float(y) * units):
                faults.append(f"{name} is {placed[0]} at ({placed[1] / units:.3f}, {placed[2] / units:.3f}), "
                              f"listed {master} at ({x}, {y})")
            used.add(name)
    if faults:
        fail(f"{'; '.join(faults[:5])} ({len(faults)} in all)")

    # Pins of each spare, and every cell whose outputs drive nothing. A net
    # has one driver, so a port or macro pin on a cell's output net is a load.
    spare_pins = {}
    loaded = set()
    for net, connections in nets.items():
        has_load = any(inst == "PIN" or components.get(inst, ("",))[0] not in input_pins
                       or pin in input_pins[components[inst][0]] for inst, pin in connections)
        for inst, pin in connections:
            if inst in spares:
                spare_pins.setdefault(inst, {})[pin] = net
            if has_load and pin in output_pins.get(components.get(inst, ("",))[0], ()):
                loaded.add(inst)
    unloaded = sorted(name for name, (master, *_) in components.items()
                      if input_pins.get(master) and output_pins.get(master) and name not in loaded
                      and (name not in spares or name in used))

    # one row per spare, by group and cell
    order = {cell: index for index, (cell, _, _) in enumerate(SPARE_TYPES)}
    names = sorted(spares, key=lambda name: (spares[name][0], order[spares[name][1]]))
    with open(arguments.table, "w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["instance", "group", "cell", "x_um", "y_um", "orient", "inputs", "outputs", "used"])
        for name in names:
            group, cell = spares[name]
            master, x, y, orient = components[name]
            pins = sorted(spare_pins.get(name, {}).items())
            inputs = " ".join(f"{pin}={net}" for pin, net in pins if pin in input_pins[master])
            outputs = " ".join(f"{pin}={net}" for pin, net in pins if pin not in input_pins[master])
            table.writerow([name, group, master, f"{x / units:.3f}", f"{y / units:.3f}", orient, inputs, outputs,
                            "yes" if name in used else "no"])

    # by cell type
    lines = [f"Spare cells of {arguments.def_file}", ""]
    lines.append(f"{'cell':<22} {'total':>6} {'used':>6} {'unused':>6}")
    for master in sorted({master for _, master, _ in SPARE_TYPES}):
        total = [name for name in spares if components[name][0] == master]
        taken = [name for name in total if name in used]
        lines.append(f"{master:<22} {len(total):6d} {len(taken):6d} {len(total) - len(taken):6d}")
    groups = {group for group, _ in spares.values()}
    lines.append(f"{'all':<22} {len(spares):6d} {len(used):6d} {len(spares) - len(used):6d}   in {len(groups)} groups")

    # unused spares within reach of each link unit
    lines += ["", f"Unused spares within {REACH_UM:.0f} um of each link unit's centroid "
                  f"(at least {NEED['flop']} flops, {NEED['xor']} XOR or XNOR, {NEED['gate']} other gates)", ""]
    lines.append(f"{'unit':<10} {'cells':>6} {'x_um':>9} {'y_um':>9} {'flops':>6} {'xor':>6} {'other':>6}")
    short = []
    for unit in LINK_UNITS:
        points = [centre(component, sizes, units) for name, component in components.items()
                  if name.startswith(unit + ".")]
        if not points:
            fail(f"no cell of link unit {unit}")
        unit_x = sum(x for x, _ in points) / len(points)
        unit_y = sum(y for _, y in points) / len(points)
        found = {"flop": 0, "xor": 0, "gate": 0}
        for name, (group, cell) in spares.items():
            if name in used or KIND[cell] not in found:
                continue
            x, y = centre(components[name], sizes, units)
            if math.hypot(x - unit_x, y - unit_y) <= REACH_UM:
                found[KIND[cell]] += 1
        if any(found[kind] < NEED[kind] for kind in NEED):
            short.append(unit)
        lines.append(f"{unit:<10} {len(points):6d} {unit_x:9.2f} {unit_y:9.2f} "
                     f"{found['flop']:6d} {found['xor']:6d} {found['gate']:6d}")

    # gates that an ECO left in place without a load
    lines += ["", f"Cells whose outputs drive no load, other than unused spares and cells without inputs "
                  f"(fill, antenna, tie): {len(unloaded)}"]
    if unloaded:
        lines += ["", f"{'instance':<48} {'cell':<22} {'x_um':>9} {'y_um':>9}"]
        for name in unloaded:
            master, x, y, _ = components[name]
            lines.append(f"{name:<48} {master:<22} {x / units:9.3f} {y / units:9.3f}")

    with open(arguments.summary, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_cells_used {len(used)}")
    print(f"FIGURE cells_without_load {len(unloaded)}")
    if short:
        print(f"INFO  spare table: {', '.join(short)} short of spares within reach")
    print(f"PASS  spare table: {len(spares)} spares in {len(groups)} groups, {len(used)} used, "
          f"{len(unloaded)} cells without a load, written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
