#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_budget.py  Power by register group, before and after gating
# ------------------------------------------------------------------
"""Usage: power_budget.py --census CSV --power TSV --netlist FILE --report JSON
       [--spares FILE] --out CSV"""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

PERIOD_NS = {"core_clk": 8.695, "rx_clk0": 8.0, "rx_clk1": 8.0, "rx_clk2": 8.0, "rx_clk3": 8.0, "tx_clk": 8.0}
GATE_PJ = 0.013
IDLE_SHARE = 0.001
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# ==================================================================
# Inputs
# ==================================================================

def read_census(path):
    with open(need(path), newline="") as file:
        groups = {int(row["group"]): row for row in csv.DictReader(file)}
    flops_path = re.sub(r"\.csv$", "", path) + "_flops.tsv"
    members = {}
    with open(need(flops_path)) as file:
        if file.readline().split() != ["flop", "group"]:
            fail(f"{flops_path}: no header line")
        for number, line in enumerate(file, 2):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) not in groups:
                fail(f"{flops_path}:{number}: unparsed line")
            members[fields[0]] = int(fields[1])
    return groups, members


def read_power(path):
    power = {}
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    return power


def read_netlist(path):
    with open(need(path)) as file:
        text = file.read()
    if not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{path}: no endmodule, the netlist is cut short")
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no instances found")
    return cells, driver, loads


def read_spares(path):
    used = []
    if not path:
        return used
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line")
            if re.search(r"df|dl", fields[1]):
                used.append(fields[0])
    return used


# ==================================================================
# Budget
# ==================================================================

