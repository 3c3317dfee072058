#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py  Design description of a patched source copy
# ------------------------------------------------------------------

import json
import sys

# Folders that the ECO source step copies. Paths into them are moved
# into the copy, every other path keeps pointing at the repository. A
# copy made from an earlier ECO's copy also moves that copy's paths.
COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, copy, earlier=None):
    if not isinstance(path, str):
        return path
    if earlier and path.startswith(earlier + "/"):
        path = path[len(earlier) + 1:]
    if path.startswith(COPIED):
        return f"{copy}/{path}"
    return path


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: eco_design.py DESIGN_JSON COPY_DIR OUT_JSON [EARLIER_COPY_DIR]")
        return 1
    source, copy, target = sys.argv[1:4]
    earlier = sys.argv[4] if len(sys.argv) == 5 else None
    with open(source) as file:
        design = json.load(file)

    design["files"] = [moved(path, copy, earlier) for path in design["files"]]
    design["inc"] = [moved(path, copy, earlier) for path in design["inc"]]
    design["model"] = moved(design["model"], copy, earlier)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy, earlier) for path in bench[key]]

    for path in design["files"] + bench["files"]:
        if not path.startswith(copy):
            print(f"FAIL  eco design: {path} lies outside the copy")
            return 1

    with open(target, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco design: {target}, {len(design['files'])} design and {len(bench['files'])} bench files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
