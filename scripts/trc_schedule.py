#!/usr/bin/env python3
"""Static modulo schedule of the array terms, its proof, and the generated SystemVerilog package."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import trc_filter as flt  # noqa: E402

LOOP_LIMIT = 40

# PIPELINE TIMING
# Cycles count from the accept edge (edge 0).  A value is ready in cycle c when the
# register that holds it was loaded at edge c.
READ_READY = 2            # SRAM read at 0, slice register at 1, transport register at 2
COEFF_READY = 3           # row step, its square and twice it, and accumulator preset
RETURN_LATENCY = 4        # operand register, two multiply stages, return-path add
QUANT_LATENCY = 2         # residual and step, then rounding shift
RECIP_LATENCY = 4         # normalize, table, three adjugate products, shift
SIDE_UPDATE_LATENCY = 2   # narrow products of the inverse and the residuals, then sum
WRITE_LATENCY = 3         # transport back, write register, SRAM write


def initial_ready():
    ready = {}
    for name in flt.WORD_NAMES:
        ready[name] = READ_READY
    for name in ("a", "a2x", "asq"):
        ready[name] = COEFF_READY
    return ready


def accumulator_start(term):
    """The cycle from which a term's destination holds its preset value."""
    if term.dst.startswith("pn"):
        return None
    return COEFF_READY


