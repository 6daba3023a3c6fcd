#!/usr/bin/env python3

import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PASS = 0
FAIL = 1
CANNOT_RUN = 2

KIT_MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CannotRun(Exception):
    pass


# TOKENS

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
    """,
    re.VERBOSE | re.DOTALL,
)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Tokens:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CannotRun(f"{self.path}: ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CannotRun(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise CannotRun(f"{self.path}: expected a number, found '{value}'")
        return int(value)


# NETLIST

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.connections = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}
        self.pin_bits = {}

    def bits(self, name):
        """Bit keys of a whole declared net, most significant first."""
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def parse_range(tokens):
    tokens.take("[")
    msb = tokens.number()
    tokens.take(":")
    lsb = tokens.number()
    tokens.take("]")
    return msb, lsb


def parse_constant(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [("const", (value >> shift) & 1) for shift in range(width - 1, -1, -1)]


def parse_expression(tokens):
    """A connection as a tree: ('concat', parts), ('repeat', n, part), ('net', name, select) or ('bits', list)."""
    value = tokens.peek()
    if value == "{":
        tokens.take()
        if tokens.tokens[tokens.index][0] == "number" and tokens.tokens[tokens.index + 1][1] == "{":
            count = tokens.number()
            part = parse_expression(tokens)
            tokens.take("}")
            return ("repeat", count, part)
        parts = [parse_expression(tokens)]
        while tokens.peek() == ",":
            tokens.take()
            parts.append(parse_expression(tokens))
        tokens.take("}")
        return ("concat", parts)
    if "'" in value:
        tokens.take()
        bits = parse_constant(value)
        if bits is None:
            raise CannotRun(f"{tokens.path}: constant '{value}' holds x or z")
        return ("bits", bits)
    name = tokens.take()
    select = None
    if tokens.peek() == "[":
        tokens.take()
        msb = tokens.number()
        if tokens.peek() == ":":
            tokens.take()
            select = (msb, tokens.number())
        else:
            select = (msb, msb, "bit")
        tokens.take("]")
    return ("net", name, select)


def expand(module, expression):
    kind = expression[0]
    if kind == "bits":
        return list(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "repeat":
        return expand(module, expression[2]) * expression[1]
    name, select = expression[1], expression[2]
    if select is None:
        return module.bits(name)
    if len(select) == 3:
        return [(name, select[0])]
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.take(), tokens.path)
    if tokens.peek() == "(":
        tokens.take()
        while tokens.peek() != ")":
            value = tokens.take()
            if value in ("input", "output", "inout"):
                raise CannotRun(f"{tokens.path}: module {module.name} must declare its ports in the body")
            if value != ",":
                module.ports.append(value)
        tokens.take(")")
    tokens.take(";")

    while True:
        keyword = tokens.take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            if tokens.peek() == "wire":
                tokens.take()
            span = parse_range(tokens) if tokens.peek() == "[" else None
            while True:
                name = tokens.take()
                if span:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if tokens.peek() != ",":
                    break
                tokens.take()
            tokens.take(";")
        elif keyword == "assign":
            while True:
                target = parse_expression(tokens)
                tokens.take("=")
                source = parse_expression(tokens)
                module.assigns.append((target, source))
                if tokens.peek() != ",":
                    break
                tokens.take()
            tokens.take(";")
        else:
            instance = Instance(keyword, None)
            if tokens.peek() == "#":
                raise CannotRun(f"{tokens.path}: parameters on instance of {keyword} are not read")
            instance.name = tokens.take()
            tokens.take("(")
            while tokens.peek() != ")":
                if tokens.peek() == ",":
                    tokens.take()
                    continue
                if tokens.take() != ".":
                    raise CannotRun(f"{tokens.path}: {instance.name} connects by position")
                pin = tokens.take()
                tokens.take("(")
                if tokens.peek() != ")":
                    instance.connections[pin] = parse_expression(tokens)
                tokens.take(")")
            tokens.take(")")
            tokens.take(";")
            module.instances.append(instance)
    return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"missing netlist {path}")
        tokens = Tokens(tokenize(Path(path).read_text(), path), path)
        while tokens.peek() is not None:
            if tokens.peek() != "module":
                raise CannotRun(f"{path}: expected a module, found '{tokens.peek()}'")
            module = parse_module(tokens)
            if module.name in modules:
                raise CannotRun(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            modules[module.name] = module
    return modules


# CELL PINS

MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)\s*(\([^;]*\))?\s*;(.*?)\bendmodule\b", re.DOTALL)
DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*);")
PORT_NAME = re.compile(r"(\w+)\s*$")


def read_cell_pins(paths):
    """Pin directions of every cell model, from its port declarations in either header style."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.DOTALL)
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            direction = None
            for item in (match.group(2) or "()")[1:-1].split(","):
                words = item.split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                name = PORT_NAME.search(re.sub(r"\[[^\]]*\]", "", item))
                if direction and name:
                    pins[name.group(1)] = direction
            for declaration in DECLARATION.finditer(match.group(3)):
                for item in re.sub(r"\[[^\]]*\]", "", declaration.group(2)).split(","):
                    name = PORT_NAME.search(item)
                    if name:
                        pins[name.group(1)] = declaration.group(1)
            cells[match.group(1)] = pins
    return cells


