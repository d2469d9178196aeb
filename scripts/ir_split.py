#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
# The specification's static drop per rail, in percent of the supply, and its split between the levels
LANE_LIMIT = 0.5
TOP_LIMIT = 2.5
SUM_LIMIT = 3.0

parser = argparse.ArgumentParser(description="Static IR drop of the lane and the top against the split of the budget")
parser.add_argument("--lane", required=True, help="report.json of the lane's signoff run")
parser.add_argument("--top", required=True, help="report.json of the top's signoff run")
parser.add_argument("--lane-design", default="trc_mac_lane")
parser.add_argument("--top-design", default="schorl_trc")
args = parser.parse_args()


class ReportError(Exception):
    pass


def drops(path, design):
    """Worst static drop of each rail, in percent, from the ir check of one signoff report."""
    with open(path) as report_file:
        try:
            report = json.load(report_file)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path}: not JSON ({error})")
    if report.get("top") != design:
        raise ReportError(f"{path}: report of {report.get('top')}, expected {design}")
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        raise ReportError(f"{path}: the ir check did not run (verdict {report.get('verdict')})")
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: the ir check ended with status '{check.get('status')}': {check.get('notes')}")
    items = {item.get("name"): item for item in check.get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReportError(f"{path}: no figure drop/{rail} in the ir check")
        match = re.match(r"\s*(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: unparsed drop/{rail}: '{item.get('text')}'")
        found[rail] = float(match.group(1))
    return found


try:
    lane = drops(args.lane, args.lane_design)
    top = drops(args.top, args.top_design)
except (ReportError, OSError) as error:
    print(f"ir_split: FAIL {error}")
    sys.exit(1)

# SPLIT
failures = []
print(f"{'rail':6} {'lane %':>8} {'top %':>8} {'sum %':>8}")
for rail in RAILS:
    total = lane[rail] + top[rail]
    print(f"{rail:6} {lane[rail]:8.4f} {top[rail]:8.4f} {total:8.4f}")
    if lane[rail] > LANE_LIMIT:
        failures.append(f"{rail}: lane {lane[rail]:.4f}% is over {LANE_LIMIT}%")
    if top[rail] > TOP_LIMIT:
        failures.append(f"{rail}: top {top[rail]:.4f}% is over {TOP_LIMIT}%")
    if total > SUM_LIMIT:
        failures.append(f"{rail}: lane and top {total:.4f}% are over {SUM_LIMIT}%")
print(f"limits: lane {LANE_LIMIT}%, top {TOP_LIMIT}%, sum {SUM_LIMIT}% on each rail")
for failure in failures:
    print(f"ir_split: FAIL {failure}")
if failures:
    sys.exit(1)
print("ir_split: passed")
