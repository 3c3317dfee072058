#!/usr/bin/env python3
# ------------------------------------------------------------------
# replay_from_next.py  Link that replays from next after INIT
# ------------------------------------------------------------------

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target / "rtl")

# An INIT or INIT_ACK still cuts the frame and writes ABORT, but send
# moves to next and the reader stays idle, so the next header is a new
# frame. Send keeps its distance from base, which the window assertion
# checks.
edits = [
    ("wire [7:0] replay_target = nack_event ? peer_nack : (init_ack_apply ? init_ack : base_seq);",
     "wire [7:0] replay_target = nack_event ? peer_nack : (init_replay ? next_seq : base_seq);"),
    (": (init_ack_apply ? (init_ack != next_seq) : (outstanding != 5'd0));",
     ": (init_replay ? 1'b0 : (outstanding != 5'd0));"),
    ("            if (adopt_numbers | replay_start | send_clamp)\n"
     "                send_offset <= 6'd0;\n",
     "            if (adopt_numbers | (replay_start & ~init_replay) | send_clamp)\n"
     "                send_offset <= 6'd0;\n"
     "            else if (init_replay)\n"
     "                send_offset <= {1'b0, moved_outstanding};\n"),
]
link_retry = target / "rtl" / "link_retry.v"
text = link_retry.read_text()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"FAIL  replay from next: '{old.strip()[:48]}' found {text.count(old)} times in {link_retry}")
    text = text.replace(old, new)
link_retry.write_text(text)
print(f"replay from next: {link_retry}")
