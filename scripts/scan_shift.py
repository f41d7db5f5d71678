#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a gate-level netlist
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty expressions
# ----------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def parse_or():
        nonlocal index
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            index += 1
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        nonlocal index
        node = parse_and()
        while peek() == ("op", "^"):
            index += 1
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        nonlocal index
        node = parse_not()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                index += 1
                node = ("and", node, parse_not())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                node = ("and", node, parse_not())
            else:
                return node

    def parse_not():
        nonlocal index
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            index += 1
            node = ("not", parse_not())
        elif (kind, value) == ("op", "("):
            index += 1
            node = parse_or()
            if peek() != ("op", ")"):
                raise ScanError(f"unbalanced Liberty expression: {text}")
            index += 1
        elif kind == "name":
            index += 1
            node = ("name", value)
        elif kind == "const":
            index += 1
            node = ("const", value)
        else:
            raise ScanError(f"cannot parse Liberty expression: {text}")
        while peek() == ("op", "'"):
            index += 1
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise ScanError(f"cannot parse Liberty expression: {text}")
    return tree


def verilog_of(node, names):
    kind = node[0]
    if kind == "name":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_of(node[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1], names)} {symbol} {verilog_of(node[2], names)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.latch = None
        self.gating = None
        self.gate_pins = {}

    def is_scan_flop(self, scan_input):
        return self.flop is not None and scan_input in self.inputs

    def pass_parity(self, pin, settings, output):
        """Inversion from pin to output, the same for every value of the
        free inputs, or None when the output does not follow the pin."""
        free = [name for name in self.inputs if name != pin and name not in settings]
        parities = set()
        for combination in range(1 << len(free)):
            values = {name: (combination >> place) & 1 for place, name in enumerate(free)}
            values.update(settings)
            results = []
            for value in (0, 1):
                values[pin] = value
                if self.flop:
                    state, inverse, _, next_state, _, _ = self.flop
                    values[state] = evaluate(next_state, values)
                    values[inverse] = 1 - values[state]
                results.append(evaluate(self.outputs[output], values))
            parities.add({(0, 1): 0, (1, 0): 1}.get(tuple(results)))
        return parities.pop() if len(parities) == 1 else None


def liberty_files(cell_names):
    tags = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in VT_TAGS:
            tags.add(VT_TAGS[match.group(1)])
    files = []
    for tag in sorted(tags):
        files += sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_*_{tag}_TT_nldm_*.lib*")))
    return [path for path in files if "FAKE" not in path]


GROUP_END = re.compile(r"^\s*(?:pin|bus|ff|latch|statetable|test_cell)\s*\(", re.M)


def read_cells(cell_names):
    wanted = set(cell_names)
    cells = {}
    for path in liberty_files(wanted):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        starts.append((len(text), None))
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, section):
    cell = Cell(name)
    gating = re.search(r'^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)', section, re.M)
    if gating:
        cell.gating = gating.group(1)

    pins = list(re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', section, re.M))
    for match in pins:
        following = GROUP_END.search(section, match.end())
        chunk = section[match.end():following.start() if following else len(section)]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", chunk, re.M)
        direction = direction.group(1) if direction else "input"
        function = re.search(r'^\s*function\s*:\s*"([^"]*)"', chunk, re.M)
        state_function = re.search(r'^\s*state_function\s*:\s*"([^"]*)"', chunk, re.M)
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"^\s*clock_gate_{role}_pin\s*:\s*true", chunk, re.M):
                cell.gate_pins[role] = match.group(1)
        if direction == "input":
            cell.inputs.append(match.group(1))
        elif direction == "output":
            text = function or state_function
            cell.outputs[match.group(1)] = parse_expression(text.group(1)) if text else None

    flop = re.search(r"^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", section, re.M | re.S)
    if flop:
        body = flop.group(3)

        def attribute(key):
            found = re.search(rf'^\s*{key}\s*:\s*"([^"]*)"', body, re.M)
            return parse_expression(found.group(1)) if found else None

        cell.flop = (flop.group(1), flop.group(2), attribute("clocked_on"),
                     attribute("next_state"), attribute("clear"), attribute("preset"))
    latch = re.search(r"^\s*latch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", section, re.M | re.S)
    if latch:
        body = latch.group(3)
        enable = re.search(r'^\s*enable\s*:\s*"([^"]*)"', body, re.M)
        data = re.search(r'^\s*data_in\s*:\s*"([^"]*)"', body, re.M)
        cell.latch = (latch.group(1), latch.group(2),
                      parse_expression(enable.group(1)), parse_expression(data.group(1)))
    return cell


