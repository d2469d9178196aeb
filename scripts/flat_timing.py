#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = "/opt/orfs/flow"
PLATFORM_DIR = f"{FLOW_HOME}/platforms/asap7"
MEMORIES = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"]
CORNERS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
TOP_RESULTS = "build/top/results/asap7/schorl_trc/base"
LANE_RESULTS = "build/lane/results/asap7/trc_mac_lane/base"
LANE = "trc_mac_lane"
LANES = 8
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Flat timing of the top with the lanes linked from their netlists")
parser.add_argument("--out", required=True)
parser.add_argument("--lane-only", action="store_true", help="time the lane alone, as its own top")
parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
parser.add_argument("--top-sdc", default="constraints/schorl_trc.sdc")
parser.add_argument("--lane-netlist", default=f"{LANE_RESULTS}/6_final.v")
parser.add_argument("--lane-spef", default=f"{LANE_RESULTS}/6_final.spef")
parser.add_argument("--lane-sdc", default="constraints/trc_mac_lane.sdc")
parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNERS))
parser.add_argument("--unannotated-max", type=int, default=5,
                    help="loaded drivers without parasitics that are tolerated")
parser.add_argument("--dry-run-without-top-spef", action="store_true",
                    help="read the top without parasitics to try the script on an unrouted top; never a pass")
parser.add_argument("--threads", type=int, default=4, choices=[1, 2, 3, 4])
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
args = parser.parse_args()


def stop(message):
    print(f"flat_timing: FAIL {message}")
    sys.exit(1)


# INPUTS
sta = shutil.which("sta")
if sta is None:
    stop("no sta on the path")

if args.lane_only:
    top = LANE
    netlists = [args.lane_netlist]
    spef = args.lane_spef
    sdc = args.lane_sdc
    block_count = 0
else:
    top = "schorl_trc"
    netlists = [args.top_netlist, args.lane_netlist]
    spef = "" if args.dry_run_without_top_spef else args.top_spef
    sdc = args.top_sdc
    block_count = LANES
memory_liberty = [f"{PLATFORM_DIR}/lib/NLDM/{name}.lib" for name in MEMORIES]
needed = netlists + [sdc] + memory_liberty + ([spef] if spef else []) + ([args.lane_spef] if block_count else [])
missing = [path for path in needed if not os.path.isfile(path)]
if missing:
    stop("missing " + ", ".join(missing))