def cell_directions(cells, master):
    if master in cells:
        return cells[master]
    plain = VT_SUFFIX.sub("_ASAP7_75t_R", master)
    if plain in cells:
        return cells[plain]
    return None


def connect(modules, cells):
    """Fill every module's driver map: net bit to what drives it."""
    for module in modules.values():
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    module.drivers[bit] = ("port",) + bit
        for target, source in module.assigns:
            targets = expand(module, target)
            sources = expand(module, source)
            if len(targets) != len(sources):
                raise CannotRun(f"{module.path}: assign of {len(sources)} bits to {len(targets)}")
            for bit, driver in zip(targets, sources):
                module.drivers[bit] = ("const", driver[1]) if driver[0] == "const" else ("alias", driver)
        for instance in module.instances:
            if instance.master in modules:
                sub = modules[instance.master]
                directions = sub.directions
            else:
                directions = cell_directions(cells, instance.master)
                sub = None
                if directions is None:
                    raise CannotRun(f"{module.path}: no model for {instance.master} ({instance.name})")
            pins = {}
            for pin, expression in instance.connections.items():
                if pin not in directions:
                    raise CannotRun(f"{module.path}: {instance.master} has no pin {pin} ({instance.name})")
                bits = expand(module, expression)
                indices = [index for _, index in sub.bits(pin)] if sub else [None]
                if len(bits) != len(indices):
                    raise CannotRun(f"{module.path}: {instance.name}.{pin} takes {len(indices)} bits, given {len(bits)}")
                pins[pin] = dict(zip(indices, bits))
                if directions[pin] == "output":
                    for index, bit in zip(indices, bits):
                        if bit[0] == "const":
                            continue
                        if bit in module.drivers:
                            raise CannotRun(f"{module.path}: net {format_bit(bit)} has two drivers")
                        module.drivers[bit] = ("cell", instance, pin, index)
            module.pin_bits[instance.name] = pins


