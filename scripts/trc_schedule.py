#!/usr/bin/env python3
import argparse
import math
import random
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import trc_filter as flt  # noqa: E402

LOOP_LIMIT = 40
TRACK_SPACING = 40        # cycles between two clusters of one track that the cluster finder guarantees

# PIPELINE TIMING
# Cycles count from the accept edge (edge 0).  A value is ready in cycle c when the
# register that holds it was loaded at edge c.
READ_READY = 2            # SRAM read at 0, slice register at 1, transport register at 2
COEFF_READY = 3           # row step, its square and twice it, and accumulator preset
RETURN_LATENCY = 5        # operand register, two multiply stages, pair sum, accumulate
QUANT_LATENCY = 3         # residual and step, rounding add, shift
RECIP_LATENCY = 4         # normalize, table, three adjugate products, shift
SIDE_UPDATE_LATENCY = 4   # narrow products, alignment, sum, shift into the write register
RECORD_LATENCY = 1        # escape decision into the record register
WRITE_LATENCY = 3         # transport back, write register, SRAM write


def initial_ready():
    # the word is captured into the working set together with the coefficients
    ready = {}
    for name in flt.WORD_NAMES:
        ready[name] = COEFF_READY
    for name in ("a", "a2x", "asq"):
        ready[name] = COEFF_READY
    return ready


def accumulator_start(term):
    """The cycle from which a term's destination holds its preset value."""
    if term.dst.startswith("pn"):
        return None
    return COEFF_READY


def grid_period(products, lanes):
    """The smallest divisor of the track spacing that the lanes can serve.

    A grid that divides TRACK_SPACING puts a track's next cluster, offered exactly that many
    cycles later, on a grid edge, so it is accepted without waiting.
    """
    least = math.ceil(products / lanes)
    return min(d for d in range(least, TRACK_SPACING + 1) if TRACK_SPACING % d == 0)


class Schedule:
    def __init__(self, lanes, seed=None):
        self.lanes = lanes
        self.random = random.Random(seed) if seed is not None else None
        self.terms = flt.array_program()
        self.products = sum(len(term.products) for term in self.terms)
        self.ii = grid_period(self.products, lanes)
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
                if self.deferred(term):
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
        events["record_ready"] = max(ready["ry_hat"], events["det_ready"]) + RECORD_LATENCY
        side_inputs = [ready[name] for name in ("si00", "ry_hat", "xp0", "xp1") + GAIN_NAMES]
        finals = [ready_of(t.dst) for t in self.terms if t.dst.startswith(("xn", "pn"))]
        # the write register takes the final accumulators one cycle after they land
        events["update_ready"] = max([f + 1 for f in finals] + [max(side_inputs) + SIDE_UPDATE_LATENCY])
        events["side_start"] = events["update_ready"] - SIDE_UPDATE_LATENCY
        events["side_ready"] = events["update_ready"]
        events["write_edge"] = events["update_ready"] + WRITE_LATENCY
        self.ready = ready
        self.landing = landing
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

    def deferred(self, term):
        """In a search try, holds back a term that is off the critical path, to free its phase."""
        if self.random is None or term.dst in ("pp00", "pp01", "pp11", "xp0", "xp1", "det"):
            return False
        return self.random.random() < 0.3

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
        problems += self.check_chains(landing)
        if self.loop() % self.ii == 0:
            problems.append("loop of %d cycles is a multiple of II, so a write-back meets a read" % self.loop())
        if self.loop() > LOOP_LIMIT:
            problems.append("loop of %d cycles exceeds %d" % (self.loop(), LOOP_LIMIT))
        return problems

    def fixed_reads(self):
        """Reads outside the array: quantizer, reciprocal, side update and write register."""
        events = self.events
        reads = []
        for name in ("xp0", "xp1", "s00", "s11"):
            reads.append((name, events["quant_start"]))
        for name in ("s00", "s01", "s11"):
            reads.append((name, events["det_ready"] + RECIP_LATENCY - 2))
        for name in ("xp0", "xp1"):
            reads.append((name, events["side_start"]))
        for name in ("xn2", "xn3", "xn4", "pn22", "pn23", "pn24", "pn33", "pn34", "pn44"):
            reads.append((name, events["update_ready"] - 1))
        return reads

    def check_chains(self, landing):
        """Each word value and the accumulators preset from it share one register chain.

        A read of a chain value is valid only while the chain holds that value: every
        term of it and of the earlier values has landed, and no later value has.
        Between two accumulated values the chain is clipped to 20 bits, which needs a
        free edge after the last landing of the first.
        """
        problems = []
        reads = self.fixed_reads()
        for index, cycle in self.issue.items():
            for _, name_a, name_b in self.terms[index].products:
                reads.extend([(name_a, cycle), (name_b, cycle)])
        for name, cycle in reads:
            name = {"s00": "pp00", "s01": "pp01", "s11": "pp11"}.get(name, name)
            chain = chain_of(name)
            if chain is None:
                continue
            members = chain_members(chain)
            position = members.index(name)
            for later, member in enumerate(members):
                for edge in landing.get(member, []):
                    if later <= position and edge > cycle:
                        problems.append("%s read at %d before %s lands at %d" % (name, cycle, member, edge))
                    if later > position and edge <= cycle:
                        problems.append("%s read at %d after %s lands at %d" % (name, cycle, member, edge))
        for chain in flt.WORD_NAMES:
            members = [m for m in chain_members(chain) if m in landing]
            for first, second in zip(members, members[1:]):
                if max(landing[first]) + 1 >= min(landing[second]):
                    problems.append("no clip edge between %s and %s" % (first, second))
        for name in landing:
            count = sum(1 for t in self.terms if t.dst == name)
            if count > 1 and not name.startswith(("pp", "xp")):
                problems.append("%s sums %d terms outside the prediction" % (name, count))
        return problems

    def clip_edge(self, chain):
        members = [m for m in chain_members(chain) if m in self.landing]
        if len(members) < 2:
            return -1
        return max(self.landing[members[0]]) + 1


