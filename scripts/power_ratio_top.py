#!/usr/bin/env python3
# Top-level virus power against the sustained workload's, with each lane at its own run of the same workload
import argparse
import json
import re
import sys
from pathlib import Path

MIN_RATIO = 1.3

TOTAL = re.compile(r"^([0-9.]+) mW on the run (.+), mode (\S+), corner (\S+)$")
COUNTED = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")


def fail(message):
    print(f"FAIL  power_ratio_top: {message}")
    sys.exit(1)


class Run:
    def __init__(self, role, path):
        self.role = role
        self.report = path / "report.json" if path.is_dir() else path
        try:
            report = json.loads(self.report.read_text())
        except (OSError, ValueError) as error:
            fail(f"{role}: cannot read {self.report}: {error}")
        self.name = report.get("name")
        check = report.get("checks", {}).get("power")
        if check is None:
            fail(f"{role}: {self.report} has no power check")
        if check.get("status") != "pass":
            fail(f"{role}: the power check in {self.report} says {check.get('status')}")
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"{role}: {self.report} has no power_mw figure")
        self.power_mw = float(figures["power_mw"])
        self.macro_mw = figures.get("macro_power_mw")

        totals = [TOTAL.match(item.get("text", "")) for item in check.get("items", []) if item.get("name") == "total"]
        if len(totals) != 1 or totals[0] is None:
            fail(f"{role}: the power check in {self.report} names no run")
        self.workload, self.mode, self.corner = totals[0].group(2, 3, 4)
        self.counted = {}
        for note in check.get("notes", []):
            counted = COUNTED.match(note)
            if counted:
                self.counted[counted.group(1)] = float(counted.group(2))

    def instances_of(self, cell):
        table = self.report.parent / "power" / "instances.tsv"
        try:
            rows = table.read_text().splitlines()
        except OSError as error:
            fail(f"{self.role}: no instance table beside {self.report}: {error}")
        if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
            fail(f"{self.role}: {table} has no instance and cell columns")
        return sum(1 for row in rows[1:] if row.split("\t")[1:2] == [cell])


parser = argparse.ArgumentParser()
parser.add_argument("top_virus", type=Path, help="the top's power run on the virus workload (folder or report.json)")
parser.add_argument("top_sustained", type=Path, help="the top's power run on the sustained workload")
parser.add_argument("lane_virus", type=Path, help="the lane's power run on the virus workload")
parser.add_argument("lane_sustained", type=Path, help="the lane's power run on the sustained workload")
args = parser.parse_args()

top = {"virus": Run("top virus", args.top_virus), "sustained": Run("top sustained", args.top_sustained)}
lane = {"virus": Run("lane virus", args.lane_virus), "sustained": Run("lane sustained", args.lane_sustained)}
runs = list(top.values()) + list(lane.values())

# The four runs must pair up by design and by workload
if top["virus"].name != top["sustained"].name or lane["virus"].name != lane["sustained"].name:
    fail(f"the reports are of {', '.join(str(run.name) for run in runs)}")
top_name = top["virus"].name
lane_name = lane["virus"].name
if top_name == lane_name:
    fail(f"the top's and the lane's reports are both of {top_name}")
if len({(run.mode, run.corner) for run in runs}) != 1:
    fail("the runs differ in mode or corner: " + ", ".join(f"{run.role} {run.mode} {run.corner}" for run in runs))
for workload in ("virus", "sustained"):
    if top[workload].workload != lane[workload].workload:
        fail(f"the {workload} runs differ: top on '{top[workload].workload}', lane on '{lane[workload].workload}'")
if top["virus"].workload == top["sustained"].workload:
    fail(f"both workloads are the run '{top['virus'].workload}'")

# Signoff counts every lane instance at one lane run's power, whatever the top's workload,
# so the top's own part is its total less those lanes.
print(f"{'workload':10} {'top as run':>11} {'lanes':>6} {'counted at':>11} {'own logic':>10} "
      f"{'lane run':>9} {'top':>9}  run")
power = {}
for workload in ("virus", "sustained"):
    run = top[workload]
    if lane_name not in run.counted:
        fail(f"{run.role}: {run.report} does not say what each {lane_name} counts with")
    count = run.instances_of(lane_name)
    if count == 0:
        fail(f"{run.role}: the instance table beside {run.report} has no {lane_name}")
    lanes_mw = count * run.counted[lane_name]
    if run.macro_mw is None or float(run.macro_mw) < lanes_mw - 0.005 * count:
        fail(f"{run.role}: macro power {run.macro_mw} mW does not hold {count} lanes at {run.counted[lane_name]} mW")
    own_mw = run.power_mw - lanes_mw
    if own_mw < 0.0:
        fail(f"{run.role}: {count} lanes at {run.counted[lane_name]} mW exceed the top's {run.power_mw:.3f} mW")
    power[workload] = own_mw + count * lane[workload].power_mw
    print(f"{workload:10} {run.power_mw:8.3f} mW {count:6d} {run.counted[lane_name]:8.3f} mW {own_mw:7.3f} mW "
          f"{lane[workload].power_mw:6.3f} mW {power[workload]:6.3f} mW  {run.workload}")

if power["sustained"] <= 0.0:
    fail(f"sustained power is {power['sustained']} mW")
ratio = power["virus"] / power["sustained"]
verdict = "PASS" if ratio >= MIN_RATIO else "FAIL"
print(f"{verdict}  power_ratio_top {top_name}: virus {power['virus']:.3f} mW, sustained {power['sustained']:.3f} mW, "
      f"ratio {ratio:.3f} (at least {MIN_RATIO}), each {lane_name} at its own run of the workload")
sys.exit(0 if verdict == "PASS" else 1)
