#!/usr/bin/env python3
# ------------------------------------------------------------------
# late_replay.py  RTL copy whose first replayed word is one cycle late
# ------------------------------------------------------------------

import glob
import os
import shutil
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(source, "*.v")):
    shutil.copy(path, target)

# link_tx takes the first replayed word only one cycle after the replay
# buffer offers it.
edits = [
    ("    wire init_wait    = replay_init & (align_request | align_due);\n",
     "    reg  first_seen;\n"
     "    always @(posedge clk or negedge rst_n) begin\n"
     "        if (!rst_n)\n"
     "            first_seen <= 1'b0;\n"
     "        else\n"
     "            first_seen <= replay_valid & replay_first;\n"
     "    end\n"
     "    wire init_wait    = replay_init & (align_request | align_due);\n"),
    ("replay_urgent & replay_valid & replay_first & ~frame_open",
     "replay_urgent & replay_valid & replay_first & first_seen & ~frame_open"),
    ("~align_overdue & replay_valid & replay_first & ~new_active",
     "~align_overdue & replay_valid & replay_first & first_seen & ~new_active"),
]
path = os.path.join(target, "link_tx.v")
with open(path) as rtl:
    text = rtl.read()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"late_replay: '{old.strip()[:40]}' found {text.count(old)} times in link_tx.v")
    text = text.replace(old, new)
with open(path, "w") as rtl:
    rtl.write(text)
print("late_replay: link_tx.v copy takes the first replayed word a cycle late")
