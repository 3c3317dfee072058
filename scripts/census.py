#!/usr/bin/env python3
# ------------------------------------------------------------------
# census.py  Register groups and their enable duty on the workload
# ------------------------------------------------------------------
"""Usage: census.py --source DIR --netlist FILE --work DIR --out CSV
       [--test NAME] [--seconds N] [--counts FILE]"""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
]
FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe")
CLOCK_PORTS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk")
NETLIST_FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+\\(\S+)\s*\(", re.M)

# Flip-flops keep their load enables: opt_dff runs once before the memories
# are mapped and once after, so that each entry of an array gets the write
# decode of its own address as its enable.
YOSYS_SCRIPT = """\
read_liberty -lib {liberty0}
read_liberty -lib {liberty1}
read_slang {files} --top fsw
hierarchy -top fsw
proc
delete t:$check
opt_expr
opt_clean
opt_dff -nosdff -nodffe
opt_dff -nosdff
opt_clean
memory_collect
memory_map
opt_clean
opt_dff -nosdff
splitcells t:$mux
opt_expr -mux_bool
opt_merge
opt_clean
stat
write_json {work}/flat.json
write_verilog -norename -noattr {work}/flat.v
"""


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ==================================================================
# Flattened design
# ==================================================================

def run_yosys(source, work):
    rtl = sorted(os.path.join("rtl", name) for name in os.listdir(os.path.join(source, "rtl")) if name.endswith(".v"))
    script = YOSYS_SCRIPT.format(liberty0=need(LIBERTY[0]), liberty1=need(LIBERTY[1]),
                                 files=" ".join(rtl), work=work)
    for path in rtl:
        need(os.path.join(source, path))
    with open(os.path.join(work, "census.ys"), "w") as file:
        file.write(script)
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, os.path.join(work, "census.ys")], cwd=source,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        fail(f"yosys stopped with code {result.returncode}, see {log}")
    with open(os.path.join(work, "flat.json")) as file:
        return json.load(file)["modules"]["fsw"]


class Design:
    def __init__(self, module, source):
        self.module = module
        self.source = source
        self.names = {}
        self.driver = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                index = offset + width - 1 - position if net.get("upto", 0) else offset + position
                self.names.setdefault(bit, []).append((name, index, width, net["hide_name"]))
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or (not directions and port in ("Y", "Q")):
                    for bit in bits:
                        self.driver[bit] = (cell_name, cell, port)
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.ports[bit] = name

    # A name that the simulator can reach from inside fsw
    def reference(self, bit):
        if bit in self.ports:
            return self.ports[bit]
        choices = sorted(self.names.get(bit, []), key=lambda item: (item[3], item[2] != 1, len(item[0])))
        if not choices:
            fail(f"bit {bit} has no wire name in the flattened design")
        name, index, width, hidden = choices[0]
        escaped = "\\" + name + " "
        return escaped if width == 1 else f"{escaped}[{index}]"

    def ports_of(self, names):
        return [bit for bit, name in self.ports.items() if name in names]

    def public(self, bit):
        return [item for item in self.names.get(bit, []) if not item[3]]

    # Clock root port and the gate, if any, between them
    def clock_of(self, bit):
        gate = None
        for _ in range(4):
            if bit in self.ports:
                return self.ports[bit], gate
            if bit not in self.driver:
                break
            cell_name, cell, port = self.driver[bit]
            if cell["type"].startswith("sg13g2_slgcp"):
                gate = cell_name
                bit = cell["connections"]["CLK"][0]
            elif cell["type"].startswith("sg13g2_mux2"):
                bit = cell["connections"]["A0"][0]
            else:
                break
        fail(f"clock bit {bit} does not trace to a clock port")

    def location(self, attributes):
        text = attributes.get("src", "")
        match = re.match(r"^(.*?):(\d+)", text.split("|")[0])
        if not match:
            return "", 0
        path = os.path.relpath(match.group(1), self.source) if os.path.isabs(match.group(1)) else match.group(1)
        return path, int(match.group(2))

    def enable_name(self, bit):
        named = sorted(self.public(bit), key=lambda item: (item[2] != 1, item[0].count("."), len(item[0])))
        if named:
            name, index, width, hidden = named[0]
            return name if width == 1 else f"{name}[{index}]"
        if bit in self.driver:
            return self.driver[bit][1]["type"]
        return ""


