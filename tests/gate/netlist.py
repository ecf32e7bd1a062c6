#!/usr/bin/env python3
# ============================================================================
# netlist.py -- scan chain tracer and patcher for gate netlists
# ============================================================================

import argparse
import re
import sys


SCAN_FLOP   = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP  = re.compile(r"^sg13g2_(df|dl[hl])")
BUFFER      = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER    = re.compile(r"^sg13g2_inv_")
MACRO       = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE  = re.compile(r"^sg13g2_slgcp")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            yield ("name", value[1:], value)
        elif kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        else:
            yield (kind, value, value)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * step
            else:
                bits += list(format(int(digit, base), f"0{step}b"))
        bits = (["0"] * width + bits)[-width:]
    return ["c" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}     # name -> (direction, msb, lsb or None)
        self.ranges    = {}     # bus name -> (msb, lsb)
        self.instances = []     # Instance
        self.aliases   = []     # (bit, bit)


class Instance:
    def __init__(self, cell, name, raw):
        self.cell  = cell
        self.name  = name
        self.raw   = raw
        self.pins  = {}         # pin -> list of bits, MSB first


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.stream[position] if position < len(self.stream) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [(value, bit) for bit in range(first, last + step, step)]
            self.take("]")
            return [(value, first)]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [(value, bit) for bit in range(msb, lsb + step, step)]
        return [(value, None)]

    def module(self):
        self.take("module")
        _, name, raw = self.take()
        module = Module(name)
        module.raw = raw
        if self.peek()[1] == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            kind, value, raw = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                span = None
                if self.peek()[1] == "[":
                    span = self.range()
                while True:
                    name = self.take()[1]
                    if span is not None:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, span)
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.aliases += list(zip(left, right))
            elif kind == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                self.instance(module)
            else:
                self.skip_statement()

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        _, name, raw = self.take()
        instance = Instance(cell, name, raw)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                reader = Reader(handle.read())
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        while reader.peek()[0] is not None:
            if reader.peek()[1] == "module":
                module = reader.module()
                module.path = path
                modules[module.name] = module
            else:
                reader.take()
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    net = self.find(bit)
                    self.loads.setdefault(net, []).append((instance, pin, position))
                    if self.is_output(instance, pin):
                        self.drivers.setdefault(net, []).append((instance, pin, position))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        if isinstance(left, str) or isinstance(right, str):
            return
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def is_output(self, instance, pin):
        child = self.modules.get(instance.cell)
        if child is not None:
            return child.ports.get(pin, ("input",))[0] == "output"
        return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.endswith("_DOUT")

    def net(self, instance, pin, position=0):
        bits = instance.pins.get(pin, [])
        if position >= len(bits) or isinstance(bits[position], str):
            return None
        return self.find(bits[position])

    def port_bit(self, name, index):
        return self.find((name, index))


