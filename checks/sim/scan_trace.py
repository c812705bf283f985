#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_trace.py
# Traces scan chains through gate-level netlists
# ---------------------------------------------------------------------

import argparse
import os
import re
import sys

# =====================================================================
# Verilog netlist reader
# =====================================================================

TOKEN = re.compile(r"""
      \\\S+
    | [A-Za-z_][A-Za-z0-9_$]*
    | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
    | \d+
    | \S
""", re.X)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def based_number_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("z" if digit == "?" else digit) * per_digit
            else:
                value += format(int(digit, 16), "0%db" % per_digit)
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return ["'" + bit for bit in value]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, origin):
        self.tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        self.position = 0
        self.origin = origin

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: unexpected end of file" % self.origin)
        if expected is not None and token != expected:
            raise NetlistError("%s: expected '%s' but found '%s' (token %d)"
                               % (self.origin, expected, token, self.position))
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.skip_balanced()
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in ("wire", "reg", "tri", "logic", "supply0", "supply1", "wand", "wor"):
                self.declaration(module, None)
            elif token == "assign":
                self.assignment(module)
            elif token in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_to(";")
            elif token == "specify":
                self.skip_to("endspecify")
            elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
                self.instances(module, token[1:] if token.startswith("\\") else token)
            else:
                raise NetlistError("%s: cannot read '%s' in module %s" % (self.origin, token, module.name))

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.ports[name] = direction
            token = self.take()
            if token == "=":
                raise NetlistError("%s: net declaration with assignment in %s" % (self.origin, module.name))
            if token == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            first = self.expression(module)
            if self.peek() == "{":
                if not all(bit in ("'0", "'1") for bit in first):
                    raise NetlistError("%s: repetition count is not a constant in %s" % (self.origin, module.name))
                inner = self.expression(module)
                self.take("}")
                return inner * int("".join(bit[1] for bit in first), 2)
            bits = list(first)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return based_number_bits(token)
        if token.isdigit():
            return based_number_bits("32'd" + token)
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return module.bits(name)

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(right) < len(left):
                right = ["'0"] * (len(left) - len(right)) + right
            module.assigns += list(zip(left, right[len(right) - len(left):]))
            token = self.take()
            if token == ";":
                return

    def instances(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        while True:
            instance = Instance(cell, self.name())
            if self.peek() == "[":
                raise NetlistError("%s: instance array %s" % (self.origin, instance.name))
            self.take("(")
            order = 0
            while self.peek() != ")":
                if self.peek() == ".":
                    self.take()
                    pin = self.name()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                else:
                    instance.pins["#%d" % order] = self.expression(module)
                order += 1
                if self.peek() == ",":
                    self.take()
            self.take(")")
            module.instances[instance.name] = instance
            token = self.take()
            if token == ";":
                return


# =====================================================================
# Cell library
# =====================================================================

def read_cell_pins(paths):
    """Pin directions of every cell and model module in the given files."""
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*"
                             r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*?)(?=\b(?:input|output|inout)\b|;|$)", re.S)
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+([^\s;(]+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b",
                                 text, re.S):
            name, header, body = match.groups()
            header = header or ""
            pins = {}
            for part in declaration.finditer(header + ";" + body):
                direction, span, msb, lsb, names = part.groups()
                for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                    if pin in ("wire", "reg", "logic"):
                        continue
                    pins[pin] = (direction, int(msb), int(lsb)) if span else (direction, None, None)
            cells[name] = pins
    return cells


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
    if re.match(r"SDF[HL]x\d", base):
        return "scan_flop"
    if re.match(r"(DFF|DHL|DLL|SDF|ASYNC)", base):
        return "flop"
    if re.match(r"ICGx", base):
        return "clock_gate"
    if re.match(r"(BUFx|HB\dx)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    return "logic"


# =====================================================================
# Design
# =====================================================================

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.problems = []
        for module in modules.values():
            self.resolve(module)

    def port_bits(self, cell, pin):
        if cell in self.modules:
            module = self.modules[cell]
            return module.bits(pin), module.ports.get(pin)
        pins = self.cells.get(cell)
        if pins is None or pin not in pins:
            return None, None
        direction, msb, lsb = pins[pin]
        if msb is None:
            return [pin], direction
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)], direction

    def resolve(self, module):
        """Drivers of every net bit, and pin bits mapped to nets."""
        drivers = {}

        def drive(net, source):
            if net.startswith("'"):
                return
            if net in drivers and drivers[net] != source:
                self.problems.append("net %s in %s has two drivers: %s and %s"
                                     % (net, module.name, describe(drivers[net]), describe(source)))
            drivers[net] = source

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", bit, None))
        for left, right in module.assigns:
            drive(left, ("assign", right, None))
        for instance in module.instances.values():
            if instance.cell not in self.modules and instance.cell not in self.cells:
                self.problems.append("no model for cell %s (instance %s in %s)"
                                     % (instance.cell, instance.name, module.name))
                continue
            mapped = {}
            for pin, nets in instance.pins.items():
                bits, direction = self.port_bits(instance.cell, pin)
                if bits is None:
                    self.problems.append("cell %s has no pin %s (instance %s)" % (instance.cell, pin, instance.name))
                    continue
                if not nets:
                    continue
                nets = nets[-len(bits):] if len(nets) >= len(bits) else ["'z"] * (len(bits) - len(nets)) + nets
                for bit, net in zip(bits, nets):
                    mapped[bit] = net
                    if direction == "output":
                        drive(net, ("instance", instance.name, bit))
            instance.pins = mapped
        module.drivers = drivers

    def source(self, stack, net, through_clock_gates=False):
        """Walks back from a net through buffers, inverters, assignments and
        hierarchy to the first other driver. Returns the stack and the driver
        with the number of inversions on the way."""
        inversions = 0
        stack = list(stack)
        while True:
            module = self.modules[stack[-1][0]]
            if net.startswith("'"):
                return stack, ("constant", net[1:], None), inversions
            driver = module.drivers.get(net)
            if driver is None:
                return stack, ("undriven", net, None), inversions
            kind, name, pin = driver
            if kind == "assign":
                net = name
                continue
            if kind == "port":
                if len(stack) == 1:
                    return stack, driver, inversions
                parent = self.modules[stack[-2][0]]
                instance = parent.instances[stack[-1][1]]
                if name not in instance.pins:
                    return stack, ("undriven", name, None), inversions
                net = instance.pins[name]
                stack.pop()
                continue
            instance = module.instances[name]
            if instance.cell in self.modules:
                stack.append((instance.cell, instance.name))
                net = pin
                continue
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter"):
                if kind == "inverter":
                    inversions += 1
                net = instance.pins.get("A", "'z")
                continue
            if kind == "clock_gate" and through_clock_gates:
                net = instance.pins.get("CLK", "'z")
                continue
            return stack, driver, inversions

    def path(self, stack, name):
        return "/".join([frame[1] for frame in stack[1:]] + [name])

    def walk(self, stack=None):
        """Every library cell instance with its stack."""
        if stack is None:
            stack = [(self.top, None)]
        module = self.modules[stack[-1][0]]
        for instance in module.instances.values():
            if instance.cell in self.modules:
                yield from self.walk(stack + [(instance.cell, instance.name)])
            else:
                yield stack, instance


