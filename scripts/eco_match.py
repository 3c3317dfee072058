#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_match.py  Nets of a new netlist proved equal to layout nets
# ------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

import eco_rectify as search
from eco_cone import Netlist, output_pins
from eco_distinguish import leaf_name

# Nets of the changed cones are paired with layout nets of the same value
# on the patterns, and each pair is then proved by ABC, so that the patch
# copies only logic that the layout does not hold in some other form.
ABC_SCRIPT = "&r pairs.aig; &st; &fraig -x -C 2000; &sat -a -z -C 20000; &w rest.aig"


def logic_module(netlist, name, leaves, nets):
    """Verilog of a netlist's logic between its cuts, with the given nets as outputs."""
    ids = {}

    def wire(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    body = []
    for inst, master in netlist.masters.items():
        if not netlist.outputs.get(master) or netlist.sequential(inst):
            continue
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(netlist.pins[inst].items()))
        body.append(f"  {master} c{len(body)} ({pins});")
    assigns = []
    for net in list(netlist.sinks):
        driver = netlist.driver.get(net)
        if driver and not netlist.sequential(driver[0]) and not netlist.masters[driver[0]].startswith("RM_"):
            continue
        leaf, inverted = leaf_name(netlist, net)
        if leaf in leaves:
            assigns.append(f"  assign {wire(net)} = {'~' if inverted else ''}i[{leaves[leaf]}];")
    for index, net in enumerate(nets):
        assigns.append(f"  assign e[{index}] = {wire(net)};")
    declarations = "\n".join(f"  wire {identifier};" for identifier in ids.values())
    return (f"module {name} (input [{len(leaves) - 1}:0] i, output [{len(nets) - 1}:0] e);\n"
            f"{declarations}\n" + "\n".join(body) + "\n" + "\n".join(assigns) + "\nendmodule\n")


def main():
    arguments = sys.argv[1:]
    states = []
    if "--states" in arguments:
        at = arguments.index("--states")
        states = arguments[at + 1].split(",")
        del arguments[at:at + 2]
    if len(arguments) < 7:
        print("usage: eco_match.py [--states NAMES@STATES,...] OLD_NETLIST NEW_NETLIST LIBERTY DIFFERS_LOG WORK_DIR OUT LEF...")
        print("FAIL  eco match: bad arguments")
        return 1
    old_path, new_path, liberty, differs_log, work, out_path = arguments[:6]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    outputs = output_pins(arguments[6:])
    O = Netlist(old_path, outputs)
    N = Netlist(new_path, outputs)
    functions = search.liberty_functions(liberty)
    search.use_seeds(["match a/", "match b/"])
    if states:
        search.read_states(states)
    old = search.Logic(O, functions)
    new = search.Logic(N, functions)

    changed = []
    for line in Path(differs_log).read_text().splitlines():
        match = re.match(r"^INFO  differs (.*)/(\w+)$", line)
        if match:
            changed.append((match.group(1), match.group(2)))
    if not changed:
        print(f"FAIL  eco match: no differing pins in {differs_log}")
        return 1
    added = [inst for inst in N.masters if N.sequential(inst) and inst not in O.masters]

    # Nets of the changed cones of the new netlist
    roots = [N.pins[inst][pin] for inst, pin in changed] + [net for inst in added for _, net in N.data_pins(inst)]
    cone = []
    seen = set()
    todo = list(roots)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = N.driver.get(net)
        if driver is None or not new.combinational(driver[0]):
            continue
        cone.append(net)
        todo.extend(n for _, n in N.inputs(driver[0]))

    # A layout net of the same value, driven by a gate or a register
    index = {}
    for net, value in old.value.items():
        driver = O.driver.get(net)
        if driver:
            index.setdefault(value, net)
    pairs = [(net, index[new.value[net]]) for net in cone if new.value[net] in index]
    if not pairs:
        print("FAIL  eco match: no net of the changed cones has a candidate in the layout")
        return 1

    leaves = {}
    for netlist in (O, N):
        for net in netlist.sinks:
            driver = netlist.driver.get(net)
            if driver and not netlist.sequential(driver[0]) and not netlist.masters[driver[0]].startswith("RM_"):
                continue
            leaf, _ = leaf_name(netlist, net)
            leaves.setdefault(leaf, len(leaves))
    (work / "old.v").write_text(logic_module(O, "old_logic", leaves, [layout for _, layout in pairs]))
    (work / "new.v").write_text(logic_module(N, "new_logic", leaves, [net for net, _ in pairs]))
    (work / "pairs.v").write_text(
        f"module pairs (input [{len(leaves) - 1}:0] i, output [{len(pairs) - 1}:0] d);\n"
        f"  wire [{len(pairs) - 1}:0] a, b;\n"
        "  old_logic u_old (.i(i), .e(a));\n  new_logic u_new (.i(i), .e(b));\n"
        "  assign d = a ^ b;\nendmodule\n")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog old.v new.v pairs.v; "
              "hierarchy -top pairs; flatten; opt_clean; techmap; aigmap; opt_clean; "
              "write_aiger -map pairs.map pairs.aig")
    if (work / "rest.aig").exists():
        (work / "rest.aig").unlink()
    for command, log in ((["yosys", "-q", "-p", script], "yosys.log"), (["yosys-abc", "-c", ABC_SCRIPT], "abc.log")):
        with open(work / log, "w") as file:
            if subprocess.run(command, cwd=work, stdout=file, stderr=subprocess.STDOUT, timeout=3600).returncode:
                print(f"FAIL  eco match: {command[0]} failed, see {work / log}")
                return 1
    if not (work / "rest.aig").exists():
        print(f"FAIL  eco match: ABC wrote no rest.aig, see {work / 'abc.log'}")
        return 1

    # A pair is proved where its output of the miter became constant 0
    output_bit = {}
    for line in (work / "pairs.map").read_text().splitlines():
        kind, position, bit, name = line.split()[:4]
        if kind == "output" and name == "d":
            output_bit[int(position)] = int(bit)
    rest = (work / "rest.aig").read_bytes().split(b"\n")
    header = rest[0].split()
    if header[0] != b"aig" or int(header[4]) != len(pairs):
        print(f"FAIL  eco match: unexpected header {rest[0][:60]!r}")
        return 1
    latches = int(header[3])
    proved = [pairs[output_bit[position]] for position, line in
              enumerate(rest[1 + latches:1 + latches + len(pairs)]) if int(line) == 0]

    with open(out_path, "w") as file:
        for net, layout in proved:
            inst, pin = O.driver[layout]
            file.write(f"{net} {inst} {pin}\n")
    print(f"INFO  changed pins {len(changed)}, cone nets {len(cone)}, candidates {len(pairs)}")
    print(f"FIGURE eco_matched_nets {len(proved)}")
    print(f"FIGURE eco_unmatched_nets {len(cone) - len(proved)}")
    print(f"PASS  eco match: {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
