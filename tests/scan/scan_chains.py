#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

# verilog netlist tokens
TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
# cell and port classes
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx\d")
CLOCK_GATE = re.compile(r"^ICGx")
RESET_SYNC_FLOP = re.compile(r"^DFFASRHQNx1_")
CLOCK_PORT = re.compile(r"(^|_)clk(_\d+)?$")
RESET_PORT = re.compile(r"(^|_)rst_n(_\d+)?$")


class NetlistError(Exception):
    pass


# one parsed module
class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bus_bits(name, msb, lsb):
    # an escaped bus name keeps a space before its index
    separator = " " if name.startswith("\\") else ""
    step = -1 if msb >= lsb else 1
    return [f"{name}{separator}[{index}]" for index in range(msb, lsb + step, step)]


def port_bits(module, name):
    width = module.widths.get(name)
    return bus_bits(name, *width) if width else [name]


# net name as written
def net_text(bit):
    if bit.startswith("\\") and " [" not in bit:
        return bit + " "
    return bit


# netlist parser
class Parser:
    def __init__(self, text, source):
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    # token access
    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: expected a number but found '{token}' at token {self.position}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    # module body
    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                width = self.range()
                for name in self.names():
                    module.ports[name] = token
                    module.widths[name] = width
            elif token == "wire":
                width = self.range()
                for name in self.names():
                    module.widths.setdefault(name, width)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def names(self):
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        return names

    # cell instance
    def instance(self, module, cell):
        name = self.take()
        if not re.match(r"[A-Za-z_\\]", cell) or not re.match(r"[A-Za-z_\\]", name):
            raise NetlistError(f"{self.source}: unparsed statement at '{cell} {name}' in {module.name}")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.source}: instance {name} appears twice in {module.name}")
        module.instances[name] = (cell, pins)

    # connection bits
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if "'" in token:
            size, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB" or len(digits) != int(size):
                raise NetlistError(f"{self.source}: constant {token} is not written bit by bit")
            return [f"1'b{digit}" for digit in digits.lower()]
        if not re.match(r"[A-Za-z_\\]", token):
            raise NetlistError(f"{self.source}: unparsed connection '{token}' in {module.name}")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return bus_bits(token, msb, lsb)
        width = module.widths.get(token)
        return bus_bits(token, *width) if width else [token]


# kit cells and models
class Library:
    def __init__(self, kit_files, model_files):
        self.kit = {}
        self.primitives = {}
        self.models = {}
        for path in kit_files:
            text = Path(path).read_text()
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
                pins = {}
                for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                    for pin in names.split(","):
                        pins[pin.strip()] = direction
                self.kit[self.base(match.group(1))] = (match.group(1), match.group(0), pins)
        if not self.kit:
            raise NetlistError("no cell models in the kit files")
        for path in model_files:
            text = Path(path).read_text()
            name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
            pins = {}
            for direction, pin in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text):
                pins[pin] = direction
            self.models[name] = pins

    def base(self, cell):
        return KIT_SUFFIX.sub("", cell)

    def is_kit(self, cell):
        return KIT_SUFFIX.search(cell) is not None and self.base(cell) in self.kit

    def sequential(self, cell):
        return self.is_kit(cell) and re.search(r"altos_(dff|latch)", self.kit[self.base(cell)][1]) is not None

    def pins(self, cell):
        if self.is_kit(cell):
            return self.kit[self.base(cell)][2]
        return self.models.get(cell)


# driver map of one module
class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.drive(bit, ("port", bit))
        for name, (cell, pins) in module.instances.items():
            directions = library.pins(cell)
            if directions is None:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({name})")
                if directions[pin] == "output":
                    for position, bit in enumerate(bits):
                        self.drive(bit, ("pin", name, pin, position))
        for left, right in module.assigns:
            self.drive(left, ("assign", right))

    # driver lookups
    def drive(self, bit, driver):
        if bit.startswith("1'b"):
            raise NetlistError(f"{self.module.name}: a constant is driven by {driver}")
        if bit in self.drivers:
            raise NetlistError(f"{self.module.name}: net {bit} has more than one driver")
        self.drivers[bit] = driver

    def driver(self, bit):
        if bit.startswith("1'b"):
            return ("constant", bit)
        if bit not in self.drivers:
            raise NetlistError(f"{self.module.name}: net {bit} has no driver")
        return self.drivers[bit]

    def source(self, bit):
        # back through buffers and inverters, counting inversions
        parity = 0
        while True:
            driver = self.driver(bit)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "pin":
                cell, pins = self.module.instances[driver[1]]
                base = self.library.base(cell)
                if BUFFER.match(base) or INVERTER.match(base):
                    parity ^= 1 if INVERTER.match(base) else 0
                    bit = pins["A"][0]
                    continue
            return driver, parity


