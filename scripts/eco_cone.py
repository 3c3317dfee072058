#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cone.py  Changed register cones between two netlists
# ------------------------------------------------------------------

import re
import sys
from collections import Counter

from scan_chains import read_netlist

# Registers, latches, clock gates and macros end a cone.
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl[lh]|s?lgcp)|RM_)")

# Synthesis maps flops without scan, the layout uses their scan twins.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Pins of a new flop that the layout connects itself: the clock, reset and
# scan enable go to nets of the flops beside it, and the scan data joins
# a chain.
LAYOUT_PINS = {"CLK", "RESET_B", "SCE", "SCD"}


# Gates whose inputs may be taken in any order, and those whose inputs
# of one letter may (A1 and A2 of an and-or-invert).
SYMMETRIC = re.compile(r"^sg13g2_(n?and|n?or|xn?or)\d$")
GROUPED = re.compile(r"^sg13g2_[ao]\d+(oi|ai|a|o)?$")

# Cells that pass a signal unchanged, including the layout's hold delays
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")


# ==================================================================
# Netlists and layout
# ==================================================================

def output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            outputs[match.group(1)] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", match.group(2)))
    return outputs


def locations(def_path):
    found = {}
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    found[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if not found:
        raise ValueError(f"{def_path}: no placed components")
    return found


def function(master):
    """Cell name without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def in_order(cell, inputs):
    """Input pins and signals of a gate, sorted where the pins are alike."""
    if SYMMETRIC.match(cell):
        return tuple(("", net) for net in sorted(net for _, net in inputs))
    if GROUPED.match(cell):
        return tuple(sorted((pin.rstrip("0123456789"), net) for pin, net in inputs))
    return tuple(inputs)


def layout_name(name):
    """Name as the layout database keeps it, with escaped brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ==================================================================
# Cones
# ==================================================================

class Netlist:
    def __init__(self, path, outputs):
        self.masters, self.pins, self.sinks = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for inst, pins in self.pins.items():
            master = self.masters[inst]
            if master not in outputs:
                raise ValueError(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (inst, pin)

    def sequential(self, inst):
        return bool(SEQUENTIAL.match(self.masters[inst]))

    def inputs(self, inst):
        master = self.masters[inst]
        return [(pin, net) for pin, net in self.pins[inst].items() if pin not in self.outputs[master]]

    def data_nets(self, register):
        """Nets into a register, a latch, a clock gate or a macro, its clock aside."""
        return [net for pin, net in self.inputs(register)
                if "CLK" not in pin and pin not in ("GATE_N", "RESET_B")]

    def data_pins(self, inst):
        """Pins and nets into a register, a latch, a clock gate or a macro, its clock aside."""
        return [(pin, net) for pin, net in self.inputs(inst)
                if "CLK" not in pin and pin not in ("GATE_N", "RESET_B")]

    def root(self, net):
        """Net ahead of any buffers, the same signal for every load."""
        while net in self.driver and BUFFER.match(self.masters[self.driver[net][0]]):
            net = self.pins[self.driver[net][0]]["A"]
        return net

    def key(self, inst, mapped):
        """Function and input signals of a gate, None if an input is unknown."""
        cell = function(self.masters[inst])
        inputs = []
        for pin, net in sorted(self.inputs(inst)):
            if net not in mapped:
                return None
            inputs.append((pin, mapped[net]))
        return (cell, in_order(cell, inputs))

    def source_key(self, inst):
        """Function of a gate and the cells that drive its inputs."""
        cell = function(self.masters[inst])
        inputs = []
        for pin, net in sorted(self.inputs(inst)):
            net = self.root(net)
            inputs.append((pin, self.driver.get(net, (net, ""))))
        return (cell, in_order(cell, inputs))

    def cone(self, register):
        """Gates and leaf nets of a register's data inputs, back to registers and ports."""
        gates = set()
        leaves = set()
        todo = self.data_nets(register)
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                leaves.add(net)
                continue
            gates.add(driver[0])
            todo.extend(net for pin, net in self.inputs(driver[0]))
        return gates, leaves


# ==================================================================
# Patch by endpoint
# ==================================================================

def endpoint_patch(prefix, old, synth, new, placed, outputs, registers, added, out_path,
                   changes_log=None, matches_path=None):
    """Every register, clock-gate and macro input whose new function is not
    built by the same gates as in the layout takes a copy of its cone."""

    # Structural map of the new netlist onto the release synthesized one,
    # from the register outputs and ports on. A gate maps where the
    # synthesized netlist has a gate of the same function on the same
    # signals, and the layout still holds it, reading the same cells.
    mapped = {}
    source = {}
    for inst in registers:
        if inst in added or inst not in synth.masters:
            continue
        for pin, net in new.pins[inst].items():
            if pin in outputs[new.masters[inst]] and pin in synth.pins[inst]:
                mapped[net] = synth.root(synth.pins[inst][pin])
                source[net] = (inst, pin)

    # A port reaches the layout's logic through its input buffer.
    ports = set()
    for net in new.sinks:
        if net in new.driver or net in mapped:
            continue
        mapped[net] = net
        loads = old.sinks.get(net, [])
        if len(loads) == 1 and BUFFER.match(old.masters[loads[0][0]]) and loads[0][1] == "A":
            source[net] = (loads[0][0], "X" if "X" in old.pins[loads[0][0]] else "Y")
        else:
            ports.add(net)

    existing = {}
    for inst in synth.masters:
        if synth.sequential(inst) or BUFFER.match(synth.masters[inst]):
            continue
        key = synth.key(inst, {net: synth.root(net) for _, net in synth.inputs(inst)})
        existing.setdefault(key, []).append(inst)

    order = []
    done = set()
    for start in sorted(inst for inst in new.masters if not new.sequential(inst)):
        stack = [(start, False)]
        while stack:
            inst, ready = stack.pop()
            if ready:
                order.append(inst)
                continue
            if inst in done:
                continue
            done.add(inst)
            stack.append((inst, True))
            for _, net in new.inputs(inst):
                driver = new.driver.get(net)
                if driver and driver[0] not in done and not new.sequential(driver[0]):
                    stack.append((driver[0], False))

    for inst in order:
        found = [(pin, net) for pin, net in new.pins[inst].items() if pin in outputs[new.masters[inst]]]
        if len(found) != 1:
            continue
        (pin, net), = found
        if BUFFER.match(new.masters[inst]):
            if new.pins[inst]["A"] in mapped:
                mapped[net] = mapped[new.pins[inst]["A"]]
                source[net] = source.get(new.pins[inst]["A"])
                if source[net] is None:
                    del source[net]
            continue
        key = new.key(inst, mapped)
        for match in sorted(existing.get(key, [])):
            in_layout = old.masters.get(match)
            if not in_layout or function(in_layout) != function(synth.masters[match]):
                continue
            if old.source_key(match) != synth.source_key(match):
                continue
            match_pin, = [p for p in synth.pins[match] if p in outputs[synth.masters[match]]]
            mapped[net] = synth.pins[match][match_pin]
            source[net] = (match, match_pin)
            break

    # Nets proved equal to a layout net by eco_match.py
    if matches_path:
        with open(matches_path) as file:
            for line in file:
                net, inst, pin = line.split()
                if net not in source:
                    mapped[net] = ("layout", inst, pin)
                    source[net] = (inst, pin)

    # Endpoints whose new net does not map onto the net the layout gives
    # them change, or those that a proof found to differ. The new
    # registers are built whole.
    proved_changes = None
    if changes_log:
        proved_changes = set()
        with open(changes_log) as file:
            for line in file:
                match = re.match(r"^INFO  differs (.*)/(\w+)$", line.rstrip("\n"))
                if match:
                    proved_changes.add((match.group(1), match.group(2)))
    changes = []
    for inst in registers:
        if inst in added:
            continue
        if inst not in synth.masters or inst not in old.masters:
            print(f"FAIL  eco cone: {inst} is not in the release netlists")
            return 1
        for pin, net in new.data_pins(inst):
            if pin not in synth.pins[inst]:
                print(f"FAIL  eco cone: {inst}/{pin} is not connected in the release netlist")
                return 1
            if proved_changes is not None:
                if (inst, pin) in proved_changes:
                    changes.append((inst, pin, net))
                continue
            if net in mapped and synth.root(mapped[net]) == synth.root(synth.pins[inst][pin]):
                continue
            changes.append((inst, pin, net))
    roots = [net for _, _, net in changes] + [net for inst in added for _, net in new.data_pins(inst)]

    gates = set()
    seen = set()
    todo = list(roots)
    while todo:
        net = todo.pop()
        if net in seen or net in mapped:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            print(f"FAIL  eco cone: net {net} has no driver")
            return 1
        if new.sequential(driver[0]):
            if driver[0] not in added:
                print(f"FAIL  eco cone: register output {net} of {driver[0]} has no place in the layout")
                return 1
            continue
        gates.add(driver[0])
        todo.extend(net for _, net in new.inputs(driver[0]))

    # A changed pin behind a chain of buffers or delay cells that feed it
    # alone takes the new signal at the head of the chain, so that the
    # hold delays of the layout stay in its path.
    def chain_head(inst, pin):
        net = old.pins[inst][pin]
        while True:
            driver = old.driver.get(net)
            if not driver or not BUFFER.match(old.masters[driver[0]]) or len(old.sinks.get(net, [])) != 1:
                return inst, pin
            inst, pin = driver[0], "A"
            net = old.pins[inst]["A"]

    # Seeds: the mean of the placed cells each new cell connects to. Sets
    # are walked in sorted order, so that the seeds repeat from run to run.
    neighbours = {inst: set() for inst in sorted(gates | set(added))}
    for net in sorted({net for inst in neighbours for net in new.pins[inst].values()}):
        ends = {inst for inst, pin in new.sinks.get(net, [])}
        driver = new.driver.get(net)
        if driver:
            ends.add(driver[0])
        for inst in ends:
            if inst in neighbours:
                neighbours[inst] |= ends - {inst}
    fixed = {}
    for inst in sorted({inst for inst, _ in source.values()} | {inst for inst, _, _ in changes}):
        name = layout_name(inst)
        if name in placed:
            fixed[inst] = placed[name]
    changed_insts = sorted({inst for inst, _, _ in changes})
    seed = {}
    for inst in neighbours:
        group = inst.split(".")[0] if "." in inst else ""
        near = [fixed[i] for i in sorted(neighbours[inst]) if i in fixed] \
            or [fixed[i] for i in changed_insts if i.startswith(group + ".") and i in fixed] \
            or list(fixed.values())
        seed[inst] = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
    for _ in range(60):
        for inst in neighbours:
            points = [fixed.get(i) or seed.get(i) for i in sorted(neighbours[inst]) if i in fixed or i in seed]
            if points:
                seed[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def reference(net):
        if net in source:
            inst, pin = source[net]
            return f"existing {{{layout_name(inst)}}} {pin}"
        if net in ports:
            return f"net {{{layout_name(net)}}} {{}}"
        driver = new.driver.get(net)
        if driver and driver[0] in added:
            return f"net {{{layout_name(net)}}} {{}}"
        return f"net {{{prefix + net.strip('_')}}} {{}}"

    cell_lines = []
    pin_lines = []
    for inst in sorted(gates) + added:
        master = new.masters[inst]
        if inst in added:
            name = layout_name(inst)
            master = SCAN_TWIN[master]
        else:
            name = prefix + inst.strip("_")
        x, y = seed[inst]
        cell_lines.append(f"    {{{{{name}}} {master} {round(x)} {round(y)}}}")
        for pin, net in sorted(new.pins[inst].items()):
            if inst in added and pin in LAYOUT_PINS:
                continue
            pin_lines.append(f"    {{{{{name}}} {pin} {reference(net)}}}")

    data_lines = []
    for inst, pin, net in changes:
        target, target_pin = chain_head(inst, pin)
        data_lines.append(f"    {{{{{layout_name(target)}}} {target_pin} {reference(net)}}}")

    peer_lines = []
    for inst in added:
        group = inst.split(".")[0] + "."
        for pin in ("CLK", "RESET_B"):
            root = new.root(new.pins[inst][pin])
            peers = [other for other in registers
                     if other.startswith(group) and other not in added
                     and pin in new.pins[other] and new.root(new.pins[other][pin]) == root]
            if not peers:
                print(f"FAIL  eco cone: no existing flop shares the {pin} of {inst}")
                return 1
            names = " ".join(f"{{{layout_name(other)}}}" for other in peers)
            peer_lines.append(f"    {{{{{layout_name(inst)}}} {pin} {{{names}}}}}")

    with open(out_path, "w") as out:
        out.write(f"# Cones of {len(changes)} changed pins and {len(added)} new registers\n")
        out.write("set eco_reused 0\n\n")
        out.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
        out.write("set eco_pins {\n" + "\n".join(pin_lines) + "\n}\n\n")
        out.write("set eco_data {\n" + "\n".join(data_lines) + "\n}\n\n")
        out.write("set eco_new_flops {\n" + "\n".join(f"    {{{layout_name(i)}}}" for i in added) + "\n}\n\n")
        out.write("set eco_peers {\n" + "\n".join(peer_lines) + "\n}\n")

    count = Counter(new.masters[inst] for inst in gates)
    kinds = Counter("macro" if new.masters[inst].startswith("RM_") else
                    "clock gate" if "lgcp" in new.masters[inst] else "register" for inst, _, _ in changes)
    print(f"INFO  changed pins {len(changes)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), new registers {len(added)}")
    for inst, pin, _ in changes:
        print(f"INFO  changed {inst}/{pin}")
    print(f"INFO  gates mapped onto the layout {sum(1 for net in source if new.driver.get(net) and not new.sequential(new.driver[net][0]))}")
    print("INFO  copied gates by cell: " + ", ".join(f"{master} {n}" for master, n in count.most_common()))
    print(f"FIGURE eco_cone_cells {len(gates) + len(added)}")
    print(f"FIGURE eco_copied_cells {len(gates) + len(added)}")
    print(f"PASS  eco cone: {out_path}")
    return 0


def main():
    arguments = sys.argv[1:]
    by_endpoint = "--endpoints" in arguments
    if by_endpoint:
        arguments.remove("--endpoints")
    extra = {}
    for option in ("--changes", "--matches"):
        if option in arguments:
            at = arguments.index(option)
            extra[option[2:]] = arguments[at + 1]
            del arguments[at:at + 2]
    if len(arguments) < 8 or arguments[0] != "--prefix":
        print("usage: eco_cone.py --prefix NAME [--endpoints] OLD_NETLIST OLD_DEF OLD_SYNTH NEW_NETLIST OUT_TCL LEF...")
        print("FAIL  eco cone: bad arguments")
        return 1
    prefix = arguments[1]
    old_path, def_path, synth_path, new_path, out_path = arguments[2:7]
    try:
        outputs = output_pins(arguments[7:])
        old = Netlist(old_path, outputs)
        synth = Netlist(synth_path, outputs)
        new = Netlist(new_path, outputs)
        placed = locations(def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  eco cone: {error}")
        return 1

    # Registers by name. Every register of the new netlist must be in the
    # layout, or be new.
    registers = sorted(inst for inst in new.masters if new.sequential(inst))
    added = [inst for inst in registers if inst not in old.masters]
    for inst in added:
        if new.masters[inst] not in SCAN_TWIN:
            print(f"FAIL  eco cone: new register {inst} is a {new.masters[inst]}, which has no scan twin")
            return 1

    if by_endpoint:
        return endpoint_patch(prefix, old, synth, new, placed, outputs, registers, added, out_path,
                              extra.get("changes"), extra.get("matches"))

    # A register changes when it is new or when its cone reads a new one.
    # The RTL change adds state and feeds it into existing next-state
    # logic, so no other register can differ. A change of existing logic
    # alone needs eco_rectify.py.
    new_outputs = {net for inst in added for net in new.pins[inst].values()
                   if new.driver.get(net, (None,))[0] == inst}
    changed = []
    cones = {}
    for inst in registers:
        gates, leaves = new.cone(inst)
        cones[inst] = (gates, leaves)
        if inst in added or leaves & new_outputs:
            if "D" not in new.pins[inst] or len(new.data_nets(inst)) != 1:
                print(f"FAIL  eco cone: changed register {inst} is a {new.masters[inst]}, not a flop")
                return 1
            changed.append(inst)
    if not added:
        print("FAIL  eco cone: the new netlist adds no register")
        return 1

    gates = set()
    leaves = set()
    for inst in changed:
        gates |= cones[inst][0]
        leaves |= cones[inst][1]

    # Every leaf is a register output of the layout or of a new register.
    leaf_of = {}
    for net in sorted(leaves):
        driver = new.driver.get(net)
        if driver is None:
            print(f"FAIL  eco cone: leaf net {net} has no register driver (a port or constant)")
            return 1
        inst, pin = driver
        if inst not in added and inst not in old.masters:
            print(f"FAIL  eco cone: leaf register {inst} is not in the layout")
            return 1
        leaf_of[net] = (inst, pin)

    # ------------------------------------------------------------------
    # Reuse of existing gates
    # ------------------------------------------------------------------

    # A cone gate is copied only if no gate of the release synthesized
    # netlist computes the same function of the same signals. Signals
    # start at the register outputs, which keep their names, and are
    # taken ahead of any buffer on both sides. A match is kept only if
    # the layout still has that instance with the same function, because
    # the layout flow may have removed or remapped it. Its inputs in the
    # layout must come from the same cells, or the two netlists are not
    # of one release.
    mapped = {}
    source = {}
    for net in leaves:
        inst, pin = leaf_of[net]
        if inst in added:
            continue
        source[net] = (inst, pin)
        if inst in synth.masters and pin in synth.pins[inst]:
            mapped[net] = synth.root(synth.pins[inst][pin])

    existing = {}
    for inst in synth.masters:
        if synth.sequential(inst) or BUFFER.match(synth.masters[inst]):
            continue
        key = synth.key(inst, {net: synth.root(net) for _, net in synth.inputs(inst)})
        existing.setdefault(key, []).append(inst)

    order = []
    done = set()

    def visit(inst):
        if inst in done:
            return
        done.add(inst)
        for _, net in new.inputs(inst):
            driver = new.driver.get(net)
            if driver and driver[0] in gates:
                visit(driver[0])
        order.append(inst)

    for inst in sorted(gates):
        visit(inst)

    reused = {}
    collisions = 0
    for inst in order:
        (pin, net), = [(pin, net) for pin, net in new.pins[inst].items() if pin in outputs[new.masters[inst]]]
        if BUFFER.match(new.masters[inst]):
            if new.pins[inst]["A"] in mapped:
                mapped[net] = mapped[new.pins[inst]["A"]]
                source[net] = source[new.pins[inst]["A"]]
                reused[inst] = source[net][0]
            continue
        key = new.key(inst, mapped)
        candidates = existing.get(key, [])
        if len(candidates) > 1:
            collisions += 1
        for match in sorted(candidates):
            in_layout = old.masters.get(match)
            if not in_layout or function(in_layout) != function(synth.masters[match]):
                continue
            if old.source_key(match) != synth.source_key(match):
                print(f"FAIL  eco cone: {match} reads other signals in the layout than in the synthesized netlist")
                return 1
            match_pin, = [p for p in synth.pins[match] if p in outputs[synth.masters[match]]]
            mapped[net] = synth.pins[match][match_pin]
            source[net] = (match, match_pin)
            reused[inst] = match
            break
    copied = gates - set(reused)

    # ------------------------------------------------------------------
    # Seed locations
    # ------------------------------------------------------------------

    # Each new cell starts at the mean of the cells that it connects to,
    # found by relaxation from the existing registers and reused gates of
    # its cone. The detailed placer takes it from there to a free site.
    neighbours = {inst: set() for inst in copied | set(added)}
    for net in {net for inst in neighbours for net in new.pins[inst].values()}:
        ends = {inst for inst, pin in new.sinks.get(net, [])}
        driver = new.driver.get(net)
        if driver:
            ends.add(driver[0])
        for inst in ends:
            if inst in neighbours:
                neighbours[inst] |= ends - {inst}

    fixed = {}
    for inst in {i for i, _ in leaf_of.values()} | set(changed):
        if inst not in added:
            name = layout_name(inst)
            if name not in placed:
                print(f"FAIL  eco cone: {inst} has no place in the layout")
                return 1
            fixed[inst] = placed[name]
    for inst, match in reused.items():
        fixed[inst] = placed[layout_name(match)]

    start = {}
    for inst in neighbours:
        group = inst.split(".")[0] if "." in inst else ""
        near = [fixed[i] for i in fixed if i.startswith(group + ".") and i in changed] or list(fixed.values())
        start[inst] = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
    seed = dict(start)
    for _ in range(60):
        for inst in neighbours:
            points = [fixed.get(i) or seed.get(i) for i in neighbours[inst] if i in fixed or i in seed]
            if points:
                seed[inst] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # ------------------------------------------------------------------
    # Tcl data for the layout
    # ------------------------------------------------------------------

    def net_name(net):
        if net in source:
            return None
        if net in leaf_of:
            return layout_name(net)
        return prefix + net.strip("_")

    cell_lines = []
    pin_lines = []
    for inst in sorted(copied) + added:
        master = new.masters[inst]
        if inst in added:
            name = layout_name(inst)
            master = SCAN_TWIN[master]
        else:
            name = prefix + inst.strip("_")
        x, y = seed[inst]
        cell_lines.append(f"    {{{{{name}}} {master} {round(x)} {round(y)}}}")
        for pin, net in sorted(new.pins[inst].items()):
            if inst in added and pin in LAYOUT_PINS:
                continue
            target = net_name(net)
            if target is None:
                leaf, leaf_pin = source[net]
                pin_lines.append(f"    {{{{{name}}} {pin} existing {{{layout_name(leaf)}}} {leaf_pin}}}")
            else:
                pin_lines.append(f"    {{{{{name}}} {pin} net {{{target}}} {{}}}}")

    # The existing registers that change take a new data input.
    data_lines = []
    for inst in changed:
        if inst in added:
            continue
        target = net_name(new.pins[inst]["D"])
        if target is None:
            print(f"FAIL  eco cone: the new data input of {inst} is existing logic, so it would not change")
            return 1
        data_lines.append(f"    {{{{{layout_name(inst)}}} D net {{{target}}} {{}}}}")

    # The clock and reset of a new flop come from the nets of existing
    # flops of its own instance that share its clock and reset roots.
    peer_lines = []
    for inst in added:
        group = inst.split(".")[0] + "."
        for pin in ("CLK", "RESET_B"):
            root = new.root(new.pins[inst][pin])
            peers = [other for other in registers
                     if other.startswith(group) and other not in added
                     and pin in new.pins[other] and new.root(new.pins[other][pin]) == root]
            if not peers:
                print(f"FAIL  eco cone: no existing flop shares the {pin} of {inst}")
                return 1
            names = " ".join(f"{{{layout_name(other)}}}" for other in peers)
            peer_lines.append(f"    {{{{{layout_name(inst)}}} {pin} {{{names}}}}}")

    count = Counter(new.masters[inst] for inst in copied)
    with open(out_path, "w") as out:
        out.write(f"# Cones of {len(changed)} changed registers, {len(added)} of them new\n")
        out.write(f"set eco_reused {len(reused)}\n\n")
        out.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
        out.write("set eco_pins {\n" + "\n".join(pin_lines) + "\n}\n\n")
        out.write("set eco_data {\n" + "\n".join(data_lines) + "\n}\n\n")
        out.write("set eco_new_flops {\n" + "\n".join(f"    {{{layout_name(i)}}}" for i in added) + "\n}\n\n")
        out.write("set eco_peers {\n" + "\n".join(peer_lines) + "\n}\n")

    print(f"INFO  changed registers {len(changed)}, new {len(added)}")
    for inst in changed:
        print(f"INFO  changed {inst}{'  (new)' if inst in added else ''}")
    print(f"INFO  cone gates {len(gates)}, leaf nets {len(leaves)}")
    print(f"INFO  gates reused {len(reused)}, copied {len(copied)}, keys with several gates {collisions}")
    for inst in sorted(reused):
        print(f"INFO  reused {inst} as {reused[inst]}")
    print("INFO  copied gates by cell: " + ", ".join(f"{master} {n}" for master, n in count.most_common()))
    print(f"FIGURE eco_cone_cells {len(gates) + len(added)}")
    print(f"FIGURE eco_copied_cells {len(copied) + len(added)}")
    print(f"PASS  eco cone: {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
