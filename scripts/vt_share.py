#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
SLVT_LIMIT = 32.0               # the specification's limit, in percent of cells

parser = argparse.ArgumentParser(description="Share of SLVT cells over the top and its lanes")
parser.add_argument("--top-netlist", default="build/top/results/asap7/schorl_trc/base/6_final.v")
parser.add_argument("--lane-netlist", default="build/lane/results/asap7/trc_mac_lane/base/6_final.v")
parser.add_argument("--top", default="schorl_trc")
parser.add_argument("--lane", default="trc_mac_lane")
parser.add_argument("--lanes", type=int, default=8, help="lane instances that the top must hold")
parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
args = parser.parse_args()


class NetlistError(Exception):
    pass


def instances(path, module):
    """Cell type of every instance in one module of a flat netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.DOTALL))
    if module not in modules:
        raise NetlistError(f"{path}: no module {module}")
    cells = []
    for statement in modules[module].split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in DECLARATIONS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement '{statement[:80]}'")
        if match.group(1) in modules:
            raise NetlistError(f"{path}: {match.group(1)} is defined in the netlist; a flat netlist is expected")
        cells.append(match.group(1))
    return cells


def flavours(cells, skip):
    counts = {name: 0 for name in FLAVOURS.values()}
    for cell in cells:
        if cell in skip:
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", cell)
        if not match:
            raise NetlistError(f"cell {cell} has no ASAP7 threshold suffix")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts


try:
    top_cells = instances(args.top_netlist, args.top)
    lane_cells = instances(args.lane_netlist, args.lane)
    lanes = top_cells.count(args.lane)
    if lanes != args.lanes:
        raise NetlistError(f"{args.top_netlist}: {lanes} instances of {args.lane}, expected {args.lanes}")
    top = flavours(top_cells, set(MACROS) | {args.lane})
    lane = flavours(lane_cells, set())
except (NetlistError, OSError) as error:
    print(f"vt_share: FAIL {error}")
    sys.exit(1)

# SHARE
total = {name: top[name] + lanes * lane[name] for name in top}
cells = sum(total.values())
if cells == 0:
    print("vt_share: FAIL no standard cells counted")
    sys.exit(1)
share = 100.0 * total["SLVT"] / cells

print(f"{'level':18} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'cells':>8}")
for label, counts in [(args.top, top), (args.lane, lane), (f"{lanes} x {args.lane}", {k: lanes * v for k, v in lane.items()}),
                      ("both levels", total)]:
    print(f"{label:18} {counts['SLVT']:8d} {counts['LVT']:8d} {counts['RVT']:8d} {sum(counts.values()):8d}")
print(f"SLVT share {share:.2f}% of {cells} cells (at most {args.limit:g}%); "
      f"macros left out: {sum(top_cells.count(name) for name in MACROS)} SRAMs")
if share > args.limit:
    print(f"vt_share: FAIL SLVT share {share:.2f}% is over {args.limit:g}%")
    sys.exit(1)
print("vt_share: passed")
