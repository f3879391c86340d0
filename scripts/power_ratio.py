#!/usr/bin/env python3
# Power-virus power against the sustained workload's, from two sign-off reports
import argparse
import json
import sys
from pathlib import Path

MIN_RATIO = 1.3


def power_mw(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  power_ratio: cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        sys.exit(f"FAIL  power_ratio: {path} has no power check")
    if check.get("status") != "pass":
        sys.exit(f"FAIL  power_ratio: the power check in {path} says {check.get('status')}")
    if "power_mw" not in report.get("figures", {}):
        sys.exit(f"FAIL  power_ratio: {path} has no power_mw figure")
    return report["name"], float(report["figures"]["power_mw"])


parser = argparse.ArgumentParser()
parser.add_argument("virus", type=Path, help="report.json of the virus workload's run")
parser.add_argument("sustained", type=Path, help="report.json of the sustained workload's run")
args = parser.parse_args()

virus_name, virus = power_mw(args.virus)
sustained_name, sustained = power_mw(args.sustained)
if virus_name != sustained_name:
    sys.exit(f"FAIL  power_ratio: the reports are of {virus_name} and {sustained_name}")
if sustained <= 0.0:
    sys.exit(f"FAIL  power_ratio {virus_name}: sustained power is {sustained} mW")

ratio = virus / sustained
verdict = "PASS" if ratio >= MIN_RATIO else "FAIL"
print(f"{verdict}  power_ratio {virus_name}: virus {virus:.3f} mW, sustained {sustained:.3f} mW, "
      f"ratio {ratio:.3f} (at least {MIN_RATIO})")
sys.exit(0 if verdict == "PASS" else 1)
