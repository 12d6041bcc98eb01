#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Flush every scan chain of a netlist in shift mode
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

BUFFER    = re.compile(r"^(BUF|HB[0-9])\w*_ASAP7_75t_\w+$")
INVERTER  = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE  = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KIT_CELL  = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR   = re.compile(r"_ASAP7_75t_(L|SL)\b")

# Shift set-up of each level: clock phases in ns, static inputs, and the
# phase that shifts chain c
LEVELS = {
    "tile": {
        "chains": 4,
        "clocks": {"clk": 0.0},
        "static": {"scan_en": 1},
        "phase": lambda chain: "clk",
    },
    "top": {
        "chains": 32,
        "clocks": {"scan_clk0": 0.0, "scan_clk1": 2.5, "scan_clk2": 5.0, "scan_clk3": 7.5},
        "static": {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_reg_n": 1},
        "phase": lambda chain: "scan_clk%d" % ((chain >> 2) & 3),
    },
}

PERIOD_NS = 10.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

TOKEN        = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT      = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^\s*`[^\n]*", re.S | re.M)
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1", "logic", "wand", "wor"}
DIRECTIONS   = {"input", "output", "inout"}


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.index = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if radix == 2:
        binary = digits
    elif radix == 10:
        binary = bin(int(digits))[2:]
    else:
        per_digit = 3 if radix == 8 else 4
        binary = ""
        for digit in digits:
            if digit in "xXzZ?":
                binary += digit.lower().replace("?", "z") * per_digit
            else:
                binary += format(int(digit, radix), "0%db" % per_digit)
    binary = binary.rjust(width, "0")[-width:]
    return ["1'b%s" % bit for bit in binary]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError("%s: expected %s, found %s near token %d"
                             % (self.path, expected or "more text", token, self.position))
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    def declaration(self, module, keyword):
        while self.peek() in DECLARATIONS or self.peek() in ("signed", "unsigned"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.name(self.take())
            if span is not None:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            token = self.take()
            if token == "=" and keyword not in DIRECTIONS:
                self.expression(module)
                token = self.take()
            if token == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        instance = Instance(master, self.name(self.take()))
        self.take("(")
        order = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take()
                pin = self.name(self.take())
                self.take("(")
                instance.pins[pin] = self.expression(module)
                self.take(")")
            else:
                instance.pins["#%d" % order] = self.expression(module)
            order += 1
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token not in ("module", "macromodule"):
                continue
            module = Module(self.name(self.take()))
            if self.peek() == "#":
                self.skip_to(")")
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.peek()
                    if token in DIRECTIONS:
                        self.take()
                        while self.peek() in DECLARATIONS or self.peek() in ("signed", "unsigned"):
                            self.take()
                        span = self.range() if self.peek() == "[" else None
                        name = self.name(self.take())
                        module.directions[name] = token
                        if span is not None:
                            module.ranges[name] = span
                        module.ports.append(name)
                    elif token == ",":
                        self.take()
                    else:
                        module.ports.append(self.name(self.take()))
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in DIRECTIONS or token in DECLARATIONS:
                    self.declaration(module, token)
                elif token == "assign":
                    while True:
                        left = self.expression(module)
                        self.take("=")
                        right = self.expression(module)
                        module.assigns.append((left, right))
                        if self.take() == ";":
                            break
                elif token in ("parameter", "localparam", "specify", "initial", "always", "function", "task"):
                    raise CheckError("%s: module %s is not a structural netlist (%s)"
                                     % (self.path, module.name, token))
                else:
                    self.instance(module, self.name(token))
            found[module.name] = module
        return found


def read_netlists(paths):
    design = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("netlist %s is missing" % path)
        with open(path) as handle:
            modules = Parser(handle.read(), path).modules()
        if not modules:
            raise CheckError("netlist %s holds no module" % path)
        design.update(modules)
    return design


def top_module(design, name=None):
    if name:
        if name not in design:
            raise CheckError("module %s is not in the netlists" % name)
        return name
    used = {instance.master for module in design.values() for instance in module.instances}
    tops = [module for module in design if module not in used]
    if len(tops) != 1:
        raise CheckError("netlists have %d top modules (%s): name one" % (len(tops), " ".join(tops)))
    return tops[0]


def cell_counts(design, top):
    counts = {}
    for instance in design[top].instances:
        if instance.master in design:
            for master, count in cell_counts(design, instance.master).items():
                counts[master] = counts.get(master, 0) + count
        else:
            counts[instance.master] = counts.get(instance.master, 0) + 1
    return counts


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class NetIndex:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for bit_left, bit_right in zip(left, right):
                self.join(bit_left, bit_right)
        self.sinks = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.sinks.setdefault(self.find(bit), []).append((instance, pin, position))
        self.outputs = {}
        for port in module.ports:
            if module.directions.get(port) != "output":
                continue
            for position, bit in enumerate(module.bits(port)):
                self.outputs.setdefault(self.find(bit), []).append((port, position))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def index_of(design, name):
    module = design[name]
    if module.index is None:
        module.index = NetIndex(module)
    return module.index


def follow(design, top, frames, bit, inverted, scan_out, mode_nets=frozenset()):
    """Scan inputs and scan outputs reached from one net through buffers and hierarchy.

    An AND2 passes the chain where its other input is test_mode, which is 1
    in shift: each scan_out pin is gated low outside test mode."""
    ends = []
    queue = [(frames, bit, inverted)]
    seen = set()
    while queue:
        frames, bit, inverted = queue.pop()
        module = frames[-1].master if frames else top
        index = index_of(design, module)
        net = index.find(bit)
        key = (tuple(id(frame) for frame in frames), net)
        if key in seen:
            continue
        seen.add(key)
        for instance, pin, position in index.sinks.get(net, []):
            master = instance.master
            if master in design:
                if design[master].directions.get(pin) == "input":
                    port_bit = design[master].bits(pin)[position]
                    queue.append((frames + (instance,), port_bit, inverted))
            elif pin == "A" and BUFFER.match(master):
                queue.append((frames, instance.pins["Y"][0], inverted))
            elif pin == "A" and INVERTER.match(master):
                queue.append((frames, instance.pins["Y"][0], not inverted))
            elif pin in ("A", "B") and AND_GATE.match(master):
                other = instance.pins["B" if pin == "A" else "A"][0]
                if (key[0], index.find(other)) in mode_nets:
                    queue.append((frames, instance.pins["Y"][0], inverted))
            elif pin == "SI" and SCAN_FLOP.match(master):
                ends.append(("flop", frames, instance, inverted))
        for port, position in index.outputs.get(net, []):
            if frames:
                connection = frames[-1].pins.get(port, [])
                if position < len(connection):
                    queue.append((frames[:-1], connection[position], inverted))
            elif port == scan_out:
                ends.append(("port", design[top].bits(port)[position], None, inverted))
    return ends


def trace_chains(design, top, chains, scan_in="scan_in", scan_out="scan_out"):
    """Each chain's flops from its scan input to its scan output, with polarity."""
    traced = []
    mode_nets = reach(design, top, "test_mode") if "test_mode" in design[top].directions else frozenset()
    for chain in range(chains):
        frames, bit, inverted = (), "%s[%d]" % (scan_in, chain), False
        flops = []
        places = []
        own = 0
        visited = set()
        where = "%s[%d]" % (scan_in, chain)
        while True:
            ends = follow(design, top, frames, bit, inverted, scan_out, mode_nets)
            if not ends:
                raise CheckError("chain %d is broken after %s" % (chain, where))
            if len(ends) > 1:
                names = [end[1] if end[0] == "port" else
                         "/".join([frame.name for frame in end[1]] + [end[2].name]) for end in ends]
                raise CheckError("chain %d forks after %s into %s" % (chain, where, ", ".join(names[:4])))
            kind, frames, instance, inverted = ends[0]
            if kind == "port":
                if frames != "%s[%d]" % (scan_out, chain):
                    raise CheckError("chain %d ends on %s after %s" % (chain, frames, where))
                break
            where = "/".join([frame.name for frame in frames] + [instance.name])
            if where in visited:
                raise CheckError("chain %d loops at %s" % (chain, where))
            visited.add(where)
            flops.append(where)
            places.append((frames, instance))
            if not frames:
                own += 1
            bit = instance.pins["QN"][0]
            inverted = not inverted
        traced.append({"flops": flops, "places": places, "own": own, "inverted": inverted})
    return traced


def reach(design, top, port):
    """Every net that a top port drives through buffers and hierarchy."""
    reached = set()
    queue = [((), port)]
    while queue:
        frames, bit = queue.pop()
        module = frames[-1].master if frames else top
        index = index_of(design, module)
        key = (tuple(id(frame) for frame in frames), index.find(bit))
        if key in reached:
            continue
        reached.add(key)
        for instance, pin, position in index.sinks.get(key[1], []):
            if instance.master in design:
                if design[instance.master].directions.get(pin) == "input":
                    queue.append((frames + (instance,), design[instance.master].bits(pin)[position]))
            elif pin == "A" and BUFFER.match(instance.master):
                queue.append((frames, instance.pins["Y"][0]))
    return reached


def unenabled_flops(design, top, traced, enable="scan_en"):
    """Chain flops whose SE pin scan_en does not drive."""
    reached = reach(design, top, enable)
    missing = []
    for chain in traced:
        for (frames, instance), name in zip(chain["places"], chain["flops"]):
            bits = instance.pins.get("SE", [])
            module = frames[-1].master if frames else top
            key = (tuple(id(frame) for frame in frames), index_of(design, module).find(bits[0]) if bits else None)
            if key not in reached:
                missing.append(name)
    return missing


def read_chain_report(path):
    """Chain lengths of the flow's report, one 'chain flops first last' row each."""
    if not os.path.isfile(path):
        raise CheckError("chain report %s is missing" % path)
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError("chain report %s: unreadable row '%s'" % (path, line.strip()))
            lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise CheckError("chain report %s lists no chain" % path)
    return [lengths[chain] for chain in sorted(lengths)]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's flop models are gate-level primitives that change QN within the
# time step of the clock edge, so a flop behind a deeper clock path than its
# neighbour's takes the neighbour's new value in a zero-delay run. Sequential
# cells therefore get models here with non-blocking updates. An edge into X
# leaves X wherever the value would change. Combinational cells keep the
# kit's models.
SEQUENTIAL = [
    (re.compile(r"^SDFH"), "flop", "posedge", "QN", "~(SE ? SI : D)", ["CLK", "D", "SE", "SI"]),
    (re.compile(r"^SDFL"), "flop", "negedge", "QN", "~(SE ? SI : D)", ["CLK", "D", "SE", "SI"]),
    (re.compile(r"^DFFHQN"), "flop", "posedge", "QN", "~D", ["CLK", "D"]),
    (re.compile(r"^DFFLQN"), "flop", "negedge", "QN", "~D", ["CLK", "D"]),
    (re.compile(r"^DFFHQx"), "flop", "posedge", "Q", "D", ["CLK", "D"]),
    (re.compile(r"^DFFLQx"), "flop", "negedge", "Q", "D", ["CLK", "D"]),
    (re.compile(r"^DHL"), "latch", "high", "Q", "D", ["CLK", "D"]),
    (re.compile(r"^DLL"), "latch", "low", "Q", "D", ["CLK", "D"]),
    (re.compile(r"^ICG"), "gate", "low", "GCLK", "ENA | SE", ["CLK", "ENA", "SE"]),
]

FLOP_MODEL = """module {name} ({inputs}, output reg {output});
  wire next = {function};
  always @({edge} CLK)
    if (CLK === {active})
      {output} <= next;
    else if ({output} !== next)
      {output} <= 1'bx;
endmodule
"""

LATCH_MODEL = """module {name} ({inputs}, output reg {output});
  always @*
    if (CLK === {active})
      {output} <= {function};
    else if (CLK !== {idle} && {output} !== ({function}))
      {output} <= 1'bx;
endmodule
"""

# The gate's latch starts closed: at power-up it holds either value, and the
# design forces every enable on during reset, so 0 is the state to prove.
GATE_MODEL = """module {name} ({inputs}, output GCLK);
  reg enable_latch = 1'b0;
  always @*
    if (CLK === 1'b0)
      enable_latch <= {function};
    else if (CLK !== 1'b1 && enable_latch !== ({function}))
      enable_latch <= 1'bx;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def kit_models():
    folder = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    files = [path for path in files if "_SEQ_" not in path]
    if len(files) != 4:
        raise CheckError("expected four combinational cell model files in %s, found %d" % (folder, len(files)))
    names = set()
    for path in files:
        with open(path) as handle:
            names |= set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    return files, names


def as_regular(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


def write_cell_models(work, masters, known):
    """Sequential models for every kit cell of the netlists that has no combinational model."""
    lines = ["// Generated by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted({as_regular(master) for master in masters if KIT_CELL.search(master)}):
        if master in known:
            continue
        if PHYSICAL.match(master):
            lines.append("module %s;\nendmodule\n" % master)
            continue
        for pattern, kind, edge, output, function, inputs in SEQUENTIAL:
            if pattern.match(master):
                break
        else:
            missing.append(master)
            continue
        active, idle = ("1'b1", "1'b0") if edge in ("posedge", "high") else ("1'b0", "1'b1")
        template = {"flop": FLOP_MODEL, "latch": LATCH_MODEL, "gate": GATE_MODEL}[kind]
        lines.append(template.format(name=master, inputs=", ".join("input " + pin for pin in inputs),
                                     output=output, function=function, edge=edge,
                                     active=active, idle=idle))
    if missing:
        raise CheckError("no simulation model for %s" % ", ".join(missing))
    path = os.path.join(work, "sequential_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def regular_copy(work, path, number):
    """Netlist copy with every cell on the regular-Vt model, which alone the kit supplies."""
    with open(path) as handle:
        text = handle.read()
    copy = os.path.join(work, "netlist%d_%s" % (number, os.path.basename(path)))
    with open(copy, "w") as handle:
        handle.write(FLAVOUR.sub("_ASAP7_75t_R", text))
    return copy


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, cwd=None, timeout=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s, see %s" % (os.path.basename(command[0]), timeout, log))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError("%s failed (exit %d), see %s:\n%s"
                         % (os.path.basename(command[0]), result.returncode, log, "".join(tail)))


def write_bench(work, design, top, level, cycles, chains):
    module = design[top]
    setup = LEVELS[level]
    for port in list(setup["clocks"]) + list(setup["static"]) + ["scan_in", "scan_out"]:
        if port not in module.directions:
            raise CheckError("%s has no port %s" % (top, port))

    lines = ["// Generated by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", "",
             "module scan_shift_bench;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        declared = "[%d:0] " % (width - 1) if width > 1 else ""
        if port in setup["clocks"] or port == "scan_in":
            lines.append("  logic %s%s = '0;" % (declared, port))
            connections.append("    .%s(%s)" % (port, port))
        elif direction == "input":
            connections.append("    .%s(%d'd%d)" % (port, width, setup["static"].get(port, 0)))
        elif port == "scan_out":
            lines.append("  wire  %s%s;" % (declared, port))
            connections.append("    .%s(%s)" % (port, port))
        else:
            connections.append("    .%s()" % port)
    lines += ["  logic [%d:0] stimulus [%d];" % (chains - 1, cycles), "",
              "  %s dut (" % top, ",\n".join(connections), "  );", "",
              "  initial $readmemb(\"stimulus.txt\", stimulus);", ""]

    # Clocks rise first at one period plus their phase
    for clock, phase in setup["clocks"].items():
        lines += ["  initial begin",
                  "    #%.3f;" % (PERIOD_NS + phase),
                  "    forever begin",
                  "      %s = 1'b1;" % clock,
                  "      #%.3f;" % (PERIOD_NS / 2),
                  "      %s = 1'b0;" % clock,
                  "      #%.3f;" % (PERIOD_NS / 2),
                  "    end",
                  "  end", ""]

    # Bit k of a chain is set half a period ahead of its clock's edge k
    for clock, phase in setup["clocks"].items():
        mask = 0
        for chain in range(chains):
            if setup["phase"](chain) == clock:
                mask |= 1 << chain
        if not mask:
            continue
        lines += ["  initial begin",
                  "    #%.3f;" % (PERIOD_NS / 2 + phase),
                  "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
                  "      scan_in = (scan_in & ~%d'h%x) | (stimulus[cycle] & %d'h%x);" % (chains, mask, chains, mask),
                  "      #%.3f;" % PERIOD_NS,
                  "    end",
                  "  end", ""]

    # scan_out settles after the phase-0 edge of each cycle
    lines += ["  initial begin",
              "    #%.3f;" % (2 * PERIOD_NS - 1.0),
              "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "      #%.3f;" % PERIOD_NS,
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(os.path.join(work, "scan_shift_bench.sv"), "w") as handle:
        handle.write("\n".join(lines))


def compile_and_run(work, top, sources, timeout):
    """Icarus build and run of one bench; returns the run's log."""
    image = os.path.join(work, "bench.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", top] + sources, os.path.join(work, "build.log"))
    log = os.path.join(work, "run.log")
    run(["vvp", "-n", image], log, cwd=work, timeout=timeout)
    return log


def simulate(work, netlists, extra, masters, cycles, chains, timeout):
    generators = [random.Random(1000 + chain) for chain in range(chains)]
    patterns = [[generators[chain].getrandbits(1) for _ in range(cycles)] for chain in range(chains)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    files, known = kit_models()
    sources = [os.path.join(work, "scan_shift_bench.sv"), write_cell_models(work, masters, known)]
    sources += files + [os.path.abspath(path) for path in extra]
    sources += [regular_copy(work, path, number) for number, path in enumerate(netlists)]
    log = compile_and_run(work, "scan_shift_bench", sources, timeout)

    observed = [[None] * cycles for _ in range(chains)]
    printed = 0
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SHIFT":
                printed += 1
                cycle, bits = int(fields[1]), fields[2]
                for chain in range(chains):
                    bit = bits[chains - 1 - chain]
                    observed[chain][cycle] = int(bit) if bit in "01" else None
    if printed != cycles:
        raise CheckError("the bench printed %d of %d shift cycles, see %s" % (printed, cycles, log))
    return patterns, observed


def measure(pattern, observed, minimum=64):
    """Length and polarity at which the output repeats the input, if any."""
    cycles = len(observed)
    for delay in range(cycles - minimum + 1):
        for inverted in (0, 1):
            if all(observed[cycle] is not None and observed[cycle] == pattern[cycle - delay] ^ inverted
                   for cycle in range(delay, cycles)):
                return delay + 1, bool(inverted)
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan-shift simulation of a final netlist")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; at the top, the tile's as well")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--report", help="the flow's chain report of this level")
    parser.add_argument("--top", help="top module, if the netlists hold several")
    parser.add_argument("--work", default="build/own_checks/scan_sim")
    parser.add_argument("--margin", type=int, default=160, help="cycles beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    setup = LEVELS[args.level]
    chains = setup["chains"]
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    failures = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not installed" % tool)
        for path in args.model:
            if not os.path.isfile(path):
                raise CheckError("model %s is missing" % path)

        # Structure
        design = read_netlists(args.netlist)
        top = top_module(design, args.top)
        counts = cell_counts(design, top)
        modelled = set()
        for path in args.model:
            with open(path) as handle:
                modelled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        missing = sorted(master for master in counts if not KIT_CELL.search(master) and master not in modelled)
        if missing:
            raise CheckError("no netlist or model for %s" % ", ".join(missing))
        scan_flops = sum(count for master, count in counts.items() if SCAN_FLOP.match(master))
        traced = trace_chains(design, top, chains)
        lengths = [len(chain["flops"]) for chain in traced]
        print("%s: %d scan flops, traced chains %s" % (top, scan_flops, " ".join(map(str, lengths))))
        if sum(lengths) != scan_flops:
            failures.append("%d scan flops lie on no chain" % (scan_flops - sum(lengths)))
        unenabled = unenabled_flops(design, top, traced)
        if unenabled:
            failures.append("%d chain flops take no scan_en, %s among them" % (len(unenabled), unenabled[0]))
        if args.report:
            reported = read_chain_report(args.report)
            own = [chain["own"] for chain in traced]
            if reported != own:
                failures.append("chain report gives %s, the netlist %s" % (reported, own))

        # Shift
        cycles = max(lengths) + args.margin
        write_bench(work, design, top, args.level, cycles, chains)
        patterns, observed = simulate(work, args.netlist, args.model, counts, cycles, chains, args.timeout)
        for chain in range(chains):
            expected = lengths[chain]
            polarity = traced[chain]["inverted"]
            length, inverted = measure(patterns[chain], observed[chain])
            if length is None:
                failures.append("chain %d: no shifted pattern at scan_out[%d]" % (chain, chain))
                print("chain %2d  expected %5d  measured  none" % (chain, expected))
                continue
            print("chain %2d  expected %5d  measured %5d  %s"
                  % (chain, expected, length, "inverted" if inverted else "true"))
            if length != expected:
                failures.append("chain %d shifts through %d flops, not %d" % (chain, length, expected))
            elif inverted != polarity:
                failures.append("chain %d has the wrong polarity" % chain)
    except CheckError as error:
        failures.append(str(error))

    print("run time %.0f s" % (time.time() - started))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("SCAN SHIFT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
