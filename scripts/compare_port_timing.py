#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_port_timing.py  Timing model against routed port timing
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys

# ==================================================================
# Liberty reader
# ==================================================================

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            return
        position = match.end()
        if match.group(3) is not None:
            yield ("string", match.group(3)[1:-1])
        elif match.group(4):
            yield ("mark", match.group(4))
        elif match.group(5):
            yield ("word", match.group(5))


def parse_liberty(text):
    stream = list(tokens(text))
    at = 0

    def body(group):
        nonlocal at
        while at < len(stream):
            if stream[at] == ("mark", "}"):
                at += 1
                return
            name = stream[at][1]
            at += 1
            if stream[at] == ("mark", ":"):
                at += 1
                words = []
                while stream[at] != ("mark", ";"):
                    words.append(stream[at][1])
                    at += 1
                at += 1
                group.attributes[name] = " ".join(words)
            elif stream[at] == ("mark", "("):
                at += 1
                args = []
                while stream[at] != ("mark", ")"):
                    if stream[at] != ("mark", ","):
                        args.append(stream[at][1])
                    at += 1
                at += 1
                if at < len(stream) and stream[at] == ("mark", "{"):
                    at += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if at < len(stream) and stream[at] == ("mark", ";"):
                        at += 1
                    group.attributes[name] = args
            else:
                raise ValueError(f"unexpected {stream[at][1]!r} after {name}")

    root = Group("file", [])
    body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(strings):
    return [float(value) for string in strings for value in string.split(",")]


# ==================================================================
# Tables
# ==================================================================

def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    """Value of a table at point, a dict from template variable to value."""
    values = numbers(table.attributes["values"])
    if table.args[0] == "scalar":
        return values[0]
    template = templates[table.args[0]]
    variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = []
    for n, variable in enumerate(variables, 1):
        key = f"index_{n}"
        source = table.attributes.get(key, template.attributes.get(key))
        axes.append(numbers(source))
    if len(axes) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    columns = len(axes[1])
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(axes[0]))]
    across = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], across, point[variables[0]])


# ==================================================================
# Model figures
# ==================================================================

def model_figures(library, load):
    """{(port, clock, kind): ns} of the cell's port arcs, at an ideal
    clock and data edge and the SDC's output load."""
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError("no single cell")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))

    figures = {}
    for pin in pins:
        port = pin.args[0]
        own = float(pin.attributes.get("capacitance", 0))
        point = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": load + own,
        }
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin", "").strip('"')
            kind = timing.attributes.get("timing_type", "combinational")
            tables = {table.kind: lookup(table, templates, point) for table in timing.groups}
            if kind == "setup_rising":
                found = [("setup", max(tables.values()))]
            elif kind == "hold_rising":
                found = [("hold", max(tables.values()))]
            elif kind == "rising_edge":
                delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
                found = [("output_max", max(delays)), ("output_min", min(delays))]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock = port
                delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
                found = [("clock_tree_min", min(delays))] if kind.startswith("min") else [("clock_tree_max", max(delays))]
            else:
                continue
            for figure, value in found:
                key = (port, clock, figure)
                if key not in figures:
                    figures[key] = value
                elif figure in ("setup", "hold", "output_max", "clock_tree_max"):
                    figures[key] = max(figures[key], value)
                else:
                    figures[key] = min(figures[key], value)
    return figures


# ==================================================================
# Routed figures
# ==================================================================

def routed_figures(path):
    """{(port, clock, kind): ns} and {(port, clock, kind): slack in ns}"""
    figures = {}
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, clock, figure, value, slack = line.split()
            figures[(port, clock, figure)] = float(value)
            slacks[(port, clock, figure)] = float(slack)
    if not figures:
        raise ValueError(f"no port figures in {path}")
    return figures, slacks


# ==================================================================
# Port groups
# ==================================================================