# STANDARD-CELL LIBERTY
# The platform's lists are read with all three threshold flavours, so that no cell of either level goes unlinked.
liberty = {}
for corner in args.corners:
    variable = CORNERS[corner]
    command = ["make", "-s", "-C", FLOW_HOME, f"DESIGN_CONFIG={ROOT}/flow/top/config.mk",
               "ASAP7_USE_VT=LVT RVT SLVT", f"print-{variable}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        stop(f"make print-{variable} ran past 300 s")
    except OSError as error:
        stop(f"make print-{variable}: {error}")
    match = re.search(rf"^{variable}: (.+)$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not match:
        stop(f"make print-{variable} gave no list:\n{result.stdout}")
    liberty[corner] = match.group(1).split()
    missing = [path for path in liberty[corner] if not os.path.isfile(path)]
    if missing or not liberty[corner]:
        stop(f"{variable} names missing files: {', '.join(missing)}")

# SESSIONS
os.makedirs(args.out, exist_ok=True)
keys = ["blocks", "spef_reads", "setup_wns", "setup_tns", "setup_violations", "hold_wns", "hold_tns",
        "hold_violations", "unannotated", "partial", "unloaded", "unconstrained", "bounded", "unclocked"]
results = []
failures = []
for mode in args.modes:
    for corner in args.corners:
        run = f"{mode}_{corner}"
        folder = os.path.join(args.out, run)
        os.makedirs(folder, exist_ok=True)
        environment = dict(os.environ,
                           FLAT_TOP=top, FLAT_MODE=mode, FLAT_CORNER=corner,
                           FLAT_LIBERTY=" ".join(liberty[corner]), FLAT_MEMORY_LIBERTY=" ".join(memory_liberty),
                           FLAT_NETLISTS=" ".join(netlists), FLAT_SPEF=spef, FLAT_SDC=sdc,
                           FLAT_BLOCK=LANE if block_count else "", FLAT_BLOCK_COUNT=str(block_count),
                           FLAT_BLOCK_SPEF=args.lane_spef if block_count else "",
                           FLAT_OUT=folder, FLAT_THREADS=str(args.threads),
                           TOP_CONSTRAINTS=os.path.dirname(sdc) or ".")
        environment.pop("SIGNOFF_MODE", None)
        log_path = os.path.join(folder, "sta.log")
        command = [sta, "-no_init", "-no_splash", "-exit", f"{ROOT}/scripts/flat_timing.tcl"]
        start = time.time()
        try:
            result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired as timeout:
            with open(log_path, "w") as log:
                log.write(timeout.stdout.decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or ""))
            failures.append(f"{run}: sta ran past {args.timeout} s, see {log_path}")
            continue
        with open(log_path, "w") as log:
            log.write(result.stdout)
        seconds = time.time() - start

        for line in result.stdout.splitlines():
            if line.startswith("FAIL"):
                failures.append(f"{run}: {line[5:]}")
        match = re.search(r"^FLAT_RESULT (.*)$", result.stdout, re.MULTILINE)
        if result.returncode != 0 or not match:
            failures.append(f"{run}: sta exit {result.returncode} without a result, see {log_path}")
            continue
        fields = dict(item.split("=", 1) for item in match.group(1).split())
        if any(key not in fields for key in keys):
            failures.append(f"{run}: result line lacks {[key for key in keys if key not in fields]}")
            continue
        figures = {key: float(fields[key]) for key in keys}
        figures.update(mode=mode, corner=corner, seconds=seconds,
                       crossing_setup=fields.get("crossing_setup", "none"), crossing_hold=fields.get("crossing_hold", "none"),
                       held_enables=int(fields.get("held_enables", 0)))
        results.append(figures)

        # VERDICT
        # A design without a constrained path reports an infinite slack, which is no pass.
        spef_warnings = len(re.findall(r"^Warning \d+: \S+\.spef", result.stdout, re.MULTILINE))
        if abs(figures["setup_wns"]) > 1e9 or abs(figures["hold_wns"]) > 1e9:
            failures.append(f"{run}: no constrained path")
        if figures["setup_wns"] < 0 or figures["setup_violations"] > 0:
            failures.append(f"{run}: setup WNS {figures['setup_wns']:.2f} ps over {figures['setup_violations']:.0f} endpoints")
        if figures["hold_wns"] < 0 or figures["hold_violations"] > 0:
            failures.append(f"{run}: hold WNS {figures['hold_wns']:.2f} ps over {figures['hold_violations']:.0f} endpoints")
        if block_count and "none" in (figures["crossing_setup"], figures["crossing_hold"]):
            failures.append(f"{run}: no timed path crosses into or out of the lanes")
        if figures["spef_reads"] != (1 if spef else 0) + block_count:
            failures.append(f"{run}: {figures['spef_reads']:.0f} SPEF files read")
        if spef_warnings:
            failures.append(f"{run}: {spef_warnings} warnings while reading SPEF, see {log_path}")
        if figures["unannotated"] > args.unannotated_max or figures["partial"] > 0:
            failures.append(f"{run}: {figures['unannotated']:.0f} loaded drivers without and {figures['partial']:.0f} "
                            f"with partial parasitics (at most {args.unannotated_max} and 0), see {folder}/annotation.rpt")
        if figures["unconstrained"] > 0 or figures["unclocked"] > 0:
            failures.append(f"{run}: {figures['unconstrained']:.0f} unconstrained endpoints and {figures['unclocked']:.0f} "
                            f"register clock pins without a clock, see {folder}/check_setup.rpt")

# SUMMARY
lines = [("DRY RUN without the top's parasitics. " if args.dry_run_without_top_spef else "")
         + f"Flat timing of {top}" + (f" with {block_count} x {LANE} from its netlist" if block_count else ""),
         "",
         f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'setup viol':>10} "
         f"{'hold WNS':>10} {'hold TNS':>10} {'hold viol':>10} {'unannotated':>12} {'seconds':>8}"]
for figures in results:
    lines.append(f"{figures['mode']:6} {figures['corner']:6} {figures['setup_wns']:10.2f} {figures['setup_tns']:10.2f} "
                 f"{figures['setup_violations']:10.0f} {figures['hold_wns']:10.2f} {figures['hold_tns']:10.2f} "
                 f"{figures['hold_violations']:10.0f} {figures['unannotated']:5.0f} ({figures['unloaded']:3.0f} unloaded) "
                 f"{figures['seconds']:8.0f}")
lines.append("")
for figures in results:
    line = f"{figures['mode']} {figures['corner']}: {figures['bounded']:.0f} endpoints bounded by set_max_delay alone"
    if figures["held_enables"]:
        line += f", scan_en held at {figures['held_enables']} scan flop SE pins"
    if block_count:
        line += (f", worst path across the levels {figures['crossing_setup']} ps setup and "
                 f"{figures['crossing_hold']} ps hold")
    lines.append(line)
lines.append("")
lines.append("Slack in ps. Worst paths in MODE_CORNER/setup_paths.rpt and hold_paths.rpt"
             + (", those across the levels in crossing_setup_paths.rpt and crossing_hold_paths.rpt." if block_count else "."))
if args.dry_run_without_top_spef:
    failures.append("DRY RUN: the top was read without parasitics, so nothing here is signed off")
lines += [f"FAIL {failure}" for failure in failures]
lines.append("flat_timing: " + ("FAIL" if failures else "passed"))
with open(os.path.join(args.out, "summary.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
