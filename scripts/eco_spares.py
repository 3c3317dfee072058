#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spares.py  Metal-only ECO mapped onto spare cells
# ------------------------------------------------------------------
"""Usage: eco_spares.py LAYOUT_NETLIST LAYOUT_DEF NEW_NETLIST LIBERTY CHANGES_LOG OUT_DIR LEF..."""

import itertools
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import eco_rectify as search
from eco_cone import Netlist, layout_name, locations, output_pins

# Spare cell types, as the spare stage places them
MASTER = {
    "inv":   "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2":  "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2":  "sg13g2_mux2_1",
    "buf":   "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop":  "sg13g2_sdfrbp_1",
}
OUTPUT = {"mux2": "X", "buf": "X", "delay": "X", "flop": "Q"}

# A net whose driver lies farther than this from a cluster of its loads
# is buffered in steps of the same length, about two spare-grid pitches.
BUFFER_REACH_UM = 450.0
CLUSTER_UM = 250.0
MAX_FANOUT = 8


def gate_value(kind, a, mask):
    if kind == "inv":
        return ~a["A"] & mask
    if kind == "nand2":
        return ~(a["A"] & a["B"]) & mask
    if kind == "nor2":
        return ~(a["A"] | a["B"]) & mask
    if kind == "aoi21":
        return ~((a["A1"] & a["A2"]) | a["B1"]) & mask
    if kind == "oai21":
        return ~((a["A1"] | a["A2"]) & a["B1"]) & mask
    if kind == "mux2":
        return (a["A0"] & ~a["S"] | a["A1"] & a["S"]) & mask
    if kind in ("buf", "delay"):
        return a["A"]
    raise ValueError(kind)


# ==================================================================
# Patch
# ==================================================================