GROUPS = [
    ("receive lane inputs", r"rx_(data|k)\d"),
    ("transmit lane outputs", r"tx_(data|k)\d"),
    ("local port inputs", r"loc_(in_valid|in_data|in_last|out_ready)"),
    ("local port outputs", r"loc_(in_ready|out_valid|out_data|out_last)"),
    ("scan inputs", r"scan_(in|en)"),
    ("scan outputs", r"scan_out"),
    ("resets", r"(core|tx|rx)_rst_n"),
    ("clock pins", r"(core|tx|rx|scan)_clk"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="port figures of the routed netlist")
    parser.add_argument("model", help="Liberty timing model of the same corner and mode")
    parser.add_argument("--load", type=float, required=True, help="output load of the SDC in pF")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--table", help="file for the rows of the group table")
    parser.add_argument("--pessimistic", action="append", default=[], metavar="PORT:FIGURE:NS",
                        help="a figure whose model may lie up to NS on the safe side of the netlist")
    options = parser.parse_args()

    allowed = {}
    for item in options.pessimistic:
        try:
            port, figure, limit = item.split(":")
            allowed[(port, figure)] = float(limit)
        except ValueError:
            print(f"FAIL  port timing: unreadable --pessimistic {item}")
            return 1

    name = options.model.rsplit("/", 1)[-1]
    try:
        with open(options.model) as handle:
            library = parse_liberty(handle.read())
        model = model_figures(library, options.load)
        routed, slacks = routed_figures(options.figures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  port timing {name}: {error}")
        return 1

    problems = []
    notes = []
    rows = {}
    for key, value in sorted(routed.items()):
        port, clock, figure = key
        group = group_of(port)
        if key not in model:
            problems.append(f"{port} {figure} against {clock}: {value:.3f} ns in the netlist, no arc in the model")
            continue
        difference = model[key] - value
        label = "rx_clk0-3" if clock.startswith("rx_clk") else clock
        row = rows.setdefault((group, label, figure),
                              {"ports": 0, "model": None, "routed": None, "apart": 0.0, "worst": "", "slack": None})
        row["ports"] += 1
        if slacks[key] == slacks[key]:
            row["slack"] = slacks[key] if row["slack"] is None else min(row["slack"], slacks[key])
        pick = min if figure in ("output_min", "clock_tree_min") else max
        row["model"] = model[key] if row["model"] is None else pick(row["model"], model[key])
        row["routed"] = value if row["routed"] is None else pick(row["routed"], value)
        if abs(difference) > abs(row["apart"]):
            row["apart"] = difference
            row["worst"] = port
        # A model arc of a listed figure may stand further on the safe
        # side: higher for a requirement or a late figure, lower for an
        # early one.
        safe = -difference if figure in ("output_min", "clock_tree_min") else difference
        if (port, figure) in allowed and options.tolerance < safe <= allowed[(port, figure)]:
            notes.append(f"{port} {figure} against {clock}: model {model[key]:.3f} ns, netlist {value:.3f} ns, "
                         f"{difference:+.3f} apart on the safe side, within the {allowed[(port, figure)]:.3f} ns listed")
        elif abs(difference) > options.tolerance:
            problems.append(f"{port} {figure} against {clock}: model {model[key]:.3f} ns, "
                            f"netlist {value:.3f} ns, {difference:+.3f} apart")

    for port, figure in sorted(allowed):
        if not any(key[0] == port and key[2] == figure for key in routed):
            problems.append(f"{port} {figure}: listed as pessimistic, no such figure in the netlist")

    # An arc without a routed path would time something that the block
    # does not have. Reset arcs are left to the group table below.
    unmatched = sorted(key for key in model if key not in routed and group_of(key[0]) != "resets")
    for port, clock, figure in unmatched:
        problems.append(f"{port} {figure} against {clock}: arc in the model, no path in the netlist")
    resets = sorted({key[0] for key in model if group_of(key[0]) == "resets"})

    lines = []
    for (group, clock, figure), row in sorted(rows.items()):
        lines.append(f"{group:24s} {clock:9s} {figure:11s} {row['ports']:4d} "
                     f"{row['model']:9.3f} {row['routed']:10.3f} {row['apart']:+9.3f} "
                     f"{'--' if row['slack'] is None else format(row['slack'], '.3f'):>9s}  {row['worst']}")
    header = (f"{'group':24s} {'clock':9s} {'figure':11s} {'ports':>4s} {'model_ns':>9s} {'netlist_ns':>10s} "
              f"{'apart_ns':>9s} {'slack_ns':>9s}  farthest apart")
    print(f"port timing {name}, tolerance {options.tolerance:.3f} ns")
    print(header)
    for line in lines:
        print(line)
    if resets:
        print(f"INFO  {name}: reset arcs not compared ({', '.join(resets)}), since the netlist bounds them by a maximum delay")
    if options.table:
        with open(options.table, "w") as handle:
            handle.write(header + "\n" + "\n".join(lines) + "\n")

    for note in notes:
        print(f"INFO  {name}: {note}")
    for problem in problems[:40]:
        print(f"FAIL  port timing {name}: {problem}")
    if len(problems) > 40:
        print(f"FAIL  port timing {name}: {len(problems) - 40} more")
    if problems:
        return 1
    print(f"PASS  port timing {name}: {len(routed)} figures within {options.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
