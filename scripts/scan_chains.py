#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a gate-level netlist
# ------------------------------------------------------------------

import re
import sys
from collections import defaultdict

CHAINS = 8

# ==================================================================
# Netlist
# ==================================================================

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + NAME + r"|\d+'[bh][0-9a-fA-F]+)?\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    start = text.find(");", text.find("module "))
    if start < 0:
        raise ValueError(f"{path}: no module header")
    sinks = defaultdict(list)
    outputs = {}
    masters = {}
    for match in INSTANCE.finditer(text, start + 2):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(name)
        masters[name] = master
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net_name(net)
        outputs[name] = pins
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    if not masters:
        raise ValueError(f"{path}: no instances read")
    return masters, outputs, sinks


# ==================================================================
# Chain walk
# ==================================================================

# Pins through which a chain passes, with the pin that continues it and
# whether the cell inverts.
# Hold repair puts delay gates into chains.
PASSING = {
    ("sg13g2_buf", "A"): ("X", False),
    ("sg13g2_dlygate4sd1", "A"): ("X", False),
    ("sg13g2_dlygate4sd2", "A"): ("X", False),
    ("sg13g2_dlygate4sd3", "A"): ("X", False),
    ("sg13g2_inv", "A"): ("Y", True),
    ("sg13g2_dllrq", "D"): ("Q", False),
}


def family(master):
    return master.rsplit("_", 1)[0]


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def next_links(net, masters, pins_of, sinks, port):
    """Scan flops, latches and the scan output reached from a net through buffers."""
    found = []
    seen = set()
    todo = [(net, False, [])]
    while todo:
        current, inverted, latches = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append(("port", current, inverted, latches))
        for inst, pin in sinks.get(current, []):
            master = masters[inst]
            if is_scan_flop(master) and pin == "SCD":
                found.append(("flop", inst, inverted, latches))
                continue
            step = PASSING.get((family(master), pin))
            if step is None:
                continue
            out_pin, inverts = step
            out_net = pins_of[inst].get(out_pin)
            if out_net is None:
                continue
            more = latches + [inst] if family(master) == "sg13g2_dllrq" else latches
            todo.append((out_net, inverted ^ inverts, more))
    return found


def trace(masters, pins_of, sinks, chain):
    """Walk from scan_in[chain] to scan_out[chain]; return flops, latches and inversion."""
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    flops = []
    latches = []
    inverted = False
    net = port_in
    while True:
        links = next_links(net, masters, pins_of, sinks, port_out)
        if len(links) != 1:
            where = flops[-1] if flops else port_in
            names = ", ".join(link[1] for link in links) or "nothing"
            raise ValueError(f"chain {chain} broken after {where}: reaches {names}")
        kind, name, flip, passed = links[0]
        inverted ^= flip
        latches += passed
        if kind == "port":
            return flops, latches, inverted
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        net = pins_of[name].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no Q net")


# ==================================================================
# Report
# ==================================================================

def main():
    if len(sys.argv) != 3:
        print("usage: scan_chains.py NETLIST PLUSARGS_OUT")
        print("FAIL  scan chains: bad arguments")
        return 1
    netlist, plusargs = sys.argv[1:]
    try:
        masters, pins_of, sinks = read_netlist(netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  scan chains: {error}")
        return 1

    failed = 0
    on_chain = set()
    arguments = []
    for chain in range(CHAINS):
        try:
            flops, latches, inverted = trace(masters, pins_of, sinks, chain)
        except ValueError as error:
            print(f"FAIL  scan chain {chain}: {error}")
            failed += 1
            continue
        twice = on_chain.intersection(flops)
        if twice:
            print(f"FAIL  scan chain {chain}: {len(twice)} flops also on another chain")
            failed += 1
        on_chain.update(flops)
        print(f"INFO  scan chain {chain}: {len(flops):5d} flops  {len(latches):2d} lockup latches"
              f"  {'inverting' if inverted else 'true'}")
        arguments.append(f"+length{chain}={len(flops)}")

    # Spare flops stay off the chains until an ECO uses them.
    scan_flops = {name for name, master in masters.items() if is_scan_flop(master) and not name.startswith("spare_")}
    missing = scan_flops - on_chain
    if missing:
        print(f"FAIL  scan flops off every chain: {len(missing)}, e.g. {sorted(missing)[0]}")
        failed += 1
    print(f"INFO  scan flops {len(scan_flops)}, on chains {len(on_chain)}")

    with open(plusargs, "w") as output:
        output.write("\n".join(arguments) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
