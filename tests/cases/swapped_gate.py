#!/usr/bin/env python3
# ------------------------------------------------------------------
# swapped_gate.py  Netlist copy with one gate of another function
# ------------------------------------------------------------------

# Bad input for the equivalence proof. The gate that feeds the register
# behind the first output port (by name) that allows it takes the dual
# function, or a mux its inputs crossed, so that the port sees the change.

import re
import sys

DUALS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2", "a21oi": "o21ai", "o21ai": "a21oi"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK"}
PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_s?dfr\w*$")

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

instances = {}
drivers = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins, match.span(1), match.span(3))
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            drivers[net] = name


def driver_through_buffers(net):
    name = drivers.get(net)
    while name is not None and PASSING.match(instances[name][0]):
        name = drivers.get(instances[name][1].get("A", ""))
    return name


header = text[text.index("module fsw"):]
ports = sorted(set(re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header, re.M)), key=lambda port: port[2])
port_nets = []
for high, low, port in ports:
    if port == "scan_out":
        continue
    if high:
        port_nets += [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
    else:
        port_nets.append(port)

for port in port_nets:
    register = driver_through_buffers(port)
    if register is None or not FLOP.match(instances[register][0]):
        continue
    gate = driver_through_buffers(instances[register][1].get("D", ""))
    if gate is None:
        continue
    master, pins, (master_start, master_end), (start, end) = instances[gate]
    function = re.match(r"sg13g2_(\w+?)_\d+$", master)
    if function and function.group(1) in DUALS:
        changed = master.replace(function.group(1), DUALS[function.group(1)], 1)
        text = text[:master_start] + changed + text[master_end:]
        print(f"swapped_gate: {gate} ({master}) is now {changed}, before {register} and port {port}")
        break
    if function and function.group(1) == "mux2" and pins.get("A0") and pins.get("A1"):
        body = re.sub(r"\.A([01])\([^()]*\)", lambda pin: f".A{pin.group(1)}({pins['A1' if pin.group(1) == '0' else 'A0']})",
                      text[start:end])
        text = text[:start] + body + text[end:]
        print(f"swapped_gate: {gate} ({master}) has its inputs crossed, before {register} and port {port}")
        break
else:
    sys.exit(f"swapped_gate: no port register of {source} is fed by a gate that can be swapped")

with open(target, "w") as file:
    file.write(text)