# ==================================================================
# Netlist flops and groups
# ==================================================================

def netlist_flops(path):
    with open(need(path)) as file:
        text = file.read()
    if not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{path}: no endmodule, the netlist is cut short")
    flops = {}
    for cell, name in NETLIST_FLOP.findall(text):
        if "$" not in name:
            fail(f"{path}: flop {name} carries no register name")
        register, kind = name.rsplit("$", 1)
        flops[register] = kind
    if not flops:
        fail(f"{path}: no flops found")
    return flops


def split_name(bit_name):
    match = re.match(r"^(.*)\[(\d+)\]$", bit_name)
    return (match.group(1), int(match.group(2))) if match else (bit_name, None)


def unit_of(register):
    first = register.split(".", 1)[0]
    return (first, register.split(".", 1)[1]) if "." in register and first.startswith("u_") else ("fsw", register)


class Group:
    def __init__(self, key):
        self.register, self.enable, self.clock = key
        self.unit, self.name = unit_of(self.register)
        self.flops = []
        self.polarity = 1
        self.root = None
        self.gate = None
        self.enable_text = ""
        self.enable_file = ""
        self.enable_line = 0
        self.note = ""
        self.place = ("", 0)
        self.enable_rtl = ""


def build_groups(design, netlist):
    groups = {}
    matched = set()
    for cell_name, cell in design.module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        enable = connections["EN"][0] if "EN" in connections else None
        if isinstance(enable, str):
            fail(f"{cell_name}: constant enable {enable}")
        for bit in connections["Q"]:
            names = []
            for name, index, width, hidden in design.public(bit):
                candidate = f"{name}[{index}]" if f"{name}[{index}]" in netlist else name
                if candidate in netlist and candidate not in names:
                    names.append(candidate)
            if not names:
                fail(f"{cell_name}: flop bit {design.reference(bit)} has no flop in the netlist")
            for bit_name in names:
                register = split_name(bit_name)[0]
                key = (register, enable, clock)
                group = groups.setdefault(key, Group(key))
                group.flops.append(bit_name)
                if cell["attributes"].get("src"):
                    group.place = design.location(cell["attributes"])
                if enable is not None:
                    group.polarity = int(cell["parameters"]["EN_POLARITY"], 2) & 1
                matched.add(bit_name)
    return groups, matched


# Synthesis keeps every register bit, constant ones too, so a bit that the
# flattened design dropped joins the group of its register's other bits.
def place_leftovers(groups, netlist, matched):
    leftovers = [name for name in netlist if name not in matched]
    by_register = collections.defaultdict(list)
    for group in groups.values():
        by_register[group.register].append(group)
    placed = []
    for bit_name in leftovers:
        register = split_name(bit_name)[0]
        if len(by_register.get(register, [])) != 1:
            fail(f"netlist flop {bit_name} has no single register group in the census")
        group = by_register[register][0]
        group.flops.append(bit_name)
        group.note = "constant bits kept by synthesis"
        placed.append(bit_name)
    return placed


def read_lines(path, cache={}):
    if path not in cache:
        with open(need(path)) as file:
            cache[path] = file.read().split("\n")
    return cache[path]


def indent(line):
    return len(line) - len(line.lstrip())