def format_bit(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# CHAIN TRACE

def plain(master):
    return VT_SUFFIX.sub("", master)


class Trace:
    def __init__(self, flops=0, inverters=0, latches=0, blocks=(), start=None, error=None):
        self.flops = flops
        self.inverters = inverters
        self.latches = latches
        self.blocks = list(blocks)
        self.start = start
        self.error = error


def trace_back(modules, cells, module, bit, memo):
    """Walk from a net bit back to the input port that feeds it, through buffers, inverters, scan flops, latches and blocks."""
    trace = Trace()
    seen = set()
    while True:
        if bit in seen:
            trace.error = f"loops at {format_bit(bit)} in {module.name}"
            return trace
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None:
            trace.error = f"{format_bit(bit)} in {module.name} has no driver"
            return trace
        if driver[0] == "port":
            trace.start = (driver[1], driver[2])
            return trace
        if driver[0] == "const":
            trace.error = f"{format_bit(bit)} in {module.name} is tied to {driver[1]}"
            return trace
        if driver[0] == "alias":
            bit = driver[1]
            if bit[0] == "const":
                trace.error = f"{module.name} ties the chain to {bit[1]}"
                return trace
            continue

        _, instance, pin, index = driver
        pins = module.pin_bits[instance.name]
        master = instance.master
        if master in modules:
            key = (master, pin, index)
            if key not in memo:
                sub = modules[master]
                memo[key] = trace_back(modules, cells, sub, (pin, index), memo)
            inner = memo[key]
            if inner.error:
                trace.error = f"{instance.name}: {inner.error}"
                return trace
            trace.flops += inner.flops
            trace.inverters += inner.inverters
            trace.latches += inner.latches
            trace.blocks += [instance.name] + [f"{instance.name}/{block}" for block in inner.blocks]
            entry = pins.get(inner.start[0], {}).get(inner.start[1])
            if entry is None:
                trace.error = f"{instance.name}.{format_bit(inner.start)} is open"
                return trace
            bit = entry
        else:
            base = plain(master)
            directions = cell_directions(cells, master)
            if "SI" in directions and "SE" in directions:
                if pin != "QN":
                    trace.error = f"scan flop {instance.name} drives the chain from {pin}, not QN"
                    return trace
                trace.flops += 1
                follow = "SI"
            elif re.match(r"(CK)?INV", base):
                trace.inverters += 1
                follow = "A"
            elif re.match(r"(BUF|HB)", base):
                follow = "A"
            elif re.match(r"(DLL|DHL)", base):
                trace.latches += 1
                follow = "D"
            else:
                trace.error = f"{instance.name} ({master}) on the chain is neither a buffer, inverter, scan flop nor latch"
                return trace
            if follow not in pins:
                trace.error = f"{instance.name}.{follow} is open"
                return trace
            bit = pins[follow][None]
        if bit[0] == "const":
            trace.error = f"the chain input of {instance.name} is tied to {bit[1]}"
            return trace


# CHAIN RECORDS

RECORD_LINE = re.compile(r"chain\s+(\d+)\s+(length|top flops)\s+(\d+)")


def read_record(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing chain record {path}")
    lengths = {}
    kinds = set()
    for line in Path(path).read_text().splitlines():
        match = RECORD_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
            kinds.add(match.group(2))
    if not lengths:
        raise CannotRun(f"{path} holds no chain record")
    if len(kinds) != 1:
        raise CannotRun(f"{path} mixes whole chain lengths and top flop counts")
    return lengths, kinds.pop()


def expected_lengths(top, modules, record_path, block_records, chain_count):
    own, kind = read_record(record_path)
    blocks = {}
    for item in block_records:
        name, _, path = item.partition("=")
        blocks[name] = read_record(path)
    expected = {}
    for chain in range(chain_count):
        if chain not in own:
            raise CannotRun(f"{record_path} has no record of chain {chain}")
        length = own[chain]
        if kind == "top flops":
            for instance in top.instances:
                if instance.master not in modules:
                    continue
                if instance.master not in blocks:
                    raise CannotRun(f"{record_path} counts top flops only, and no record is given for {instance.master}")
                block_lengths, block_kind = blocks[instance.master]
                if block_kind != "length" or chain not in block_lengths:
                    raise CannotRun(f"the record of {instance.master} has no length of chain {chain}")
                length += block_lengths[chain]
        elif blocks:
            raise CannotRun(f"{record_path} gives whole chain lengths, so block records do not apply")
        expected[chain] = length
    return expected


# STIMULUS

def stimulus_bits(chain, segment, seed):
    """Walking one, walking zero, 0011 and random, each one segment long, distinct for every chain."""
    generator = random.Random(seed * 1000 + chain)
    walking_one = [0] * segment
    walking_one[chain % segment] = 1
    walking_zero = [1] * segment
    walking_zero[(chain + 1) % segment] = 0
    pairs = [(index + chain) // 2 % 2 for index in range(segment)]
    noise = [generator.getrandbits(1) for _ in range(segment)]
    return walking_one + walking_zero + pairs + noise


def to_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2) if bits else 0


def measure(sent, received, pattern_length, longest):
    """Smallest delay and polarity at which the received stream repeats the sent one."""
    mask = (1 << pattern_length) - 1
    sent_value = to_integer(sent[:pattern_length])
    received_value = to_integer(received)
    for delay in range(0, longest + 1):
        shifted = (received_value >> delay) & mask
        for polarity in (0, 1):
            if shifted ^ sent_value ^ (mask if polarity else 0) == 0:
                return delay, polarity
    return None, None


def mismatches(sent, received, pattern_length, delay, polarity):
    if delay is None or delay + pattern_length > len(received):
        return None
    mask = (1 << pattern_length) - 1
    difference = ((to_integer(received) >> delay) & mask) ^ to_integer(sent[:pattern_length]) ^ (mask if polarity else 0)
    return bin(difference).count("1")


# BENCH

def write_wrapper(path, top, chain_count, shift_clock, holds):
    lines = []
    noise_bits = 0
    connections = []
    for name in top.ports:
        direction = top.directions.get(name)
        width = len(top.bits(name))
        if name == shift_clock:
            connections.append(f".{name}(shift_clock)")
        elif name in holds:
            connections.append(f".{name}({width}'d{holds[name]})")
        elif name == "scan_in":
            connections.append(f".{name}(chain_in)")
        elif name == "scan_out":
            connections.append(f".{name}(chain_out)")
        elif direction == "input":
            connections.append(f".{name}(noise[{noise_bits + width - 1}:{noise_bits}])")
            noise_bits += width
        elif direction == "output":
            connections.append(f".{name}()")
        else:
            raise CannotRun(f"port {name} of {top.name} is {direction}, which the bench cannot drive")
    noise_words = max(1, (noise_bits + 31) // 32)
    lines.append("module scan_shift_dut (")
    lines.append("  input logic shift_clock,")
    lines.append(f"  input logic [{chain_count - 1}:0] chain_in,")
    lines.append(f"  output logic [{chain_count - 1}:0] chain_out,")
    lines.append(f"  input logic [{noise_words * 32 - 1}:0] noise")
    lines.append(");")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return noise_words


def model_files(out, models, own_models, netlist_masters):
    """Cell models for every threshold in use: the kit's where they lie, and copies where cells must be renamed or dropped."""
    kit = [Path(models) / name for name in KIT_MODEL_FILES]
    own = [Path(path) for path in own_models]
    for path in kit + own:
        if not path.is_file():
            raise CannotRun(f"missing cell model {path}")
    own_cells = set(read_cell_pins(own))
    flavours = sorted({match.group(1) for match in map(VT_SUFFIX.search, netlist_masters) if match} | {"R"})
    kit_files = []
    own_files = []
    for flavour in flavours:
        folder = out / "cells" / flavour
        for group, files in ((kit, kit_files), (own, own_files)):
            for path in group:
                original = path.read_text(errors="replace")
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", original)
                if group is kit:
                    # A kit cell that has an own model is dropped, so no cell is defined twice.
                    text = MODEL_MODULE.sub(lambda match: "" if VT_SUFFIX.sub("_ASAP7_75t_R", match.group(1)) in own_cells
                                            else match.group(0), text)
                if text == original:
                    files.append(path)
                    continue
                folder.mkdir(parents=True, exist_ok=True)
                copy = folder / path.name
                copy.write_text(text)
                files.append(copy)
    return kit_files, own_files


def run_logged(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    return result.returncode


# CHECK

def check(args, out=None):
    """Exit code, report lines and the count of chains whose shift failed."""
    report = []
    started = time.time()
    out = Path(out or args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    modules = read_netlists(args.netlist)
    for path in args.cell_model + [str(Path(args.models) / name) for name in KIT_MODEL_FILES]:
        if not Path(path).is_file():
            raise CannotRun(f"missing cell model {path}")
    cells = read_cell_pins([Path(args.models) / name for name in KIT_MODEL_FILES] + [Path(path) for path in args.cell_model])
    connect(modules, cells)

    if args.top:
        if args.top not in modules:
            raise CannotRun(f"no module {args.top} in {' '.join(args.netlist)}")
        top = modules[args.top]
    else:
        used = {instance.master for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CannotRun(f"cannot tell the top among {', '.join(tops)}")
        top = modules[tops[0]]

    for name in ("scan_in", "scan_out", "scan_en", args.shift_clock):
        if name not in top.directions:
            raise CannotRun(f"{top.name} has no port {name}")
    holds = {"scan_en": 1}
    for item in args.hold:
        name, _, value = item.partition("=")
        if name not in top.directions:
            raise CannotRun(f"{top.name} has no port {name} to hold")
        holds[name] = int(value)
    inputs = [index for _, index in top.bits("scan_in")]
    outputs = [index for _, index in top.bits("scan_out")]
    chain_count = len(inputs)
    if sorted(inputs, key=lambda index: index or 0) != sorted(outputs, key=lambda index: index or 0) or \
            sorted(index or 0 for index in inputs) != list(range(chain_count)):
        raise CannotRun(f"scan_in and scan_out of {top.name} must both be [{chain_count - 1}:0]")

    expected = expected_lengths(top, modules, args.record, args.block_record, chain_count)

    # Structure
    memo = {}
    traces = {}
    for chain in range(chain_count):
        index = None if top.ranges.get("scan_out") is None else chain
        traces[chain] = trace_back(modules, cells, top, ("scan_out", index), memo)

    # Stimulus
    longest = max(expected.values())
    segment = longest + 32
    pattern_length = 4 * segment
    cycles = pattern_length + 2 * segment
    sent = {chain: stimulus_bits(chain, segment, args.seed) for chain in range(chain_count)}
    with open(out / "stimulus.memh", "w") as handle:
        for cycle in range(cycles):
            value = 0
            for chain in range(chain_count):
                bits = sent[chain]
                value |= (bits[cycle] if cycle < len(bits) else 0) << chain
            handle.write(f"{value:x}\n")

    # Build
    masters = {instance.master for module in modules.values() for instance in module.instances}
    wrapper = out / "scan_shift_dut.sv"
    noise_words = write_wrapper(wrapper, top, chain_count, args.shift_clock, holds)
    libraries, own_models = model_files(out, args.models, args.cell_model, masters)
    command = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Werror-MODDUP",
               "--x-assign", "unique", "--x-initial", "unique", "-O1",
               f"-GCHAINS={chain_count}", f"-GNOISE_WORDS={noise_words}", f"-GCYCLES={cycles}",
               "-Mdir", str(out / "obj"), "-o", "bench"]
    if args.threads > 1 and not args.single_thread_run:
        command += ["--threads", str(args.threads)]
    command += [str(Path(args.bench).resolve()), str(wrapper.resolve())]
    command += [str(Path(path).resolve()) for path in own_models]
    command += [str(Path(path).resolve()) for path in args.netlist]
    for library in libraries:
        command += ["-v", str(Path(library).resolve())]
    if not Path(args.bench).is_file():
        raise CannotRun(f"missing bench {args.bench}")
    build_started = time.time()
    if run_logged(command, out / "build.log", args.timeout) != 0:
        raise CannotRun(f"the simulator failed to build the bench, see {out / 'build.log'}")
    build_seconds = time.time() - build_started

    # Shift
    run_started = time.time()
    response = out / "response.memh"
    code = run_logged([str(out / "obj" / "bench"), f"+stimulus={out / 'stimulus.memh'}", f"+response={response}",
                       "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], out / "shift.log", args.timeout)
    log = (out / "shift.log").read_text(errors="replace")
    if code != 0 or re.search(r"%Error|%Fatal|Assertion failed", log):
        raise CannotRun(f"the shift run failed (exit {code}), see {out / 'shift.log'}")
    lines = response.read_text().split() if response.is_file() else []
    if len(lines) != cycles:
        raise CannotRun(f"the bench wrote {len(lines)} of {cycles} cycles, see {out / 'shift.log'}")
    words = [int(line, 16) for line in lines]
    run_seconds = time.time() - run_started

    # Verdict
    report.append(f"scan_shift {top.name}: {' '.join(args.netlist)}, {chain_count} chains, {cycles} cycles "
                  f"of {args.shift_clock}, seed {args.seed}")
    failed = 0
    shift_failed = 0
    for chain in range(chain_count):
        received = [(word >> chain) & 1 for word in words]
        delay, polarity = measure(sent[chain], received, pattern_length, cycles - pattern_length)
        trace = traces[chain]
        structure_parity = None if trace.error else (trace.flops + trace.inverters) % 2
        reasons = []
        if trace.error:
            reasons.append(trace.error)
        elif trace.start != ("scan_in", None if top.ranges.get("scan_in") is None else chain):
            reasons.append(f"starts at {format_bit(trace.start)}")
        elif trace.flops != expected[chain]:
            reasons.append("netlist count differs from the record")
        shift_reasons = []
        if delay is None:
            shift_reasons.append(f"no delay up to {cycles - pattern_length} cycles repeats the input")
        else:
            if delay != expected[chain]:
                shift_reasons.append("measured length differs from the record")
            if structure_parity is not None and polarity != structure_parity:
                shift_reasons.append("measured inversion differs from the netlist")
        reasons += shift_reasons
        wrong = mismatches(sent[chain], received, pattern_length, expected[chain],
                           structure_parity if structure_parity is not None else 0)
        parity_word = {None: "?", 0: "even", 1: "odd"}
        fields = [
            f"chain {chain}",
            f"record {expected[chain]}",
            f"netlist {'broken' if trace.error else trace.flops}",
            f"measured {'none' if delay is None else delay}",
            f"inversion {parity_word[polarity]} (netlist {parity_word[structure_parity]})",
            f"latches {trace.latches}",
        ]
        if trace.blocks and not trace.error:
            fields.append(f"blocks {len([block for block in trace.blocks if '/' not in block])}")
        fields.append(f"mismatches {'-' if wrong is None else wrong}/{pattern_length}")
        fields.append("PASS" if not reasons else "FAIL (" + "; ".join(reasons) + ")")
        report.append("  ".join(fields))
        failed += bool(reasons)
        shift_failed += bool(shift_reasons)
    report.append(f"scan_shift build {build_seconds:.0f} s, shift {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    report.append(f"scan_shift {'PASS' if not failed else 'FAIL'}: {chain_count - failed} of {chain_count} chains pass")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return (FAIL if failed else PASS), report, shift_failed


# TEST CASES

def run_case(args, case):
    out = Path(args.out) / Path(case).stem
    case_args = argparse.Namespace(**vars(args))
    case_args.netlist = [case]
    case_args.record = case
    case_args.block_record = []
    case_args.threads = 1
    case_args.single_thread_run = True
    case_args.top = None
    try:
        code, report, shift_failed = check(case_args, out)
    except CannotRun as error:
        code, report, shift_failed = CANNOT_RUN, [f"scan_shift cannot run: {error}"], 0
    return case, code, report, shift_failed


def run_cases(args):
    """A good case must pass, and a bad one must fail on what the simulation measured, not on structure alone."""
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for case, code, report, shift_failed in pool.map(lambda case: run_case(args, case), args.cases):
            if Path(case).name.startswith("scan_good_"):
                good = code == PASS
            else:
                good = code == FAIL and shift_failed > 0
            results.append(good)
            verdict = report[-1] if report else ""
            print(f"{case}: {'as expected' if good else 'NOT as expected'}, {verdict}")
            if not good or args.verbose:
                for line in report:
                    print(f"    {line}")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return PASS if passed == len(results) and results else FAIL


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist and compare what comes out.")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist; the first holds the top")
    parser.add_argument("--top", help="top module, else the one that nothing instantiates")
    parser.add_argument("--record", help="chain record of the top (scan_chains.txt)")
    parser.add_argument("--block-record", action="append", default=[], metavar="MODULE=FILE",
                        help="chain record of a block whose chains the top's run through")
    parser.add_argument("--shift-clock", default="clk")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in shift besides scan_en, which is always 1")
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--cell-model", action="append", default=[], help="own cell model that takes precedence")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--single-thread-run", action="store_true", help="build with threads, simulate on one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("cases", nargs="*", help="test netlists named scan_good_* or scan_bad_*")
    args = parser.parse_args()

    if args.cases:
        return run_cases(args)
    if not args.netlist or not args.record:
        parser.error("--netlist and --record are needed unless test cases are given")
    try:
        code, report, _ = check(args)
    except CannotRun as error:
        code, report = CANNOT_RUN, [f"scan_shift FAIL: cannot run: {error}"]
        Path(args.out).mkdir(parents=True, exist_ok=True)
        (Path(args.out) / "report.txt").write_text(report[0] + "\n")
    print("\n".join(report))
    return code


if __name__ == "__main__":
    sys.exit(main())
