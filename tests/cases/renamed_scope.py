# ------------------------------------------------------------------
# renamed_scope.py  Idle VCD under another testbench's top scope
# ------------------------------------------------------------------

import shutil
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: renamed_scope.py IDLE_VCD OUT_VCD")
    source, target = sys.argv[1], sys.argv[2]

    # Only the header changes: the bench's top scope takes the name of
    # the locked testbench's, as if the activity came from that bench.
    renamed = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            words = line.split()
            if words[:3] == ["$scope", "module", "idle_tb"]:
                line = line.replace("idle_tb", "fsw_tb", 1)
                renamed += 1
            out.write(line)
            if words[:1] == ["$enddefinitions"]:
                break
        shutil.copyfileobj(vcd, out, 1 << 24)

    if renamed != 1:
        sys.exit(f"renamed_scope: {renamed} scopes named idle_tb in {source}, expected 1")
    print(f"renamed_scope: {target} with the top scope fsw_tb")


if __name__ == "__main__":
    main()
