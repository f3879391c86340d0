#!/usr/bin/env python3
# SAIF of a time window, from two dumps of one run that stop at the window's ends
import argparse
import re
import sys
from pathlib import Path

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")


def fail(message):
    sys.exit(f"FAIL  saif_window: {message}")


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("early", type=Path, help="SAIF of the run up to the window's start")
parser.add_argument("late", type=Path, help="SAIF of the same run up to the window's end")
parser.add_argument("--scope", required=True, help="instance path kept, such as fbc_activity/bench/dut")
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

early = read_lines(args.early)
late = read_lines(args.late)
if len(early) != len(late):
    fail(f"{args.early} and {args.late} differ in structure ({len(early)} and {len(late)} lines)")
scope = args.scope.split("/")

# Window length from the two durations
start = end = None
for first, second in zip(early, late):
    match_early, match_late = DURATION.match(first), DURATION.match(second)
    if match_early and match_late:
        start, end = int(match_early.group(1)), int(match_late.group(1))
        break
if start is None or end <= start:
    fail(f"no window between the durations of {args.early} and {args.late}")
length = end - start

# Walk both files together, keeping the scope's subtree and the instances above it
output = []
path = []
blocks = []
nets = 0
toggles = 0
for number, (first, second) in enumerate(zip(early, late), 1):
    inside = path[:len(scope)] == scope and len(path) >= len(scope)
    instance = INSTANCE.match(second)
    if instance:
        if INSTANCE.match(first) is None or INSTANCE.match(first).group(1) != instance.group(1):
            fail(f"line {number}: the instances differ")
        path.append(instance.group(1))
        blocks.append("instance")
        if path[:len(scope)] == scope[:len(path)]:
            output.append(second)
        continue
    if second.strip() == "(NET":
        blocks.append("net")
        if inside:
            output.append(second)
        continue
    if second.strip() == ")" and blocks:
        kind = blocks.pop()
        if kind == "instance":
            if path[:len(scope)] == scope[:len(path)]:
                output.append(second)
            path.pop()
        elif inside:
            output.append(second)
        continue
    net = NET.match(second)
    if net:
        before = NET.match(first)
        if before is None or before.group(2) != net.group(2):
            fail(f"line {number}: the nets differ")
        high = int(net.group(4)) - int(before.group(4))
        count = int(net.group(5)) - int(before.group(5))
        if not 0 <= high <= length or count < 0:
            fail(f"line {number}: {net.group(2)} has high time {high} and {count} toggles in the window")
        if inside:
            output.append(f"{net.group(1)}({net.group(2)} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) "
                          f"(TC {count}))")
            nets += 1
            toggles += count
        continue
    if DURATION.match(second):
        output.append(f"(DURATION {length})")
        continue
    if blocks:
        fail(f"line {number}: cannot read '{second.strip()}'")
    output.append(second)

if blocks:
    fail(f"{args.late} ends inside a block")
if nets == 0:
    fail(f"no net under {args.scope}")
args.output.write_text("\n".join(output) + "\n")
print(f"PASS  saif_window: {nets} bits under {args.scope}, {toggles} toggles in {length} time units, "
      f"written to {args.output}")
