#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
CLOCK_TO_Q = 0.02
SHIFT_PERIOD = 10.0
EXTRA_CYCLES = 64

# Chain clocks at the levels we know: every other chain shifts on clk
CHAIN_CLOCKS = {"schorl_trc": {16: "pclk"}}


class CheckError(Exception):
    pass


# NETLIST PARSER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
    """, re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        else:
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"unparsed netlist {path} at line {line}: {text[position:position + 40]!r}")
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = [digits[0]] * int(width or 32)
        else:
            bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * bits_per_digit[base])
            else:
                bits.extend(format(int(digit, 16), "b").zfill(bits_per_digit[base]))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"unparsed netlist {self.path}: expected {value or 'a token'}, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise CheckError(f"unparsed netlist {self.path}: {self.peek()[1]!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            bounds = None
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    direction = token[1]
                    bounds = None
                elif token[1] == "[":
                    bounds = self.range()
                elif token[0] == "name" and token[1] not in ("wire", "logic"):
                    module.ports.append(token[1])
                    if direction:
                        module.directions[token[1]] = direction
                    if bounds:
                        module.ranges[token[1]] = bounds
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"unparsed netlist {self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise CheckError(f"unparsed netlist {self.path}: {keyword!r} in module {module.name}")
        self.take("endmodule")
        return module

    def number(self):
        token = self.take()
        if token[0] != "number":
            raise CheckError(f"unparsed netlist {self.path}: {token[1]!r} where a bit index belongs")
        return int(token[1])

    def range(self):
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            bounds = self.range()
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if token[0] == "constant":
            return constant_bits(token[1])
        if token[0] == "number":
            return constant_bits("32'd" + token[1])
        if token[0] != "name":
            raise CheckError(f"unparsed netlist {self.path}: {token[1]!r} in an expression")
        name = token[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [(name, index) for index in range(first, last + step, step)]
        self.take("]")
        return [(name, first)]

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        with open(path) as handle:
            text = handle.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def pick_top(modules, requested):
    if requested:
        if requested not in modules:
            raise CheckError(f"no module {requested} in the netlists")
        return requested
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top among {sorted(tops)}, give --top")
    return tops[0]


def leaf_cells(modules, top):
    cells = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell, _ in modules[name].instances.values():
            if cell in modules:
                pending.append(cell)
            else:
                cells.add(cell)
    return cells


# CELL MODELS
def flavourless(cell):
    match = re.match(r"^(\w+_ASAP7_75t)_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None


def kit_models():
    texts = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(KIT_MODELS, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*[(;].*?^endmodule\b", text, re.MULTILINE | re.DOTALL):
            texts.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
    return texts, primitives


def cell_library(cells, path):
    """Write the kit's models of the cells under the names the netlist uses. Returns pin directions."""
    texts, primitives = kit_models()
    directions = {}
    parts = ["// Generated by scripts/scan_shift.py from the ASAP7 kit's cell models", "`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(cells):
        stem = flavourless(cell)
        model = texts.get(stem + "_R") if stem else None
        if model is None:
            missing.append(cell)
            continue
        model = re.sub(r"^module\s+\w+", f"module {cell}", model, count=1)

        # The kit's flops have no delay, so each gets a clock-to-output delay to keep zero-delay clock trees race free
        if "altos_dff" in model:
            model, count = re.subn(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)",
                                   rf"buf #({CLOCK_TO_Q}) (\1, \2)", model)
            if count != 1:
                raise CheckError(f"cannot find the output of flop model {stem}_R")
        parts.append(model)
        parts.append("")
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", model, re.MULTILINE):
            for pin in names.split(","):
                pins[pin.strip()] = kind
        directions[cell] = pins
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing)}")
    used_primitives = set(re.findall(r"\b(altos_\w+)\s*\(", "\n".join(parts)))
    for name in sorted(used_primitives):
        parts.append(primitives[name])
        parts.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return directions


