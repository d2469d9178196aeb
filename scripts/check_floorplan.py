#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Hold the placed top to the floorplan and scan rules")
parser.add_argument("--odb", required=True, help="placed database")
parser.add_argument("--config", default="flow/top/config.mk")
parser.add_argument("--floorplan", help="folder of floorplan_top.py's output, to compare the macro sites")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

openroad = shutil.which("openroad")
if openroad is None:
    print("check_floorplan: FAIL no openroad on the path")
    sys.exit(1)

environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_CONFIG=args.config)
if args.floorplan:
    environment["CHECK_FLOORPLAN"] = args.floorplan
os.makedirs(args.out, exist_ok=True)
log_path = os.path.join(args.out, "check_floorplan.log")
command = [openroad, "-exit", "-no_init", "-threads", "1", "scripts/check_floorplan.tcl"]
try:
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    print(f"check_floorplan: FAIL openroad ran past {args.timeout} s")
    sys.exit(1)

with open(log_path, "w") as log:
    log.write(result.stdout)
lines = [line for line in result.stdout.splitlines() if line.startswith(("ok", "FAIL", "     chain", "check_floorplan"))]
print("\n".join(lines))
if result.returncode != 0 or not any(line == "check_floorplan: passed" for line in lines):
    print(f"check_floorplan: FAIL (openroad exit {result.returncode}), see {log_path}")
    sys.exit(1)
