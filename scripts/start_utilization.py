#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys

TARGET = 52.0                   # the specification's starting utilization, in percent
TOLERANCE = 1.0                 # percentage points either side

parser = argparse.ArgumentParser(description="Starting utilization of the top: synthesized cells of both levels and SRAMs over the core")
parser.add_argument("--top-stat", default="build/top/reports/asap7/schorl_trc/base/synth_stat.txt")
parser.add_argument("--lane-stat", default="build/lane/reports/asap7/trc_mac_lane/base/synth_stat.txt")
parser.add_argument("--outline", default="build/top/floorplan/outline.mk", help="outline.mk of floorplan_top.py, for CORE_AREA")
parser.add_argument("--platform-dir", default="/opt/orfs/flow/platforms/asap7")
parser.add_argument("--lanes", type=int, default=8)
parser.add_argument("--target", type=float, default=TARGET)
parser.add_argument("--tolerance", type=float, default=TOLERANCE)
args = parser.parse_args()

# The areas are counted exactly as the floorplan generator counts them, from its own functions.
generator_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan_top.py")
spec = importlib.util.spec_from_file_location("floorplan_top", generator_path)
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)


def core_area(path):
    with open(path) as outline:
        match = re.search(r"^export\s+CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", outline.read(), re.MULTILINE)
    if not match:
        raise floorplan.FloorplanError(f"{path}: no CORE_AREA")
    left, bottom, right, top = (float(value) for value in match.groups())
    if right <= left or top <= bottom:
        raise floorplan.FloorplanError(f"{path}: empty core {match.groups()}")
    return right - left, top - bottom


try:
    lef_dir = os.path.join(args.platform_dir, "lef")
    cell_lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                 if re.match(r"asap7sc7p5t_28_[A-Z]+_1x_\d+a\.lef$", name)]
    sizes = floorplan.lef_sizes(cell_lefs + [os.path.join(lef_dir, f"{name}.lef") for name in floorplan.MEMORIES])

    top_counts = floorplan.cell_counts(args.top_stat)
    lane_counts = floorplan.cell_counts(args.lane_stat)
    lanes = top_counts.get(floorplan.LANE, 0)
    if lanes != args.lanes:
        raise floorplan.FloorplanError(f"{args.top_stat}: {lanes} instances of {floorplan.LANE}, expected {args.lanes}")
    memories = {name: top_counts.get(name, 0) for name in floorplan.MEMORIES}
    if not any(memories.values()):
        raise floorplan.FloorplanError(f"{args.top_stat}: no SRAM macro")

    top_area = floorplan.cell_area(top_counts, sizes, set(floorplan.MEMORIES) | {floorplan.LANE})
    lane_area = floorplan.cell_area(lane_counts, sizes, set())
    memory_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in memories.items())
    width, height = core_area(args.outline)
except (floorplan.FloorplanError, OSError) as error:
    print(f"start_utilization: FAIL {error}")
    sys.exit(1)

# COMPUTATION
core = width * height
used = top_area + lanes * lane_area + memory_area
utilization = 100.0 * used / core
print(f"top cells          {top_area:12.1f} um2  ({sum(count for name, count in top_counts.items() if name not in memories and name != floorplan.LANE)} cells)")
print(f"lane cells         {lane_area:12.1f} um2  x {lanes} = {lanes * lane_area:.1f} um2")
for name, count in memories.items():
    print(f"{name:18} {sizes[name][0] * sizes[name][1]:12.1f} um2  x {count} = {count * sizes[name][0] * sizes[name][1]:.1f} um2")
print(f"used               {used:12.1f} um2")
print(f"core               {core:12.1f} um2  ({width:.3f} x {height:.3f} um)")
print(f"utilization        {utilization:12.2f} %    (target {args.target:g} +/- {args.tolerance:g})")
if abs(utilization - args.target) > args.tolerance:
    print(f"start_utilization: FAIL {utilization:.2f}% is more than {args.tolerance:g} percentage points from {args.target:g}%")
    sys.exit(1)
print("start_utilization: passed")
