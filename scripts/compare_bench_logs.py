#!/usr/bin/env python3
"""Compare the run logs of two sign-off runs of the same bench items, line by line.

    compare_bench_logs.py OLD_FOLDER NEW_FOLDER [--pattern 'run.*.log']

Each folder is a sign-off check's log folder (for example bench/ or gatesim/final/).
Every run log of one must have a twin of the same name in the other. Lines that
differ are sorted into the known kinds below, each with its reason; any other
differing line, a log missing from either side, or a folder without logs fails
the comparison (exit 1). The simulator's closing lines give host time and the
bench's file name, so they differ between any two runs from two checkouts.
"""

import argparse
import difflib
import glob
import os
import re
import sys

# kind, reason, pattern of a line that may be added (+), removed (-) or either (*)
KNOWN = [
    ("revision", "the revised monitor names its rule set and how it takes memory accesses", "+",
     re.compile(r"^power rules 1\.[012]: memory accesses taken at the rising edges of the memory clock pins$")),
    ("finish", "the simulator's $finish line names the bench's file and line: another checkout, "
     "and one line lower for the monitor's new scan_en port", "*",
     re.compile(r"^- \S+/tb/iqc_tb\.sv:\d+: Verilog \$finish$")),
    ("host", "the simulator's closing lines give wall time, speed and memory of the host", "*",
     re.compile(r"^- Verilator: (\$finish at .*; walltime .*|cpu .* on \d+ threads?; allocated .*)$")),
]


def compare(old_dir, new_dir, pattern):
    old_logs = {os.path.basename(p) for p in glob.glob(os.path.join(old_dir, pattern))}
    new_logs = {os.path.basename(p) for p in glob.glob(os.path.join(new_dir, pattern))}
    problems = []
    if not old_logs or not new_logs:
        problems.append(f"no logs matching {pattern} in {old_dir if not old_logs else new_dir}")
    for name in sorted(old_logs ^ new_logs):
        problems.append(f"{name}: only in {old_dir if name in old_logs else new_dir}")
    counts = {kind: 0 for kind, _, _, _ in KNOWN}
    same = 0
    for name in sorted(old_logs & new_logs):
        with open(os.path.join(old_dir, name), errors="replace") as handle:
            old = handle.read().splitlines()
        with open(os.path.join(new_dir, name), errors="replace") as handle:
            new = handle.read().splitlines()
        equal = True
        for line in difflib.ndiff(old, new):
            sign, text = line[:1], line[2:]
            if sign not in "+-":
                continue
            equal = False
            for kind, _, side, regex in KNOWN:
                if side in ("*", sign) and regex.match(text):
                    counts[kind] += 1
                    break
            else:
                problems.append(f"{name}: {'added' if sign == '+' else 'removed'}: {text}")
        same += equal
    total = len(old_logs & new_logs)
    print(f"compare_bench_logs: {total} run logs in both {old_dir} and {new_dir}, {same} equal")
    for kind, reason, side, _ in KNOWN:
        print(f"compare_bench_logs: {counts[kind]} lines {'added' if side == '+' else 'changed'}: {kind}: {reason}")
    for problem in problems:
        print(f"compare_bench_logs: UNEXPLAINED {problem}")
    if problems:
        print(f"compare_bench_logs: FAIL, {len(problems)} differences without a known reason")
        return 1
    print("compare_bench_logs: PASS, every other line is equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--pattern", default="run.*.log")
    args = parser.parse_args()
    sys.exit(compare(args.old, args.new, args.pattern))


if __name__ == "__main__":
    main()