# The enable as written: the condition that encloses each assignment of
# the register in its always block, reset branches left out.
def rtl_enable(path, start, register):
    lines = read_lines(path)
    base = re.sub(r"\[.*$", "", register.rsplit(".", 1)[-1])
    assignment = re.compile(r"(^|[^\w.])" + re.escape(base) + r"\s*(\[[^=]*\])?\s*<=")
    control = re.compile(r"^(end\s+)?(else\b|if\b|case\b|[\w'.\[\]: ]+:)")
    end = next((number for number in range(start, len(lines)) if re.match(r"^\s*always\b", lines[number])), len(lines))

    def enclosing(number):
        depth = indent(lines[number])
        for back in range(number - 1, start - 2, -1):
            text = lines[back].strip()
            if text and indent(lines[back]) < depth and control.match(text):
                return back
        return None

    def opening_if(number):
        for back in range(number - 1, start - 2, -1):
            if indent(lines[back]) <= indent(lines[number]) and re.match(r"^(end\s+)?if\b", lines[back].strip()):
                return back
        return None

    found = []
    both_ways = set()
    for number in range(start - 1, end):
        if not assignment.search(lines[number]):
            continue
        place = enclosing(number)
        # An if that assigns in its plain else too is no enable, the one above it is.
        while place is not None and re.match(r"^(end\s+)?else\b(?!\s+if)", lines[place].strip()):
            head = opening_if(place)
            if head is None:
                break
            both_ways.add(head)
            place = enclosing(head)
        if place is None or re.search(r"rst|reset", lines[place]):
            continue
        found.append(place)
    unique = []
    for place in found:
        text = re.sub(r"\s+begin$", "", lines[place].strip())
        if place not in both_ways and text not in [entry[1] for entry in unique]:
            unique.append((place + 1, text))
    return unique


def bit_ranges(flops):
    indices = sorted(split_name(name)[1] for name in flops if split_name(name)[1] is not None)
    if not indices:
        return ""
    return f"[{indices[-1]}:{indices[0]}]"


def describe(design, groups):
    unit_files = {}
    for cell in design.module["cells"].values():
        if cell["type"] in FLOP_TYPES and cell["attributes"].get("src"):
            path, line = design.location(cell["attributes"])
            names = [item for bit in cell["connections"]["Q"][:1] for item in design.public(bit)]
            for name, index, width, hidden in names:
                unit_files.setdefault(unit_of(name)[0], path)
    by_register = collections.Counter(group.register for group in groups.values())
    for group in groups.values():
        group.root, group.gate = design.clock_of(group.clock)
        if by_register[group.register] > 1:
            group.name += bit_ranges(group.flops)
        if group.enable is None:
            continue
        group.enable_text = design.enable_name(group.enable)
        if not group.polarity:
            group.enable_text = "!" + group.enable_text
        path, line = group.place
        memory = re.match(r"^(.*)\.mem\[(\d+)\]$", group.register)
        if memory:
            path = unit_files.get(group.unit, "")
            lines = read_lines(os.path.join(design.source, path)) if path else []
            write = next((number for number, text in enumerate(lines) if re.search(r"^\s*mem\s*\[.*<=", text)), 0)
            line = next((number + 1 for number in range(write, -1, -1) if re.match(r"^\s*always\b", lines[number])), 0)
        if not path or not line:
            continue
        found = rtl_enable(os.path.join(design.source, path), line, group.register)
        if found:
            group.enable_file = path
            group.enable_line = found[0][0]
            group.enable_rtl = "; ".join(text for number, text in found[:3])
            if memory:
                address = re.search(r"mem\s*\[(.*)\]\s*<=", read_lines(os.path.join(design.source, path))[found[0][0]])
                group.enable_rtl += f"; {address.group(1) if address else 'address'} == {memory.group(2)}"


# ==================================================================
# Workload run with edge counters
# ==================================================================

