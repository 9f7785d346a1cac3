#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIB_FILES = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz",
             "OA_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib",
             "SIMPLE_{}_TT_nldm_211120.lib.gz"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = [os.path.join(REPOSITORY, "tb/models", name) for name in ("fakeram_256x128.sv", "fakeram7_64x256.sv")]
SHIFT_PERIOD_NS = 10
SLICE_CHAINS = 8
TOP_CHAINS = 4
SLICES = 6
RING_CHAINS = {"scan_in": 7, "scan_top_in": 3}
TIME_LIMIT = 540


class CheckError(Exception):
    pass


# NETLIST READING

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names in header order
        self.directions = {}            # port name -> input or output
        self.ranges = {}                # vector name -> (msb, lsb)
        self.instances = []             # (cell, name, {pin: [bits]}, line)
        self.assigns = []               # (left bit, right bit)

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None, None, None
        return self.items[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}:{line}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise CheckError(f"{self.path}:{line}: expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}:{line}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        _, kind, line = self.take()
        if kind == "inout":
            raise CheckError(f"{self.path}:{line}: inout port in module {module.name}")
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            size, digits = value.split("'")
            if digits[0] not in "bB" or not size or len(digits) - 1 != int(size):
                raise CheckError(f"{self.path}:{line}: unsupported constant {value}")
            return [("'" + bit, None) for bit in digits[1:].lower()]
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [(name, msb)]

    def assign(self, module):
        _, _, line = self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        _, cell, line = self.take()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


def cell_pins(path):
    """Pin directions of every module in a cell or macro model file."""
    pins = {}
    with open(path) as handle:
        text = handle.read()
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.DOTALL):
        name = re.match(r"\\?\S+?(?=[\s(;#])", body).group()
        pins[name] = {pin: direction for direction, pin in
                      re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)}
    return pins


# CELL MODELS

# A rise to X is a rising edge to Verilog, so a flop behind a gate with an unknown enable would
# still shift. The gate reports such an edge instead.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  reg reported;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  always @(posedge CLK)
    if (enable !== 1'b0 && enable !== 1'b1 && reported !== 1'b1) begin
      $display("UNKNOWN_CLOCK %m");
      reported = 1'b1;
    end
  assign GCLK = CLK & enable;
endmodule
"""


def collapse(body):
    """One expression per output and flop, which the simulator evaluates as one step."""
    lines = body.strip().splitlines()
    assigns = {}
    kept = []
    flops = []
    for number, line in enumerate(lines[1:-1], 1):
        line = line.strip()
        match = re.fullmatch(r"assign (\w+) = (.+);", line)
        if match:
            assigns[match.group(1)] = match.group(2)
        elif re.fullmatch(r"(input|output|reg) \w+;", line):
            kept.append("  " + line)
        elif line.startswith("always"):
            flops.append((line, lines[number + 1].strip()))
        elif not re.fullmatch(r"wire \w+;", line) and not re.fullmatch(r"\w+ <= \w+;", line):
            raise CheckError(f"cell model line not understood: {line}")
    outputs = set(re.findall(r"output (\w+);", body))

    def expand(text, depth=0):
        if depth > 50:
            raise CheckError(f"cell model loops: {lines[0]}")
        return re.sub(r"\b\w+\b", lambda match: f"({expand(assigns[match.group()], depth + 1)})"
                      if match.group() in assigns and match.group() not in outputs else match.group(), text)

    for name in sorted(outputs & set(assigns)):
        kept.append(f"  assign {name} = {expand(assigns[name])};")
    for sensitivity, update in flops:
        match = re.fullmatch(r"(\w+) <= (\w+);", update)
        if not re.fullmatch(r"always @\(posedge \w+\)", sensitivity) or not match:
            raise CheckError(f"cell model flop not understood: {lines[0]}")
        kept.append(f"  {sensitivity}\n    {match.group(1)} <= {expand(match.group(2))};")
    return "\n".join([lines[0]] + kept + ["endmodule", ""])


def build_cells(used, instances_by_cell, out):
    """Verilog models of the used standard cells from the kit's Liberty."""
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in used if cell.endswith(("_L", "_R", "_SL"))})
    libraries = []
    for flavour in flavours:
        for pattern in LIB_FILES:
            path = os.path.join(LIB_DIR, "asap7sc7p5t_" + pattern.format(FLAVOURS[flavour]))
            if not os.path.isfile(path):
                raise CheckError(f"missing Liberty {path}")
            libraries.append(path)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    every = os.path.join(out, "liberty_cells.v")
    script += "opt_clean -purge; opt_merge; opt_clean -purge; "
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {every}"], out, "yosys")
    with open(every) as handle:
        text = handle.read()
    bodies = {}
    for body in re.findall(r"^module .*?^endmodule\n", text, re.DOTALL | re.MULTILINE):
        bodies[re.match(r"module (\S+?)\(", body).group(1)] = body

    # The Liberty of an integrated clock gate has no function, so its model is written here.
    models = []
    for cell in sorted(used):
        if cell in bodies:
            models.append(collapse(bodies[cell]))
        elif re.match(r"ICGx\d+\w*_ASAP7_75t_(L|R|SL)$", cell):
            models.append(ICG_MODEL.format(name=cell))
        elif all(not pins for pins in instances_by_cell[cell]):
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {cell}")
    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(models))
    return path