class Patch:
    """New logic as spare gates. Signals: ("net", NAME) a layout net,
    ("old", INST, PIN) the layout net at a pin before the ECO, ("gate",
    NAME) a patch gate's output, ("flop", NAME) a used spare flop."""

    def __init__(self, layout, logic, places, mask):
        self.layout = layout
        self.logic = logic
        self.places = places
        self.mask = mask
        self.gates = {}
        self.targets = []
        self.flops = {}
        self.flop_value = {}
        self.reused = []
        self.added_loads = defaultdict(int)
        self.by_value = defaultdict(list)
        for net, value in logic.value.items():
            self.by_value[value].append(net)
        self.registers = {re.sub(r"\$.*$", "", inst): inst
                          for inst in layout.masters if layout.sequential(inst)}

    def register(self, name):
        if name not in self.registers:
            raise KeyError(f"no register {name} in the layout")
        return self.registers[name]

    def place(self, inst):
        return self.places[inst]

    # values under the random patterns
    def value(self, signal):
        kind = signal[0]
        if kind == "net":
            return self.logic.value[signal[1]]
        if kind == "old":
            return self.logic.value[self.layout.pins[signal[1]][signal[2]]]
        if kind == "flop":
            return self.flop_value[signal[1]]
        gate = self.gates[signal[1]]
        if "value" not in gate:
            gate["value"] = gate_value(gate["kind"], {pin: self.value(s) for pin, s in gate["pins"].items()}, self.mask)
        return gate["value"]

    def gate(self, name, kind, anchor, **pins):
        if name in self.gates:
            raise ValueError(f"gate {name} twice")
        self.gates[name] = {"name": name, "kind": kind, "anchor": anchor, "pins": pins}
        return ("gate", name)

    # loads on layout nets
    def loads(self, net):
        return sum(1 for inst, pin in self.layout.sinks.get(net, [])
                   if pin not in self.layout.outputs[self.layout.masters[inst]]
                   and self.layout.masters[inst] != "sg13g2_antennanp")

    def equal_net(self, value, near):
        """The nearest layout net of this value with room for one more load."""
        best = None
        for net in self.by_value.get(value, []):
            if self.loads(net) + self.added_loads[net] >= MAX_FANOUT:
                continue
            driver = self.layout.driver.get(net)
            where = self.places.get(driver[0]) if driver else None
            distance = math.dist(where, near) if where else 1e9
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            return None
        self.added_loads[best[1]] += 1
        return ("net", best[1])

    def output(self, inst, near):
        """A net carrying a register's output, with room for a load: the
        output net itself or one behind buffers only."""
        net = self.layout.pins[inst]["Q"]
        copies = [other for other in self.layout.driver if self.layout.root(other) == net]
        best = None
        for other in copies:
            if self.loads(other) + self.added_loads[other] >= MAX_FANOUT:
                continue
            driver = self.layout.driver[other]
            distance = math.dist(self.places.get(driver[0], near), near)
            if best is None or distance < best[0]:
                best = (distance, other)
        if best is None:
            raise KeyError(f"no net with room carries {inst}/Q")
        self.added_loads[best[1]] += 1
        return ("net", best[1])

    def conjunction(self, name, literals, anchor):
        """AND of register outputs and their complements. A layout net that
        already carries a part of it, in either polarity, is reused."""
        near = self.place(anchor)
        mask = self.mask
        values = [self.logic.value[self.layout.pins[inst]["Q"]] if positive else
                  ~self.logic.value[self.layout.pins[inst]["Q"]] & mask for inst, positive in literals]
        left = list(range(len(literals)))
        pieces = []
        while left:
            found = None
            for size in range(len(left), 0, -1):
                for subset in itertools.combinations(left, size):
                    value = mask
                    for index in subset:
                        value &= values[index]
                    for polarity, wanted in ((True, value), (False, ~value & mask)):
                        net = self.equal_net(wanted, near)
                        if net:
                            found = (subset, net, polarity)
                            break
                    if found:
                        break
                if found:
                    break
            if not found:
                raise KeyError(f"no net with room carries a literal of {name}")
            subset, net, polarity = found
            if len(subset) > 1 or polarity != literals[subset[0]][1]:
                self.reused.append((name, [literals[index] for index in subset], net[1], polarity))
            pieces.append((net, polarity))
            left = [index for index in left if index not in subset]
        return self.combine(name, pieces, anchor)

    def combine(self, name, pieces, anchor):
        """AND of pieces as a NAND/NOR tree; returns (signal, polarity)."""
        if len(pieces) == 1:
            return pieces[0]
        half = (len(pieces) + 1) // 2
        left = self.combine(name + "l", pieces[:half], anchor)
        right = self.combine(name + "r", pieces[half:], anchor)
        if left[1] and right[1]:
            return (self.gate(name, "nand2", anchor, A=left[0], B=right[0]), False)
        if left[1]:
            left = (self.gate(name + "i", "inv", anchor, A=left[0]), False)
        if right[1]:
            right = (self.gate(name + "i", "inv", anchor, A=right[0]), False)
        return (self.gate(name, "nor2", anchor, A=left[0], B=right[0]), True)

    def positive(self, name, piece, anchor):
        signal, polarity = piece
        return signal if polarity else self.gate(name + "_n", "inv", anchor, A=signal)


# A held link loses alignment and stops its transmitter's write request,
# so each changed input takes its old value with the hold forced in. The
# hold bit is read back over the old read mux, where a read of 8'h53
# finds every other select low.
def eco3_patch(patch):
    register = patch.register
    rdata0 = register("u_cfg.reg_rdata[0]")
    valid = register("u_local.reg_valid")
    write = register("u_local.reg_write")
    address = [register(f"u_local.reg_addr[{bit}]") for bit in range(8)]
    literals = [(valid, True)] + [(address[bit], bool(0x53 >> bit & 1)) for bit in range(8)]

    read = patch.positive("at_hold", patch.conjunction("at_hold", literals, rdata0), rdata0)
    load = patch.positive("load_hold", patch.combine("load_hold", [(read, True), (patch.output(write, patch.place(rdata0)), True)], rdata0), rdata0)

    for bit, link in enumerate("ab"):
        rdata = register(f"u_cfg.reg_rdata[{bit}]")
        near = patch.place(rdata)
        hold = ("flop", f"hold_{link}")
        picked = patch.gate(f"pick_{link}", "mux2", rdata, A0=hold,
                            A1=patch.output(register(f"u_local.reg_wdata[{bit}]"), near),
                            S=patch.output(write, near))
        patch.flops[f"hold_{link}"] = {"register": f"u_cfg.link_hold[{bit}]", "anchor": rdata,
                                       "D": patch.gate(f"next_{link}", "mux2", rdata, A0=hold, A1=picked, S=load)}
        # A register command at 8'h53 finds every old read select low, so
        # the old read value passes unless the command is at 8'h53.
        patch.targets.append((rdata, "D", patch.gate(f"read_{link}", "mux2", rdata, A0=("old", rdata, "D"),
                                                     A1=picked, S=read)))

        lost = register(f"u_align_{link}.align_lost")
        aligned = register(f"u_align_{link}.aligned")
        patch.targets.append((lost, "D", patch.gate(f"lost_{link}", "mux2", lost, A0=("old", lost, "D"),
                                                    A1=patch.output(aligned, patch.place(lost)), S=hold)))
        for name in (f"u_align_{link}.aligned", f"u_align_{link}.word_valid", f"u_tx_{link}.wr_request",
                     f"u_tx_{link}.wr_carries", f"u_tx_{link}.wr_align"):
            inst = register(name)
            short = name.split(".")[1].replace("wr_", "")
            low = patch.gate(f"not_{short}_{link}", "inv", inst, A=("old", inst, "D"))
            patch.targets.append((inst, "D", patch.gate(f"hold_{short}_{link}", "nor2", inst, A=low, B=hold)))


