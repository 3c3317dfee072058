#!/usr/bin/env python3
# ------------------------------------------------------------------
# census_tables.py  Census and power budget document of release 2.1
# ------------------------------------------------------------------
"""Usage: census_tables.py --census CSV --budget CSV --report JSON --out RST"""

import argparse
import collections
import csv
import json
import os
import re
import sys
import textwrap

from power_budget import GATE_PJ, PERIOD_NS

TARGET_MW = 80.0
FULL_RATE_SHARE = 0.54
UNITS = [
    ("u_lane_rx0", "lane_rx"), ("u_lane_rx1", "lane_rx"), ("u_lane_rx2", "lane_rx"), ("u_lane_rx3", "lane_rx"),
    ("u_align_a", "lane_align"), ("u_align_b", "lane_align"), ("u_rx_a", "link_rx"), ("u_rx_b", "link_rx"),
    ("u_link_a", "link_retry"), ("u_link_b", "link_retry"), ("u_tx_a", "link_tx"), ("u_tx_b", "link_tx"),
    ("u_tx_fifo_a", "tx_fifo"), ("u_tx_fifo_b", "tx_fifo"), ("u_queue_a", "out_queue"),
    ("u_queue_b", "out_queue"), ("u_queue_l", "out_queue"), ("u_local", "local_port"), ("u_cfg", "cfg_regs"),
]
CLASSES = [
    ("gate", "gated by the rule"),
    ("gated", "behind an existing gate"),
    ("every cycle", "loaded every cycle"),
    ("busy", "enable high in 90 % or more"),
    ("capture", "receive capture"),
    ("narrow", "under 8 flops"),
]
STATUS = {"gate": "gate", "gated": "gated", "every cycle": "every cycle", "busy": "busy",
          "capture": "capture", "narrow": "narrow"}


class Failure(Exception):
    pass


def read_csv(path, columns):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path}: no column {' '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


# ==================================================================
# Text helpers
# ==================================================================

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def family(register):
    return re.sub(r"\[\d+\](?!:)", "[n]", register)


def title(text, rule):
    return f"{text}\n{rule * len(text)}\n"


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def percent(value):
    return f"{100 * value:.1f} %" if value >= 0.0995 or value == 0 else f"{100 * value:.2f} %"


def share_range(values):
    low, high = min(values), max(values)
    return percent(low) if high - low < 0.0005 else f"{percent(low)} to {percent(high)}"


def flops_text(rows):
    return rows[0]["flops"] if len(rows) == 1 else f"{len(rows)} x {rows[0]['flops']}"


def register_text(rows):
    return f"``{family(rows[0]['register']) if len(rows) > 1 else rows[0]['register']}``"


def enable_text(row):
    if row["decision"] == "gated":
        return "existing gate"
    if not row["enable"]:
        return "none"
    if not row["enable_rtl"]:
        return f"``{row['enable']}``"
    conditions = []
    address = None
    for part in (part.strip() for part in row["enable_rtl"].split("; ")):
        branch = re.match(r"^(?:end\s+)?(?:else\s+)?if\s*\((.*)\)$", part)
        if branch:
            conditions.append(branch.group(1))
        elif "==" in part:
            address = re.sub(r"== \d+$", "== n", part)
        else:
            conditions.append(part)
    text = " or ".join(f"``{condition}``" for condition in conditions)
    return text + (f" with ``{address}``" if address else "")


def families(rows):
    found = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: (natural(row["unit"]), natural(row["register"]))):
        key = (row["unit"], family(row["register"]), row["flops"], row["clock"], row["decision"])
        found.setdefault(key, []).append(row)
    return list(found.values())


def total(rows, column):
    return sum(float(row[column]) for row in rows) / 1000.0


def prose(text):
    # Keep a value on the line of its unit.
    paragraphs = [re.sub(r"(\d) (?=%|[pmu]?[JW]\b|MHz\b|ns\b|us\b)", "\\1\0", " ".join(paragraph.split()))
                  for paragraph in text.strip().split("\n\n")]
    return "\n\n".join(textwrap.fill(paragraph, 78, break_long_words=False, break_on_hyphens=False)
                       for paragraph in paragraphs).replace("\0", " ") + "\n"


def mw(value, places=2):
    return f"{value:.{places}f}"


def count(value):
    return f"{value:,}"


# ==================================================================
# Document
# ==================================================================

