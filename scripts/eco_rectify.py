#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_rectify.py  Functional patch of a layout at rectification points
# ------------------------------------------------------------------

import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

from eco_cone import SCAN_TWIN, LAYOUT_PINS, Netlist, layout_name, locations, output_pins

# Random patterns simulated at once, one bit each, in blocks of one seed
BLOCK = 3072
SEEDS = [""]
WIDTH = BLOCK
LIMITS = {"MASK": (1 << WIDTH) - 1}
MASK = LIMITS["MASK"]

# Rounds of the search, each with one block of patterns more: the
# patterns of a round that the patch failed join the next.
ROUNDS = 5

# A point whose fanout reaches more gates than this is not tried.
FANOUT_LIMIT = 6000

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")


# ==================================================================
# Cell functions and simulation
# ==================================================================

def liberty_functions(path):
    """Output functions of the combinational cells, compiled."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                if text in ("1", "0"):
                    body = "MASK" if text == "1" else "0"
                else:
                    body = re.sub(r"[A-Za-z_]\w*", lambda m: f'v["{m.group(0)}"]', text)
                    body = body.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = eval(f"lambda v: ({body}) & MASK", LIMITS)
    return functions


def use_seeds(seeds):
    global SEEDS, WIDTH, MASK
    SEEDS = list(seeds)
    WIDTH = BLOCK * len(SEEDS)
    MASK = LIMITS["MASK"] = (1 << WIDTH) - 1


# In each block a third of the patterns hold each bit at 1 with a
# probability of 1/2, a third at 1/16 and a third at 15/16, so that counts
# at zero or at their end, and other conditions on many bits, come up
# often enough.
THIRD = BLOCK // 3
LOW = ((1 << THIRD) - 1) << THIRD
HIGH = ((1 << BLOCK) - 1) ^ ((1 << 2 * THIRD) - 1)


# Random patterns rarely meet a condition on many bits at once, such as a
# frame start or a stage register holding the ALIGN entry. The lowest
# STATE_COUNT patterns of each block therefore take register states
# sampled from simulations of the new RTL, a different slice in each block.
STATE_COUNT = 1000
STATES = {}
NETLIST_OUT = None


def read_states(entries):
    """States from files of bit lines, each entry NAMES@STATES. Every line
    of the counterexample files (NAMES@STATES taken whole, the ones named
    cases.txt) is taken, the other files fill up by even steps."""
    tables = []
    whole = []
    for number, entry in enumerate(entries):
        names_path, states_path = entry.split("@")
        names = open(names_path).read().split()
        with open(states_path) as file:
            lines = [line.strip()[:len(names)] for line in file if len(line.strip()) >= len(names)]
        tables.append((names, lines))
        whole.append(states_path.endswith("cases.txt"))
    first = [(number, line) for number in range(len(tables)) if whole[number] for line in tables[number][1]]
    rest = [(number, line) for number in range(len(tables)) if not whole[number] for line in tables[number][1]]
    room = STATE_COUNT * ROUNDS - len(first)
    if rest and room > 0:
        step = max(1, len(rest) // room)
        first += rest[::step][:room]
    if len(first) < STATE_COUNT:
        raise ValueError(f"fewer than {STATE_COUNT} states in {' '.join(entries)}")
    picked = first[:len(first) // STATE_COUNT * STATE_COUNT]
    random.Random(1).shuffle(picked)

    # Per name and block: the patterns that a state sets, and their values
    for number, (names, _) in enumerate(tables):
        rows = [line if table == number else None for table, line in picked]
        for index, name in enumerate(names):
            masks, values = STATES.setdefault(name, ([0] * (len(picked) // STATE_COUNT), [0] * (len(picked) // STATE_COUNT)))
            for position, line in enumerate(rows):
                if line is None:
                    continue
                block, bit = divmod(position, STATE_COUNT)
                masks[block] |= 1 << bit
                if line[index] == "1":
                    values[block] |= 1 << bit
    return len(picked)


def state_block(name, block):
    masks, values = STATES[name]
    return masks[block % len(masks)], values[block % len(values)]


def pattern(name):
    """Random value of a register output or port, the same in both netlists."""
    value = 0
    for block, seed in enumerate(SEEDS):
        stream = hashlib.shake_256((seed + name).encode()).digest(4 * BLOCK // 8)
        words = [int.from_bytes(stream[i * BLOCK // 8:(i + 1) * BLOCK // 8], "big") for i in range(4)]
        rare = words[0] & words[1] & words[2] & words[3]
        common = words[0] | words[1] | words[2] | words[3]
        word = words[0] & ~(LOW | HIGH) | rare & LOW | common & HIGH
        if name in STATES:
            mask, state = state_block(name, block)
            word = word & ~mask | state
        value = value << BLOCK | word
    return value


class Logic:
    """A netlist with the values of every net under the random patterns."""

    def __init__(self, netlist, functions):
        self.net = netlist
        self.functions = functions
        self.order = []
        self.value = {}
        self.loads = defaultdict(list)
        self.moved = {}
        for inst, pins in netlist.pins.items():
            for pin, net in netlist.inputs(inst):
                self.loads[net].append((inst, pin))
        pending = {}
        ready = []
        for inst in netlist.masters:
            if not self.combinational(inst):
                continue
            count = sum(1 for _, net in netlist.inputs(inst) if self.is_gate_net(net))
            pending[inst] = count
            if not count:
                ready.append(inst)
        while ready:
            inst = ready.pop()
            self.order.append(inst)
            for net in self.outputs(inst):
                for load, _ in self.loads[net]:
                    if load in pending:
                        pending[load] -= 1
                        if not pending[load]:
                            ready.append(load)
        if len(self.order) != len(pending):
            raise ValueError("combinational loop")
        self.rank = {inst: index for index, inst in enumerate(self.order)}
        for net in netlist.sinks:
            if not self.is_gate_net(net):
                self.value[net] = self.leaf(net)
        for inst in self.order:
            self.evaluate(inst, self.value)

    def combinational(self, inst):
        master = self.net.masters[inst]
        return not self.net.sequential(inst) and bool(self.net.outputs.get(master)) and master in self.functions

    def is_gate_net(self, net):
        driver = self.net.driver.get(net)
        return driver is not None and self.combinational(driver[0])

    def outputs(self, inst):
        master = self.net.masters[inst]
        return [net for pin, net in self.net.pins[inst].items() if pin in self.net.outputs[master]]

    def leaf(self, net):
        driver = self.net.driver.get(net)
        if driver is None:
            return pattern(net)
        inst, pin = driver
        master = self.net.masters[inst]
        if MACRO.match(master) or not self.net.sequential(inst):
            return pattern(f"{inst}/{pin}")
        if pin in ("Q_N", "QN"):
            return ~pattern(inst) & MASK
        return pattern(inst)

    def evaluate(self, inst, value, override=None):
        master = self.net.masters[inst]
        inputs = {}
        for pin, net in self.net.inputs(inst):
            if net in self.moved:
                inputs[pin] = self.moved[net]
            elif override is not None and net in override:
                inputs[pin] = override[net]
            else:
                inputs[pin] = value[net]
        for pin, net in self.net.pins[inst].items():
            if pin in self.functions[master]:
                result = self.functions[master][pin](inputs)
                if override is not None:
                    override[net] = result
                else:
                    value[net] = result

    def fanout(self, net):
        """Gates after a net in evaluation order, and the register pins reached."""
        gates = set()
        pins = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if self.combinational(inst):
                    if inst not in gates:
                        gates.add(inst)
                        if len(gates) > FANOUT_LIMIT:
                            return None, None
                        todo.extend(self.outputs(inst))
                else:
                    pins.append((inst, pin))
        return sorted(gates, key=self.rank.get), pins


def endpoint_pins(netlist, inst):
    """Pins of a register, clock gate or macro whose function the ECO keeps or changes."""
    master = netlist.masters[inst]
    if CLOCK_GATE.match(master):
        return ["GATE"]
    if MACRO.match(master):
        return [pin for pin, _ in netlist.inputs(inst) if "CLK" not in pin]
    return [pin for pin in ("D",) if pin in netlist.pins[inst]]


# ==================================================================
# Rectification
# ==================================================================

def rectify(arguments, round_number):
    """One search and its check: 0 passed, 2 missed on fresh patterns, 1 failed."""
    use_seeds([f"search {number}/" for number in range(round_number)])
    prefix = arguments[1]
    old_path, def_path, new_path, liberty_path, out_path = arguments[2:7]
    try:
        outputs = output_pins(arguments[7:])
        functions = liberty_functions(liberty_path)
        O = Netlist(old_path, outputs)
        N = Netlist(new_path, outputs)
        old = Logic(O, functions)
        new = Logic(N, functions)
        placed = locations(def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  eco rectify: {error}")
        return 1

    registers = sorted(inst for inst in N.masters if N.sequential(inst))
    added = [inst for inst in registers if inst not in O.masters]
    for inst in added:
        if N.masters[inst] not in SCAN_TWIN:
            print(f"FAIL  eco rectify: new register {inst} is a {N.masters[inst]}, which has no scan twin")
            return 1
    if not added:
        print("FAIL  eco rectify: the new netlist adds no register")
        return 1

    # Register, clock-gate and macro pins of both netlists with the net
    # that drives each
    endpoints = []
    for inst in registers:
        if inst in added:
            continue
        for pin in endpoint_pins(N, inst):
            if pin not in O.pins.get(inst, {}):
                print(f"FAIL  eco rectify: {inst}/{pin} is not connected in the layout")
                return 1
            endpoints.append((inst, pin, O.pins[inst][pin], N.pins[inst][pin]))
    target = {(inst, pin): new.value[new_net] for inst, pin, _, new_net in endpoints}

    value = dict(old.value)

    # A point keeps its driver and its own value, and its former loads
    # read the new function (moved).
    endpoint_net = {(inst, pin): old_net for inst, pin, old_net, _ in endpoints}
    moved = old.moved
    pin_moved = {}

    def seen_by(key, results=None):
        if key in pin_moved:
            return pin_moved[key]
        net = endpoint_net[key]
        if net in moved:
            return moved[net]
        if results is not None and net in results:
            return results[net]
        return value[net]

    def wrong():
        return [key for key in target if seen_by(key) != target[key]]

    changed = wrong()
    print(f"INFO  endpoints {len(endpoints)}, changed {len(changed)}, new registers {len(added)}")

    # ------------------------------------------------------------------
    # Points
    # ------------------------------------------------------------------

    # A point is a net of the layout whose loads move to a new function.
    # The function that a point needs is read off its fanout: under each
    # pattern, the value at the point that makes every register pin it
    # reaches right, where either value serves the pattern is free. A
    # point is taken only if some net of the new netlist, or of the
    # layout, meets that function, and the point that puts most wrong
    # register pins right goes first.
    protected = set()
    points = []

    def need(point):
        if point in moved or point in protected:
            return None
        gates, pins = old.fanout(point)
        if gates is None or any(net in protected for inst in gates for net in old.outputs(inst)):
            return None
        results = []
        for level in (0, MASK):
            override = {point: level}
            for inst in gates:
                old.evaluate(inst, value, override)
            results.append(override)
        must_one = 0
        must_zero = 0
        fixed = []

        # Pins that are right must stay so. A wrong pin is put right where
        # that agrees with the rest, and is left for a later point else.
        keys = sorted({(inst, pin) for inst, pin in pins if (inst, pin) in target},
                      key=lambda key: (seen_by(key) != target[key], key))
        for key in keys:
            allow_zero = ~(seen_by(key, results[0]) ^ target[key]) & MASK
            allow_one = ~(seen_by(key, results[1]) ^ target[key]) & MASK
            one = must_one | ~allow_zero & MASK
            zero = must_zero | ~allow_one & MASK
            right = seen_by(key) == target[key]
            if (allow_zero | allow_one) != MASK or one & zero:
                if right:
                    return None
                continue
            must_one, must_zero = one, zero
            if not right:
                fixed.append(key)
        if not fixed:
            return None
        return must_one, must_zero, fixed, gates

    # The new function of a point must come from the logic ahead of the
    # register pins that it puts right in the new netlist. A net found
    # elsewhere agrees only by chance on the patterns.
    new_endpoint_net = {(inst, pin): new_net for inst, pin, _, new_net in endpoints}
    ahead = {}

    def nets_ahead(key):
        if key not in ahead:
            found = set()
            todo = [new_endpoint_net[key]]
            while todo:
                net = todo.pop()
                if net in found:
                    continue
                found.add(net)
                driver = N.driver.get(net)
                if driver and new.combinational(driver[0]):
                    todo.extend(n for _, n in N.inputs(driver[0]))
            ahead[key] = found
        return ahead[key]

    index = defaultdict(list)

    # Only a register output or a port is taken from the layout as it
    # stands. A layout net that merely agrees on the patterns can differ on
    # states that random patterns never reach, such as a stage register
    # equal to the 36-bit ALIGN entry, which the first version of this
    # search missed (run 17a).
    def reusable(net, banned):
        """Layout net of the same register output or port as a net of the new netlist."""
        driver = N.driver.get(net)
        if driver is None:
            candidate = net if (net in O.driver or net in O.sinks) else None
        else:
            inst, pin = driver
            if inst in added or not N.sequential(inst) or pin not in O.pins.get(inst, {}):
                return None
            candidate = O.pins[inst][pin]
        if candidate is None or candidate in banned:
            return None
        return candidate

    def copy_plan(net, banned):
        """Gates of the new netlist that build net, and the layout nets they reuse."""
        gates = []
        reused = {}
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            match = reusable(current, banned)
            if match is not None:
                reused[current] = match
                continue
            driver = N.driver.get(current)
            if driver is None:
                return None, None
            if driver[0] in added:
                continue
            if not new.combinational(driver[0]):
                return None, None
            gates.append(driver[0])
            todo.extend(net for _, net in N.inputs(driver[0]))
        return gates, reused

    rounds = 0
    while True:
        changed = wrong()
        if not changed:
            break
        rounds += 1
        if rounds > 100:
            print(f"FAIL  eco rectify: {len(changed)} register pins still differ after 100 points")
            return 1
        index.clear()
        for net, signal in value.items():
            index[signal].append(net)

        # Candidates: the layout nets ahead of the wrong pins, those ahead
        # of most of them first
        reach = Counter()
        for key in changed:
            seen = set()
            todo = [endpoint_net[key]]
            while todo:
                net = todo.pop()
                if net in seen:
                    continue
                seen.add(net)
                reach[net] += 1
                driver = O.driver.get(net)
                if driver and old.combinational(driver[0]):
                    todo.extend(n for _, n in O.inputs(driver[0]))

        best = None
        for point, count in sorted(reach.items(), key=lambda item: (-item[1], len(old.loads[item[0]]), item[0])):
            if best and count < best[0]:
                break
            found = need(point)
            if found is None:
                continue
            must_one, must_zero, fixed, gates = found
            care = must_one | must_zero
            banned = {point} | {net for inst in gates for net in old.outputs(inst)}

            options = []
            for net in set.intersection(*(nets_ahead(key) for key in fixed)):
                if (new.value[net] ^ must_one) & care == 0:
                    plan, reused = copy_plan(net, banned)
                    if plan is not None:
                        options.append((len(plan), net, plan, reused))
            if not options:
                continue
            option = min(options, key=lambda item: item[:2])
            if best is None or (len(fixed), -option[0]) > best[1]:
                best = (count, (len(fixed), -option[0]), point, gates, option)
        # Pins that no point puts right without harm take their whole new
        # cone at the pin itself.
        if best is None:
            for key in changed:
                net = new_endpoint_net[key]
                plan, reused = copy_plan(net, set())
                if plan is None:
                    print(f"FAIL  eco rectify: no point found for {key[0]}/{key[1]}, and its cone cannot be built")
                    return 1
                pin_moved[key] = new.value[net]
                points.append(([key], net, plan, reused))
                print(f"INFO  pin {key[0]}/{key[1]} takes new net {net}, {len(plan)} gates")
            continue

        _, (fixed, _), point, gates, (cost, net, plan, reused) = best
        signal = new.value[net]
        flipped = bin(value[point] ^ signal).count("1")
        moved[point] = signal
        override = {}
        for inst in gates:
            old.evaluate(inst, value, override)
        value.update(override)
        protected.update(reused.values())
        points.append((list(old.loads[point]), net, plan, reused))
        print(f"INFO  point {point}: {len(old.loads[point])} loads take new net {net}, "
              f"{fixed} register pins right, {cost} gates, {flipped} patterns changed")

    # ------------------------------------------------------------------
    # Patch
    # ------------------------------------------------------------------

    # The gates to copy build the new function of every point and the
    # data input of every new register, and reuse each layout net whose
    # value they need.
    index.clear()
    for net, signal in value.items():
        index[signal].append(net)
    copied = set()
    reuse = {}
    for _, net, plan, reused in points:
        copied.update(plan)
        for key, match in reused.items():
            reuse.setdefault(key, match)
    roots = [net for _, net, _, _ in points] + [N.pins[inst]["D"] for inst in added]
    for inst in added:
        plan, reused = copy_plan(N.pins[inst]["D"], set())
        if plan is None:
            print(f"FAIL  eco rectify: the data input of {inst} cannot be built from the layout and the new registers")
            return 1
        copied.update(plan)
        for key, match in reused.items():
            reuse.setdefault(key, match)

    # The synthesized cone: every gate back to registers and ports
    cone = set()
    todo = list(roots)
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = N.driver.get(net)
        if driver and new.combinational(driver[0]):
            cone.add(driver[0])
            todo.extend(n for _, n in N.inputs(driver[0]))

    def new_net(net):
        driver = N.driver.get(net)
        if driver and driver[0] in added:
            return layout_name(net)
        return prefix + net.strip("_")

    def reference(net):
        """Kind, target and pin of a connection to a net of the new netlist."""
        driver = N.driver.get(net)
        if net in reuse and not (driver and driver[0] in copied):
            match = reuse[net]
            if match in O.driver:
                inst, pin = O.driver[match]
                return "existing", layout_name(inst), pin
            return "net", layout_name(match), ""
        return "net", new_net(net), ""

    # ------------------------------------------------------------------
    # Check of the patch on fresh patterns
    # ------------------------------------------------------------------

    # The layout with the copied gates and the moved loads is simulated
    # as one netlist on patterns that the search has not seen.
    def source(net):
        driver = N.driver.get(net)
        if driver and driver[0] in copied:
            return ("n", net)
        if driver and driver[0] in added:
            return ("f", net)
        return ("o", reuse[net])

    moved_loads = {}
    for loads, net, _, _ in points:
        for key in loads:
            moved_loads[key] = source(net)

    use_seeds([f"search {round_number}/"])
    gates = []
    for inst in old.order:
        inputs = [(pin, moved_loads.get((inst, pin), ("o", net))) for pin, net in O.inputs(inst)]
        outputs = [(pin, ("o", net)) for pin, net in O.pins[inst].items() if pin in functions[O.masters[inst]]]
        gates.append((O.masters[inst], inputs, outputs))
    for inst in copied:
        inputs = [(pin, source(net)) for pin, net in N.inputs(inst)]
        outputs = [(pin, ("n", net)) for pin, net in N.pins[inst].items() if pin in functions[N.masters[inst]]]
        gates.append((N.masters[inst], inputs, outputs))
    signals = {}
    for net in O.sinks:
        if not old.is_gate_net(net):
            signals[("o", net)] = old.leaf(net)
    for inst in added:
        for pin, net in N.pins[inst].items():
            if pin in N.outputs[N.masters[inst]]:
                signals[("f", net)] = new.leaf(net)
    users = defaultdict(list)
    pending = []
    ready = []
    for number, (_, inputs, _) in enumerate(gates):
        waiting = {signal for _, signal in inputs if signal not in signals}
        pending.append(len(waiting))
        for signal in waiting:
            users[signal].append(number)
        if not waiting:
            ready.append(number)
    while ready:
        master, inputs, outputs = gates[ready.pop()]
        values = {pin: signals[signal] for pin, signal in inputs}
        for pin, signal in outputs:
            signals[signal] = functions[master][pin](values)
            for number in users[signal]:
                pending[number] -= 1
                if not pending[number]:
                    ready.append(number)
    if any(pending):
        print("FAIL  eco rectify: the patched layout has a combinational loop")
        return 1

    reference_values = Logic(N, functions).value
    misses = []
    for inst, pin, old_net, new_net_name in endpoints:
        signal = moved_loads.get((inst, pin), ("o", old_net))
        if signals[signal] != reference_values[new_net_name]:
            misses.append(f"{inst}/{pin}")
    for inst in added:
        net = N.pins[inst]["D"]
        if signals[source(net)] != reference_values[net]:
            misses.append(f"{inst}/D")
    if misses:
        print(f"INFO  round {round_number}: {len(misses)} register pins differ on fresh patterns, such as {misses[0]}")
        return 2
    print(f"INFO  round {round_number}: patch checked on {WIDTH} fresh patterns, {len(endpoints) + len(added)} register pins equal")

    # The patched layout as a netlist, for the proof
    if NETLIST_OUT:
        def signal_name(signal):
            kind, net = signal
            return "\\" + (net if kind == "o" else f"eco_{kind}_{net}") + " "

        lines = ["module fsw_patched ();"]
        for inst in sorted(O.masters):
            pins = ", ".join(f".{pin}({signal_name(moved_loads.get((inst, pin), ('o', net)))})"
                             for pin, net in sorted(O.pins[inst].items()))
            lines.append(f"  {O.masters[inst]} \\{inst} ({pins});")
        for inst in sorted(copied) + added:
            pins = []
            for pin, net in sorted(N.pins[inst].items()):
                if pin in N.outputs[N.masters[inst]]:
                    signal = ("n", net) if inst in copied else ("f", net)
                else:
                    signal = source(net)
                pins.append(f".{pin}({signal_name(signal)})")
            name = inst if inst in added else f"eco_c_{inst}"
            lines.append(f"  {N.masters[inst]} \\{name} ({', '.join(pins)});")
        lines.append("endmodule")
        with open(NETLIST_OUT, "w") as file:
            file.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------
    # Seed locations
    # ------------------------------------------------------------------

    # Each new cell starts at the mean of the layout cells and new cells
    # that it connects to, found by relaxation.
    new_cells = sorted(copied) + added
    anchors = defaultdict(list)
    neighbours = defaultdict(set)

    def position(inst):
        name = layout_name(inst)
        if name not in placed:
            raise ValueError(f"{inst} has no place in the layout")
        return placed[name]

    try:
        for inst in new_cells:
            for pin, net in N.inputs(inst):
                if inst in added and pin in LAYOUT_PINS:
                    continue
                kind, where = source(net)
                if kind == "o":
                    if where in O.driver:
                        anchors[inst].append(position(O.driver[where][0]))
                else:
                    driver = N.driver[net][0]
                    neighbours[inst].add(driver)
                    neighbours[driver].add(inst)
        for loads, net, _, _ in points:
            kind, _ = source(net)
            for inst, pin in loads:
                if kind == "o":
                    continue
                anchors[N.driver[net][0]].append(position(inst))
    except ValueError as error:
        print(f"FAIL  eco rectify: {error}")
        return 1
    every = [point for points_of in anchors.values() for point in points_of]
    centre = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))
    seed = {inst: centre for inst in new_cells}
    for _ in range(60):
        for inst in new_cells:
            near = anchors[inst] + [seed[other] for other in sorted(neighbours[inst])]
            if near:
                seed[inst] = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))

    # ------------------------------------------------------------------
    # Tcl data for the layout
    # ------------------------------------------------------------------

    def connection(net):
        kind, target, pin = reference(net)
        return f"{kind} {{{target}}} {pin or '{}'}"

    cell_lines = []
    pin_lines = []
    for inst in new_cells:
        if inst in added:
            name, master = layout_name(inst), SCAN_TWIN[N.masters[inst]]
        else:
            name, master = prefix + inst.strip("_"), N.masters[inst]
        x, y = seed[inst]
        cell_lines.append(f"    {{{{{name}}} {master} {round(x)} {round(y)}}}")
        for pin, net in sorted(N.pins[inst].items()):
            if inst in added and pin in LAYOUT_PINS:
                continue
            if pin in N.outputs[N.masters[inst]]:
                pin_lines.append(f"    {{{{{name}}} {pin} net {{{new_net(net)}}} {{}}}}")
            else:
                pin_lines.append(f"    {{{{{name}}} {pin} {connection(net)}}}")

    data_lines = []
    for loads, net, _, _ in points:
        for inst, pin in sorted(loads):
            if O.masters[inst] == "sg13g2_antennanp":
                continue
            data_lines.append(f"    {{{{{layout_name(inst)}}} {pin} {connection(net)}}}")

    # The clock and reset of a new flop come from the nets of existing
    # flops of its own unit that share its clock and reset roots.
    peer_lines = []
    for inst in added:
        group = inst.split(".")[0] + "."
        for pin in ("CLK", "RESET_B"):
            root = N.root(N.pins[inst][pin])
            peers = [other for other in registers
                     if other.startswith(group) and other not in added
                     and pin in N.pins[other] and N.root(N.pins[other][pin]) == root]
            if not peers:
                print(f"FAIL  eco rectify: no existing flop shares the {pin} of {inst}")
                return 1
            names = " ".join(f"{{{layout_name(other)}}}" for other in peers)
            peer_lines.append(f"    {{{{{layout_name(inst)}}} {pin} {{{names}}}}}")

    reused_gates = {match for net, match in reuse.items() if match in O.driver and old.combinational(O.driver[match][0])}
    with open(out_path, "w") as out:
        out.write(f"# {len(points)} rectification points, {len(added)} new registers\n")
        out.write(f"set eco_reused {len(reused_gates)}\n\n")
        out.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
        out.write("set eco_pins {\n" + "\n".join(pin_lines) + "\n}\n\n")
        out.write("set eco_data {\n" + "\n".join(data_lines) + "\n}\n\n")
        out.write("set eco_new_flops {\n" + "\n".join(f"    {{{layout_name(i)}}}" for i in added) + "\n}\n\n")
        out.write("set eco_peers {\n" + "\n".join(peer_lines) + "\n}\n")

    count = Counter(N.masters[inst] for inst in copied)
    print(f"INFO  points {len(points)}, pins moved {len(data_lines)}, layout gates reused {len(reused_gates)}")
    print("INFO  copied gates by cell: " + ", ".join(f"{master} {n}" for master, n in count.most_common()))
    print(f"FIGURE eco_cone_cells {len(cone) + len(added)}")
    print(f"FIGURE eco_copied_cells {len(copied) + len(added)}")
    print(f"PASS  eco rectify: {out_path}")
    return 0


def main():
    global NETLIST_OUT
    arguments = sys.argv[1:]
    if "--netlist" in arguments:
        at = arguments.index("--netlist")
        NETLIST_OUT = arguments[at + 1]
        del arguments[at:at + 2]
    if "--states" in arguments:
        at = arguments.index("--states")
        state_files = arguments[at + 1].split(",")
        del arguments[at:at + 2]
        try:
            count = read_states(state_files)
        except (OSError, ValueError) as error:
            print(f"FAIL  eco rectify: {error}")
            return 1
        print(f"INFO  {count} simulated states, {STATE_COUNT} in each block of patterns")
    if len(arguments) < 9 or arguments[0] != "--prefix":
        print("usage: eco_rectify.py --prefix NAME [--states NAMES@STATES,...] OLD_NETLIST OLD_DEF NEW_NETLIST LIBERTY OUT_TCL LEF...")
        print("FAIL  eco rectify: bad arguments")
        return 1
    for round_number in range(1, ROUNDS + 1):
        status = rectify(arguments, round_number)
        if status != 2:
            return status
    print(f"FAIL  eco rectify: the patch still differs on fresh patterns after {ROUNDS} rounds")
    return 1


if __name__ == "__main__":
    sys.exit(main())