def port_bits(module, name):
    direction, span = module.ports[name]
    if span is None:
        return [None]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def pin_position(module, pin, index):
    bits = port_bits(module, pin)
    if index not in bits:
        raise NetlistError(f"{module.name} has no {pin}[{index}]")
    return bits.index(index)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, limit=1000):
        self.modules = modules
        self.limit = limit
        self.graphs = {}
        self.cache = {}
        self.chained = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    # Scan inputs reachable from one net through buffers and inverters
    def reach(self, graph, start):
        module = graph.module
        targets = {}
        seen = {start}
        pending = [(start, 0)]
        scan_out = {graph.port_bit("scan_out", index): index
                    for index in port_bits(module, "scan_out")} if "scan_out" in module.ports else {}
        while pending:
            net, parity = pending.pop()
            if net in scan_out:
                targets[("out", scan_out[net])] = parity
            for instance, pin, position in graph.loads.get(net, []):
                child = self.modules.get(instance.cell)
                if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                    targets[("flop", instance.name)] = parity
                elif child is not None and pin == "scan_in":
                    targets[("sub", instance.name, position)] = parity
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    output = graph.net(instance, "Y" if INVERTER.match(instance.cell) else "X")
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, parity ^ (1 if INVERTER.match(instance.cell) else 0)))
        return targets

    def trace(self, module_name, index):
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        graph = self.graph(module_name)
        module = graph.module
        by_name = {instance.name: instance for instance in module.instances}
        chained = self.chained.setdefault(module_name, set())
        label = f"{module_name} scan_in[{index}]"
        net = graph.port_bit("scan_in", index)
        length, parity, first, last = 0, 0, None, None
        while True:
            targets = self.reach(graph, net)
            if not targets:
                where = last or f"scan_in[{index}]"
                raise NetlistError(f"{label}: chain broken after {where}, no scan input reached")
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets)
                raise NetlistError(f"{label}: {last or 'scan_in'} reaches {len(targets)} scan inputs ({names})")
            (target, step_parity), = targets.items()
            parity ^= step_parity
            if target[0] == "out":
                if target[1] != index:
                    raise NetlistError(f"{label}: chain ends at scan_out[{target[1]}]")
                break
            if target[0] == "flop":
                instance = by_name[target[1]]
                if instance.name in chained:
                    raise NetlistError(f"{label}: {instance.name} is reached twice")
                chained.add(instance.name)
                length += 1
                first = first or instance.name
                last = instance.name
                net = graph.net(instance, "Q")
                if net is None:
                    net = graph.net(instance, "Q_N")
                    parity ^= 1
                if net is None:
                    raise NetlistError(f"{label}: {instance.name} has no output net")
            else:
                instance = by_name[target[1]]
                child = self.modules[instance.cell]
                child_index = port_bits(child, "scan_in")[target[2]]
                child_length, child_parity, _, _ = self.trace(instance.cell, child_index)
                length += child_length
                parity ^= child_parity
                first = first or f"{instance.name}/scan_in[{child_index}]"
                last = f"{instance.name}/scan_out[{child_index}]"
                net = graph.net(instance, "scan_out", pin_position(child, "scan_out", child_index))
                if net is None:
                    raise NetlistError(f"{label}: {instance.name} scan_out[{child_index}] is open")
            if length > self.limit:
                raise NetlistError(f"{label}: chain longer than {self.limit} flops")
        if length == 0:
            raise NetlistError(f"{label}: chain holds no flop")
        self.cache[key] = (length, parity, first, last)
        return self.cache[key]

    def state_count(self, module_name):
        module = self.modules[module_name]
        scan = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
        plain = sum(1 for instance in module.instances if PLAIN_FLOP.match(instance.cell))
        return scan, plain


def tied_gates(graph):
    count = 0
    for instance in graph.module.instances:
        if not CLOCK_GATE.match(instance.cell):
            continue
        bits = instance.pins.get("SCE", [])
        if bits and bits[0] == "c0":
            count += 1
            continue
        net = graph.net(instance, "SCE")
        if any(driver.cell.startswith("sg13g2_tielo") for driver, _, _ in graph.drivers.get(net, [])):
            count += 1
    return count


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    return tops[0]


def command_chains(arguments):
    modules = read_netlists(arguments.netlist)
    top = top_module(modules)
    module = modules[top]
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise NetlistError(f"{top} has no {port} port")
    tracer = Tracer(modules, arguments.limit)
    lines = []
    for index in sorted(port_bits(module, "scan_in")):
        length, parity, first, last = tracer.trace(top, index)
        lines.append(f"chain {index} {length} {parity}")
        print(f"chain {index:2d}  {length:4d} flops  {'inverting' if parity else 'direct   '}  {first} .. {last}")

    # Partitions reached through the top are checked in full as well
    failures = 0
    for name in sorted(modules):
        if "scan_in" in modules[name].ports and name != top:
            for index in port_bits(modules[name], "scan_in"):
                tracer.trace(name, index)
    for name in sorted(modules):
        scan, plain = tracer.state_count(name)
        if scan == 0 and plain == 0:
            continue
        outside = scan - len(tracer.chained.get(name, ()))
        print(f"module {name}: {scan} scan flops, {outside} outside a chain, {plain} flops or latches without scan")
        tied = tied_gates(tracer.graph(name))
        if tied:
            print(f"module {name}: {tied} clock gates with SCE tied low, which pass the clock in shift only while GATE is 1")
        failures += (outside > 0) + (plain > 0)
    if failures:
        raise NetlistError("flops outside the scan chains")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Macro paths