def counter_module(design, groups):
    clocks = sorted({group.clock for group in groups.values()} | set(design.ports_of(CLOCK_PORTS)))
    index = {clock: number for number, clock in enumerate(clocks)}
    enables = collections.defaultdict(list)
    for group in groups.values():
        if group.enable is not None:
            pair = (group.enable, group.polarity)
            if pair not in enables[group.clock]:
                enables[group.clock].append(pair)
    lines = ["module fsw_census ("]
    ports = [f"    input wire clock_{index[clock]}" for clock in clocks]
    ports += [f"    input wire [{len(enables[clock]) - 1}:0] enable_{index[clock]}" for clock in clocks if enables[clock]]
    lines.append(",\n".join(ports))
    lines.append(");")
    for clock in clocks:
        number = index[clock]
        count = len(enables[clock])
        lines.append(f"    longint edges_{number} = 0;")
        if count:
            lines.append(f"    longint high_{number} [{count}];")
            lines.append(f"    initial for (int i = 0; i < {count}; i++) high_{number}[i] = 0;")
        lines.append(f"    always @(posedge clock_{number}) begin")
        lines.append(f"        edges_{number} = edges_{number} + 1;")
        if count:
            lines.append(f"        for (int i = 0; i < {count}; i++)")
            lines.append(f"            if (enable_{number}[i] === 1'b1) high_{number}[i] = high_{number}[i] + 1;")
        lines.append("    end")
    lines.append("    final begin")
    for clock in clocks:
        number = index[clock]
        lines.append(f"        $display(\"CENSUS edges {number} %0d\", edges_{number});")
        if enables[clock]:
            lines.append(f"        for (int i = 0; i < {len(enables[clock])}; i++)")
            lines.append(f"            $display(\"CENSUS high {number} %0d %0d\", i, high_{number}[i]);")
    lines.append("    end")
    lines.append("endmodule")
    lines.append("")
    connections = [f"    .clock_{index[clock]}({design.reference(clock)})" for clock in clocks]
    for clock in clocks:
        if enables[clock]:
            # Enables of low polarity are counted inverted.
            terms = [design.reference(bit) if polarity else f"~{design.reference(bit)}"
                     for bit, polarity in reversed(enables[clock])]
            connections.append(f"    .enable_{index[clock]}({{{', '.join(terms)}}})")
    lines.append("bind fsw fsw_census u_census (")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n", clocks, enables


def run_bench(repository, source, work, test, seconds, probe):
    with open(need(os.path.join(source, "design.json"))) as file:
        bench = json.load(file)["bench"]
    files = [os.path.join(work, "flat.v")]
    for path in bench["files"]:
        files.append(need(os.path.join(source, os.path.relpath(path, "build/release21/src"))
                          if path.startswith("build/release21/src/") else os.path.join(repository, path)))
    files.append(probe)
    log = os.path.join(work, "workload.log")
    arguments = f"+test={test} +period_ns=8.695"
    command = ["make", "-s", "--no-print-directory", "-C", repository, "sim-one", f"SIM_FILES={' '.join(files)}",
               f"SIM_LIST={work}/workload.f", "SIM_TOP=fsw_tb", f"SIM_LOG={log}", f"SIM_ARGS={arguments}",
               f"SIM_SECONDS={seconds}"]
    subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return log


def read_counts(log, clocks, enables):
    if not os.path.isfile(log):
        fail(f"missing simulation log {log}")
    with open(log) as file:
        text = file.read()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload run did not end in BENCH PASS, see {log}")
    edges = {}
    high = {}
    for line in text.split("\n"):
        if not line.startswith("CENSUS"):
            continue
        match = re.match(r"^CENSUS edges (\d+) (\d+)$", line)
        if match:
            edges[clocks[int(match.group(1))]] = int(match.group(2))
            continue
        match = re.match(r"^CENSUS high (\d+) (\d+) (\d+)$", line)
        if not match:
            fail(f"{log}: unparsed line: {line}")
        clock = clocks[int(match.group(1))]
        high[(clock,) + enables[clock][int(match.group(2))]] = int(match.group(3))
    if len(edges) != len(clocks) or len(high) != sum(len(pairs) for pairs in enables.values()):
        fail(f"{log}: {len(edges)} clock counts and {len(high)} enable counts, expected {len(clocks)} and "
             f"{sum(len(pairs) for pairs in enables.values())}")
    return edges, high