# CHAIN TRACING
class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.drivers = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return self.cell_pins.get(cell, {}).get(pin)

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                if cell in self.modules:
                    port_bits = self.modules[cell].bits(pin)
                else:
                    port_bits = [pin]
                for net, port_bit in zip(bits, port_bits):
                    if net in drivers:
                        raise CheckError(f"{name}: net {net} has two drivers")
                    drivers[net] = ("cell", instance, port_bit)
        for left, right in module.assigns:
            drivers[left] = ("alias", right)
        self.drivers[name] = drivers
        return drivers

    def connection(self, module_name, instance, port_bit):
        cell, pins = self.modules[module_name].instances[instance]
        if isinstance(port_bit, tuple):
            pin = port_bit[0]
            lookup = dict(zip(self.modules[cell].bits(pin), pins.get(pin, [])))
            return lookup.get(port_bit)
        bits = pins.get(port_bit, [])
        return bits[0] if len(bits) == 1 else None

    def walk(self, module_name, net, follow_flops, prefix=""):
        """Follow a net back through buffers, inverters, blocks and, if asked, scan flops to its source."""
        stages = []
        seen = set()
        drivers = self.driver_map(module_name)
        module = self.modules[module_name]
        while True:
            if net in seen:
                raise CheckError(f"{module_name}: loop at {net}")
            seen.add(net)
            if isinstance(net, tuple) and net[0] == "const":
                return ("const", net[1]), stages
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net), stages
            if driver[0] == "port":
                return ("port", net), stages
            if driver[0] == "alias":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell, pins = module.instances[instance]
            if cell in self.modules:
                source, inner = self.walk(cell, pin, follow_flops, prefix + instance + "/")
                stages.extend(inner)
                if source[0] != "port":
                    return source, stages
                net = self.connection(module_name, instance, source[1])
                if net is None:
                    return ("open", f"{prefix}{instance}/{source[1]}"), stages
                continue
            stem = flavourless(cell) or cell
            if re.match(r"^(BUF|HB)", stem) and pin == "Y":
                kind, upstream = "buffer", "A"
            elif re.match(r"^(INV|CKINV)", stem) and pin == "Y":
                kind, upstream = "inverter", "A"
            elif stem.startswith("ICG") and pin == "GCLK" and not follow_flops:
                kind, upstream = "gate", "CLK"
            elif stem.startswith("SDFH") and pin == "QN" and follow_flops:
                kind, upstream = "flop", "SI"
            else:
                return ("cell", f"{prefix}{instance} ({cell}/{pin})"), stages
            stages.append((kind, prefix + instance, module_name, instance))
            net = pin_net(pins, upstream)
            if net is None:
                return ("open", f"{prefix}{instance}/{upstream}"), stages

    def port_source(self, module_name, net, path):
        """Trace a clock or enable pin of a flop inside path up to a port of the top, counting inverters."""
        if net is None:
            return ("open", "pin"), 0
        source, stages = self.walk(module_name, net, False)
        inverters = sum(stage[0] == "inverter" for stage in stages)
        while source[0] == "port" and path:
            parent, instance = path[-1]
            upper = self.connection(parent, instance, source[1])
            if upper is None:
                return ("open", source[1]), inverters
            source, stages = self.walk(parent, upper, False)
            inverters += sum(stage[0] == "inverter" for stage in stages)
            path = path[:-1]
        return source, inverters

    def scan_flops(self, module_name):
        count = 0
        for cell, _ in self.modules[module_name].instances.values():
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif (flavourless(cell) or "").startswith("SDFH"):
                count += 1
        return count