GAIN_NAMES = ("k20", "k21", "k30", "k31", "k40", "k41")


def chain_of(name):
    """The word value whose register chain holds an accumulated value."""
    if name in flt.WORD_NAMES:
        return name
    if name[:2] in ("xp", "xn"):
        return "x" + name[2:]
    if name[:2] in ("pp", "pn"):
        return "p" + name[2:]
    return None


def chain_members(chain):
    """Values a chain holds in order: the stored value, then its accumulators."""
    if chain[0] == "x":
        candidates = ["xp" + chain[1:], "xn" + chain[1:]]
    else:
        candidates = ["pp" + chain[1:], "pn" + chain[1:]]
    dsts = {term.dst for term in flt.array_program()}
    return [chain] + [name for name in candidates if name in dsts]


SEARCH_TRIES = 400


def best_schedule(lanes):
    """The shortest proved loop over the plain list schedule and a fixed set of seeded tries."""
    best = Schedule(lanes).build()
    for seed in range(SEARCH_TRIES):
        try:
            trial = Schedule(lanes, seed).build()
        except SystemExit:
            continue
        if not trial.check() and (best.check() or trial.loop() < best.loop()):
            best = trial
    return best


def table_rows(lane_counts):
    rows = []
    for lanes in lane_counts:
        schedule = best_schedule(lanes)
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
    lines.append("  // Every unit uses a part of the package.")
    lines.append("  /* verilator lint_off UNUSEDPARAM */")
    lines.append("")
    lines.append("  localparam int LANES = %d;" % schedule.lanes)
    lines.append("  localparam int II = %d;" % schedule.ii)
    lines.append("  localparam int PHASE_BITS = %d;" % max(1, (schedule.ii - 1).bit_length()))
    lines.append("  localparam int PRODUCTS = %d;" % schedule.products)
    lines.append("  localparam int TERMS = %d;" % len(schedule.terms))
    lines.append("  localparam int RETURN_LATENCY = %d;" % RETURN_LATENCY)
    lines.append("  localparam int COEFF_READY = %d;" % COEFF_READY)
    lines.append("  localparam int QUANT_LATENCY = %d;" % QUANT_LATENCY)
    lines.append("  localparam int RECIP_LATENCY = %d;" % RECIP_LATENCY)
    lines.append("  localparam int SIDE_UPDATE_LATENCY = %d;" % SIDE_UPDATE_LATENCY)
    lines.append("  localparam int RECORD_LATENCY = %d;" % RECORD_LATENCY)
    for key in ("s_ready", "quant_start", "det_ready", "si_ready", "record_ready", "side_start", "side_ready",
                "update_ready", "write_edge"):
        lines.append("  localparam int CYCLE_%s = %d;" % (key.upper(), schedule.events[key]))
    lines.append("  localparam int CYCLE_RY_HAT_READY = %d;" % schedule.ready["ry_hat"])
    lines.append("  localparam int LOOP_CYCLES = %d;" % schedule.loop())
    lines.append("")
    lines.append("  // VALUE INDICES")
    for name in names:
        if name in alias:
            continue
        lines.append("  localparam int V_%s = %d;" % (name.upper(), index[name]))
    lines.append("  localparam int VALUES = %d;" % len([n for n in names if n not in alias]))
    lines.append("")
    lines.append("  // REGISTER CHAINS: the word value that holds each accumulator, -1 for none")
    chains = []
    for name in names:
        if name in alias:
            continue
        chain = chain_of(name)
        chains.append(index[chain] if chain is not None else -1)
    lines.append("  localparam int VALUE_CHAIN [VALUES] = '{%s};" % ", ".join(str(v) for v in chains))
    lines.append("  localparam int CHAIN_CLIP_EDGE [%d] = '{%s};" % (
        len(flt.WORD_NAMES), ", ".join(str(schedule.clip_edge(name)) for name in flt.WORD_NAMES)))
    lines.append("")
    lines.append("  // CROSS TERMS: p0i and p1i are k_i0 and k_i1 shifted by this base minus ry or rz, i = 2, 3, 4")
    bases = [flt.COV_EXP[i] + flt.COV_EXP[0] - flt.GAIN_EXP[i] for i in (2, 3, 4)]
    lines.append("  localparam int CROSS_SHIFT_BASE [3] = '{%s};" % ", ".join(str(b) for b in bases))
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
    lines.append("  /* verilator lint_on UNUSEDPARAM */")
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
    schedule = best_schedule(args.lanes)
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