# ----------------------------------------------------------------------------

def command_macros(arguments):
    modules = read_netlists(arguments.netlist)

    def walk(name, prefix):
        for instance in modules[name].instances:
            path = prefix + [instance.name]
            if instance.cell in modules:
                walk(instance.cell, path)
            elif MACRO.match(instance.cell):
                print(".".join(path), instance.cell)

    walk(top_module(modules), [])


# ----------------------------------------------------------------------------
# BIST watchers
# ----------------------------------------------------------------------------

# Macro numbers as reported in BIST_STATUS.FAIL_MACRO
MACRO_NUMBER = [
    (re.compile(r"^u_pair(\d)\.u_bank([01])/u_macro$"), lambda m: 3 * int(m[1]) + int(m[2])),
    (re.compile(r"^u_pair(\d)\.u_wram/u_macro$"),        lambda m: 3 * int(m[1]) + 2),
    (re.compile(r"^u_ifft(\d)/u_bank([01])/u_macro$"),    lambda m: 12 + 2 * int(m[1]) + int(m[2])),
]

MACRO_SHAPE = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (256, 32, 1),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (512, 64, 0),
}


def reference(path):
    parts = [f"\\{part} " if "/" in part else part for part in path.split(".")]
    return ".".join(["dut"] + parts)


def command_watchers(arguments):
    lines = []
    numbers = set()
    with open(arguments.macros) as listing:
        for row in listing:
            fields = row.split()
            if len(fields) != 2:
                raise NetlistError(f"unparsed macro line: {row.strip()}")
            path, cell = fields
            number = None
            for pattern, value in MACRO_NUMBER:
                match = pattern.match(path)
                if match:
                    number = value(match)
            if number is None:
                raise NetlistError(f"no macro number for {path}")
            if number in numbers:
                raise NetlistError(f"macro number {number} given twice, the second time to {path}")
            if cell not in MACRO_SHAPE:
                raise NetlistError(f"unknown macro {cell} at {path}")
            numbers.add(number)
            words, width, two_ports = MACRO_SHAPE[cell]
            macro = reference(path)
            ports = []
            for port in "ab":
                own = port == "a" or two_ports
                for pin in ("men", "wen", "ren", "addr", "din", "bm"):
                    ports.append((f"{port}_{pin}", f"{macro}.{port}_{pin}" if own else "'0"))
                ports.append((f"{port}_dout", f"{macro}.{port.upper()}_DOUT" if own else "'0"))
            connections = [("bist_en", f"{macro}.A_BIST_EN"), ("clk", f"{macro}.a_clk")] + ports
            lines.append(f"  // {path}, macro {number}")
            lines.append(f"  bist_watch #(.NUMBER({number}), .WORDS({words}), .WIDTH({width}), "
                         f".TWO_PORTS(1'b{two_ports})) watch_{number} (")
            lines.append(",\n".join(f"    .{pin:<8} ({signal})" for pin, signal in connections))
            lines.append("  );")
            lines.append(f"  always @(watch_{number}.hold_count)")
            lines.append(f"    {macro}.memory[watch_{number}.hold_address] =")
            lines.append(f"      ({macro}.memory[watch_{number}.hold_address] & ~watch_{number}.hold_mask) |")
            lines.append(f"      watch_{number}.hold_word;")
            lines.append("")
    if len(numbers) != arguments.count:
        raise NetlistError(f"{len(numbers)} macros listed, expected {arguments.count}")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines))
    print(f"{len(numbers)} macro watchers written to {arguments.out}")


# ----------------------------------------------------------------------------
# Patching
# ----------------------------------------------------------------------------

def read_case(path):
    case = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            if not value.strip():
                raise NetlistError(f"{path}:{number}: no value for {key}")
            case[key] = value.strip()
    return case