# CHAIN TRACING

class Design:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cells = cell_directions
        self.drivers = {}
        self.traced = {}
        self.instances = {name: {instance[1]: instance for instance in module.instances}
                          for name, module in modules.items()}
        for name, module in modules.items():
            self.drivers[name] = self.index_drivers(module)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return self.cells.get(cell, {}).get(pin)

    def index_drivers(self, module):
        drivers = {}

        def add(bit, driver, line):
            if bit[0].startswith("'"):
                return
            if bit in drivers:
                raise CheckError(f"{module.name}: net {bit_name(bit)} has two drivers (line {line})")
            drivers[bit] = driver

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    add(bit, ("port", bit), 0)
        for left, right in module.assigns:
            add(left, ("assign", right), 0)
        for cell, name, pins, line in module.instances:
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    raise CheckError(f"{module.name}:{line}: {cell} {name} has no pin {pin} in its model")
                if direction == "output":
                    for position, bit in enumerate(reversed(bits)):
                        add(bit, ("cell", cell, name, pin, position, pins), line)
        return drivers

    def trace(self, module_name, bit):
        """Walk from a sink back to an input port: (flops, inversions, first, last, port bit)."""
        key = (module_name, bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise CheckError(f"{module_name}: loop at {bit_name(bit)}")
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                raise CheckError(f"{module_name}: {bit_name(bit)} is undriven")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                bit = driver[1]
                if bit[0].startswith("'"):
                    raise CheckError(f"{module_name}: tied to constant {bit[0][1:]}")
                continue
            _, cell, name, pin, position, pins = driver
            if cell.startswith("SDFH") and pin == "QN":
                flops.append((name,))
                inversions += 1
                bit = single(pins, "SI", name)
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                bit = single(pins, "A", name)
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                bit = single(pins, "A", name)
            elif cell in self.modules:
                inner = self.modules[cell].bits(pin)[::-1][position]
                inner_flops, inner_inversions, _, _, port_bit = self.trace(cell, inner)
                flops.extend((name,) + flop for flop in reversed(inner_flops))
                inversions += inner_inversions
                outer = pins.get(port_bit[0], [])[::-1]
                offset = self.modules[cell].bits(port_bit[0])[::-1].index(port_bit)
                if offset >= len(outer):
                    raise CheckError(f"{module_name}: {name}.{bit_name(port_bit)} is open")
                bit = outer[offset]
            else:
                raise CheckError(f"{module_name}: passes through {cell} {name}.{pin}")
        flops.reverse()
        result = (flops, inversions, flops[0] if flops else None, flops[-1] if flops else None, bit)
        self.traced[key] = result
        return result

    def clock_port(self, module_name, flop):
        """The clock port that reaches a flop through buffers and clock gates."""
        cell, _, pins, _ = self.instances[module_name][flop[0]]
        if len(flop) > 1:
            bit = single(pins, self.clock_port(cell, flop[1:]), flop[0])
        else:
            bit = single(pins, "CLK", flop[0])
        while True:
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                raise CheckError(f"{module_name}: clock of {flop_name(flop)} is undriven")
            if driver[0] == "port":
                return bit[0]
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, cell, name, pin, _, cell_pins = driver
            if cell.startswith("ICG") and pin == "GCLK":
                bit = single(cell_pins, "CLK", name)
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                bit = single(cell_pins, "A", name)
            else:
                raise CheckError(f"{module_name}: clock of {flop_name(flop)} passes through {cell} {name}")

    def scan_flops(self, module_name):
        """Every scan flop below a module, as a path of instance names."""
        flops = set()
        for cell, name, _, _ in self.modules[module_name].instances:
            if cell.startswith("SDFH"):
                flops.add((name,))
            elif cell in self.modules:
                flops |= {(name,) + flop for flop in self.scan_flops(cell)}
        return flops


# SHIFT CONE
# Only the fan-in of the scan outputs and of every flop's SI, SE and clock is simulated. Flop D
# pins are left open, so a flop that does not shift in shift mode reads X.

def is_flop(cell):
    return cell.startswith(("SDFH", "DFF"))


def shift_cone(design, module_name):
    module = design.modules[module_name]
    drivers = design.drivers[module_name]
    kept = set()
    kept_assigns = set()
    nets = []
    for port in module.ports:
        if port.startswith("scan_") and module.directions[port] == "output":
            nets.extend(module.bits(port))
    for number, (cell, _, _, _) in enumerate(module.instances):
        if cell.startswith("SDFH") or cell in design.modules:
            kept.add(number)
    positions = {name: number for number, (_, name, _, _) in enumerate(module.instances)}
    pending = list(kept)
    seen = set()
    while pending or nets:
        while pending:
            cell, _, pins, _ = module.instances[pending.pop()]
            for pin, bits in pins.items():
                if design.direction(cell, pin) == "input" and not (is_flop(cell) and pin == "D"):
                    nets.extend(bits)
        bit = nets.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            kept_assigns.add(bit)
            nets.append(driver[1])
            continue
        number = positions[driver[2]]
        if number not in kept:
            kept.add(number)
            pending.append(number)
    return kept, kept_assigns


def expression(bits):
    names = []
    for name, index in bits:
        if name.startswith("'"):
            names.append("1'b" + name[1:])
        elif name.startswith("\\"):
            names.append(name + " " if index is None else f"{name} [{index}]")
        else:
            names.append(name if index is None else f"{name}[{index}]")
    return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"


def write_cone(design, path):
    with open(path, "w") as handle:
        for name, module in design.modules.items():
            kept, kept_assigns = shift_cone(design, name)
            handle.write(f"module {name} ({', '.join(module.ports)});\n")
            for port in module.ports:
                bounds = module.ranges.get(port)
                vector = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
                handle.write(f"  {module.directions[port]}{vector} {port};\n")
            for net, bounds in module.ranges.items():
                if net not in module.directions:
                    handle.write(f"  wire [{bounds[0]}:{bounds[1]}] {net};\n")
            scalars = {left for left in kept_assigns} | {right for left, right in module.assigns if left in kept_assigns}
            for number in kept:
                scalars.update(bit for bits in module.instances[number][2].values() for bit in bits)
            for net in sorted(net for net, index in scalars if index is None and not net.startswith("'")
                              and net not in module.directions):
                handle.write(f"  wire {expression([(net, None)])};\n")
            for left, right in module.assigns:
                if left in kept_assigns:
                    handle.write(f"  assign {expression([left])} = {expression([right])};\n")
            for number in sorted(kept):
                cell, instance, pins, _ = module.instances[number]
                connections = ", ".join(f".{pin}({expression(bits) if bits else ''})" for pin, bits in pins.items())
                handle.write(f"  {cell} {instance} ({connections});\n")
            handle.write("endmodule\n\n")
            print(f"{name}: {len(kept)} of {len(module.instances)} cells in the shift cone")


def single(pins, pin, name):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise CheckError(f"{plain(name)}.{pin} is open")
    if bits[0][0].startswith("'"):
        raise CheckError(f"{plain(name)}.{pin} is tied to {bits[0][0][1:]}")
    return bits[0]


def flop_name(flop):
    return "/".join(plain(name) for name in flop)


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def plain(name):
    """An instance name without the escapes of the netlist or of Tcl."""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


# CHAIN REPORTS

def read_report(path, chains):
    """Chain lengths, end flops and clocks from either level's report. The slice's lines read
    'chain N LENGTH FIRST LAST', the top's follow a header that names its columns."""
    if not os.path.isfile(path):
        raise CheckError(f"missing chain report {path}")
    found = {}
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and fields[-3:] == ["first", "/", "last"] and "length" in fields:
                columns = fields[:-3]
                continue
            if columns is None and len(fields) == 5 and fields[0] == "chain":
                values = dict(zip(["chain", "length"], fields[1:3]))
                ends = fields[3:]
            elif columns is not None and len(fields) == len(columns) + 3 and fields[-2] == "/":
                values = dict(zip(columns, fields))
                ends = [fields[-3], fields[-1]]
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            if not values["chain"].isdigit() or not values["length"].isdigit():
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            found[int(values["chain"])] = (int(values["length"]), plain(ends[0]), plain(ends[1]),
                                           values.get("clock"))
    if sorted(found) != list(range(chains)):
        raise CheckError(f"{path}: chains {sorted(found)}, expected 0 to {chains - 1}")
    return found


def check_chain(label, traced, reported, problems):
    flops, inversions, first, last, _ = traced
    length, report_first, report_last, _ = reported
    if len(flops) != length:
        problems.append(f"{label}: traced {len(flops)} flops, report gives {length}")
    if first is None or plain(first[-1]) != report_first:
        problems.append(f"{label}: first flop {first and flop_name(first)}, report gives {report_first}")
    if last is None or plain(last[-1]) != report_last:
        problems.append(f"{label}: last flop {last and flop_name(last)}, report gives {report_last}")


# SIMULATION

def run(command, folder, label, log=None):
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=TIME_LIMIT)
    except FileNotFoundError:
        raise CheckError(f"{label}: tool {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: no result after {TIME_LIMIT} s")
    if log:
        with open(os.path.join(folder, log), "w") as handle:
            handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{label} failed ({result.returncode}): {(result.stderr or result.stdout)[-2000:]}")
    return result.stdout