# ==================================================================
# Table
# ==================================================================

MINIMUM_WIDTH = 8
MAXIMUM_SHARE = 0.90
CAPTURE = re.compile(r"^u_lane_rx\d$")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# The receive capture registers keep their short clock branch for the
# hold repair at the pins, so they are never gated.
def decision(group, share):
    if group.gate:
        return "gated"
    if CAPTURE.match(group.unit) and re.match(r"^capture_(data|k)$", group.name):
        return "capture"
    if len(group.flops) < MINIMUM_WIDTH:
        return "narrow"
    if group.enable is None:
        return "every cycle"
    if share >= MAXIMUM_SHARE:
        return "busy"
    return "gate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="release sources with rtl/, tb/, model/ and design.json")
    parser.add_argument("--netlist", required=True, help="synthesized netlist whose flops are counted")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--counts", help="log of an earlier run with its CENSUS lines, instead of a new run")
    arguments = parser.parse_args()
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.realpath(arguments.source)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        netlist = netlist_flops(arguments.netlist)
        design = Design(run_yosys(source, work), source)
        groups, matched = build_groups(design, netlist)
        placed = place_leftovers(groups, netlist, matched)
        describe(design, groups)
        # Synthesis can find an enable that this reading of the RTL misses.
        for group in groups.values():
            enabled = [netlist[name].startswith("_DFFE") for name in group.flops]
            if group.enable is None and all(enabled):
                group.note = "netlist has a load enable"
            elif group.enable is not None and not any(enabled):
                group.note = "netlist has no load enable"
        census_flops = sum(len(group.flops) for group in groups.values())
        if census_flops != len(netlist) or len(set(name for g in groups.values() for name in g.flops)) != census_flops:
            fail(f"{census_flops} flops in the census, {len(netlist)} in the netlist")

        probe, clocks, enables = counter_module(design, groups)
        probe_path = os.path.join(work, "census_probe.sv")
        with open(probe_path, "w") as file:
            file.write(probe)
        log = arguments.counts or run_bench(repository, source, work, arguments.test, arguments.seconds, probe_path)
        edges, high = read_counts(log, clocks, enables)
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  census: {error}")
        return 1

    root_edges = {design.ports[clock]: count for clock, count in edges.items() if clock in design.ports}
    rows = []
    flop_rows = []
    for number, group in enumerate(sorted(groups.values(), key=lambda item: (item.unit, natural(item.name), item.root))):
        domain = root_edges[group.root]
        if group.enable is None:
            cycles = edges[group.clock]
        else:
            cycles = high[(group.clock, group.enable, group.polarity)]
        share = cycles / domain if domain else 1.0
        rows.append({
            "group": number,
            "unit": group.unit,
            "register": group.name,
            "flops": len(group.flops),
            "clock": group.root,
            "gate": group.gate or "",
            "enable": group.enable_text,
            "enable_rtl": group.enable_rtl,
            "enable_source": f"{group.enable_file}:{group.enable_line}" if group.enable_line else "",
            "enable_cycles": cycles,
            "domain_cycles": domain,
            "share": f"{share:.4f}",
            "decision": decision(group, share),
            "note": group.note,
        })
        flop_rows += [(name, number) for name in sorted(group.flops, key=natural)]
    with open(arguments.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(re.sub(r"\.csv$", "", arguments.out) + "_flops.tsv", "w") as file:
        file.write("flop\tgroup\n")
        file.writelines(f"{name}\t{number}\n" for name, number in flop_rows)
    gated = [row for row in rows if row["decision"] == "gate"]
    print(f"FIGURE census_gated_groups {len(gated)}")
    print(f"FIGURE census_gated_flops {sum(row['flops'] for row in gated)}")
    print(f"FIGURE census_groups {len(rows)}")
    print(f"FIGURE census_flops {census_flops}")
    print(f"FIGURE census_flops_constant {len(placed)}")
    print(f"PASS  census: {len(rows)} groups, {census_flops} flops as in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