# Flop behind a port, found back through buffers and across the hierarchy
def port_driver(modules, tracer, module_name, port):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
    if not match:
        raise NetlistError(f"cannot read port {port}")
    graph = tracer.graph(module_name)
    net = graph.port_bit(match.group(1), int(match.group(2)) if match.group(2) else None)
    while True:
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"{module_name}: {len(drivers)} drivers found on the way back from {port}")
        instance, pin, position = drivers[0]
        if SCAN_FLOP.match(instance.cell) or PLAIN_FLOP.match(instance.cell):
            return graph.module, instance
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = graph.net(instance, "A")
            continue
        child = modules.get(instance.cell)
        if child is None:
            raise NetlistError(f"{module_name}: {port} is driven by {instance.cell} {instance.name}, not a flop")
        index = port_bits(child, pin)[position]
        return port_driver(modules, tracer, child.name, pin if index is None else f"{pin}[{index}]")


def command_patch(arguments):
    case = read_case(arguments.case)
    for key in ("target", "pin", "tie"):
        if key not in case:
            raise NetlistError(f"{arguments.case}: no {key} line")
    modules = read_netlists([arguments.netlist] + arguments.context)
    tracer = Tracer(modules)
    own = {name for name, module in modules.items() if module.path == arguments.netlist}
    top = top_module({name: modules[name] for name in own})
    kind, _, where = case["target"].partition(" ")
    if kind == "chain":
        index, position = (int(field) for field in where.split())
        length, _, _, _ = tracer.trace(top, index)
        if not 0 <= position < length:
            raise NetlistError(f"chain {index} has {length} flops, no position {position}")
        graph = tracer.graph(top)
        by_name = {instance.name: instance for instance in graph.module.instances}
        net = graph.port_bit("scan_in", index)
        for _ in range(position + 1):
            (target, _), = tracer.reach(graph, net).items()
            if target[0] != "flop":
                raise NetlistError(f"chain {index} leaves {top} before position {position}")
            instance = by_name[target[1]]
            net = graph.net(instance, "Q")
        module = graph.module
    elif kind == "driver":
        module, instance = port_driver(modules, tracer, top, where)
    elif kind == "instance":
        module = modules[top]
        named = [instance for instance in module.instances if instance.name == where]
        if len(named) != 1:
            raise NetlistError(f"{len(named)} instances named {where} in {top}")
        instance, = named
    else:
        raise NetlistError(f"unknown target {case['target']}")
    if module.path != arguments.netlist:
        raise NetlistError(f"{instance.name} lies in {module.path}, not in {arguments.netlist}")
    print(f"patch {module.name} {instance.cell} {instance.name}: .{case['pin']}({case['tie']})")

    with open(arguments.netlist) as handle:
        text = handle.read()
    body = re.compile(r"module\s+" + re.escape(module.raw) + r"[\s(;].*?endmodule", re.DOTALL)
    found = body.search(text)
    if not found:
        raise NetlistError(f"module {module.name} not found in the text")
    statement = re.compile(re.escape(instance.cell) + r"\s+" + re.escape(instance.raw) + r"\s*\((.*?)\);", re.DOTALL)
    located = statement.search(text, found.start(), found.end())
    if not located:
        raise NetlistError(f"instance {instance.name} not found in the text")
    connection = re.compile(r"\.\s*" + re.escape(case["pin"]) + r"\s*\([^()]*\)")
    original = located.group(0)
    patched, count = connection.subn(f".{case['pin']}({case['tie']})", original)
    if count != 1:
        raise NetlistError(f"{instance.name} has no pin {case['pin']}")
    text = text[:located.start()] + patched + text[located.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("netlist", nargs="+")
    chains.add_argument("--out", required=True)
    chains.add_argument("--limit", type=int, default=1000)
    chains.set_defaults(run=command_chains)

    macros = commands.add_parser("macros")
    macros.add_argument("netlist", nargs="+")
    macros.set_defaults(run=command_macros)

    watchers = commands.add_parser("watchers")
    watchers.add_argument("macros")
    watchers.add_argument("--out", required=True)
    watchers.add_argument("--count", type=int, default=16)
    watchers.set_defaults(run=command_watchers)

    patch = commands.add_parser("patch")
    patch.add_argument("netlist")
    patch.add_argument("--context", nargs="*", default=[])
    patch.add_argument("--case", required=True)
    patch.add_argument("--out", required=True)
    patch.set_defaults(run=command_patch)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except NetlistError as error:
        print(f"netlist: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
