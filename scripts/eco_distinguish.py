#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_distinguish.py  Register inputs that differ between two netlists
# ------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

from eco_cone import Netlist, output_pins
from eco_rectify import endpoint_pins

# The register outputs, macro outputs and ports are cut into inputs and
# the register, clock-gate and macro inputs into outputs, so that each
# netlist becomes one block of logic. A miter of the two is proved by
# ABC, which gives a counterexample for every register input that
# differs. The counterexamples become patterns of the patch search.
ABC_SCRIPT = "&r miter.aig; &st; &fraig -x -C 2000; &sat -a -z -C 20000; &w rest.aig; &put; write_cex abc.cex"


def leaf_name(netlist, net):
    """Name of a cut signal as the patch search names its patterns."""
    driver = netlist.driver.get(net)
    if driver is None:
        return net, False
    inst, pin = driver
    master = netlist.masters[inst]
    if master.startswith("RM_") or not netlist.sequential(inst):
        return f"{inst}/{pin}", False
    return inst, pin in ("Q_N", "QN")


def comb_module(netlist, name, leaves, endpoints):
    """Verilog of a netlist's logic between its cuts."""
    ids = {}

    def wire(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    body = []
    for inst, master in netlist.masters.items():
        outputs = netlist.outputs.get(master, set())
        if not outputs or netlist.sequential(inst):
            continue
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(netlist.pins[inst].items()))
        body.append(f"  {master} c{len(body)} ({pins});")

    assigns = []
    for net in list(netlist.sinks):
        if net in netlist.driver and not netlist.sequential(netlist.driver[net][0]) \
                and not netlist.masters[netlist.driver[net][0]].startswith("RM_"):
            continue
        leaf, inverted = leaf_name(netlist, net)
        if leaf not in leaves:
            continue
        assigns.append(f"  assign {wire(net)} = {'~' if inverted else ''}i[{leaves[leaf]}];")
    for index, (inst, pin) in enumerate(endpoints):
        assigns.append(f"  assign e[{index}] = {wire(netlist.pins[inst][pin])};")

    declarations = "\n".join(f"  wire {identifier};" for identifier in ids.values())
    return (f"module {name} (input [{len(leaves) - 1}:0] i, output [{len(endpoints) - 1}:0] e);\n"
            f"{declarations}\n" + "\n".join(body) + "\n" + "\n".join(assigns) + "\nendmodule\n")


def main():
    arguments = sys.argv[1:]
    prove = "--prove" in arguments
    if prove:
        arguments.remove("--prove")
    if len(arguments) < 6:
        print("usage: eco_distinguish.py [--prove] OLD_NETLIST NEW_NETLIST LIBERTY WORK_DIR OUT_STATES LEF...")
        print("FAIL  eco distinguish: bad arguments")
        return 1
    old_path, new_path, liberty, work, out_path = arguments[:5]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("rest.aig", "abc.cex"):
        if (work / name).exists():
            (work / name).unlink()
    outputs = output_pins(arguments[5:])
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)

    # Cut signals of both netlists, and the register inputs of the new
    # netlist that the old one also has
    leaves = {}
    for netlist in (old, new):
        for net in netlist.sinks:
            driver = netlist.driver.get(net)
            if driver and not netlist.sequential(driver[0]) and not netlist.masters[driver[0]].startswith("RM_"):
                continue
            leaf, _ = leaf_name(netlist, net)
            leaves.setdefault(leaf, len(leaves))
    endpoints = []
    for inst in sorted(new.masters):
        if not new.sequential(inst) or inst not in old.masters:
            continue
        for pin in endpoint_pins(new, inst):
            if pin in old.pins[inst]:
                endpoints.append((inst, pin))

    (work / "old.v").write_text(comb_module(old, "old_logic", leaves, endpoints))
    (work / "new.v").write_text(comb_module(new, "new_logic", leaves, endpoints))
    (work / "miter.v").write_text(
        f"module miter (input [{len(leaves) - 1}:0] i, output [{len(endpoints) - 1}:0] d);\n"
        f"  wire [{len(endpoints) - 1}:0] a, b;\n"
        "  old_logic u_old (.i(i), .e(a));\n  new_logic u_new (.i(i), .e(b));\n"
        "  assign d = a ^ b;\nendmodule\n")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog old.v new.v miter.v; "
              "hierarchy -top miter; flatten; opt_clean; techmap; aigmap; opt_clean; "
              "write_aiger -map miter.map miter.aig")
    for command, log in ((["yosys", "-q", "-p", script], "yosys.log"),
                         (["yosys-abc", "-c", ABC_SCRIPT], "abc.log")):
        with open(work / log, "w") as file:
            if subprocess.run(command, cwd=work, stdout=file, stderr=subprocess.STDOUT, timeout=3600).returncode:
                print(f"FAIL  eco distinguish: {command[0]} failed, see {work / log}")
                return 1

    # Inputs and outputs of the miter in AIGER order
    input_bit = {}
    output_bit = {}
    for line in (work / "miter.map").read_text().splitlines():
        kind, index, bit, name = line.split()[:4]
        if kind == "input" and name == "i":
            input_bit[int(index)] = int(bit)
        elif kind == "output" and name == "d":
            output_bit[int(index)] = int(bit)
    names = sorted(leaves, key=leaves.get)

    # Outputs that ABC did not prove equal stay in the rest of the miter,
    # with a counterexample each or undecided.
    for name in ("rest.aig", "abc.cex"):
        if not (work / name).exists():
            print(f"FAIL  eco distinguish: ABC wrote no {name}, see {work / 'abc.log'}")
            return 1
    rest = (work / "rest.aig").read_bytes().split(b"\n")
    header = rest[0].split()
    if header[0] != b"aig" or int(header[2]) != len(input_bit) or int(header[4]) != len(output_bit):
        print(f"FAIL  eco distinguish: unexpected header {rest[0][:60]!r} of {work / 'rest.aig'}")
        return 1
    latches = int(header[3])
    open_outputs = [index for index, line in enumerate(rest[1 + latches:1 + latches + len(output_bit)]) if int(line) != 0]

    cases = []
    text = (work / "abc.cex").read_text()
    for match in re.finditer(r"^# CEX for output (\d+)\s*\n(?:#\s*\n)?([01]+)", text, re.M):
        bits = match.group(2)
        values = ["0"] * len(names)
        for position, value in enumerate(bits[:len(input_bit)]):
            if position in input_bit:
                values[input_bit[position]] = value
        cases.append((output_bit.get(int(match.group(1))), "".join(values)))
    Path(out_path).write_text("".join(values + "\n" for _, values in cases))
    Path(out_path + ".names").write_text("\n".join(names) + "\n")
    differing = sorted({endpoints[bit] for bit, _ in cases if bit is not None})
    undecided = len(open_outputs) - len(cases)
    for inst, pin in differing:
        print(f"INFO  differs {inst}/{pin}")
    print(f"INFO  {len(endpoints)} register, clock-gate and macro pins compared, {len(leaves)} cut signals")
    print(f"FIGURE eco_differing_pins {len(differing)}")
    print(f"FIGURE eco_undecided_pins {undecided}")
    if prove:
        if differing or undecided:
            print(f"FAIL  eco distinguish: {len(differing)} pins differ and {undecided} are undecided")
            return 1
        print(f"PASS  eco distinguish: {len(endpoints)} pins proved equal")
    elif undecided:
        print(f"FAIL  eco distinguish: {undecided} pins undecided")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