# ----------------------------------------------------------------------------
# Memory model
# ----------------------------------------------------------------------------

def memory_model(name):
    match = re.fullmatch(r"fakeram7_(\d+)x(\d+)", name)
    if not match:
        return None
    words, width = int(match.group(1)), int(match.group(2))
    address = max(1, (words - 1).bit_length())
    text = f"""module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{width - 1}:0] rd_out;
  input [{address - 1}:0] addr_in;
  input we_in;
  input [{width - 1}:0] wd_in;
  input clk;
  input ce_in;
  reg [{width - 1}:0] memory [0:{words - 1}];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule"""
    pins = {"rd_out": ("output", width), "addr_in": ("input", address), "we_in": ("input", 1),
            "wd_in": ("input", width), "clk": ("input", 1), "ce_in": ("input", 1)}
    return text, pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+|\d+)"
    r"|(.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [(port, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(port, index) for index in range(high, low + step, step)]


def tokenize(text):
    tokens = []
    append = tokens.append
    for escaped, name, number, symbol in NETLIST_TOKEN.findall(text):
        if escaped:
            append(("id", escaped[1:]))
        elif name:
            append(("id", name))
        elif number:
            append(("num", number))
        elif symbol:
            append(("sym", symbol))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value, width = int(text), 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise ScanError(f"unknown constant {text} in netlist")
        value = int(digits, base)
    return [("const", (value >> index) & 1) for index in range(width - 1, -1, -1)]