def pin_net(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def bit_name(bit):
    if isinstance(bit, tuple):
        return f"{bit[0]}[{bit[1]}]" if bit[0] != "const" else f"1'b{bit[1]}"
    return bit


def bit_index(bit):
    return bit[1] if isinstance(bit, tuple) else 0


def instance_paths(design, top):
    """Map hierarchical instance prefixes to the (module, instance) pairs above them."""
    paths = {"": []}
    pending = [(top, "", [])]
    while pending:
        module_name, prefix, path = pending.pop()
        for instance, (cell, _) in design.modules[module_name].instances.items():
            if cell in design.modules:
                inner = prefix + instance + "/"
                paths[inner] = path + [(module_name, instance)]
                pending.append((cell, inner, path + [(module_name, instance)]))
    return paths


def trace_chains(design, top):
    module = design.modules[top]
    outputs = [bit for bit in module.port_bits("output") if bit_name(bit).startswith("scan_out")]
    if not outputs:
        raise CheckError(f"{top} has no scan_out port")
    paths = instance_paths(design, top)
    expected_clocks = CHAIN_CLOCKS.get(top, {})
    chains = []
    problems = []
    on_chains = set()
    for output in sorted(outputs, key=bit_index):
        index = bit_index(output)
        source, stages = design.walk(top, output, True)
        flops = [stage for stage in stages if stage[0] == "flop"]
        inverters = [stage for stage in stages if stage[0] == "inverter"]
        chain = {
            "index": index,
            "scan_in": bit_name(source[1]) if source[0] == "port" else None,
            "scan_out": bit_name(output),
            "length": len(flops),
            "inversions": len(flops) + len(inverters),
            "clock": None,
        }
        chains.append(chain)
        expected_in = "scan_in" if not isinstance(output, tuple) else f"scan_in[{index}]"
        if source[0] != "port":
            problems.append(f"chain {index}: traced back from {bit_name(output)} to {source[0]} {bit_name(source[1])}")
        elif chain["scan_in"] != expected_in:
            problems.append(f"chain {index}: starts at {chain['scan_in']}, expected {expected_in}")
        if not flops:
            problems.append(f"chain {index}: length 0")

        # Every flop of a chain shifts on one clock port with scan_en on its SE pin
        clocks = set()
        for _, full_name, module_name, instance in flops:
            if full_name in on_chains:
                problems.append(f"chain {index}: {full_name} is on two chains")
            on_chains.add(full_name)
            prefix = full_name[:len(full_name) - len(instance)]
            _, pins = design.modules[module_name].instances[instance]
            clock, inverted = design.port_source(module_name, pin_net(pins, "CLK"), paths[prefix])
            clock_name = bit_name(clock[1]) if clock[0] == "port" else f"{clock[0]} {bit_name(clock[1])}"
            clocks.add(clock_name if inverted % 2 == 0 else f"inverted {clock_name}")
            enable, inverted = design.port_source(module_name, pin_net(pins, "SE"), paths[prefix])
            if enable[0] != "port" or bit_name(enable[1]) != "scan_en" or inverted % 2:
                shown = ("inverted " if inverted % 2 else "") + f"{enable[0]} {bit_name(enable[1])}"
                problems.append(f"chain {index}: SE of {full_name} comes from {shown}")
        if len(clocks) > 1:
            problems.append(f"chain {index}: flops on more than one clock: {sorted(clocks)}")
        if clocks:
            chain["clock"] = sorted(clocks)[0]
            expected = expected_clocks.get(index, "clk")
            if chain["clock"] != expected:
                problems.append(f"chain {index}: shifts on {chain['clock']}, expected {expected}")
    total = design.scan_flops(top)
    if total != len(on_chains):
        problems.append(f"{total - len(on_chains)} of {total} scan flops are on no chain")
    return chains, problems, total


# TESTBENCH
def write_testbench(path, module, chains, length, resets):
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if module.directions[port] == "input":
            # scan_in starts unknown, so each chain's flush shows as the first known bit at its length
            start = "'x" if port == "scan_in" else "'0"
            lines.append(f"  reg {width}{port} = {start};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Stimulus
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    for reset in ("rst_n", "presetn"):
        if reset in module.directions:
            lines.append(f"    {reset} = 1'b{1 if resets == 'high' else 0};")
    lines.append("  end")
    lines.append("")
    half = SHIFT_PERIOD / 2
    for offset, clock in enumerate(clocks):
        if clock not in module.directions:
            raise CheckError(f"chain clock {clock} is not a port of {module.name}")
        lines.append(f"  initial begin #{offset * 2.5 + half}; forever #{half} {clock} = ~{clock}; end")
    lines.append("")

    # Each clock drives its chains on its falling edge and records what the chains show
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        inputs = ", ".join(chain["scan_in"] for chain in members)
        outputs = ", ".join(chain["scan_out"] for chain in members)
        lines += [
            f"  reg [{len(members) - 1}:0] pattern_{clock} [0:{length - 1}];",
            f"  reg done_{clock} = 1'b0;",
            f"  integer cycle_{clock}, file_{clock};",
            "  initial begin",
            f"    $readmemb(\"pattern_{clock}.mem\", pattern_{clock});",
            f"    file_{clock} = $fopen(\"observed_{clock}.txt\", \"w\");",
            f"    for (cycle_{clock} = 0; cycle_{clock} < {length}; cycle_{clock} = cycle_{clock} + 1) begin",
            f"      @(negedge {clock});",
            f"      $fwrite(file_{clock}, \"%b\\n\", {{{outputs}}});",
            f"      {{{inputs}}} = pattern_{clock}[cycle_{clock}];",
            "    end",
            f"    $fclose(file_{clock});",
            f"    done_{clock} = 1'b1;",
            "  end",
            "",
        ]
    done = " && ".join(f"done_{clock}" for clock in clocks)
    lines += [
        "  initial begin",
        f"    wait ({done});",
        "    $display(\"scan_shift_tb: finished at %0t\", $time);",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{(length + 4) * SHIFT_PERIOD + 10};",
        "    $display(\"scan_shift_tb: TIMEOUT\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return clocks


# CHECKING
def observed_length(pattern, observed, limit):
    """Find the lag and polarity at which the stream that came out matches the one shifted in."""
    known = [bit in "01" for bit in observed]
    flushed = next((cycle for cycle in range(len(observed)) if all(known[cycle:])), None)
    if flushed is None:
        return None, None, None
    for lag in range(1, limit + 1):
        start = max(lag, flushed)
        if len(observed) - start < 32:
            break
        for polarity in (0, 1):
            if all(int(observed[cycle]) == pattern[cycle - lag] ^ polarity for cycle in range(start, len(observed))):
                return lag, polarity, flushed
    return None, None, flushed


TABLE_HEADER = f"{'chain':>5} {'clock':>5} {'length':>7} {'inversions':>10} {'sim length':>10} {'sim polarity':>12}  result"


def print_row(chain, lag, polarity, verdict):
    shown_lag = "-" if lag is None else str(lag)
    shown_polarity = "-" if polarity is None else ("inverted" if polarity else "true")
    print(f"{chain['index']:>5} {chain['clock'] or '-':>5} {chain['length']:>7} {chain['inversions']:>10} "
          f"{shown_lag:>10} {shown_polarity:>12}  {verdict}")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a gate netlist")
    parser.add_argument("netlists", nargs="+", help="gate netlists, the level's own first, then its blocks")
    parser.add_argument("--top", help="top module (default: the module no other instantiates)")
    parser.add_argument("--memory-models", nargs="*", default=sorted(glob.glob("rtl/sim/*.v")),
                        help="models of the SRAM macros")
    parser.add_argument("--resets", choices=("high", "low"), default="high",
                        help="level of rst_n and presetn during the shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"no {tool} on the path")
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Netlists and models
    modules = read_netlists(args.netlists)
    top = pick_top(modules, args.top)
    memory_models = {}
    for path in args.memory_models:
        if not os.path.isfile(path):
            raise CheckError(f"missing memory model {path}")
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE):
                memory_models[name] = os.path.abspath(path)
    cells = leaf_cells(modules, top)
    macros = {cell for cell in cells if flavourless(cell) is None}
    unmodelled = sorted(macros - set(memory_models))
    if unmodelled:
        raise CheckError(f"no netlist or model for {', '.join(unmodelled)}")
    library = os.path.join(args.out, "cells.v")
    cell_pins = cell_library(cells - macros, library)
    for macro in macros:
        with open(memory_models[macro]) as handle:
            header = handle.read()
        cell_pins[macro] = {name: kind for kind, name in
                            re.findall(r"\b(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)}

    # Chains in the netlist
    design = Design(modules, cell_pins)
    chains, problems, total = trace_chains(design, top)
    print(f"scan_shift: {top}, {total} scan flops, {len(chains)} chains traced in the netlist")
    if problems:
        print(TABLE_HEADER)
        for chain in chains:
            print_row(chain, None, None, "not simulated")
        for problem in problems:
            print(f"scan_shift: FAIL {problem}")
        raise CheckError("the netlist's chains are broken")

    # Patterns
    longest = max(chain["length"] for chain in chains)
    length = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(length)] for chain in chains}
    work = os.path.join(args.out, "sim")
    os.makedirs(work, exist_ok=True)
    clocks = write_testbench(os.path.join(work, "scan_shift_tb.sv"), modules[top], chains, length, args.resets)
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        with open(os.path.join(work, f"pattern_{clock}.mem"), "w") as handle:
            for cycle in range(length):
                handle.write("".join(str(patterns[chain["index"]][cycle]) for chain in members) + "\n")

    # Simulation
    sources = [os.path.abspath(path) for path in args.netlists]
    sources += sorted({memory_models[macro] for macro in macros})
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp",
                       "scan_shift_tb.sv", os.path.abspath(library)] + sources
    run_command = ["vvp", "-n", "scan_shift.vvp"]
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        for command in (compile_command, run_command):
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            remaining = args.timeout - (time.time() - started)
            try:
                result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=max(1, remaining))
            except subprocess.TimeoutExpired:
                raise CheckError(f"{command[0]} ran past the {args.timeout} s time-out, see {log_path}")
            if result.returncode != 0:
                raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if "scan_shift_tb: finished" not in text or "TIMEOUT" in text:
        raise CheckError(f"the simulation did not finish, see {log_path}")

    # Compare
    failed = False
    print(TABLE_HEADER)
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        with open(os.path.join(work, f"observed_{clock}.txt")) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        if len(rows) != length or any(len(row) != len(members) for row in rows):
            raise CheckError(f"observed_{clock}.txt has {len(rows)} rows, expected {length}")
        for column, chain in enumerate(members):
            observed = "".join(row[column] for row in rows).lower()
            lag, polarity, flushed = observed_length(patterns[chain["index"]], observed, longest + EXTRA_CYCLES // 2)
            expected_polarity = chain["inversions"] % 2
            if flushed is None or flushed > chain["length"]:
                verdict = "FAIL unknown after the flush"
            elif flushed < chain["length"]:
                verdict = "FAIL known before the flush"
            elif lag is None:
                verdict = "FAIL no shifted copy of the pattern"
            elif lag != chain["length"] or polarity != expected_polarity:
                verdict = "FAIL differs from the netlist"
            else:
                verdict = "pass"
            failed |= verdict != "pass"
            print_row(chain, lag, polarity, verdict)
    elapsed = time.time() - started
    if failed:
        print(f"scan_shift: FAIL after {elapsed:.0f} s, see {args.out}")
        return 1
    print(f"scan_shift: passed, {len(chains)} chains and {total} flops in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
