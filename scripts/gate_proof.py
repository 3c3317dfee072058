#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_proof.py  New clock gates proved as load enables
# ------------------------------------------------------------------
"""Usage: gate_proof.py OLD_NETLIST NEW_NETLIST LIBERTY WORK_DIR LEF..."""

import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import eco_cone
from eco_cone import SEQUENTIAL, output_pins
from eco_rectify import endpoint_pins

# Register arrays that the new sources split into one generate block an
# entry (u_lane_rx0.g_entry[3].word[12] was u_lane_rx0.mem[3][12]). The
# block's name is left open, since a wrong pairing only fails the proof.
RENAMED = [
    (re.compile(r"^(.+)\.\w+\[(\d+)\]\.word\[(\d+)\]$"), r"\1.mem[\2][\3]"),
]

HOLD_MUX = "sg13g2_mux2_1"
OBSERVER = "sg13g2_dfrbpq_1"
PROOF_SECONDS = 7200

# Inputs that the register-input proof leaves undecided are tried again
# on its remaining miter with a far higher conflict limit. The control-word
# CRC checks of a link come out of each synthesis run in a different form,
# and their equality can take a few seconds of SAT each.
DEEPER_SCRIPT = "&r rest.aig; &st; &sat -a -z -C 10000000; &w deeper.aig; &put; write_cex deeper.cex"
DEEPER_SECONDS = 3600

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
NET = r"(?:" + NAME + r"|\d+'[bBhH][0-9a-fA-F]+)"
MODULE = re.compile(r"module\s+(\w+)\s*\((.*)\)\s*", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + NAME + r"(?:\s*,\s*" + NAME + r")*)\s*", re.S)
INSTANCE = re.compile(r"(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(?:(" + NET + r")|\{((?:\s*" + NET + r"\s*,)*\s*" + NET + r"\s*)\})?\s*\)\s*(?:,|$)", re.S)


class Failure(Exception):
    pass


def key(token):
    """Name of a net or instance, escaped ones with their backslash."""
    token = token.strip()
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", token[1:]):
        return token[1:]
    return token


def text(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name.lstrip("\\")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


# ==================================================================
# Liberty
# ==================================================================

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\})|(\\)|(\S)', re.S)