# traced chain
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.start = None
        self.flops = []
        self.segments = []


# traced partition
class Partition:
    def __init__(self, design, chains, kept, used):
        self.design = design
        self.chains = chains
        self.kept = kept
        self.used = used


# chains back from scan_out
def trace_chains(design, partitions, chain_count):
    module = design.module
    scan_out = port_bits(module, "scan_out")
    if len(scan_out) != chain_count:
        raise NetlistError(f"{module.name}: scan_out has {len(scan_out)} bits, expected {chain_count}")
    chains = []
    errors = []
    for index in range(chain_count):
        chain = Chain(index)
        bit = f"scan_out[{index}]"
        seen = set()
        try:
            while True:
                driver, parity = design.source(bit)
                chain.parity ^= parity
                if driver[0] == "port":
                    chain.start = driver[1]
                    break
                if driver[0] != "pin":
                    raise NetlistError(f"chain {index} is broken: {bit} is tied to {driver[1]}")
                name, pin, position = driver[1:]
                if (name, pin, position) in seen:
                    raise NetlistError(f"chain {index} loops through {name}")
                seen.add((name, pin, position))
                cell, pins = module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "QN":
                    chain.length += 1
                    chain.parity ^= 1
                    chain.flops.append(name)
                    bit = pins["SI"][0]
                elif cell in partitions and pin == "scan_out":
                    partition = partitions[cell]
                    inner_bit = port_bits(partition.design.module, "scan_out")[position]
                    inner = partition.chains[int(re.search(r"\[(\d+)\]$", inner_bit).group(1))]
                    chain.length += inner.length
                    chain.parity ^= inner.parity
                    chain.flops.extend(f"{name}/{flop}" for flop in inner.flops)
                    chain.segments.append((name, inner.index))
                    entry = port_bits(partition.design.module, "scan_in").index(f"scan_in[{inner.index}]")
                    bit = pins["scan_in"][entry]
                else:
                    raise NetlistError(f"chain {index} is broken: {bit} is driven by {cell} {name} pin {pin}")
            if chain.start != f"scan_in[{index}]":
                raise NetlistError(f"chain {index} starts at {chain.start}")
        except NetlistError as error:
            errors.append(str(error))
        chains.append(chain)
    return chains, errors