def describe(driver):
    kind, name, pin = driver
    if kind == "instance":
        return "%s/%s" % (name, pin)
    return "%s %s" % (kind, name)


# =====================================================================
# Chains
# =====================================================================

def trace_chain(design, chain):
    """Flops from scan_out[chain] back to scan_in[chain], nearest the
    output first."""
    stack = [(design.top, None)]
    net = "scan_out[%d]" % chain
    where = net
    flops = []
    inversions = 0
    seen = set()
    while True:
        stack, driver, flipped = design.source(stack, net)
        inversions += flipped
        kind, name, pin = driver
        if kind == "port":
            if name == "scan_in[%d]" % chain:
                return flops, inversions, None
            return flops, inversions, "%s reaches %s instead of scan_in[%d]" % (where, name, chain)
        if kind == "constant":
            state = "is not connected" if name == "z" else "is tied to constant %s" % name
            return flops, inversions, "%s %s" % (where, state)
        if kind == "undriven":
            return flops, inversions, "%s has no driver on net %s" % (where, name)
        instance = design.modules[stack[-1][0]].instances[name]
        full = design.path(stack, name)
        if cell_kind(instance.cell) != "scan_flop" or pin != "QN":
            return flops, inversions, "%s is driven by %s (%s) pin %s" % (where, full, instance.cell, pin)
        if full in seen:
            return flops, inversions, "%s loops back to %s" % (where, full)
        seen.add(full)
        flops.append((full, tuple(stack), instance))
        inversions += 1
        net = instance.pins.get("SI", "'z")
        where = "SI of %s" % full