class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.roles = {}
        self.state = {}
        self.gating = False

    def pins_in(self, expression):
        return [pin for pin in re.findall(r"\w+", expression) if pin in self.direction]

    @property
    def flop(self):
        return bool(self.state)

    @property
    def buffer(self):
        inputs = [pin for pin, direction in self.direction.items() if direction == "input"]
        outputs = [pin for pin, direction in self.direction.items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and self.function.get(outputs[0]) == inputs[0]


def read_liberty(path):
    cells = {}
    stack = []
    with open(path) as file:
        source = file.read()
    for match in LIBERTY_TOKEN.finditer(source):
        group, arguments, opening, attribute, value, closing, _, stray = match.groups()
        if stray:
            raise Failure(f"unparsed Liberty text {stray!r} in {path}")
        if group and opening == "{":
            name = arguments.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = Cell()
        elif closing:
            stack.pop()
        elif attribute and len(stack) >= 2 and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            value = value.strip('"').strip()
            kind, name = stack[-1]
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell.gating = True
            elif kind == "pin" and len(stack) == 3:
                if attribute == "direction":
                    cell.direction[name] = value
                elif attribute == "function":
                    cell.function[name] = value
                elif attribute.startswith("clock_gate_") and attribute.endswith("_pin") and value == "true":
                    cell.roles[attribute[len("clock_gate_"):-len("_pin")]] = name
            elif kind == "ff" and len(stack) == 3:
                cell.state[attribute] = value
                cell.state["variables"] = [part.strip() for part in name.split(",")]
    if not cells:
        raise Failure(f"no cells in {path}")
    return cells


# ==================================================================
# Netlist
# ==================================================================

class Instance:
    def __init__(self, master, pins):
        self.master = master
        self.pins = pins

    def bits(self):
        """Pin bits and nets, a bus as PIN[index] from its last element up."""
        for pin, value in self.pins.items():
            if isinstance(value, list):
                for index, net in enumerate(reversed(value)):
                    yield f"{pin}[{index}]", net
            else:
                yield pin, value


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        self.statements = []
        self.instances = {}
        self.ports = {}
        self.name = None
        with open(path) as file:
            source = file.read()
        source = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), source, flags=re.S)
        line = 1
        for chunk in source.split(";"):
            statement = chunk.strip()
            start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
            line += chunk.count("\n")
            if statement:
                self.parse(statement + " ", start)
        if self.statements[-1:] != [("end", None)]:
            raise Failure(f"{path}: no endmodule at the end")
        if not self.instances:
            raise Failure(f"{path}: no instances read")
        self.connect()

    def parse(self, statement, line):
        unparsed = Failure(f"{self.path}:{line}: unparsed line: {statement.splitlines()[0].strip()}")
        if self.statements[-1:] == [("end", None)]:
            raise Failure(f"{self.path}:{line}: more than one module")
        if statement.startswith("endmodule"):
            if statement.strip() != "endmodule" or self.name is None:
                raise unparsed
            self.statements.append(("end", None))
            return
        match = MODULE.fullmatch(statement)
        if match and self.name is None:
            self.name = match.group(1)
            self.statements.append(("module", statement.strip()))
            return
        if self.name is None:
            raise unparsed
        match = DECLARATION.fullmatch(statement)
        if match:
            kind, high, low, names = match.groups()
            names = [key(name) for name in re.findall(NAME, names)]
            if kind != "wire":
                self.ports.update((name, (kind, high, low)) for name in names)
            self.statements.append(("declaration", (kind, high, low, names)))
            return
        match = INSTANCE.fullmatch(statement)
        if not match or match.group(1) in ("module", "assign"):
            raise unparsed
        master, name, body = match.groups()
        pins = {}
        position = 0
        while body[position:].strip():
            found = PIN.match(body, position)
            if not found:
                raise unparsed
            pin, net, bus = found.groups()[:3]
            if pin in pins:
                raise unparsed
            pins[pin] = [key(part) for part in re.findall(NET, bus)] if bus is not None else key(net) if net else None
            position = found.end()
        name = key(name)
        if name in self.instances:
            raise Failure(f"{self.path}:{line}: instance {plain(name)} twice")
        self.instances[name] = Instance(master, pins)
        self.statements.append(("instance", name))

    def connect(self):
        self.driver = {}
        self.sinks = {}
        for name, instance in self.instances.items():
            if instance.master not in self.outputs:
                raise Failure(f"{self.path}: no LEF view of {instance.master}")
            for pin, net in instance.bits():
                if net is None:
                    continue
                if pin in self.outputs[instance.master]:
                    if net in self.driver:
                        raise Failure(f"{self.path}: net {plain(net)} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def names(self):
        found = set(self.instances)
        for kind, item in self.statements:
            if kind == "declaration":
                found.update(item[3])
        return found

    def port_bits(self, direction):
        bits = []
        for name, (kind, high, low) in self.ports.items():
            if kind != direction:
                continue
            if high is None:
                bits.append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        return bits

    def rename(self, names):
        instances = {name: instance for name, instance in self.instances.items() if name not in names}
        for name, target in names.items():
            if target in instances:
                raise Failure(f"{plain(target)} names another instance of {self.path}")
            instances[target] = self.instances[name]
        self.instances = instances
        self.statements = [(kind, names.get(item, item)) if kind == "instance" else (kind, item)
                           for kind, item in self.statements]

    def write(self, path, wires=(), instances=(), nets=None):
        """Netlist text, with wires and instances added and nets renamed."""
        nets = nets or {}

        def net_text(value):
            if isinstance(value, list):
                return "{ " + ", ".join(net_text(part) for part in value) + " }"
            return text(nets.get(value, value)) if value else ""

        lines = []
        for kind, item in self.statements:
            if kind == "module":
                lines.append(item + ";")
            elif kind == "declaration":
                direction, high, low, names = item
                width = f" [{high}:{low}]" if high is not None else ""
                lines += [f"  {direction}{width} {text(nets.get(name, name))};" for name in names]
            elif kind == "instance" and item in self.instances:
                if wires:
                    lines += [f"  wire {text(net)};" for net in wires]
                    wires = ()
                instance = self.instances[item]
                pins = ",\n".join(f"    .{pin}({net_text(value)})" for pin, value in instance.pins.items())
                lines.append(f"  {instance.master} {text(item)} (\n{pins}\n  );")
            elif kind == "end":
                for name, instance in instances:
                    pins = ",\n".join(f"    .{pin}({net_text(value)})" for pin, value in instance.pins.items())
                    lines.append(f"  {instance.master} {text(name)} (\n{pins}\n  );")
                lines.append("endmodule")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")


def new_name(stem, taken, counts):
    while f"{stem}{counts[stem]}" in taken:
        counts[stem] += 1
    taken.add(f"{stem}{counts[stem]}")
    return f"{stem}{counts[stem]}"


# ==================================================================
# Gates read as load enables
# ==================================================================

def rewrite(new, old, cells):
    """Flops behind the new gates onto the gate's clock, with a hold mux on the enable."""
    def cell(name):
        master = new.instances[name].master
        if master not in cells and not master.startswith("RM_"):
            raise Failure(f"no Liberty cell for {master} ({plain(name)})")
        return cells.get(master)

    old_gates = {name for name, instance in old.instances.items()
                 if instance.master in cells and cells[instance.master].gating}
    gates = [name for name in new.instances if cell(name) and cell(name).gating and name not in old_gates]
    mux = cells.get(HOLD_MUX)
    if not mux or set(mux.direction) != {"A0", "A1", "S", "X"}:
        raise Failure(f"no Liberty cell {HOLD_MUX} with pins A0, A1, S and X")
    ties = {net for net, (driver, pin) in new.driver.items() if cell(driver) and cell(driver).function.get(pin) == "0"}
    inputs = set(new.port_bits("input"))

    wires = []
    added = []
    taken = new.names() | old.names()
    counts = Counter()
    flops = 0
    tests = Counter()
    for gate in gates:
        roles = cell(gate).roles
        pins = new.instances[gate].pins
        if not {"clock", "enable", "out"} <= set(roles):
            raise Failure(f"{new.instances[gate].master} has no clock, enable and output pins in the Liberty")
        clock, enable, out = (pins.get(roles[role]) for role in ("clock", "enable", "out"))
        if not (clock and enable and out):
            raise Failure(f"gate {plain(gate)} has an open clock, enable or output pin")
        test = pins.get(roles["test"]) if "test" in roles else None
        if test and test not in inputs and test not in ties:
            raise Failure(f"gate {plain(gate)}: test enable {plain(test)} is neither an input port nor tied low")
        tests[plain(test) if test in inputs else "tied low"] += 1

        # Clock tree behind the gate
        behind = []
        buffers = []
        todo = [out]
        while todo:
            net = todo.pop()
            if net in new.ports:
                raise Failure(f"gate {plain(gate)}: its clock reaches port {plain(net)}")
            for sink, pin in new.sinks.get(net, []):
                master = cell(sink)
                if master and master.buffer and pin in master.direction:
                    buffers.append(sink)
                    output = next(p for p, d in master.direction.items() if d == "output")
                    if new.instances[sink].pins.get(output):
                        todo.append(new.instances[sink].pins[output])
                elif master and master.flop and pin == master.state.get("clocked_on"):
                    behind.append(sink)
                else:
                    raise Failure(f"gate {plain(gate)}: its clock reaches {pin} of {plain(sink)} "
                                  f"({new.instances[sink].master}), not a flop clock or a buffer")
        if not behind:
            raise Failure(f"gate {plain(gate)} clocks no flop")

        # Hold mux on each flop
        for flop in behind:
            master = cell(flop)
            pins = new.instances[flop].pins
            state = master.state["variables"][0]
            outputs = [pin for pin, function in master.function.items() if function == state]
            if "D" not in master.direction or "D" not in master.pins_in(master.state.get("next_state", "")) \
                    or not outputs or not pins.get("D"):
                raise Failure(f"flop {plain(flop)} ({new.instances[flop].master}) behind gate {plain(gate)}: "
                              "no data pin and true output to rewrite")
            if not pins.get(outputs[0]):
                pins[outputs[0]] = new_name("gate_proof_q", taken, counts)
                wires.append(pins[outputs[0]])
            held = new_name("gate_proof_d", taken, counts)
            wires.append(held)
            added.append((new_name("gate_proof_hold", taken, counts),
                          Instance(HOLD_MUX, {"A0": pins[outputs[0]], "A1": pins["D"], "S": enable, "X": held})))
            pins["D"] = held
            pins[master.state["clocked_on"]] = clock
            flops += 1

        for name in [gate] + buffers:
            del new.instances[name]
    return gates, flops, wires, added, tests


def register_names(new, old, cells):
    """Sequential instances of the new netlist under the old names, or a failure."""
    def stem(name):
        base = plain(name).split("$")[0]
        for pattern, replacement in RENAMED:
            base = pattern.sub(replacement, base)
        return base

    def family(master):
        return re.sub(r"_\d+$", "", master)

    old_by_stem = {}
    for name, instance in old.instances.items():
        if SEQUENTIAL.match(instance.master):
            if stem(name) in old_by_stem:
                raise Failure(f"two registers of {old.path} named {stem(name)}")
            old_by_stem[stem(name)] = name
    matched = {}
    unmatched = []
    for name, instance in list(new.instances.items()):
        if not SEQUENTIAL.match(instance.master):
            continue
        target = old_by_stem.get(stem(name))
        if target is None or target in matched:
            unmatched.append(plain(name))
            continue
        if family(old.instances[target].master) != family(instance.master):
            raise Failure(f"register {plain(target)} is {old.instances[target].master} in {old.path} "
                          f"and {instance.master} in {new.path}")
        matched[target] = name
    missing = sorted(plain(name) for name in old_by_stem.values() if name not in matched)
    if unmatched or missing:
        raise Failure(f"registers without a partner: {len(unmatched)} new (such as {', '.join(unmatched[:3])}), "
                      f"{len(missing)} old (such as {', '.join(missing[:3])})")
    names = {name: target for target, name in matched.items() if target != name}
    new.rename(names)
    new.connect()
    return sorted(matched), len(names)


# ==================================================================
# Proof
# ==================================================================

def observed_pins(netlist, name, cell):
    """Clock, reset, test and bus pins, which the register-input proof leaves out."""
    instance = netlist.instances[name]
    if cell is None:
        outputs = netlist.outputs[instance.master]
        return [(pin, net) for pin, net in instance.bits() if net and pin not in outputs and ("CLK" in pin or "[" in pin)]
    if cell.gating:
        pins = [cell.roles[role] for role in ("clock", "test") if role in cell.roles]
    else:
        pins = sorted({pin for attribute in ("clocked_on", "clear", "preset")
                       for pin in cell.pins_in(cell.state.get(attribute, ""))})
    return [(pin, instance.pins[pin]) for pin in pins if instance.pins.get(pin)]


def compared_pins(netlist, name, cell):
    """Pins that the register-input proof compares, as it chooses them."""
    instance = netlist.instances[name]
    if cell is None:
        outputs = netlist.outputs[instance.master]
        return {pin for pin, net in instance.pins.items() if isinstance(net, str) and pin not in outputs and "CLK" not in pin}
    if cell.gating:
        return {cell.roles["enable"]}
    return {"D"} if instance.pins.get("D") else set()


def observers(netlist, registers, cells):
    """Flops on the clock, reset, test and bus nets of each register and on the output ports."""
    added = []
    for name in registers:
        for pin, net in observed_pins(netlist, name, cells.get(netlist.instances[name].master)):
            added.append((escaped(f"observe.{pin}.{plain(name)}"), Instance(OBSERVER, {"D": net})))
    for bit in netlist.port_bits("output"):
        added.append((escaped(f"observe.port.{bit}"), Instance(OBSERVER, {"D": key(bit)})))
    taken = [name for name, _ in added if name in netlist.instances]
    if taken:
        raise Failure(f"{netlist.path} already has an instance {plain(taken[0])}")
    return added


def macro_outputs(netlist, registers, cells):
    """Names for the nets that macros drive, the same in both netlists.

    The register-input proof reads no bus pins, so it takes a macro's
    data outputs for free inputs named after their nets, and synthesis
    numbers those nets anew in each run.
    """
    names = {}
    ports = set(netlist.port_bits("output"))
    for name in registers:
        instance = netlist.instances[name]
        if instance.master in cells:
            continue
        for pin, net in instance.bits():
            if net and pin in netlist.outputs[instance.master] and net not in ports:
                names[net] = escaped(f"macro.{plain(name)}.{pin}")
    return names


def prove(old_path, new_path, liberty, work, lefs):
    log = work / "prove.log"
    command = [sys.executable, str(Path(__file__).with_name("eco_distinguish.py")), "--prove",
               str(old_path), str(new_path), liberty, str(work / "prove"), str(work / "prove" / "cases.txt")] + lefs
    try:
        with open(log, "w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=PROOF_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"register-input proof ran over {PROOF_SECONDS} s, see {log}")
    return status, log.read_text()


def open_outputs(path, count):
    """Miter outputs not yet proved constant 0."""
    lines = path.read_bytes().split(b"\n")
    header = lines[0].split()
    if len(header) < 6 or header[0] != b"aig" or int(header[4]) != count:
        raise Failure(f"unexpected header {lines[0][:60]!r} of {path}")
    latches = int(header[3])
    return [index for index, line in enumerate(lines[1 + latches:1 + latches + count]) if int(line) != 0]


def deeper(folder, count):
    """Differing and undecided outputs of the proof's remaining miter, at the higher limit."""
    for name in ("deeper.aig", "deeper.cex"):
        (folder / name).unlink(missing_ok=True)
    try:
        with open(folder / "deeper.log", "w") as file:
            subprocess.run(["yosys-abc", "-c", DEEPER_SCRIPT], cwd=folder, stdout=file, stderr=subprocess.STDOUT,
                           timeout=DEEPER_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"the second proof ran over {DEEPER_SECONDS} s, see {folder / 'deeper.log'}")
    for name in ("deeper.aig", "deeper.cex"):
        if not (folder / name).exists():
            raise Failure(f"ABC wrote no {name}, see {folder / 'deeper.log'}")
    differing = sorted({int(index) for index in re.findall(r"^# CEX for output (\d+)", (folder / "deeper.cex").read_text(), re.M)})
    undecided = [index for index in open_outputs(folder / "deeper.aig", count) if index not in differing]
    return differing, undecided


def endpoint_names(folder, old_path, new_path, lefs, indices):
    """Register pins of miter outputs, in the order that the proof compares them."""
    outputs = output_pins(lefs)
    old = eco_cone.Netlist(str(old_path), outputs)
    new = eco_cone.Netlist(str(new_path), outputs)
    endpoints = [(inst, pin) for inst in sorted(new.masters) if new.sequential(inst) and inst in old.masters
                 for pin in endpoint_pins(new, inst) if pin in old.pins[inst]]
    bits = {}
    for line in (folder / "miter.map").read_text().splitlines():
        fields = line.split()
        if fields[0] == "output" and fields[3] == "d":
            bits[int(fields[1])] = int(fields[2])
    return [f"{endpoints[bits[index]][0]}/{endpoints[bits[index]][1]}" for index in indices]


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 5:
        print(__doc__)
        print("FAIL  gate proof: bad arguments")
        return 1
    old_path, new_path, liberty, work = arguments[:4]
    lefs = arguments[4:]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    try:
        # Netlists and cells
        cells = read_liberty(liberty)
        outputs = output_pins(lefs)
        old = Netlist(old_path, outputs)
        new = Netlist(new_path, outputs)
        print(f"INFO  {len(old.instances)} cells in {old_path}, {len(new.instances)} in {new_path}")

        # Gates read as load enables
        gates, flops, wires, holds, tests = rewrite(new, old, cells)
        if not gates:
            raise Failure(f"{new_path} has no clock gate that {old_path} lacks")
        for name, instance in holds:
            new.instances[name] = instance
            new.statements.insert(-1, ("instance", name))
        new.connect()
        print(f"INFO  {len(gates)} new gates read as load enables, {flops} flops behind them given a hold mux")
        for test, count in sorted(tests.items()):
            print(f"INFO  test enable {test} at {count} gates, read low")

        # Registers under the old names
        registers, renamed = register_names(new, old, cells)
        print(f"INFO  {len(registers)} registers, clock gates and macros paired, {renamed} renamed")
        new.write(work / "rewritten.v", wires)

        # Clock, reset, test, bus and output observers
        expected = 0
        for name in registers:
            cell = cells.get(old.instances[name].master)
            observed = [[pin for pin, _ in observed_pins(netlist, name, cell)] for netlist in (old, new)]
            if observed[0] != observed[1]:
                raise Failure(f"{plain(name)} has clock, reset, test or bus pins {observed[0]} connected in {old_path} "
                              f"and {observed[1]} in {new_path}")
            expected += len(observed[0]) + len(compared_pins(old, name, cell) & compared_pins(new, name, cell))
        if sorted(old.port_bits("output")) != sorted(new.port_bits("output")):
            raise Failure("the two netlists have different output ports")
        expected += len(old.port_bits("output"))
        old_observers = observers(old, registers, cells)
        new_observers = observers(new, registers, cells)
        old.write(work / "proof_old.v", (), old_observers, macro_outputs(old, registers, cells))
        new.write(work / "proof_new.v", wires, new_observers, macro_outputs(new, registers, cells))
        print(f"INFO  {len(old_observers)} clock, reset, test, macro bus and output nets observed")

        # Register-input proof
        status, output = prove(work / "proof_old.v", work / "proof_new.v", liberty, work, lefs)
        compared = re.search(r"^INFO  (\d+) register, clock-gate and macro pins compared", output, re.M)
        differing = re.search(r"^FIGURE eco_differing_pins (\d+)", output, re.M)
        undecided = re.search(r"^FIGURE eco_undecided_pins (\d+)", output, re.M)
        if not (compared and differing and undecided):
            raise Failure(f"the register-input proof gave no result (exit {status}), see {work / 'prove.log'}")
        pins = int(compared.group(1))
        for line in [line for line in output.splitlines() if line.startswith("INFO  differs")][:20]:
            print(line)
        if int(differing.group(1)):
            raise Failure(f"{differing.group(1)} register inputs differ, see {work / 'prove.log'}")
        if status and not int(undecided.group(1)):
            raise Failure(f"the register-input proof failed (exit {status}), see {work / 'prove.log'}")

        # Second proof of the undecided
        if int(undecided.group(1)):
            print(f"INFO  {undecided.group(1)} register inputs undecided, proved again at the higher limit")
            wrong, left = deeper(work / "prove", pins)
            if wrong or left:
                names = endpoint_names(work / "prove", work / "proof_old.v", work / "proof_new.v", lefs, wrong + left)
                for index, name in enumerate(names[:20]):
                    print(f"INFO  {'differs' if index < len(wrong) else 'undecided'} {name}")
                raise Failure(f"{len(wrong)} register inputs differ and {len(left)} are undecided, "
                              f"see {work / 'prove' / 'deeper.log'}")
        if pins != expected:
            raise Failure(f"{pins} register inputs compared, {expected} expected")
    except (OSError, ValueError, Failure) as error:
        print(f"FIGURE gate_proof_seconds {time.time() - start:.0f}")
        print(f"FAIL  gate proof: {error}")
        return 1

    print(f"FIGURE gate_proof_gates {len(gates)}")
    print(f"FIGURE gate_proof_flops {flops}")
    print(f"FIGURE gate_proof_pins {pins}")
    print(f"FIGURE gate_proof_seconds {time.time() - start:.0f}")
    print(f"PASS  gate proof: {pins} register inputs equal, {len(gates)} gates read as load enables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
