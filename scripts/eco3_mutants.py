#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco3_mutants.py  ECO 3 mutants through the testbench runs
# ------------------------------------------------------------------
"""Usage: eco3_mutants.py [--bench DIR] [--runs REGEX] [--only NAME] [--jobs N]
       --source DIR --work DIR MUTANT_LIST"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

TWO_SWITCH_CASES = ["long", "none"]
BENCH_SECONDS = 900


class Mutant:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.old = []
        self.new = []


def read_mutants(path):
    mutants = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            match = re.match(r"^mutant (\S+) (\S+): (.+)$", line)
            if match:
                mutants.append(Mutant(*match.groups()))
            elif line.startswith("-") and mutants:
                mutants[-1].old.append(line[1:])
            elif line.startswith("+") and mutants:
                mutants[-1].new.append(line[1:])
            elif line.strip() and not line.startswith("#"):
                raise ValueError(f"{path}:{number}: unparsed line")
    names = [mutant.name for mutant in mutants]
    for mutant in mutants:
        if not mutant.old or names.count(mutant.name) != 1:
            raise ValueError(f"{path}: mutant {mutant.name} has no lines to replace or is listed twice")
    return mutants


# The "-" lines must stand together exactly once in the file.
def apply(mutant, root):
    path = os.path.join(root, mutant.path)
    with open(path) as file:
        lines = file.read().split("\n")
    size = len(mutant.old)
    places = [index for index in range(len(lines) - size + 1) if lines[index:index + size] == mutant.old]
    if len(places) != 1:
        raise ValueError(f"mutant {mutant.name}: its lines stand {len(places)} times in {mutant.path}")
    start = places[0]
    lines[start:start + size] = mutant.new
    with open(path, "w") as file:
        file.write("\n".join(lines))


# ==================================================================
# Runs
# ==================================================================

def bench_runs(bench):
    with open(os.path.join(bench, "design.json")) as file:
        design = json.load(file)
    runs = []
    for arguments in design["bench"]["plusargs"]:
        name = "_".join(re.sub(r"^\+(test=)?", "", word).replace("=", "_") for word in arguments.split())
        runs.append((name, "bench", arguments))
    for case in TWO_SWITCH_CASES:
        runs.append((f"two_switch_hold_{case}", "two_switch", case))
    return runs


def bench_files(tree):
    with open(os.path.join(tree, "tb", "files.f")) as file:
        listed = [line.strip() for line in file if line.strip() and not line.startswith("//")]
    rtl = sorted(os.path.join(tree, "rtl", name) for name in os.listdir(os.path.join(tree, "rtl")) if name.endswith(".v"))
    return rtl + [os.path.join(tree, name) for name in listed]


# The simulations go through make, which holds the simulator's command.
def run_one(repository, tree, folder, run):
    name, kind, arguments = run
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, f"{name}.log")
    if kind == "bench":
        command = ["make", "-s", "--no-print-directory", "-C", repository, "sim-one",
                   f"SIM_FILES={' '.join(bench_files(tree))}", f"SIM_LIST={folder}/{name}.f", "SIM_TOP=fsw_tb",
                   f"SIM_LOG={log}", f"SIM_ARGS={arguments}", f"SIM_SECONDS={BENCH_SECONDS}"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        text = open(log).read() if os.path.exists(log) else ""
        started = re.search(r"^RUN ", text, re.M) is not None
        passed = result.returncode == 0 and re.search(r"^BENCH PASS", text, re.M) is not None
        failed = re.search(r"^BENCH FAIL", text, re.M) is not None
    else:
        command = ["make", "-s", "--no-print-directory", "-C", repository, "two-switch-hold",
                   f"TWO_SWITCH_HOLD_SRC={tree}", f"TWO_SWITCH_HOLD_DIR={folder}/{name}", f"TWO_SWITCH_CASES={arguments}"]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(log, "w") as file:
            file.write(result.stdout)
        case_log = os.path.join(folder, name, f"two_switch_hold_{arguments}.log")
        text = open(case_log).read() if os.path.exists(case_log) else ""
        started = re.search(r"^INFO  delays ", text, re.M) is not None
        passed = result.returncode == 0 and re.search(r"^PASS", text, re.M) is not None
        failed = re.search(r"^FAIL", text, re.M) is not None
        log = case_log
    if passed:
        verdict = "pass"
    elif not started:
        verdict = "no start"
    elif failed:
        verdict = "fail"
    else:
        verdict = "no verdict"
    first = ""
    for line in text.splitlines():
        if re.match(r"^(\s*\d+\s+)?(ERROR|RULE|FAIL)\b", line):
            first = re.sub(r"\s+", " ", line.strip())[:150]
            break
    return name, verdict, first, log


# ==================================================================
# Trees
# ==================================================================

def make_tree(source, bench, tree, mutant=None):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(tree, "rtl"))
    for part in ("tb", "model"):
        shutil.copytree(os.path.join(bench, part), os.path.join(tree, part))
    shutil.copy(os.path.join(bench, "design.json"), tree)
    if mutant:
        apply(mutant, tree)


def run_all(repository, jobs, work):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for key, tree, run in work:
            folder = os.path.join(os.path.dirname(tree), "logs")
            futures[pool.submit(run_one, repository, tree, folder, run)] = key
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            results[key] = future.result()
            name, verdict, first, _ = results[key]
            print(f"INFO  {key[0]} {name}: {verdict}{'  ' + first if first and verdict != 'pass' else ''}", flush=True)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="release 2.1 sources, rtl/ of which is mutated")
    parser.add_argument("--bench", help="tree whose tb/, model/ and design.json run, the sources by default")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", default=".", help="regular expression on the run names")
    parser.add_argument("--only", help="mutant names, separated by commas")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("mutants")
    arguments = parser.parse_args()
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.abspath(arguments.source)
    bench = os.path.abspath(arguments.bench or arguments.source)
    work = os.path.abspath(arguments.work)

    try:
        mutants = read_mutants(arguments.mutants)
        if arguments.only:
            chosen = arguments.only.split(",")
            mutants = [mutant for mutant in mutants if mutant.name in chosen]
        runs = [run for run in bench_runs(bench) if re.search(arguments.runs, run[0])]
        if not mutants or not runs:
            print(f"FAIL  eco3 mutants: {len(mutants)} mutants and {len(runs)} runs chosen")
            return 1
        trees = {"design": os.path.join(work, "design", "src")}
        make_tree(source, bench, trees["design"])
        for mutant in mutants:
            trees[mutant.name] = os.path.join(work, mutant.name, "src")
            make_tree(source, bench, trees[mutant.name], mutant)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  eco3 mutants: {error}")
        return 1
    print(f"INFO  {len(mutants)} mutants, {len(runs)} runs: {' '.join(run[0] for run in runs)}", flush=True)

    # Runs that fail on the unchanged sources cannot judge a mutant.
    baseline = run_all(repository, arguments.jobs, [(("design", run[0]), trees["design"], run) for run in runs])
    good = [run for run in runs if baseline[("design", run[0])][1] == "pass"]
    for run in runs:
        if run not in good:
            _, verdict, first, log = baseline[("design", run[0])]
            print(f"INFO  run {run[0]} left out, {verdict} on the unchanged sources: {first or log}")
    if not good:
        print("FAIL  eco3 mutants: no run passes on the unchanged sources")
        return 1

    results = run_all(repository, arguments.jobs,
                      [((mutant.name, run[0]), trees[mutant.name], run) for mutant in mutants for run in good])

    # Table
    broken = []
    survivors = []
    lines = []
    for mutant in mutants:
        verdicts = {run[0]: results[(mutant.name, run[0])] for run in good}
        if any(result[1] == "no start" for result in verdicts.values()):
            broken.append(mutant.name)
            killed_by = "does not build"
        else:
            killers = [name for name, result in verdicts.items() if result[1] != "pass"]
            if not killers:
                survivors.append(mutant.name)
            killed_by = " ".join(f"{name}{'' if verdicts[name][1] == 'fail' else '(' + verdicts[name][1] + ')'}"
                                 for name in killers) or "survived"
        lines.append((mutant.name, mutant.path, mutant.text, killed_by))
    width = max(len(line[0]) for line in lines)
    report = [f"{'mutant':<{width}}  {'file':<16}  killed by"]
    for name, path, _, killed_by in lines:
        report.append(f"{name:<{width}}  {path:<16}  {killed_by}")
    report.append("")
    for mutant in mutants:
        for run in good:
            _, verdict, first, _ = results[(mutant.name, run[0])]
            if verdict != "pass":
                report.append(f"{mutant.name} {run[0]}: {first or verdict}")
                break
    with open(os.path.join(work, "report.txt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"FIGURE eco3_mutants {len(mutants)}")
    print(f"FIGURE eco3_mutants_killed {len(mutants) - len(survivors) - len(broken)}")
    print(f"FIGURE eco3_mutants_survived {len(survivors)}")
    if broken:
        print(f"FAIL  eco3 mutants: {len(broken)} do not build: {' '.join(broken)}")
        return 1
    if survivors:
        print(f"FAIL  eco3 mutants: {len(survivors)} of {len(mutants)} survived: {' '.join(survivors)}")
        return 1
    print(f"PASS  eco3 mutants: {len(mutants)} of {len(mutants)} killed by {len(good)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