def write(census, budget, figures):
    core_hz = 1e9 / PERIOD_NS["core_clk"]
    decided = collections.defaultdict(list)
    for row in census:
        decided[row["decision"]].append(row)
    power_of = {row["group"]: row for row in budget}
    for row in census:
        row.update({key: value for key, value in power_of[row["group"]].items() if key.endswith("_uw")})
    picked = [row for row in census if row["decision"] == "gate"]

    # run length and cycles
    core_cycles = max(int(row["domain_cycles"]) for row in census if row["clock"] == "core_clk")
    lane_cycles = max(int(row["domain_cycles"]) for row in census if row["clock"] != "core_clk")
    run_us = core_cycles * PERIOD_NS["core_clk"] / 1000.0

    # gates shared by groups of one unit on one enable
    shared = set()
    for row in picked:
        indexed = re.search(r"\[\d+\]", row["register"])
        shared.add(row["group"] if indexed else (row["unit"], row["clock"], row["enable"], row["enable_rtl"]))
    sharing_mw = (len(picked) - len(shared)) * GATE_PJ * 1e-12 * core_hz * 1e3

    # totals before and after
    saving_flops = sum(float(row["flops_uw"]) - float(row["after_flops_uw"]) for row in picked) / 1000.0
    saving_leaves = sum(float(row["leaf_uw"]) - float(row["after_leaf_uw"]) for row in picked) / 1000.0
    saving_exclusive = sum(float(row["leaf_exclusive_uw"]) * (1.0 - float(row["share"])) for row in picked) / 1000.0
    gates_mw = total(picked, "gate_uw")
    sequential = figures["sequential_power_mw"]
    clock = figures["clock_power_mw"]
    overall = figures["power_mw"]
    macros = figures["macro_power_mw"]
    combinational = figures["combinational_power_mw"]
    sequential_after = sequential - saving_flops
    clock_after = clock - saving_leaves + gates_mw
    overall_after = overall - saving_flops - saving_leaves + gates_mw
    clock_exclusive = clock - saving_exclusive + gates_mw
    overall_exclusive = overall - saving_flops - saving_exclusive + gates_mw
    census_flops_mw = total(census, "flops_uw")
    leaves_mw = total(census, "leaf_uw")

    # clock-pin power of an idle flop, the value the budget clamps to
    idle = collections.Counter()
    for row in census:
        if row["clock"] == "core_clk" and not row["gate"] and float(row["share"]) < 0.001:
            idle[round(float(row["clock_pins_uw"]) / int(row["flops"]), 2)] += int(row["flops"])
    idle_uw = idle.most_common(1)[0][0]
    idle_pj = idle_uw * 1e-6 / core_hz * 1e12
    data_mw = census_flops_mw - total(census, "clock_pins_uw")

    # link and lane word stages
    stages = [row for row in picked if 0.25 < float(row["share"]) < 0.45]
    full_rate_mw = sum((float(row["flops_uw"]) - float(row["clock_pins_uw"]) * (1 - FULL_RATE_SHARE)
                        + float(row["leaf_uw"]) * FULL_RATE_SHARE
                        - float(row["after_flops_uw"]) - float(row["after_leaf_uw"])) for row in stages) / 1000.0
    stage_names = sorted({row["register"] for row in stages}, key=natural)

    tags = [row for row in census if row["register"].endswith(".entry_tag")]
    every_cycle = [row for row in decided["every cycle"] if row not in tags]
    sync_units = sorted({row["unit"] for row in census if row["unit"].startswith("u_rst_")})
    route = [row for row in census if row["unit"] == "u_route"]
    known = {unit for unit, _ in UNITS} | set(sync_units) | {"u_route"}
    stray = sorted({row["unit"] for row in census} - known)
    if stray:
        raise Failure(f"units missing from the document: {' '.join(stray)}")
    if any(row["decision"] != "narrow" for row in census if row["unit"] in sync_units or row["unit"] == "u_route"):
        raise Failure("a reset synchronizer or route table group reaches 8 flops")

    out = []
    out.append(".. Generated by make census-tables from the census and the sign-off power\n"
               ".. of release 2.1. Do not edit by hand.\n")
    heading = "Register census and power budget of release 2.1"
    out.append(f"{'=' * len(heading)}\n{heading}\n{'=' * len(heading)}\n")
    out.append(prose(f"""\
Release 2.1 has {count(sum(int(row['flops']) for row in census))} flip-flops in its synthesized netlist and takes
{mw(overall, 1)} mW on the workload at the typical corner (typ_1p20V_25C) in the
sign-off power run of its routed layout. The census sorts the flops into
register groups, a group being the flops of one register that share one clock
and one load enable, and gives for each group the share of its domain's clock
edges at which that enable is high on the workload run. The budget spreads the
sequential and clock-tree power of the sign-off run over the groups and
estimates each group picked for gating with its clock gate added, as release
3.0 does. The target is {TARGET_MW:.0f} mW.

The ``file:line`` references below point to the release 2.1 sources
(``build/release21/src/rtl``).
"""))

    out.append(title("1 Census method", "="))
    out.append(prose(f"""\
The release 2.1 RTL is read flat, processes and memories are mapped to
flip-flops, and each flop keeps its load enable. The enable of a FIFO or
elastic-buffer entry is the write with the decode of that entry's address.
The flattened design runs in the unchanged testbench on the workload
(``+test=workload +period_ns=8.695``) with a bound counter that counts, at each
rising edge of a group's clock, whether its enable is high. The run ends in
BENCH PASS after {run_us:.1f} us ({count(core_cycles)} ``core_clk`` cycles and {count(lane_cycles)}
lane and transmit clock cycles). The shares are taken over the whole run,
bring-up and drain included, as the sign-off power is.

Each census flop is paired by name with a flop of the synthesized netlist, so
the widths are those of the netlist. ``scripts/census.py`` makes the census
and fails on a count that differs.
"""))

    out.append(title("2 Totals", "="))
    body = [[name, len(decided[key]), count(sum(int(row["flops"]) for row in decided[key]))] for key, name in CLASSES]
    body.append(["all groups", count(len(census)), count(sum(int(row["flops"]) for row in census))])
    out.append(table(["Class", "Groups", "Flops"], body))
    out.append(prose("""
The census and the netlist differ in two ways, and both are counted. The 78
bits of ``abort_word`` in ``u_tx_a`` and ``u_tx_b`` (39 in each) are constant
in the RTL, so the RTL reading drops them, while synthesis keeps every
register bit. They are counted in their register's group. Nine flops have an
equivalent twin that the RTL reading merges (``count_committed`` and
``wr_commit``, ``count_duplicate`` and ``send_ack``, ``count_nack_sent`` and
``send_nack`` in each ``link_rx``, ``count_new`` and ``rd_release`` in each
``link_tx``, and the ``fifo_ready`` flags of both transmit FIFOs). The netlist
keeps both flops of each pair, and so does the census.
"""))

    out.append(title("3 Groups picked for gating", "="))
    out.append(prose(f"""\
A group is picked when it has at least 8 flops and its enable is high in less
than 90 % of its domain's cycles. Groups already behind a ``clk_gate`` and
the receive capture registers (``capture_data``, ``capture_k``) are left out.
{len(picked)} groups with {count(sum(int(row['flops']) for row in picked))} flops qualify, one gate each. Groups of one unit on
the same enable can share a gate, which gives {len(shared)} gates. Entries of one
array are listed once with their count. The enable is the one written in the
RTL at the line given.
"""))
    body = [[rows[0]["unit"], register_text(rows), flops_text(rows), rows[0]["clock"], enable_text(rows[0]),
             rows[0]["enable_source"], share_range([float(row["share"]) for row in rows])]
            for rows in families(picked)]
    out.append(table(["Unit", "Register", "Flops", "Clock", "Enable (RTL)", "Source", "Enable high"], body))
    out.append(prose("""
The low half of each ``cfg_regs`` counter loads on the count pulse and the
high half on the pulse with the carry flag ``low_full``, so each counter is
two groups with two gates.
"""))

    out.append(title("4 Census by unit", "="))
    out.append(prose("""\
Every group of at least 8 flops is listed. The smaller groups of a unit are
summed in one row. A group with no load enable is loaded every cycle and is
shown at 100 %. For a group behind an existing gate the share is that of the
gate's enable.
"""))
    for number, (unit, module) in enumerate(UNITS, 1):
        rows = [row for row in census if row["unit"] == unit]
        if not rows:
            raise Failure(f"unit {unit} is missing from the census")
        wide = [row for row in rows if row["decision"] != "narrow"]
        narrow = [row for row in rows if row["decision"] == "narrow"]
        body = [[register_text(group), flops_text(group), group[0]["clock"], enable_text(group[0]),
                 share_range([float(row["share"]) for row in group]), STATUS[group[0]["decision"]]]
                for group in families(wide)]
        if narrow:
            body.append(["other registers under 8 flops",
                         f"{sum(int(row['flops']) for row in narrow)} in {len(narrow)}",
                         ", ".join(sorted({row["clock"] for row in narrow}, key=natural)), "",
                         share_range([float(row["share"]) for row in narrow]), "narrow"])
        out.append(title(f"4.{number} {unit} ({module})", "-"))
        out.append(table(["Register", "Flops", "Clock", "Load enable", "Enable high", "Status"], body))
    out.append(title(f"4.{len(UNITS) + 1} u_route and the reset synchronizers", "-"))
    out.append(prose(f"""\
``u_route`` (``route_table``) holds {len(route)} entries of 2 bits, {sum(int(row['flops']) for row in route)} flops in {len(route)}
groups, each loaded on a configuration write. The {len(sync_units)} ``rst_sync``
instances hold {sum(int(row['flops']) for row in census if row['unit'] in sync_units)} flops. No group of either reaches 8 flops.
"""))

    out.append(title("5 Budget method", "="))
    out.append(prose(f"""\
The per-instance power of the sign-off run is summed over the flops of each
group. The flops keep their synthesized names in the layout, except the two
``LINK_HOLD`` flops of ECO 3, which stand in spare flops. The leaf buffers are
the buffers and inverters that drive a flop's clock pin, and a leaf buffer's
power is shared among the groups on its net by their number of clock pins.

An idle ``sg13g2_sdfrbpq_1`` of ``core_clk`` takes {idle_pj:.3f} pJ a cycle in the
sign-off run ({idle_uw:.2f} uW at {core_hz / 1e6:.0f} MHz, the median over such flops in
``core_clk`` groups whose enable is high in less than 0.1 % of the cycles). That energy at the flop's own
clock is taken as its clock-pin power and the rest of its power as data
power. A flop below that figure counts as clock-pin power alone.

A gated group keeps its data power. Its clock-pin power and its part of the
leaf buffers scale with its enable share, since the tree is built again
behind each gate. Each gate adds {GATE_PJ} pJ a cycle (``sg13g2_slgcp_1``), one
gate per group. Groups that are not gated keep their power.
"""))

    out.append(title("6 Power totals", "="))
    body = [["sequential", mw(sequential), mw(sequential_after)],
            ["clock tree", mw(clock), mw(clock_after)],
            ["SRAM macros", mw(macros), mw(macros)],
            ["combinational", mw(combinational), mw(combinational)],
            ["total", mw(overall), mw(overall_after)],
            ["target", "", mw(TARGET_MW)]]
    out.append(table(["Power (mW)", "Release 2.1", "Estimate with gates"], body))
    out.append(prose(f"""
Of the clock tree's {mw(clock)} mW, {mw(leaves_mw)} mW lies in leaf buffers. Counting only
the leaf buffers that drive one gated group alone, the clock tree comes to
{mw(clock_exclusive)} mW and the total comes to {mw(overall_exclusive)} mW. Both totals are
estimates at the typical corner. Shared gates ({len(shared)} instead of {len(picked)}) would
take {mw(sharing_mw)} mW less.
"""))

    out.append(title("7 Power by class", "="))
    out.append("The flops and leaf buffers of each class take the power below, in mW.\n")
    body = []
    for key, name in CLASSES + [(None, "all groups")]:
        rows = decided[key] if key else census
        body.append([name, count(len(rows)), count(sum(int(row["flops"]) for row in rows)),
                     mw(total(rows, "flops_uw")), mw(total(rows, "leaf_uw")), mw(total(rows, "after_flops_uw")),
                     mw(total(rows, "after_leaf_uw")), mw(total(rows, "gate_uw"))])
    out.append(table(["Class", "Groups", "Flops", "Flops before", "Leaves before", "Flops after",
                      "Leaves after", "Gates"], body))
    out.append(prose(f"""
The flops take {mw(census_flops_mw)} mW of the {mw(sequential)} mW of sequential power. The
remaining {mw(sequential - census_flops_mw)} mW is the scan lockup latches and the unused spare
flops. The leaf buffers are part of the clock tree, whose trunk and existing
gates are unchanged.
"""))

    out.append(title("8 Power by gated group", "="))
    out.append("The groups picked for gating take the power below, in mW. Entries of one\n"
               "array are summed.\n")
    body = []
    for rows in families(picked):
        before = total(rows, "flops_uw") + total(rows, "leaf_uw")
        after = total(rows, "after_flops_uw") + total(rows, "after_leaf_uw") + total(rows, "gate_uw")
        body.append([rows[0]["unit"], register_text(rows), flops_text(rows),
                     share_range([float(row["share"]) for row in rows]),
                     mw(total(rows, "flops_uw"), 3), mw(total(rows, "leaf_uw"), 3),
                     mw(total(rows, "after_flops_uw"), 3), mw(total(rows, "after_leaf_uw"), 3),
                     mw(total(rows, "gate_uw"), 3), mw(before - after, 3)])
    out.append(table(["Unit", "Register", "Flops", "Enable high", "Flops before", "Leaves before",
                      "Flops after", "Leaves after", "Gates", "Saving"], body))

    out.append(title("9 Notes", "="))
    out.append(prose(f"""\
The typical Liberty of the kit (``sg13g2_stdcell_typ_1p20V_25C``) gives
``sg13g2_sdfrbpq_1`` 0.021 pJ a cycle on its clock pin with its data held,
the sum of the rise and fall ``internal_power`` of pin ``CLK`` under the
conditions with ``SCE`` low and ``D`` equal to ``Q`` (0.0208 to 0.0221 pJ at
clock slews of 0.1 to 0.33 ns). The sign-off run gives an idle scan flop
{idle_pj:.3f} pJ a cycle, so nearly all of the {mw(sequential, 1)} mW of sequential power is
clock-pin power by the budget's split, and the data power of all flops
together is {mw(data_mw, 1)} mW.

The word stages of the lanes and links ({", ".join(f"``{name}``" for name in stage_names)}) load
in {share_range([float(row['share']) for row in stages])} of the cycles over the whole run. At the
{FULL_RATE_SHARE * 100:.0f} % of a link at full line rate their saving would be {mw(full_rate_mw, 1)} mW smaller.

``entry_tag`` of each ``out_queue`` source ({len(tags)} groups of {tags[0]['flops'] if tags else 0} flops, {mw(total(tags, 'flops_uw') + total(tags, 'leaf_uw'))} mW
with its leaf buffers) reads as loaded every cycle, because the indexed write
``entry_tag[14*newest] <= 1'b1`` hides the enable from the RTL reading.
Synthesis finds a load enable on each of its flops. Its share is not
measured, and the budget counts it as ungated. Release 3.0 gives each source's
``entry_tag`` a gate of its own, enabled by ``enqueue | mark_newest`` and in reset, {len(tags)} gates
beside the {len(picked)} of the census.

Apart from ``entry_tag``, the {len(every_cycle)} groups loaded every cycle ({count(sum(int(row['flops']) for row in every_cycle))} flops) have no load enable to
gate on and take {mw(total(every_cycle, 'flops_uw') + total(every_cycle, 'leaf_uw'))} mW with their leaf buffers. The SRAM macros take
{mw(macros)} mW. Neither changes with the gates.
"""))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, help="census.csv of census.py")
    parser.add_argument("--budget", required=True, help="budget.csv of power_budget.py")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run the budget used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        census = read_csv(arguments.census, ["group", "unit", "register", "flops", "clock", "gate", "enable",
                                             "enable_rtl", "enable_source", "domain_cycles", "share", "decision"])
        budget = read_csv(arguments.budget, ["group", "flops", "flops_uw", "clock_pins_uw", "leaf_uw",
                                             "leaf_exclusive_uw", "after_flops_uw", "after_leaf_uw", "gate_uw"])
        if {row["group"]: row["flops"] for row in census} != {row["group"]: row["flops"] for row in budget}:
            raise Failure("census and budget differ in their groups")
        unknown = {row["decision"] for row in census} - set(STATUS)
        if unknown:
            raise Failure(f"unknown decision {' '.join(sorted(unknown))}")
        if not os.path.isfile(arguments.report):
            raise Failure(f"missing file {arguments.report}")
        with open(arguments.report) as file:
            figures = json.load(file)["figures"]
        for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "macro_power_mw", "combinational_power_mw"):
            if key not in figures:
                raise Failure(f"{arguments.report}: no figure {key}")
        text = write(census, budget, figures)
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  census tables: {error}")
        return 1

    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"PASS  census tables: {len(census)} groups in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