# ==================================================================
# Spares
# ==================================================================

def spare_pool(places, masters):
    pool = defaultdict(list)
    for name, master in masters.items():
        if re.match(r"^spare_[a-z0-9]+_[a-z0-9]+$", name):
            pool[master].append(name)
    return pool


def nearest_spare(pool, used, master, near, places):
    best = None
    for name in pool.get(master, []):
        if name in used:
            continue
        distance = abs(places[name][0] - near[0]) + abs(places[name][1] - near[1])
        if best is None or distance < best[0]:
            best = (distance, name)
    if best is None:
        return None
    used.add(best[1])
    return best[1]


def main():
    if len(sys.argv) < 8:
        print(__doc__)
        print("FAIL  eco spares: bad arguments")
        return 1
    layout_path, def_path, new_path, liberty, changes_path, out_dir = sys.argv[1:7]
    lefs = sys.argv[7:]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    outputs = output_pins(lefs)
    layout = Netlist(layout_path, outputs)
    new = Netlist(new_path, outputs)
    functions = search.liberty_functions(liberty)
    logic = search.Logic(layout, functions)
    new_logic = search.Logic(new, functions)
    mask = search.MASK
    places = {name.replace("\\", ""): (x / 1000.0, y / 1000.0) for name, (x, y) in locations(def_path).items()}
    new_registers = {re.sub(r"\$.*$", "", inst): inst for inst in new.masters if new.sequential(inst)}

    patch = Patch(layout, logic, places, mask)
    try:
        eco3_patch(patch)
    except KeyError as error:
        print(f"FAIL  eco spares: {error.args[0]}")
        return 1
    for name, flop in patch.flops.items():
        if flop["register"] not in new_registers:
            print(f"FAIL  eco spares: the new netlist has no register {flop['register']}")
            return 1
        flop["new"] = new_registers[flop["register"]]
        patch.flop_value[name] = search.pattern(flop["new"])

    # ------------------------------------------------------------------
    # Changed inputs: the proof's list against the patch
    # ------------------------------------------------------------------

    failures = []
    differs = set()
    undecided = None
    with open(changes_path) as file:
        for line in file:
            match = re.match(r"INFO  differs (\S+)/(\w+)$", line.strip())
            if match:
                differs.add((match.group(1), match.group(2)))
            match = re.match(r"FIGURE eco_undecided_pins (\d+)", line)
            if match:
                undecided = int(match.group(1))
    if undecided is None:
        failures.append(f"{changes_path} has no proof result")
    elif undecided:
        failures.append(f"the proof left {undecided} pins undecided")
    patched = {(inst, pin) for inst, pin, _ in patch.targets}
    for inst, pin in sorted(differs - patched):
        failures.append(f"{inst}/{pin} differs but the patch leaves it")
    for inst, pin in sorted(patched - differs):
        failures.append(f"{inst}/{pin} is patched but the proof finds no change")

    for inst, pin, signal in patch.targets:
        if patch.value(signal) != new_logic.value[new.pins[inst][pin]]:
            failures.append(f"the patch of {inst}/{pin} differs from the new netlist on the patterns")
    for name, flop in patch.flops.items():
        if patch.value(flop["D"]) != new_logic.value[new.pins[flop["new"]]["D"]]:
            failures.append(f"the patch of {flop['register']}/D differs from the new netlist on the patterns")
    print(f"FIGURE eco_changed_pins {len(differs)}")
    print(f"FIGURE eco_new_registers {len(patch.flops)}")
    if failures:
        for failure in failures:
            print(f"FAIL  eco spares: {failure}")
        return 1
    print(f"PASS  eco spares: the patch of {len(patch.targets)} inputs and {len(patch.flops)} registers "
          "equals the new netlist on the patterns")
    for name, parts, net, polarity in patch.reused:
        text = " & ".join(("" if positive else "~") + re.sub(r"\$.*$", "", inst) for inst, positive in parts)
        print(f"INFO  reused {net} {'=' if polarity else '= ~'}({text}) in {name}")

    # ------------------------------------------------------------------
    # Spare assignment
    # ------------------------------------------------------------------

    # Gates that drive a changed input take the nearest spares first, since
    # the old paths to those inputs now pass through them, then the gates
    # ahead of them, level by level.
    depth = {}
    level = [signal[1] for _, _, signal in patch.targets if signal[0] == "gate"]
    for number in range(len(patch.gates) + 1):
        following = []
        for name in level:
            if name in depth:
                continue
            depth[name] = number
            following += [signal[1] for signal in patch.gates[name]["pins"].values() if signal[0] == "gate"]
        level = following
    pool = spare_pool(places, layout.masters)
    used = set()
    spare_of = {}
    shortfall = defaultdict(int)
    for name, flop in sorted(patch.flops.items()):
        spare = nearest_spare(pool, used, MASTER["flop"], places[flop["anchor"]], places)
        if spare is None:
            shortfall["flop"] += 1
        spare_of[("flop", name)] = spare

    # A buffer beside the flops is kept for a clock leaf of their own,
    # which the layout stage builds where no leaf of the tree has room.
    clock_buffer = None
    flop_spares = [spare_of[("flop", name)] for name in patch.flops if spare_of[("flop", name)]]
    if flop_spares:
        centre = (sum(places[name][0] for name in flop_spares) / len(flop_spares),
                  sum(places[name][1] for name in flop_spares) / len(flop_spares))
        clock_buffer = nearest_spare(pool, set(used), MASTER["buf"], centre, places)
        if clock_buffer is None:
            shortfall["buf"] += 1
        reserved = {clock_buffer}
    else:
        reserved = set()
    used |= reserved
    for name, gate in sorted(patch.gates.items(), key=lambda item: (depth.get(item[0], len(patch.gates)), item[0])):
        spare = nearest_spare(pool, used, MASTER[gate["kind"]], places[gate["anchor"]], places)
        if spare is None:
            shortfall[gate["kind"]] += 1
        spare_of[("gate", name)] = spare
    if shortfall:
        for kind, count in sorted(shortfall.items()):
            print(f"FAIL  eco spares: shortfall of {count} {MASTER[kind]}")
        return 1

    # ------------------------------------------------------------------
    # Nets: driver, loads, and buffers where loads lie far away
    # ------------------------------------------------------------------

    def driver_of(signal):
        if signal[0] in ("gate", "flop"):
            spare = spare_of[signal]
            kind = "flop" if signal[0] == "flop" else patch.gates[signal[1]]["kind"]
            return spare, OUTPUT.get(kind, "Y")
        return None

    net_name = {}

    def name_of(signal):
        if signal[0] == "net":
            return ("existing", signal[1])
        if signal[0] == "old":
            return ("existing", layout.pins[signal[1]][signal[2]])
        if signal not in net_name:
            net_name[signal] = f"eco3_{signal[1]}"
        return ("new", net_name[signal])

    loads = defaultdict(list)
    for name, gate in patch.gates.items():
        for pin, signal in gate["pins"].items():
            loads[signal].append((spare_of[("gate", name)], pin))
    for name, flop in patch.flops.items():
        loads[flop["D"]].append((spare_of[("flop", name)], "D"))
    for inst, pin, signal in patch.targets:
        loads[signal].append((inst, pin))

    buffers = []
    edits = []
    for signal, sinks in sorted(loads.items(), key=lambda item: str(item[0])):
        source = driver_of(signal)
        if source is None:
            for inst, pin in sinks:
                edits.append((inst, pin) + name_of(signal))
            continue
        origin = places[source[0]]
        clusters = []
        for sink in sorted(sinks, key=lambda item: math.dist(places[item[0]], origin)):
            for cluster in clusters:
                if any(math.dist(places[sink[0]], places[other[0]]) < CLUSTER_UM for other in cluster):
                    cluster.append(sink)
                    break
            else:
                clusters.append([sink])
        base = name_of(signal)
        for number, cluster in enumerate(clusters):
            centre = (sum(places[i][0] for i, _ in cluster) / len(cluster),
                      sum(places[i][1] for i, _ in cluster) / len(cluster))
            net = base
            at = origin
            step = 0
            while abs(centre[0] - at[0]) + abs(centre[1] - at[1]) > BUFFER_REACH_UM:
                length = abs(centre[0] - at[0]) + abs(centre[1] - at[1])
                fraction = BUFFER_REACH_UM / length
                point = (at[0] + (centre[0] - at[0]) * fraction, at[1] + (centre[1] - at[1]) * fraction)
                spare = nearest_spare(pool, used, MASTER["buf"], point, places)
                if spare is None:
                    print(f"FAIL  eco spares: shortfall of a {MASTER['buf']} on {base[1]}")
                    return 1
                edits.append((spare, "A") + net)
                net = ("new", f"{base[1]}_far{number}_{step}")
                edits.append((spare, "X") + net)
                buffers.append((spare, base[1]))
                at = places[spare]
                step += 1
            for inst, pin in cluster:
                edits.append((inst, pin) + net)
        edits.append((source[0], source[1]) + base)

    # ------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------

    used_list = sorted(used - reserved)
    masters = layout.masters
    with open(out / "spare_used.txt", "w") as file:
        file.write("# spare cells that ECO 3 uses: instance, cell, place (um) before the ECO\n")
        for name in used_list:
            x, y = places[name]
            file.write(f"{name} {masters[name]} {x:.3f} {y:.3f}\n")
    with open(out / "registers.txt", "w") as file:
        file.write("# used spare flops and the registers of the synthesized netlist they hold\n")
        for name, flop in sorted(patch.flops.items()):
            file.write(f"{spare_of[('flop', name)]} {flop['new']}\n")

    def tcl(text):
        return "{" + layout_name(text) + "}"

    with open(out / "edits.tcl", "w") as file:
        file.write(f"# ECO 3 on spare cells: {len(patch.gates)} gates, {len(patch.flops)} flops, "
                   f"{len(buffers)} buffers (generated by scripts/eco_spares.py)\n\n")
        file.write("set eco_connections {\n")
        for inst, pin, kind, net in edits:
            file.write(f"    {{{tcl(inst)} {pin} {kind} {tcl(net)}}}\n")
        file.write("}\n\nset eco_flops {\n")
        for name, flop in sorted(patch.flops.items()):
            file.write(f"    {{{tcl(spare_of[('flop', name)])} {tcl(flop['anchor'])}}}\n")
        file.write(f"}}\n\nset eco_clock_buffer {tcl(clock_buffer or '')}\n")
        file.write("\nset eco_spares {\n")
        for name in used_list:
            file.write(f"    {tcl(name)}\n")
        file.write("}\n")

    kinds = defaultdict(int)
    for name in used_list:
        kinds[masters[name]] += 1
    groups = sorted({name.split("_")[1] for name in used_list})
    farthest = 0.0
    for key, spare in spare_of.items():
        anchor = patch.flops[key[1]]["anchor"] if key[0] == "flop" else patch.gates[key[1]]["anchor"]
        farthest = max(farthest, abs(places[spare][0] - places[anchor][0]) + abs(places[spare][1] - places[anchor][1]))
    for master, count in sorted(kinds.items()):
        print(f"INFO  used {count} {master}")
    for spare, net in buffers:
        print(f"INFO  buffer {spare} on {net}")
    print(f"FIGURE eco_spares_used {len(used_list)}")
    print(f"FIGURE eco_spare_flops_used {kinds[MASTER['flop']]}")
    print(f"FIGURE eco_spare_gates_used {len(used_list) - kinds[MASTER['flop']]}")
    print(f"FIGURE eco_spare_buffers {len(buffers)}")
    print(f"FIGURE eco_spare_groups {len(groups)}")
    print(f"FIGURE eco_reused_nets {len(patch.reused)}")
    print(f"FIGURE eco_farthest_spare_um {farthest:.1f}")
    print(f"PASS  eco spares: {len(used_list)} spares in {len(groups)} groups, {len(edits)} connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