class Schedule:
    def __init__(self, lanes):
        self.lanes = lanes
        self.terms = flt.array_program()
        self.products = sum(len(term.products) for term in self.terms)
        self.ii = math.ceil(self.products / lanes)
        self.issue = {}
        self.lane_of = {}
        self.events = {}

    def build(self):
        table = {}
        ready = initial_ready()
        pending = list(range(len(self.terms)))
        landing = {}

        def operands_ready(term):
            cycle = 0
            for _, name_a, name_b in term.products:
                for name in (name_a, name_b):
                    if name not in ready:
                        return None
                    cycle = max(cycle, ready[name])
            return cycle

        def dst_users_done(dst):
            return all(self.terms[k].dst != dst for k in pending)

        def refresh_events():
            events = self.events
            if "s00" not in ready and all(dst_users_done(n) for n in ("pp00", "pp01", "pp11")):
                for name, acc in (("s00", "pp00"), ("s01", "pp01"), ("s11", "pp11")):
                    ready[name] = ready_of(acc)
                events["s_ready"] = max(ready["s00"], ready["s01"], ready["s11"])
            if "ry_hat" not in ready and "s_ready" in events and all(dst_users_done(n) for n in ("xp0", "xp1")):
                start = max(events["s_ready"], ready_of("xp0"), ready_of("xp1"))
                events["quant_start"] = start
                ready["ry_hat"] = ready["rz_hat"] = start + QUANT_LATENCY
            if "si00" not in ready and "det" in landing and dst_users_done("det"):
                events["det_ready"] = ready_of("det")
                for name in ("si00", "si01", "si11"):
                    ready[name] = events["det_ready"] + RECIP_LATENCY
                events["si_ready"] = ready["si00"]
            for name in list(landing):
                if name.startswith(("pp", "xp", "k")) and dst_users_done(name):
                    ready[name] = ready_of(name)
            for (i, j) in flt.COV_PAIRS:
                if i > 2 and ("p%d%d" % (i, j)) not in landing:
                    pass

        def ready_of(name):
            base = COEFF_READY if name.startswith(("pp", "xp")) else 0
            return max([base] + landing.get(name, []))

        # predicted values that are never written are the stored ones
        for (i, j) in flt.COV_PAIRS:
            if i <= 2 and not any(t.dst == "pp%d%d" % (i, j) for t in self.terms):
                ready["pp%d%d" % (i, j)] = READ_READY

        cycle = 0
        while pending:
            refresh_events()
            placed = False
            for index in sorted(pending, key=self.priority):
                term = self.terms[index]
                start = operands_ready(term)
                if start is None or start > cycle:
                    continue
                phase = cycle % self.ii
                used = table.setdefault(phase, [])
                if len(used) + len(term.products) > self.lanes:
                    continue
                if any(self.issue.get(k) == cycle and self.terms[k].dst == term.dst for k in self.issue):
                    continue
                if not self.leaves_room(table, phase, index, pending):
                    continue
                self.issue[index] = cycle
                self.lane_of[index] = list(range(len(used), len(used) + len(term.products)))
                used.extend([index] * len(term.products))
                landing.setdefault(term.dst, []).append(cycle + RETURN_LATENCY)
                pending.remove(index)
                placed = True
            if not placed:
                cycle += 1
            if cycle > 200:
                raise SystemExit("schedule did not converge at %d lanes" % self.lanes)
        refresh_events()
        for name in landing:
            ready[name] = ready_of(name)

        events = self.events
        events["record_ready"] = max(ready["ry_hat"], events["det_ready"])
        events["side_ready"] = max(events["si_ready"], ready["ry_hat"]) + SIDE_UPDATE_LATENCY
        finals = [ready_of(t.dst) for t in self.terms if t.dst.startswith(("xn", "pn", "k"))]
        events["update_ready"] = max(finals + [events["side_ready"]])
        events["write_edge"] = events["update_ready"] + WRITE_LATENCY
        self.ready = ready
        return self

    def leaves_room(self, table, phase, index, pending):
        """After this placement, the free lanes must still hold every pending pair and single."""
        free = {p: self.lanes - len(table.get(p, [])) for p in range(self.ii)}
        free[phase] -= len(self.terms[index].products)
        rest = [k for k in pending if k != index]
        pairs = sum(1 for k in rest if len(self.terms[k].products) == 2)
        singles = len(rest) - pairs
        pair_room = sum(f // 2 for f in free.values())
        return pair_room >= pairs and sum(free.values()) >= 2 * pairs + singles

    def priority(self, index):
        term = self.terms[index]
        order = {"predict": 0, "det": 1, "gain": 2, "update": 3}[term.round]
        urgent = 0 if term.dst in ("pp00", "pp01", "pp11", "xp0", "xp1") else 1
        return (order, urgent, index)

    def loop(self):
        return self.events["write_edge"]

    def check(self):
        """Independent proof of the placed schedule."""
        problems = []
        usage = {}
        for index, cycle in self.issue.items():
            term = self.terms[index]
            for lane in self.lane_of[index]:
                key = (cycle % self.ii, lane)
                if key in usage:
                    problems.append("lane %d used twice in phase %d" % (lane, key[0]))
                usage[key] = index
        if len(usage) != self.products:
            problems.append("product count mismatch")
        landing = {}
        for index, cycle in self.issue.items():
            landing.setdefault(self.terms[index].dst, []).append(cycle + RETURN_LATENCY)
        for index, cycle in self.issue.items():
            for _, name_a, name_b in self.terms[index].products:
                for name in (name_a, name_b):
                    source = {"s00": "pp00", "s01": "pp01", "s11": "pp11"}.get(name, name)
                    if source in landing and max(landing[source]) > cycle:
                        problems.append("term %d reads %s before its last term lands" % (index, name))
                    if name in self.ready and self.ready[name] > cycle:
                        problems.append("term %d reads %s early" % (index, name))
        if self.loop() > LOOP_LIMIT:
            problems.append("loop of %d cycles exceeds %d" % (self.loop(), LOOP_LIMIT))
        return problems


def table_rows(lane_counts):
    rows = []
    for lanes in lane_counts:
        schedule = Schedule(lanes).build()
        rows.append((lanes, schedule.products, schedule.ii, 900.0 / schedule.ii, schedule.loop(), schedule.check()))
    return rows


NAMES_ORDER = None


def value_names():
    names = list(flt.WORD_NAMES) + ["a", "a2x", "asq", "ry_hat", "rz_hat", "si00", "si01", "si11"]
    for term in flt.array_program():
        if term.dst not in names:
            names.append(term.dst)
    for alias in ("s00", "s01", "s11"):
        names.append(alias)
    return names


def write_package(schedule, path):
    names = value_names()
    index = {name: k for k, name in enumerate(names)}
    alias = {"s00": "pp00", "s01": "pp01", "s11": "pp11"}
    lines = []
    lines.append("// Array schedule for LANES = %d, generated by scripts/trc_schedule.py; do not edit." % schedule.lanes)
    lines.append("package trc_schedule_pkg;")
    lines.append("")
    lines.append("  localparam int LANES = %d;" % schedule.lanes)
    lines.append("  localparam int II = %d;" % schedule.ii)
    lines.append("  localparam int PRODUCTS = %d;" % schedule.products)
    lines.append("  localparam int TERMS = %d;" % len(schedule.terms))
    lines.append("  localparam int RETURN_LATENCY = %d;" % RETURN_LATENCY)
    for key in ("s_ready", "quant_start", "det_ready", "si_ready", "record_ready", "side_ready", "update_ready", "write_edge"):
        lines.append("  localparam int CYCLE_%s = %d;" % (key.upper(), schedule.events[key]))
    lines.append("  localparam int LOOP_CYCLES = %d;" % schedule.loop())
    lines.append("")
    lines.append("  // VALUE INDICES")
    for name in names:
        if name in alias:
            continue
        lines.append("  localparam int V_%s = %d;" % (name.upper(), index[name]))
    lines.append("  localparam int VALUES = %d;" % len([n for n in names if n not in alias]))
    lines.append("")
    lines.append("  // TERMS: issue cycle, destination, shift, wide, product count, lanes, operands, signs")
    fields = {"issue": [], "dst": [], "shift": [], "wide": [], "count": [], "lane0": [], "lane1": [],
              "a0": [], "b0": [], "a1": [], "b1": [], "neg0": [], "neg1": []}
    for k, term in enumerate(schedule.terms):
        fields["issue"].append(schedule.issue[k])
        fields["dst"].append(index[term.dst])
        fields["shift"].append(term.shift)
        fields["wide"].append(int(term.wide))
        fields["count"].append(len(term.products))
        lanes = schedule.lane_of[k] + [0]
        fields["lane0"].append(lanes[0])
        fields["lane1"].append(lanes[1])
        products = term.products + [(1, term.products[0][1], term.products[0][2])]
        for slot in (0, 1):
            sign, name_a, name_b = products[slot]
            fields["a%d" % slot].append(index[alias.get(name_a, name_a)])
            fields["b%d" % slot].append(index[alias.get(name_b, name_b)])
            fields["neg%d" % slot].append(int(sign < 0))
    for key, values in fields.items():
        body = ", ".join(str(v) for v in values)
        lines.append("  localparam int TERM_%s [TERMS] = '{%s};" % (key.upper(), body))
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--package", help="write the SystemVerilog package here")
    parser.add_argument("--table", action="store_true", help="print II and loop for 6 to 10 lanes")
    args = parser.parse_args()

    status = 0
    if args.table:
        print("lanes products II Mclusters/s loop")
        for lanes, products, ii, rate, loop, problems in table_rows(range(6, 11)):
            print("%5d %8d %2d %11.1f %4d %s" % (lanes, products, ii, rate, loop, "; ".join(problems) or "proved"))
    schedule = Schedule(args.lanes).build()
    problems = schedule.check()
    for problem in problems:
        print("FAIL: %s" % problem)
        status = 1
    print("lanes %d: %d products, II %d, loop %d cycles, %s" % (
        args.lanes, schedule.products, schedule.ii, schedule.loop(), "FAIL" if status else "proved"))
    for key, value in sorted(schedule.events.items(), key=lambda item: item[1]):
        print("  %-13s %d" % (key, value))
    if args.package and not status:
        write_package(schedule, args.package)
    return status


if __name__ == "__main__":
    sys.exit(main())
