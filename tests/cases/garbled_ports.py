#!/usr/bin/env python3
# ------------------------------------------------------------------
# garbled_ports.py  Port figures with one unreadable line
# ------------------------------------------------------------------

import glob
import os
import shutil
import sys

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
files = sorted(glob.glob(os.path.join(source, "*.txt")))
if not files:
    sys.exit(f"garbled_ports: no port figures in {source}")
for path in files:
    shutil.copy(path, target)
with open(os.path.join(target, os.path.basename(files[0])), "a") as handle:
    handle.write("tx_data0[3] tx_clk output_max\n")
print(f"garbled_ports: {len(files)} files, one line cut short in {os.path.basename(files[0])}")
