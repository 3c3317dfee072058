#!/usr/bin/env python3
# ------------------------------------------------------------------
# swapped_pins.py  Hand-off copy with a faulty abstract and report
# ------------------------------------------------------------------

# Bad input for the hand-off read-back: every view is linked from the real
# hand-off except the abstract, which is the writer's own with TopMetal1
# still obstructed and the shapes of rx_data0[0] and rx_data0[1]
# exchanged, and the Gray-bus report, in which one bus missed.

import os
import re
import sys

FIRST, SECOND = "rx_data0[0]", "rx_data0[1]"


def port_lines(lines, pin):
    """Index range of the PORT body of a pin."""
    start = lines.index(f"  PIN {pin}\n")
    begin = next(n for n in range(start, len(lines)) if lines[n].strip() == "PORT") + 1
    end = next(n for n in range(begin, len(lines)) if lines[n].strip() == "END")
    return begin, end


def main():
    source_dir, work_dir, target_dir = sys.argv[1:]
    os.makedirs(target_dir, exist_ok=True)
    for name in os.listdir(target_dir):
        os.remove(os.path.join(target_dir, name))
    for name in os.listdir(source_dir):
        if name not in ("fsw.lef", "gray_bus.txt"):
            os.symlink(os.path.realpath(os.path.join(source_dir, name)), os.path.join(target_dir, name))

    with open(os.path.join(work_dir, "fsw_bloated.lef")) as handle:
        lines = handle.readlines()
    if not any("LAYER TopMetal1" in line for line in lines[lines.index("  OBS\n"):]):
        sys.exit("swapped_pins: the writer's abstract has no TopMetal1 obstruction")
    (a0, a1), (b0, b1) = port_lines(lines, FIRST), port_lines(lines, SECOND)
    first, second = lines[a0:a1], lines[b0:b1]
    if a0 < b0:
        lines[b0:b1] = first
        lines[a0:a1] = second
    else:
        lines[a0:a1] = second
        lines[b0:b1] = first
    with open(os.path.join(target_dir, "fsw.lef"), "w") as handle:
        handle.writelines(lines)

    with open(os.path.join(source_dir, "gray_bus.txt")) as handle:
        report = handle.read()
    report, count = re.subn(r"^(u_lane_rx2\.rd_gray .*)met$", r"\1MISSED", report, count=1, flags=re.M)
    if count != 1:
        sys.exit("swapped_pins: no u_lane_rx2.rd_gray line in the Gray-bus report")
    with open(os.path.join(target_dir, "gray_bus.txt"), "w") as handle:
        handle.write(report)


if __name__ == "__main__":
    main()