def clock_of(design, stack, instance, cache):
    key = (tuple(stack), instance.pins.get("CLK", "'z"))
    if key not in cache:
        end_stack, driver, inversions = design.source(stack, key[1], through_clock_gates=True)
        kind, name, pin = driver
        if kind == "port":
            cache[key] = name + ("~" if inversions % 2 else "")
        else:
            cache[key] = "%s %s" % (kind, describe(driver))
    return cache[key]


def enable_of(design, stack, instance, cache):
    key = (tuple(stack), instance.pins.get("SE", "'z"))
    if key not in cache:
        end_stack, driver, inversions = design.source(stack, key[1])
        kind, name, pin = driver
        if kind == "port":
            cache[key] = name + ("~" if inversions % 2 else "")
        else:
            cache[key] = describe(driver)
    return cache[key]


def read_report(path):
    """Rows of a chain report: chain, length, and the first and last flop
    where the report has those columns."""
    # The columns are named in the report's header: the restitch report
    # has a count of clock leaves before the flops, and the top's report
    # lists each chain's partition segments instead of its end flops, so
    # that only its lengths are compared.
    rows = {}
    columns = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                columns = fields
                continue
            if len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit():
                ends = []
                if "first" in columns and "last" in columns and len(fields) == len(columns):
                    ends = [fields[columns.index("first")], fields[columns.index("last")]]
                rows[int(fields[0])] = (int(fields[1]), ends)
    return rows