def parse_netlist(path, modules):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    position = 0
    count = len(tokens)
    module = None

    def expect(symbol):
        nonlocal position
        if tokens[position] != ("sym", symbol):
            raise ScanError(f"{path}: expected '{symbol}' near token {position}: {tokens[position]}")
        position += 1

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if (kind, value) == ("sym", "{"):
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "num":
            position += 1
            return constant_bits(value)
        if kind != "id":
            raise ScanError(f"{path}: unexpected {value} in expression")
        position += 1
        if position < count and tokens[position] == ("sym", "["):
            position += 1
            high = int(tokens[position][1])
            position += 1
            low = high
            if tokens[position] == ("sym", ":"):
                position += 1
                low = int(tokens[position][1])
                position += 1
            expect("]")
            step = -1 if high >= low else 1
            return [(value, index) for index in range(high, low + step, step)]
        return [("ref", value)]

    while position < count:
        kind, value = tokens[position]
        position += 1
        if value == "module" and kind == "id":
            module = Module(tokens[position][1])
            position += 1
            while tokens[position] != ("sym", ";"):
                if tokens[position][0] == "id":
                    module.ports.append(tokens[position][1])
                position += 1
            position += 1
        elif value == "endmodule":
            modules[module.name] = module
            module = None
        elif value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bounds = None
            if tokens[position] == ("sym", "["):
                high = int(tokens[position + 1][1])
                low = int(tokens[position + 3][1])
                bounds = (high, low)
                position += 5
            while tokens[position] != ("sym", ";"):
                if tokens[position][0] == "id":
                    name = tokens[position][1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                position += 1
            position += 1
        elif value == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns.append((left, right))
        elif kind == "id" and module is not None:
            master = value
            if tokens[position] == ("sym", "#"):
                depth = 0
                while True:
                    symbol = tokens[position]
                    position += 1
                    if symbol == ("sym", "("):
                        depth += 1
                    elif symbol == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            break
            name = tokens[position][1]
            position += 1
            expect("(")
            connections = {}
            while tokens[position] != ("sym", ")"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = [] if tokens[position] == ("sym", ")") else expression()
                expect(")")
                connections[pin] = bits
            position += 1
            expect(";")
            module.instances.append((master, name, connections))
        elif (kind, value) == ("sym", ";"):
            continue
        else:
            raise ScanError(f"{path}: unexpected {value} outside a module")


def resolve_references(module):
    """Turn whole-name references into bit lists using the declared ranges."""
    def expand(bits):
        result = []
        for bit in bits:
            if bit[0] == "ref":
                name = bit[1]
                result += module.port_bits(name) if name in module.ranges else [(name, None)]
            else:
                result.append(bit)
        return result

    module.assigns = [(expand(left), expand(right)) for left, right in module.assigns]
    module.instances = [(master, name, {pin: expand(bits) for pin, bits in connections.items()})
                        for master, name, connections in module.instances]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    """Nets of one module, merged through its assigns, with their loads and drivers."""

    def __init__(self, module, modules, cells, memories):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ScanError(f"{module.name}: assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                self.union(target, source)

        self.loads = {}
        self.drivers = {}
        self.pin_nets = []
        for index, (master, name, connections) in enumerate(module.instances):
            pins = pin_table(master, modules, cells, memories)
            if pins is None:
                raise ScanError(f"{module.name}: no model for {master} ({name})")
            nets = {}
            for pin, bits in connections.items():
                if pin not in pins:
                    raise ScanError(f"{module.name}: {master} has no pin {pin} ({name})")
                direction, port_bits = pins[pin]
                if bits and len(bits) != len(port_bits):
                    raise ScanError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                    f"{master} has {len(port_bits)}")
                for bit, port_bit in zip(bits, port_bits):
                    net = self.find(bit)
                    nets[port_bit] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((index, port_bit))
            self.pin_nets.append(nets)

        self.port_of = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                net = self.find(bit)
                self.port_of.setdefault(net, []).append(bit)
                if module.directions.get(port) == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
        for left, right in module.assigns:
            for source in right:
                if source[0] == "const":
                    self.drivers.setdefault(self.find(source), []).append((None, source))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second


def pin_table(master, modules, cells, memories):
    """Direction and bits of every pin of a master."""
    if master in modules:
        module = modules[master]
        return {port: (module.directions.get(port, "input"), module.port_bits(port))
                for port in module.ports}
    if master in cells:
        cell = cells[master]
        table = {pin: ("input", [(pin, None)]) for pin in cell.inputs}
        table.update({pin: ("output", [(pin, None)]) for pin in cell.outputs})
        return table
    if master in memories:
        _, pins = memories[master]
        table = {}
        for pin, (direction, width) in pins.items():
            bits = [(pin, None)] if width == 1 else [(pin, index) for index in range(width - 1, -1, -1)]
            table[pin] = (direction, bits)
        return table
    return None


def bit_name(bit):
    name, index = bit
    if name == "const":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, top, modules, cells, memories, options):
        self.top = top
        self.modules = modules
        self.cells = cells
        self.memories = memories
        self.options = options
        self.connectivity = {}
        self.visited = set()
        self.flop_parity = {}
        self.buffer_parity = {}
        for name, cell in cells.items():
            if cell.is_scan_flop(options.scan_input_pin):
                settings = {options.scan_enable_pin: 1}
                parities = {output: cell.pass_parity(options.scan_input_pin, settings, output)
                            for output in cell.outputs}
                parities = {output: parity for output, parity in parities.items() if parity is not None}
                if not parities:
                    raise ScanError(f"{name}: no output follows {options.scan_input_pin} in shift")
                self.flop_parity[name] = parities
            elif not cell.flop and not cell.latch and not cell.gating and len(cell.inputs) == 1 \
                    and len(cell.outputs) == 1:
                output = next(iter(cell.outputs))
                parity = cell.pass_parity(cell.inputs[0], {}, output)
                if parity is not None:
                    self.buffer_parity[name] = (cell.inputs[0], output, parity)

    def nets(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(
                self.modules[module_name], self.modules, self.cells, self.memories)
        return self.connectivity[module_name]

    def scan_flops(self, module_name):
        total = 0
        for master, _, _ in self.modules[module_name].instances:
            if master in self.flop_parity:
                total += 1
            elif master in self.modules:
                total += self.scan_flops(master)
        return total

    def check_driver(self, frames, net):
        connectivity = self.nets(frames[-1][0])
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) > 1:
            names = []
            for index, bit in drivers:
                if index is None:
                    names.append(bit_name(bit))
                else:
                    names.append(f"{connectivity.module.instances[index][1]}/{bit_name(bit)}")
            raise ScanError(f"net {bit_name(net)} in {frames[-1][0]} has {len(drivers)} drivers: "
                            + ", ".join(names))

    def endpoints(self, frames, net):
        """Scan inputs and top-level scan outputs reached from a net through
        buffers, inverters and hierarchy, with the inversion parity of each."""
        found = []
        pending = [(frames, net, 0)]
        seen = set()
        while pending:
            frames, net, parity = pending.pop()
            key = (tuple(frame[1] for frame in frames), net)
            if key in seen:
                continue
            seen.add(key)
            self.check_driver(frames, net)
            module_name = frames[-1][0]
            connectivity = self.nets(module_name)
            module = connectivity.module
            for index, pin_bit in connectivity.loads.get(net, []):
                master, name, _ = module.instances[index]
                pin = pin_bit[0]
                if master in self.flop_parity and pin == self.options.scan_input_pin:
                    found.append(("flop", frames, index, parity))
                elif master in self.buffer_parity:
                    _, output, inversion = self.buffer_parity[master]
                    target = connectivity.pin_nets[index].get((output, None))
                    if target is not None:
                        pending.append((frames, target, parity ^ inversion))
                elif master in self.modules:
                    inner = frames + ((master, index),)
                    pending.append((inner, self.nets(master).find(pin_bit), parity))
            for port_bit in connectivity.port_of.get(net, []):
                if module.directions.get(port_bit[0]) != "output":
                    continue
                if len(frames) == 1:
                    if port_bit[0] == self.options.scan_out:
                        found.append(("port", frames, port_bit[1], parity))
                    continue
                outer = frames[:-1]
                instance = frames[-1][1]
                outer_net = self.nets(outer[-1][0]).pin_nets[instance].get(port_bit)
                if outer_net is not None:
                    pending.append((outer, outer_net, parity))
        return found

    def instance_path(self, frames, index):
        names = []
        for parent, frame in zip(frames, frames[1:]):
            names.append(self.modules[parent[0]].instances[frame[1]][1])
        names.append(self.modules[frames[-1][0]].instances[index][1])
        return "/".join(names)

    def trace(self, chain):
        frames = ((self.top, None),)
        connectivity = self.nets(self.top)
        net = connectivity.find((self.options.scan_in, chain))
        length = 0
        parity = 0
        visited = set()
        last = self.options.scan_in + f"[{chain}]"
        while True:
            reached = self.endpoints(frames, net)
            if not reached:
                raise ScanError(f"chain ends after {last} ({length} flops) without reaching "
                                f"{self.options.scan_out}")
            if len(reached) > 1:
                names = [self.describe(entry) for entry in reached[:4]]
                raise ScanError(f"chain forks after {last}: " + ", ".join(names))
            kind, frames, index, inversion = reached[0]
            parity ^= inversion
            if kind == "port":
                if index != chain:
                    raise ScanError(f"chain reaches {self.options.scan_out}[{index}]")
                self.visited |= visited
                return length, parity
            key = (tuple(frame[1] for frame in frames), index)
            if key in visited:
                raise ScanError(f"chain loops at {self.instance_path(frames, index)}")
            visited.add(key)
            length += 1
            master = self.modules[frames[-1][0]].instances[index][0]
            outputs = self.flop_parity[master]
            pin_nets = self.nets(frames[-1][0]).pin_nets[index]
            driven = [(output, inversion) for output, inversion in outputs.items()
                      if (output, None) in pin_nets]
            if len(driven) != 1:
                raise ScanError(f"{self.instance_path(frames, index)} drives "
                                f"{len(driven)} scan outputs")
            output, inversion = driven[0]
            parity ^= inversion
            net = pin_nets[(output, None)]
            last = self.instance_path(frames, index)

    def describe(self, entry):
        kind, frames, index, _ = entry
        if kind == "port":
            return f"{self.options.scan_out}[{index}]"
        return self.instance_path(frames, index)


# ----------------------------------------------------------------------------
# Simulation model
# ----------------------------------------------------------------------------

# Every cell is written out as its Liberty function, and the flops of one
# clock net share one register vector loaded by one assignment. Verilator's
# scheduling time grows faster than linearly with the number of registers it
# sees, and a model with one module per cell took a quarter of an hour to
# build at the top level.

def model_module(module, connectivity, cells, memories, modules):
    names = {}
    declarations = []
    body = []

    def net(bit):
        root = connectivity.find(bit)
        if root[0] == "const":
            return f"1'b{root[1]}"
        if root not in names:
            names[root] = f"net__{len(names)}"
        return names[root]

    def pin_names(index, cell):
        pins = connectivity.pin_nets[index]
        table = {}
        for pin in cell.inputs:
            root = pins.get((pin, None))
            table[pin] = net(root) if root is not None else "1'b0"
        return table

    groups = {}
    for index, (master, name, connections) in enumerate(module.instances):
        pins = connectivity.pin_nets[index]
        if master in modules or master in memories:
            ports = pin_table(master, modules, cells, memories)
            listed = []
            for pin, bits in connections.items():
                if not bits:
                    continue
                _, port_bits = ports[pin]
                listed.append(f".{pin}({{{', '.join(net(pins[bit]) for bit in port_bits)}}})")
            body.append(f"  {master} instance__{index} ({', '.join(listed)});")
            continue

        cell = cells[master]
        values = pin_names(index, cell)
        outputs = [(output, function) for output, function in cell.outputs.items()
                   if (output, None) in pins]
        if cell.gating:
            clock = values[cell.gate_pins["clock"]]
            enable = values[cell.gate_pins["enable"]]
            test = cell.gate_pins.get("test")
            data = f"{enable} | {values[test]}" if test else enable
            declarations.append(f"  logic gate__{index};")
            body.append(f"  always @* if (!{clock}) gate__{index} = {data};")
            for output, _ in outputs:
                if output == cell.gate_pins["out"]:
                    body.append(f"  assign {net(pins[(output, None)])} = {clock} & gate__{index};")
            continue

        if cell.flop:
            state, inverse, clocked_on, next_state, clear, preset = cell.flop
            if clear or preset:
                raise ScanError(f"{master} ({name}) has an asynchronous clear or preset")
            if clocked_on[0] == "name":
                key = ("posedge", values[clocked_on[1]])
            elif clocked_on[0] == "not" and clocked_on[1][0] == "name":
                key = ("negedge", values[clocked_on[1][1]])
            else:
                raise ScanError(f"{master} has an unsupported clock {clocked_on}")
            order, group = groups.setdefault(key, (len(groups), []))
            register = f"flop__{order}[{len(group)}]"
            group.append(verilog_of(next_state, values))
            values[state] = register
            values[inverse] = f"~{register}"
        elif cell.latch:
            state, inverse, enable, data_in = cell.latch
            declarations.append(f"  logic latch__{index};")
            body.append(f"  always @* if ({verilog_of(enable, values)}) "
                        f"latch__{index} = {verilog_of(data_in, values)};")
            values[state] = f"latch__{index}"
            values[inverse] = f"~latch__{index}"

        for output, function in outputs:
            if function is None:
                raise ScanError(f"output {output} of {master} has no function")
            body.append(f"  assign {net(pins[(output, None)])} = {verilog_of(function, values)};")

    for (edge, clock), (order, group) in groups.items():
        declarations.append(f"  logic [{len(group) - 1}:0] flop__{order};")
        terms = ",\n      ".join(reversed(group))
        body.append(f"  always @({edge} {clock})\n    flop__{order} <= {{\n      {terms}}};")

    header = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        header.append(f"  {module.directions.get(port, 'input')}{width} {port};")
        for bit in module.port_bits(port):
            target = bit_name(bit)
            if module.directions.get(port) == "input":
                body.append(f"  assign {net(bit)} = {target};")
            elif net(bit) != target:
                body.append(f"  assign {target} = {net(bit)};")
    declarations = [f"  wire {name};" for name in names.values()] + declarations
    return "\n".join(header + declarations + body + ["endmodule", ""])


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_bench(path, top, settings, options, cycles):
    width = len(top.port_bits(options.scan_in))
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port == options.clock:
            connections.append(f".{port}(clock)")
        elif port == options.scan_in:
            connections.append(f".{port}(scan_input)")
        elif port == options.scan_out:
            connections.append(f".{port}(scan_output)")
        elif direction == "input":
            value = settings.get(port, 0)
            connections.append(f".{port}({len(top.port_bits(port))}'d{value})")
        else:
            connections.append(f".{port}()")
    text = f"""module scan_shift_bench;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_input = '0;
  wire  [{width - 1}:0] scan_output;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer file;

  {top.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemh("stimulus.hex", stimulus);
    file = $fopen("response.hex", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $fwrite(file, "%h\\n", scan_output);
      scan_input = stimulus[cycle];
    end
    $fclose(file);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed with status {result.returncode} (log {log}):\n  "
                        + "\n  ".join(tail))


def write_verilog_from_database(database, output, build):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{database}}}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[lsearch {{POWER GROUND}} [$mterm getSigType]] < 0}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{output}}}
""")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
        output + ".log", build, 600)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+",
                        help="Verilog netlists (or OpenROAD databases), top level first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-input-pin", default="SI")
    parser.add_argument("--scan-enable-pin", default="SE")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="value held on an input port (others are held at 0)")
    parser.add_argument("--max-length", type=int, default=1200,
                        help="longest chain searched for in the response")
    parser.add_argument("--window", type=int, default=256,
                        help="cycles compared after the longest fill")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def main():
    options = arguments()
    started = time.time()
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")

    # Netlists
    netlists = []
    for index, path in enumerate(options.netlists):
        if not os.path.isfile(path):
            raise ScanError(f"missing netlist {path}")
        if path.endswith(".odb"):
            if shutil.which("openroad") is None:
                raise ScanError("openroad not found")
            output = os.path.join(build, f"netlist_{index}.v")
            write_verilog_from_database(os.path.abspath(path), output, build)
            path = output
        netlists.append(os.path.abspath(path))

    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if options.top not in modules:
        raise ScanError(f"module {options.top} is not in the netlists")
    for module in modules.values():
        resolve_references(module)
    top = modules[options.top]
    for port in (options.clock, options.scan_enable, options.scan_in, options.scan_out):
        if port not in top.ports:
            raise ScanError(f"{options.top} has no port {port}")
    print(f"Netlists read: {len(modules)} modules, "
          f"{sum(len(module.instances) for module in modules.values())} instances "
          f"({time.time() - started:.1f} s)")

    # Liberty
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    masters -= set(modules)
    memories = {}
    for master in masters:
        model = memory_model(master)
        if model:
            memories[master] = model
    cells = read_cells(masters - set(memories))
    missing = sorted(masters - set(memories) - set(cells))
    if missing:
        raise ScanError("no Liberty model for " + ", ".join(missing))
    print(f"Liberty read: {len(cells)} cells, {len(memories)} memories "
          f"({time.time() - started:.1f} s)")

    # Chains from the netlist
    tracer = Tracer(options.top, modules, cells, memories, options)
    width = len(top.port_bits(options.scan_in))
    if len(top.port_bits(options.scan_out)) != width:
        raise ScanError(f"{options.scan_in} and {options.scan_out} differ in width")
    traced = {}
    problems = {}
    for chain in range(width):
        try:
            traced[chain] = tracer.trace(chain)
        except ScanError as error:
            problems[chain] = str(error)
    total_flops = tracer.scan_flops(options.top)
    print(f"Chains traced: {len(traced)} of {width} ports, {len(tracer.visited)} of "
          f"{total_flops} scan flops on a chain ({time.time() - started:.1f} s)")

    # Simulation model and testbench
    model = os.path.join(build, "model.v")
    with open(model, "w") as handle:
        for name in sorted(modules):
            handle.write(model_module(modules[name], tracer.nets(name), cells, memories, modules))
            handle.write("\n")
        for name in sorted(memories):
            handle.write(memories[name][0] + "\n\n")

    longest = max([options.max_length] + [length for length, _ in traced.values()])
    cycles = longest + options.window
    generator = random.Random(options.seed)
    stimulus = [generator.getrandbits(width) for _ in range(cycles)]
    with open(os.path.join(build, "stimulus.hex"), "w") as handle:
        digits = (width + 3) // 4
        for word in stimulus:
            handle.write(f"{word:0{digits}x}\n")
    settings = {options.scan_enable: 1}
    for entry in options.set:
        port, _, value = entry.partition("=")
        if port not in top.ports or top.directions.get(port) != "input":
            raise ScanError(f"--set {entry}: {options.top} has no input {port}")
        settings[port] = int(value, 0)
    bench = os.path.join(build, "scan_shift_bench.sv")
    write_bench(bench, top, settings, options, cycles)

    # Build and run
    objects = os.path.join(build, "objects")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_bench",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(options.jobs), "--build-jobs", str(options.jobs),
               "-fno-dfg", "-CFLAGS", "-O0", "--output-split", "5000",
               "--Mdir", objects, "-o", "scan_shift_bench",
               bench, model]
    run(command, os.path.join(build, "verilator.log"), build, options.timeout)
    built = time.time()
    print(f"Testbench built ({built - started:.1f} s)")
    response_path = os.path.join(build, "response.hex")
    if os.path.exists(response_path):
        os.remove(response_path)
    run([os.path.join(objects, "scan_shift_bench"), f"+verilator+seed+{options.seed}",
         "+verilator+rand+reset+2"], os.path.join(build, "simulation.log"), build, options.timeout)
    if not os.path.exists(response_path):
        raise ScanError("simulation wrote no response")
    with open(response_path) as handle:
        response = [int(line, 16) for line in handle.read().split()]
    if len(response) != cycles:
        raise ScanError(f"simulation wrote {len(response)} of {cycles} cycles")
    print(f"Simulation: {cycles} shift cycles ({time.time() - built:.1f} s)")

    # Compare
    failures = 0
    found = 0
    print()
    print(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'simulated':>9}  result")
    for chain in range(width):
        entering = "".join(str((word >> chain) & 1) for word in stimulus)
        leaving = "".join(str((word >> chain) & 1) for word in response)
        inverted = leaving.translate(str.maketrans("01", "10"))
        measured = None
        start = cycles - options.window
        for delay in range(start + 1):
            compared = entering[start - delay:cycles - delay]
            if leaving[start:] == compared:
                measured = (delay, 0)
                break
            if inverted[start:] == compared:
                measured = (delay, 1)
                break
        simulated = f"{measured[0]}/{measured[1]}" if measured else "none"

        if chain in problems:
            print(f"{chain:>5}  {'-':>6}  {'-':>6}  {simulated:>9}  FAIL  {problems[chain]}")
            failures += 1
            continue
        found += 1
        length, parity = traced[chain]
        stream = leaving if parity == 0 else inverted
        shifted = stream[length:] == entering[:cycles - length]
        if measured == (length, parity) and shifted:
            print(f"{chain:>5}  {length:>6}  {parity:>6}  {simulated:>9}  PASS")
        else:
            print(f"{chain:>5}  {length:>6}  {parity:>6}  {simulated:>9}  FAIL  "
                  "the response does not follow the traced chain")
            failures += 1

    print()
    if found != options.chains:
        print(f"FAIL  {found} chains found, {options.chains} expected")
        failures += 1
    if len(tracer.visited) != total_flops:
        print(f"FAIL  {total_flops - len(tracer.visited)} scan flops are on no chain")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'}  scan shift of {options.top}: {found} chains, "
          f"{len(tracer.visited)} flops ({time.time() - started:.1f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"FAIL  {error}")
        sys.exit(2)
