#!/usr/bin/env python3
# ------------------------------------------------------------------
# broken_chain.py  Netlist copy with scan chain 5 cut open
# ------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402

CHAIN = 5

source, target = sys.argv[1:3]
masters, pins_of, sinks = scan_chains.read_netlist(source)
flops, _, _ = scan_chains.trace(masters, pins_of, sinks, CHAIN)
victim = flops[len(flops) // 2]

# The middle flop of the chain takes its scan data from a constant.
with open(source) as netlist:
    text = netlist.read()
name = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_]\w*", victim) else re.escape(victim)
instance = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SCD\()([^)]*)(\))", re.S)
text, count = instance.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"broken_chain: {victim} not found in {source}")

with open(target, "w") as netlist:
    netlist.write(text)
print(f"broken_chain: chain {CHAIN} cut at {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")