def frequency_hz(clock):
    return 1e9 / PERIOD_NS[clock]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, help="census.csv of census.py, with its _flops.tsv beside it")
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the clock nets")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--spares", help="spare cells used by the ECO, whose flops stand for census flops")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        groups, members = read_census(arguments.census)
        power = read_power(arguments.power)
        cells, driver, loads = read_netlist(arguments.netlist)
        spares = read_spares(arguments.spares)
        with open(need(arguments.report)) as file:
            figures = json.load(file)["figures"]
        for key in ("power_mw", "sequential_power_mw", "clock_power_mw"):
            if key not in figures:
                fail(f"{arguments.report}: no figure {key}")

        # census flop to layout instance
        by_register = {}
        for name in power:
            if "$" in name:
                by_register[name.rsplit("$", 1)[0]] = name
        instance_of = {}
        missing = [flop for flop in members if flop not in by_register]
        for flop in members:
            if flop in by_register:
                instance_of[flop] = by_register[flop]
        # The ECO's flops are spare flops under their spare names.
        if missing:
            if len(missing) != len(spares) or len({members[flop] for flop in missing}) != 1:
                fail(f"{len(missing)} census flops have no layout instance: {' '.join(missing[:6])}")
            for flop, spare in zip(sorted(missing), sorted(spares)):
                instance_of[flop] = spare
        for flop, instance in instance_of.items():
            if instance not in power or instance not in cells:
                fail(f"flop {flop} ({instance}) is missing from the power report or the routed netlist")
        group_of_instance = {instance: members[flop] for flop, instance in instance_of.items()}

        # clock-pin energy of a flop whose data holds
        idle = collections.defaultdict(list)
        for flop, instance in instance_of.items():
            row = groups[members[flop]]
            if row["clock"] == "core_clk" and not row["gate"] and float(row["share"]) < IDLE_SHARE:
                cell, internal = power[instance][0], power[instance][1]
                idle[cell].append(internal / frequency_hz("core_clk"))
        energy = {cell: statistics.median(values) for cell, values in idle.items() if len(values) >= 20}
        if not energy:
            fail("no idle flops to take the clock-pin energy from")
        fallback = statistics.median(value for values in idle.values() for value in values)

        # leaf buffers of the flops' clock nets
        leaf_power = collections.Counter()
        leaf_exclusive = collections.Counter()
        leaves = set()
        for instance, number in group_of_instance.items():
            net = cells[instance][1].get("CLK")
            if net is None:
                fail(f"{instance} has no CLK pin")
            source = driver.get(net)
            if source is None or not re.match(r"sg13g2_(buf|inv)_", cells[source][0]):
                continue
            leaves.add(source)
        for leaf in leaves:
            net = cells[leaf][1][next(pin for pin in cells[leaf][1] if pin in OUTPUT_PINS)]
            sinks = loads[net]
            counted = collections.Counter(group_of_instance.get(name) for name, pin in sinks)
            total = power[leaf][4] if leaf in power else 0.0
            for number, count in counted.items():
                if number is not None:
                    leaf_power[number] += total * count / len(sinks)
            if len(counted) == 1 and None not in counted:
                leaf_exclusive[next(iter(counted))] += total
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  power budget: {error}")
        return 1

    rows = []
    saving_flops = 0.0
    saving_leaves = 0.0
    saving_exclusive = 0.0
    gates_w = 0.0
    for number in sorted(groups):
        row = groups[number]
        instances = [instance for instance, group in group_of_instance.items() if group == number]
        share = float(row["share"])
        frequency = frequency_hz(row["clock"])
        flops_w = sum(power[instance][4] for instance in instances)
        # Flops behind an existing gate see only the edges that it passes.
        edges = share if row["gate"] else 1.0
        clock_w = sum(min(energy.get(power[instance][0], fallback) * frequency * edges, power[instance][1])
                      for instance in instances)
        leaf_w = leaf_power[number]
        after_flops = flops_w
        after_leaf = leaf_w
        gate_w = 0.0
        if row["decision"] == "gate":
            after_flops = flops_w - clock_w * (1.0 - share)
            after_leaf = leaf_w * share
            gate_w = GATE_PJ * 1e-12 * frequency
            saving_flops += flops_w - after_flops
            saving_leaves += leaf_w - after_leaf
            saving_exclusive += leaf_exclusive[number] * (1.0 - share)
            gates_w += gate_w
        rows.append({
            "group": number, "unit": row["unit"], "register": row["register"], "flops": int(row["flops"]),
            "clock": row["clock"], "share": row["share"], "decision": row["decision"],
            "flops_uw": f"{flops_w * 1e6:.2f}", "clock_pins_uw": f"{clock_w * 1e6:.2f}",
            "leaf_uw": f"{leaf_w * 1e6:.2f}", "leaf_exclusive_uw": f"{leaf_exclusive[number] * 1e6:.2f}",
            "after_flops_uw": f"{after_flops * 1e6:.2f}", "after_leaf_uw": f"{after_leaf * 1e6:.2f}",
            "gate_uw": f"{gate_w * 1e6:.2f}",
        })
    with open(arguments.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    sequential = figures["sequential_power_mw"]
    clock = figures["clock_power_mw"]
    total = figures["power_mw"]
    census_flops_mw = sum(float(row["flops_uw"]) for row in rows) / 1000.0
    leaf_mw = sum(float(row["leaf_uw"]) for row in rows) / 1000.0
    for cell, value in sorted(energy.items()):
        print(f"FIGURE clock_pin_pj_{cell} {value * 1e12:.4f}")
    print(f"FIGURE census_flops_mw {census_flops_mw:.3f}")
    print(f"FIGURE leaf_buffers_mw {leaf_mw:.3f}")
    print(f"FIGURE leaf_buffers {len(leaves)}")
    print(f"FIGURE gates_added {sum(1 for row in rows if row['decision'] == 'gate')}")
    print(f"FIGURE sequential_mw {sequential:.2f} {sequential - saving_flops * 1e3:.2f}")
    print(f"FIGURE clock_mw {clock:.2f} {clock - saving_leaves * 1e3 + gates_w * 1e3:.2f}")
    print(f"FIGURE total_mw {total:.2f} {total - (saving_flops + saving_leaves - gates_w) * 1e3:.2f}")
    # Only leaf buffers that drive one group alone, the lower bound of the tree's saving
    print(f"FIGURE clock_mw_exclusive_leaves {clock:.2f} {clock - saving_exclusive * 1e3 + gates_w * 1e3:.2f}")
    print(f"FIGURE total_mw_exclusive_leaves {total:.2f} "
          f"{total - (saving_flops + saving_exclusive - gates_w) * 1e3:.2f}")
    print(f"PASS  power budget: {len(rows)} groups, {len(instance_of)} flops, {len(leaves)} leaf buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