# one chain per scan flop
def check_membership(design, partitions, chains):
    module = design.module
    library = design.library
    errors = []
    expected = []
    for name, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell):
            expected.append(name)
        elif cell in partitions:
            expected.extend(f"{name}/{flop}" for inner in partitions[cell].chains for flop in inner.flops)
        elif library.sequential(cell) and not CLOCK_GATE.match(cell) and not RESET_SYNC_FLOP.match(cell):
            errors.append(f"{name} is a {cell}, a flop that no chain can hold")
    count = {}
    for chain in chains:
        for flop in chain.flops:
            count[flop] = count.get(flop, 0) + 1
    missing = [flop for flop in expected if flop not in count]
    shared = [flop for flop, times in count.items() if times > 1]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if shared:
        errors.append(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")
    return len(expected), errors


# scan enable drivers
def check_scan_enable(design):
    errors = []
    for name, (cell, pins) in design.module.instances.items():
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
            driver, parity = design.source(pins["SE"][0])
            if driver != ("port", "scan_en") or parity:
                errors.append(name)
    if errors:
        return [f"{len(errors)} scan enables not driven by scan_en, first at {errors[0]}"]
    return []


def check_order(top, partitions, chains, partition_chains):
    # top chains first, then partitions by name
    copies = sorted(name for name, (cell, _) in top.module.instances.items() if cell in partitions)
    own = len(chains) - len(copies) * partition_chains
    errors = []
    for chain in chains:
        if chain.index < own:
            planned = []
        else:
            offset = chain.index - own
            planned = [(copies[offset // partition_chains], offset % partition_chains)]
        if chain.segments != planned:
            errors.append(f"chain {chain.index} runs through {chain.segments or 'no partition'}, planned {planned or 'none'}")
    return errors


def shift_cone(design, partitions):
    # shift logic only
    module = design.module
    kept = set()
    used = set()
    seen = set()
    stack = list(port_bits(module, "scan_out"))

    # keep a cell's inputs
    def keep(name):
        if name in kept:
            return
        kept.add(name)
        cell, pins = module.instances[name]
        if cell in partitions:
            inner_module = partitions[cell].design.module
            for pin, bits in pins.items():
                inner_bits = port_bits(inner_module, pin)
                stack.extend(bit for bit, inner in zip(bits, inner_bits) if inner in partitions[cell].used)
            return
        directions = design.library.pins(cell)
        for pin, bits in pins.items():
            if directions[pin] == "input" and not (SCAN_FLOP.match(cell) and pin == "D"):
                stack.extend(bits)

    # walk back from the chains
    for name, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell) or cell in partitions:
            keep(name)
    while stack:
        bit = stack.pop()
        if bit in seen or bit.startswith("1'b"):
            continue
        seen.add(bit)
        driver = design.drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "port":
            used.add(bit)
        elif driver[0] == "assign":
            stack.append(driver[1])
        else:
            keep(driver[1])
    return kept, used


def write_module(design, kept, handle):
    # scan flops become scan_flop with D tied to X, so that a shift that depends on D fails
    # outputs are delayed 50 ps so that every flop samples before any changes, at any tree depth
    # scalar wires are declared where an assign names them, since an assign makes no
    # implicit net (a port repeater of the top's ECO, run 41)
    module = design.module
    assigned = {bit for pair in module.assigns for bit in pair}
    handle.write(f"module {module.name} ({', '.join(module.order)});\n")
    for name, width in module.widths.items():
        kind = module.ports.get(name, "wire")
        if width or kind != "wire" or name in assigned:
            size = f" [{width[0]}:{width[1]}]" if width else ""
            handle.write(f"  {kind}{size} {net_text(name)};\n")
    for left, right in module.assigns:
        handle.write(f"  assign {net_text(left)} = {net_text(right)};\n")
    for name, (cell, pins) in module.instances.items():
        if name not in kept:
            continue
        if SCAN_FLOP.match(cell):
            terminals = ", ".join(net_text(pins[pin][0]) if pins.get(pin) else "" for pin in ("QN", "CLK", "SE", "SI"))
            handle.write(f"  scan_flop #0.05 {net_text(name)} ({terminals}, 1'bx);\n")
            continue
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                text = net_text(bits[0])
            else:
                text = "{" + ", ".join(net_text(bit) for bit in bits) + "}" if bits else ""
            connections.append(f".{pin}({text})")
        handle.write(f"  {cell} {net_text(name)} ({', '.join(connections)});\n")
    handle.write("endmodule\n\n")


# kit cells for the simulation
def write_cells(library, cells, path):
    text = ["`timescale 1ns/10ps"]
    text.extend(library.primitives.values())
    for cell in sorted(cells):
        if not library.is_kit(cell) or SCAN_FLOP.match(cell):
            continue
        kit_name, model, pins = library.kit[library.base(cell)]
        # other kit flops behind the same 50 ps output delay
        if library.sequential(cell) and not CLOCK_GATE.match(cell):
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            connections = [f".{pin}({pin}_undelayed)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
            wrapper = [f"module {cell} ({', '.join(outputs + inputs)});"]
            wrapper.append(f"  output {', '.join(outputs)};")
            wrapper.append(f"  input {', '.join(inputs)};")
            wrapper.extend(f"  wire {pin}_undelayed;" for pin in outputs)
            wrapper.append(f"  {cell}_function u_function ({', '.join(connections)});")
            wrapper.extend(f"  assign #0.05 {pin} = {pin}_undelayed;" for pin in outputs)
            wrapper.append("endmodule")
            text.append(re.sub(rf"^module\s+{kit_name}\b", f"module {cell}_function", model, count=1, flags=re.M))
            text.append("\n".join(wrapper))
        else:
            text.append(re.sub(rf"^module\s+{kit_name}\b", f"module {cell}", model, count=1, flags=re.M))
    Path(path).write_text("\n\n".join(text) + "\n")


# harness around the design
def write_harness(module, path):
    width = len(port_bits(module, "scan_in"))
    connections = []
    for port in module.order:
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.ports[port] == "output":
            connections.append(f".{port}()")
        elif CLOCK_PORT.search(port):
            connections.append(f".{port}(scan_clk)")
        elif RESET_PORT.search(port):
            connections.append(f".{port}('1)")
        else:
            connections.append(f".{port}('0)")
    text = [
        "module scan_harness (",
        "  input  logic scan_clk,",
        "  input  logic scan_en,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_design (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(text) + "\n")


# netlist trace and outputs
def trace(arguments):
    library = Library(arguments.kit, arguments.model)
    modules = {}
    for path in arguments.netlist:
        modules.update(Parser(Path(path).read_text(), path).modules())
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    errors = []

    # partitions first, each on its own
    partitions = {}
    for name, module in modules.items():
        if name == arguments.top:
            continue
        design = Design(module, library)
        chains, chain_errors = trace_chains(design, {}, arguments.partition_chains)
        flops, member_errors = check_membership(design, {}, chains)
        errors.extend(f"{name}: {error}" for error in chain_errors + member_errors + check_scan_enable(design))
        partitions[name] = Partition(design, chains, *shift_cone(design, {}))
        library.models[name] = dict(module.ports)

    # then the top
    design = Design(modules[arguments.top], library)
    chains, chain_errors = trace_chains(design, partitions, arguments.chains)
    flops, member_errors = check_membership(design, partitions, chains)
    errors.extend(f"{arguments.top}: {error}" for error in chain_errors + member_errors + check_scan_enable(design))
    errors.extend(f"{arguments.top}: {error}" for error in check_order(design, partitions, chains, arguments.partition_chains))
    kept, _ = shift_cone(design, partitions)

    # shift netlist and cells
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = set()
    with open(out / "shift.v", "w") as netlist:
        netlist.write("`timescale 1ns/10ps\n\n")
        for partition in partitions.values():
            write_module(partition.design, partition.kept, netlist)
            cells.update(partition.design.module.instances[name][0] for name in partition.kept)
        write_module(design, kept, netlist)
        cells.update(design.module.instances[name][0] for name in kept)
    write_cells(library, cells, out / "cells.v")
    write_harness(design.module, out / "harness.sv")

    # chain table
    with open(out / "chains.txt", "w") as table:
        table.write(f"# {arguments.top} {flops}\n")
        for chain in chains:
            table.write(f"{chain.index} {chain.length} {chain.parity}\n")

    # random shift pattern
    longest = max(chain.length for chain in chains)
    cycles = longest + arguments.extra
    generator = random.Random(arguments.seed)
    with open(out / "pattern.txt", "w") as pattern:
        for _ in range(cycles):
            pattern.write("".join(generator.choice("01") for _ in range(arguments.chains)) + "\n")
    (out / "cycles.txt").write_text(f"{cycles}\n")

    # cell count summary
    copies = Counter(cell for cell, _ in design.module.instances.values() if cell in partitions)
    simulated = len(kept) + sum(len(partitions[name].kept) * count for name, count in copies.items())
    total = len(design.module.instances) + sum(len(partitions[name].design.module.instances) * count for name, count in copies.items())
    print(f"{arguments.top}: {simulated} of {total} cells reach a chain, a clock pin or a scan enable")
    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


def compare(arguments):
    out = Path(arguments.out)
    header, *rows = (out / "chains.txt").read_text().splitlines()
    top, flops = header.split()[1:3]
    chains = [tuple(int(field) for field in row.split()) for row in rows]
    pattern = [line[::-1] for line in (out / "pattern.txt").read_text().split()]
    observed = [line[::-1] for line in (out / "observed.txt").read_text().split()]
    longest = max(length for _, length, _ in chains)
    failures = []
    if len(observed) != len(pattern):
        failures.append(f"{len(observed)} cycles observed of {len(pattern)}")
    compared = 0
    for index, length, parity in chains:
        if length >= len(pattern):
            failures.append(f"chain {index}: {length} flops, not shorter than the pattern")
        wrong = []
        for cycle in range(length, min(len(pattern), len(observed))):
            expected = str(int(pattern[cycle - length][index]) ^ parity)
            actual = observed[cycle][index]
            compared += 1
            if actual != expected:
                wrong.append((cycle, expected, actual))
        if wrong:
            cycle, expected, actual = wrong[0]
            failures.append(f"chain {index}: {len(wrong)} bits wrong, first at cycle {cycle} ({actual} for {expected})")
    # failures and verdict
    for failure in failures:
        print(f"error: {top}: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {top}: {len(chains)} chains, {flops} scan flops, longest {longest}, {len(pattern)} cycles, {compared} bits compared")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    # trace command
    tracer = commands.add_parser("trace")
    tracer.add_argument("--top", required=True)
    tracer.add_argument("--chains", type=int, required=True)
    tracer.add_argument("--partition-chains", type=int, default=8)
    tracer.add_argument("--kit", nargs="+", required=True)
    tracer.add_argument("--model", nargs="*", default=[])
    tracer.add_argument("--extra", type=int, default=128)
    tracer.add_argument("--seed", type=int, default=1)
    tracer.add_argument("--out", required=True)
    tracer.add_argument("netlist", nargs="+")
    # compare command
    checker = commands.add_parser("compare")
    checker.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else compare(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