def write_bench(path, top, ports, inputs, outputs, cycles):
    """A bench that shifts the pattern file in and writes every scan output, one line a cycle."""
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;", "",
             f"  logic [{len(inputs) - 1}:0] pattern [{cycles}];",
             f"  logic [{len(inputs) - 1}:0] scan_inputs;",
             f"  wire  [{len(outputs) - 1}:0] scan_outputs;",
             "  logic clock = 1;", "  integer cycle;", "  integer file;", ""]
    connections = []
    for port, width, direction in ports:
        if port in ("clk_core", "clk_ring"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            chain_bits = [f"scan_inputs[{position}]" for position, (name, _) in enumerate(inputs) if name == port]
            if chain_bits:
                connections.append(f".{port}({{{', '.join(reversed(chain_bits))}}})")
            else:
                connections.append(f".{port}({width}'bx)")
        else:
            chain_bits = [f"scan_outputs[{position}]" for position, (name, _) in enumerate(outputs)
                          if name == port]
            if chain_bits:
                connections.append(f".{port}({{{', '.join(reversed(chain_bits))}}})")
    # Both clocks share one waveform, since no chain mixes them. It starts high, so the first
    # falling edge opens every clock gate's latch before the first rising edge.
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "",
              f"  always #{SHIFT_PERIOD_NS / 2} clock = !clock;", "",
              "  initial begin",
              "    $readmemb(\"pattern.txt\", pattern);",
              "    file = $fopen(\"scan_out.txt\", \"w\");",
              "    scan_inputs = pattern[0];",
              "    @(negedge clock);",
              f"    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      $fdisplay(file, \"%b\", scan_outputs);",
              "      scan_inputs = pattern[cycle];",
              "    end",
              "    $fclose(file);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def compare(outputs, chains, pattern, lines, problems):
    """Output k after cycle t carries input bit t - length, inverted when the path inverts."""
    column = {bit: len(outputs) - 1 - position for position, bit in enumerate(outputs)}
    for label, (output, input_position, length, inverted) in chains.items():
        mismatches = unknown = 0
        bad_cycles = []
        for cycle in range(length, len(lines) + 1):
            seen = lines[cycle - 1][column[output]]
            expected = pattern[cycle - length][input_position] ^ inverted
            if seen not in "01":
                unknown += 1
                bad_cycles.append(cycle)
            elif int(seen) != expected:
                mismatches += 1
                bad_cycles.append(cycle)
        checked = len(lines) + 1 - length
        if checked <= 0:
            problems.append(f"{label}: the run is shorter than the chain")
        elif mismatches or unknown:
            problems.append(f"{label}: {mismatches} wrong and {unknown} unknown bits of {checked}, "
                            f"first after cycle {bad_cycles[0]}")


# MAIN

def netlist_from(source, out, top):
    if source.endswith(".v"):
        return source
    if not os.path.isfile(source):
        raise CheckError(f"missing database {source}")
    path = os.path.join(out, f"{top}.v")
    script = os.path.join(out, f"write_{top}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(source)}\nwrite_verilog {path}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", script], out, "openroad", f"write_{top}.log")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="slice netlist (.v) or database (.odb)")
    parser.add_argument("--slice-chains", required=True, help="slice chain report")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb); the slice alone without it")
    parser.add_argument("--top-chains", help="top chain report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    start = time.time()

    # NETLISTS
    slice_netlist = netlist_from(arguments.slice, out, "vpp_slice")
    modules = read_netlist(slice_netlist)
    netlists = [slice_netlist]
    top = "vpp_slice"
    if arguments.top:
        if not arguments.top_chains:
            raise CheckError("--top needs --top-chains")
        top_netlist = netlist_from(arguments.top, out, "vpp_top")
        top_modules = read_netlist(top_netlist)
        top_modules.pop("vpp_slice", None)
        modules.update(top_modules)
        netlists.append(top_netlist)
        top = "vpp_top"
    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")
    used = {}
    for module in modules.values():
        for cell, _, pins, _ in module.instances:
            if cell not in modules:
                used.setdefault(cell, []).append(pins)

    # MODELS
    cells_path = build_cells(set(used) - {"fakeram_256x128", "fakeram7_64x256"}, used, out)
    directions = cell_pins(cells_path)
    for model in SRAM_MODELS:
        if not os.path.isfile(model):
            raise CheckError(f"missing SRAM model {model}")
        directions.update(cell_pins(model))
    missing = sorted(set(used) - set(directions))
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    design = Design(modules, directions)

    # CHAINS
    problems = []
    chains = {}
    inputs = []
    slice_report = read_report(arguments.slice_chains, SLICE_CHAINS)
    for chain in range(SLICE_CHAINS):
        inputs.append(("scan_in", chain))
    if top == "vpp_slice":
        sinks = [(f"chain {chain}", "vpp_slice", ("scan_out", chain), ("scan_in", chain), slice_report[chain])
                 for chain in range(SLICE_CHAINS)]
    else:
        top_report = read_report(arguments.top_chains, TOP_CHAINS)
        for chain in range(TOP_CHAINS):
            inputs.append(("scan_top_in", chain))
        sinks = [(f"top chain {chain}", "vpp_top", ("scan_top_out", chain), ("scan_top_in", chain),
                  top_report[chain]) for chain in range(TOP_CHAINS)]
        sinks += [(f"slice {index} chain {chain}", "vpp_top", (f"scan_out_{index}", chain), ("scan_in", chain),
                   slice_report[chain]) for index in range(SLICES) for chain in range(SLICE_CHAINS)]
    on_chain = {}
    outputs = [sink for _, _, sink, _, _ in sinks]
    for label, module, sink, source, reported in sinks:
        try:
            traced = design.trace(module, sink)
        except CheckError as error:
            problems.append(f"{label}: {error}")
            continue
        flops, inversions, first, last, port_bit = traced
        if port_bit != source:
            problems.append(f"{label}: starts at {bit_name(port_bit)}, not {bit_name(source)}")
            continue
        check_chain(label, traced, reported, problems)
        domain = "clk_ring" if source[1] == RING_CHAINS[source[0]] else "clk_core"
        if reported[3] not in (None, domain):
            problems.append(f"{label}: report gives {reported[3]}, the chain should be on {domain}")
        clocks = {}
        try:
            for flop in flops:
                clocks.setdefault(design.clock_port(module, flop), []).append(flop)
        except CheckError as error:
            problems.append(f"{label}: {error}")
        for clock, members in sorted(clocks.items()):
            if clock != domain:
                problems.append(f"{label}: {len(members)} flops on {clock}, first {flop_name(members[0])}")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"{label}: {flop_name(flop)} is also on {on_chain[flop]}")
            on_chain[flop] = label
        chains[label] = (sink, inputs.index(source), len(flops), inversions % 2)
        print(f"{label}: {len(flops)} flops, {inversions - len(flops)} inverters, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    off_chain = sorted(design.scan_flops(top) - set(on_chain))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {flop_name(off_chain[0])}")
    if not chains:
        raise CheckError("no chain was traced: " + "; ".join(problems))

    # PATTERN
    # A flush of 0011 enters every chain first and random bits follow it, so that every output
    # gives back the whole flush and at least 256 random bits.
    longest = max(length for _, _, length, _ in chains.values())
    flush = 64
    cycles = longest + flush + 256
    generator = random.Random(arguments.seed)
    pattern = [[(cycle // 2) % 2 if cycle < flush else generator.randint(0, 1) for _ in inputs]
               for cycle in range(cycles)]
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # SIMULATION
    ports = []
    for port in modules[top].ports:
        width = len(modules[top].bits(port))
        ports.append((port, width, modules[top].directions[port]))
    bench = os.path.join(out, "scan_shift_tb.sv")
    write_bench(bench, top, ports, inputs, outputs, cycles)
    simulation = os.path.join(out, "scan_shift.vvp")
    if arguments.full:
        netlists = [os.path.abspath(path) for path in netlists]
    else:
        netlists = [os.path.join(out, "shift_cone.v")]
        write_cone(design, netlists[0])
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, cells_path]
        + SRAM_MODELS + netlists, out, "iverilog", "iverilog.log")
    compiled = time.time()
    if os.path.exists(os.path.join(out, "scan_out.txt")):
        os.remove(os.path.join(out, "scan_out.txt"))
    log = run(["vvp", "-n", simulation], out, "vvp", "vvp.log")
    gates = sorted({line.split()[1] for line in log.splitlines() if line.startswith("UNKNOWN_CLOCK ")})
    if gates:
        problems.append(f"{len(gates)} clock gates pass an unknown clock, first {gates[0]}")
    result_path = os.path.join(out, "scan_out.txt")
    if not os.path.isfile(result_path):
        raise CheckError("the simulation wrote no scan_out.txt")
    with open(result_path) as handle:
        lines = [line.strip() for line in handle]
    if len(lines) != cycles - 1 or any(len(line) != len(outputs) for line in lines):
        raise CheckError(f"scan_out.txt has {len(lines)} lines, expected {cycles - 1} of {len(outputs)} bits")
    compare(outputs, chains, pattern, lines, problems)

    print(f"scan_shift: {top}, {len(chains)} chains, {len(on_chain)} flops, {cycles} shift cycles at "
          f"{1000 // SHIFT_PERIOD_NS} MHz, compile and trace {compiled - start:.0f} s, "
          f"simulation {time.time() - compiled:.0f} s")
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
