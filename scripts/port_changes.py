#!/usr/bin/env python3
# ------------------------------------------------------------------
# port_changes.py  Port timing of two releases compared
# ------------------------------------------------------------------

import glob
import os
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line '{text}'")
            port, clock, kind, value, slack = fields
            figures[(port, clock, kind)] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    if len(sys.argv) != 3:
        print("FAIL  port changes: usage port_changes.py OLD_PORTS_DIR NEW_PORTS_DIR")
        return 2
    old_dir, new_dir = sys.argv[1:]
    models = sorted(os.path.basename(path) for path in glob.glob(os.path.join(old_dir, "*.txt")))
    if not models:
        print(f"FAIL  port changes: no port figures in {old_dir}")
        return 1

    total = differ = over_ps = 0
    worst = {"func": (0.0, ""), "shift": (0.0, "")}
    worst_scan = (0.0, "")
    try:
        for model in models:
            new_path = os.path.join(new_dir, model)
            if not os.path.exists(new_path):
                print(f"FAIL  port changes: no {new_path}")
                return 1
            old = read_figures(os.path.join(old_dir, model))
            new = read_figures(new_path)
            if set(old) != set(new):
                print(f"FAIL  port changes: {model} lists other figures ({len(old)} against {len(new)})")
                return 1
            for key, value in old.items():
                change = abs(new[key] - value) * 1000.0
                total += 1
                if change > 0.05:
                    differ += 1
                if change > 1.0:
                    over_ps += 1
                label = f"{key[0]} {key[2]} ({model[:-4]})"
                if key[0].startswith("scan_out"):
                    worst_scan = max(worst_scan, (change, label))
                else:
                    mode = model.split("_")[0]
                    worst[mode] = max(worst.get(mode, (0.0, "")), (change, label))
    except ValueError as error:
        print(f"FAIL  port changes: {error}")
        return 1

    print(f"FIGURE port_figures {total}")
    print(f"FIGURE port_figures_changed {differ}")
    print(f"FIGURE port_figures_changed_over_1ps {over_ps}")
    for mode, (change, label) in sorted(worst.items()):
        print(f"FIGURE port_change_max_ps_{mode} {change:.1f} {label}")
    print(f"FIGURE scan_out_change_max_ps {worst_scan[0]:.1f} {worst_scan[1]}")
    print(f"PASS  port changes: {len(models)} models compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
