#!/usr/bin/env python3
# ------------------------------------------------------------------
# doubled_idle.py  Transmitter that writes every IDLE word twice
# ------------------------------------------------------------------

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target / "rtl")

# The IDLE request is picked again in the cycle of its own write, as in
# releases 1.0 and 1.1.
link_tx = target / "rtl" / "link_tx.v"
text = link_tx.read_text()
held = "(idle_count == IDLE_DUE) & ~wr_en;"
if text.count(held) != 1:
    sys.exit(f"FAIL  doubled idle: no single IDLE hold-off in {link_tx}")
link_tx.write_text(text.replace(held, "(idle_count == IDLE_DUE);"))
print(f"doubled idle: {link_tx}")