# =====================================================================
# Main
# =====================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[],
                        help="CHAIN=PORT, the clock of a chain, core_clk by default")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL %s: %s" % (options.top, text))

    missing = [path for path in options.netlist + options.cells + options.report if not os.path.isfile(path)]
    for path in missing:
        fail("missing file %s" % path)
    options.report = [path for path in options.report if path not in missing]
    if any(path in missing for path in options.netlist + options.cells):
        write_table(options.out, {}, options.chains)
        return 1

    modules = {}
    unread = False
    for path in options.netlist:
        with open(path) as handle:
            try:
                modules.update(Parser(handle.read(), path).modules())
            except NetlistError as error:
                fail(str(error))
                unread = True
    if options.top not in modules:
        fail("module %s is not in the netlists" % options.top)
        unread = True
    if unread:
        write_table(options.out, {}, options.chains)
        return 1
    design = Design(modules, read_cell_pins(options.cells), options.top)
    for problem in design.problems[:20]:
        fail(problem)
    if len(design.problems) > 20:
        fail("%d more netlist problems" % (len(design.problems) - 20))

    top = modules[options.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.ports:
            fail("no port %s" % port)
    width = len(top.bits("scan_in")) if "scan_in" in top.ports else 0
    if width != options.chains:
        fail("scan_in has %d bits for %d chains" % (width, options.chains))

    clocks = {chain: "core_clk" for chain in range(options.chains)}
    for item in options.clock:
        chain, port = item.split("=")
        clocks[int(chain)] = port

    # trace every chain
    table = {}
    chained = set()
    clock_cache = {}
    for chain in range(options.chains):
        flops, inversions, broken = trace_chain(design, chain)
        for full, stack, instance in flops:
            chained.add(full)
        length = len(flops)
        domains = {}
        for full, stack, instance in flops:
            domains.setdefault(clock_of(design, list(stack), instance, clock_cache), full)
        table[chain] = {"length": length, "inverting": inversions % 2, "broken": broken,
                        "first": flops[-1][0] if flops else "-", "last": flops[0][0] if flops else "-"}
        if broken:
            fail("chain %d broken %d flops from scan_out: %s" % (chain, length, broken))
        elif length == 0:
            fail("chain %d has no flops, scan_out[%d] follows scan_in[%d]" % (chain, chain, chain))
        if set(domains) - {clocks[chain]}:
            fail("chain %d is clocked by %s, expected %s only"
                 % (chain, ", ".join("%s (%s)" % item for item in sorted(domains.items())), clocks[chain]))
        if flops and re.search(r"stage1\b", flops[0][0]):
            fail("chain %d ends on synchronizer first stage %s" % (chain, flops[0][0]))

    # every flop on a chain, every scan enable on scan_en
    enable_cache = {}
    loose = []
    plain = []
    enables = {}
    for stack, instance in design.walk():
        kind = cell_kind(instance.cell)
        full = design.path(stack, instance.name)
        if kind == "flop":
            plain.append("%s (%s)" % (full, instance.cell))
        if kind == "scan_flop" and full not in chained:
            loose.append(full)
        if kind in ("scan_flop", "clock_gate"):
            source = enable_of(design, stack, instance, enable_cache)
            if source != "scan_en":
                enables.setdefault(source, []).append(full)
    if plain:
        fail("%d flops are not scan flops, first %s" % (len(plain), ", ".join(plain[:3])))
    if loose:
        fail("%d scan flops are on no chain, first %s" % (len(loose), ", ".join(loose[:3])))
    for source, names in sorted(enables.items()):
        fail("%d scan enables driven by %s instead of scan_en, first %s" % (len(names), source, names[0]))

    # cross-check with the flow's report
    for path in options.report:
        rows = read_report(path)
        for chain, entry in table.items():
            if chain not in rows:
                fail("%s has no row for chain %d" % (path, chain))
                continue
            length, ends = rows[chain]
            entry["reported"] = length
            if length != entry["length"]:
                fail("chain %d traced %d flops, %s reports %d" % (chain, entry["length"], path, length))
                if entry["broken"] or entry["length"] == 0:
                    entry["expected"] = length
            elif ends and [name.replace("\\", "") for name in ends] != [entry["first"], entry["last"]]:
                fail("chain %d runs from %s to %s, %s reports %s to %s"
                     % (chain, entry["first"], entry["last"], path, ends[0], ends[-1]))

    for chain in sorted(table):
        entry = table[chain]
        print("chain %d  %6d flops  %-12s  reported %-6s  first %s  last %s"
              % (chain, entry["length"], "inverting" if entry["inverting"] else "in phase",
                 entry.get("reported", "-"), entry["first"], entry["last"]))
    flop_total = sum(entry["length"] for entry in table.values())
    print("%s: %d flops on %d chains, %d flops off chain" % (options.top, flop_total, options.chains, len(loose)))
    write_table(options.out, table, options.chains)
    if failures:
        print("FAIL %s trace: %d problems" % (options.top, len(failures)))
        return 1
    print("PASS %s trace: %d chains" % (options.top, options.chains))
    return 0


def write_table(path, table, chains):
    """Length and inversion of each chain for the testbench. A broken
    chain keeps its reported length, so that the simulation still runs."""
    with open(path, "w") as handle:
        for chain in range(chains):
            entry = table.get(chain, {"length": 0, "inverting": 0})
            length = entry.get("expected", entry["length"])
            inverting = entry["inverting"] if "expected" not in entry else length % 2
            handle.write("%d %d %d\n" % (chain, length, inverting))


if __name__ == "__main__":
    sys.exit(main())
