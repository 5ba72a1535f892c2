#!/usr/bin/env python3
# Test path proofs

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
import time

LIBERTY_SETS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVOURS = ("RVT", "LVT", "SLVT")
SCAN_FLOP = re.compile(r"^SDF[HL]")
TRANSPARENT_FAMILY = re.compile(r"^(BUF|INV|HB)")
MAX_GATE_INPUTS = 6

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")

PORT = "<port>"


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def plain(name):
    # Drop the escape of an identifier for printing
    return name[1:] if name.startswith("\\") else name


# Liberty functions

class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError("Liberty function not understood: %s" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        # Juxtaposition is an AND in Liberty
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError("Liberty function not understood: %s" % self.text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError("Liberty function not understood: %s" % self.text)
        return ("pin", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return {node[1]}
        if kind == "const":
            return set()
        if kind == "not":
            return self.names(node[1])
        return set().union(*(self.names(term) for term in node[1]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            if node[1] not in values:
                raise CheckError("Liberty function %s needs %s" % (self.text, node[1]))
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(values, node[1])
        results = [self.value(values, term) for term in node[1]]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        total = 0
        for result in results:
            total ^= result
        return total


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.flop = None
        self.latch = False
        self.statetable = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def asynchronous_pins(self):
        if not self.flop:
            return set()
        # Take clear and preset alike, because the kit's reset flop swaps them
        pins = set()
        for key in ("clear", "preset"):
            if key in self.flop:
                pins |= Expression(self.flop[key]).names()
        return pins

    def combinational(self):
        outputs = self.outputs()
        return (not self.flop and not self.latch and not self.statetable and outputs
                and all(pin in self.function for pin in outputs))

    def inversion(self):
        # Give 0 for a buffer, 1 for an inverter, None for any other cell
        inputs = self.inputs()
        outputs = self.outputs()
        if not self.combinational() or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = Expression(self.function[outputs[0]])
        low = function.value({inputs[0]: 0})
        high = function.value({inputs[0]: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for group in LIBERTY_SETS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour))))
            if not found:
                raise CheckError("no Liberty for %s %s under %s" % (group, flavour, folder))
            files.append(found[0])
    return files


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            opening = "{" in line
            closing = "}" in line
            if not opening and not closing and ":" not in line:
                continue

            # Track the group nesting
            if opening:
                match = GROUP.match(line)
                kind = match.group(1) if match else "?"
                name = match.group(2).strip() if match else ""
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif kind == "ff" and cell is not None:
                    cell.flop = {}
                elif kind == "latch" and cell is not None:
                    cell.latch = True
                elif kind == "statetable" and cell is not None:
                    cell.statetable = True
            elif cell is not None and len(stack) in (3, 4):
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    where = stack[-1]
                    if where in ("pin", "bus") and pin is not None and key == "direction":
                        cell.direction[pin] = value
                    elif where == "pin" and pin is not None and key == "function":
                        cell.function[pin] = value
                    elif where == "ff" and key in ("clear", "preset", "next_state", "clocked_on"):
                        cell.flop[key] = value

            if closing:
                for _ in range(line.count("}")):
                    if not stack:
                        raise CheckError("%s: unbalanced braces" % path)
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind == "cell":
                        cell = None
    if stack:
        raise CheckError("%s: unbalanced braces" % path)


# Netlist reader

class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # List a net's bits, most significant first
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]


class Parser:
    def __init__(self, path, headers_only=False):
        self.path = path
        self.headers_only = headers_only

    def fail(self, message):
        raise CheckError("%s: unparsed netlist: %s near token %d (%s)" % (
            self.path, message, self.position, " ".join(self.tokens[max(0, self.position - 4):self.position + 4])))

    def expect(self, token):
        if self.position >= len(self.tokens) or self.tokens[self.position] != token:
            self.fail("expected '%s'" % token)
        self.position += 1

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def identifier(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.fail("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return (high, low)

    def constant_bits(self, token):
        match = CONSTANT.match(token)
        width = int(match.group(1))
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            self.fail("constant with x or z")
        value = int(digits, base)
        return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]

    def expression(self, module):
        # Read a connection as a list of bits, most significant first
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail("expected ',' or '}'")
        if token is not None and CONSTANT.match(token):
            self.take()
            return self.constant_bits(token)
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take()
        first = self.number()
        if self.peek() == ":":
            self.take()
            second = self.number()
            self.expect("]")
            step = -1 if first >= second else 1
            return ["%s[%d]" % (name, i) for i in range(first, second + step, step)]
        self.expect("]")
        return ["%s[%d]" % (name, first)]

    def read(self):
        if not os.path.isfile(self.path):
            raise CheckError("%s: no such netlist" % self.path)
        with open(self.path) as handle:
            text = handle.read()
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        modules = {}
        module = None
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "module":
                if module is not None:
                    self.fail("module inside a module")
                module = Module(plain(self.identifier()))
                modules[module.name] = module
                if self.peek() == "(":
                    self.take()
                    while self.peek() != ")":
                        self.identifier()
                        if self.peek() == ",":
                            self.take()
                        elif self.peek() != ")":
                            self.fail("port list")
                    self.take()
                self.expect(";")
            elif module is None:
                self.fail("statement outside a module")
            elif keyword == "endmodule":
                module = None
            elif keyword in ("input", "output", "inout", "wire"):
                if self.peek() == "wire":
                    self.take()
                bounds = self.range()
                while True:
                    name = self.identifier()
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.direction[name] = keyword
                    token = self.take()
                    if token == ";":
                        break
                    if token != ",":
                        self.fail("declaration")
            elif self.headers_only:
                # Stop at the first statement past the declarations
                return modules
            elif keyword == "assign":
                target = self.expression(module)
                self.expect("=")
                source = self.expression(module)
                self.expect(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                module.assigns.extend(zip(target, source))
            else:
                master = keyword
                if not re.match(r"[A-Za-z_\\]", master):
                    self.fail("expected a cell")
                name = self.identifier()
                self.expect("(")
                pins = []
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.identifier()
                    self.expect("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.expect(")")
                    if bits:
                        pins.append((pin, bits))
                    if self.peek() == ",":
                        self.take()
                    elif self.peek() != ")":
                        self.fail("connection list")
                self.take()
                self.expect(";")
                module.instances.append(Instance(master, name, pins))
        if module is not None:
            self.fail("no endmodule")
        return modules


# Connectivity

class Design:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.parent = {}
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        self.unknown = set()
        self.build()

    def net(self, name):
        # Follow assign aliases to one name per net
        root = name
        while root in self.parent:
            root = self.parent[root]
        while name != root:
            following = self.parent[name]
            self.parent[name] = root
            name = following
        return root

    def join(self, target, source):
        target = self.net(target)
        source = self.net(source)
        if target == source:
            return
        if target.startswith("1'b"):
            target, source = source, target
        self.parent[target] = source

    def pin_direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].direction.get(pin)
        return self.partitions[master].direction.get(pin)

    def pin_bits(self, master, pin, bits):
        # Name each bit of a pin as the cell or partition sees it, a macro's bus from bit 0 up
        if master in self.partitions:
            return self.partitions[master].bits(pin)
        if len(bits) == 1:
            return [pin]
        return ["%s[%d]" % (pin, i) for i in range(len(bits) - 1, -1, -1)]

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError("%s drives the constant %s" % (driver, net))
        if net in self.driver:
            raise CheckError("net %s has two drivers: %s and %s" % (plain(net), self.driver[net], driver))
        self.driver[net] = driver

    def build(self):
        module = self.module
        for target, source in module.assigns:
            self.join(target, source)

        # Ports as drivers and loads
        for name, direction in module.direction.items():
            for bit in module.bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.add_driver(net, (PORT, bit))
                elif direction == "output":
                    self.loads.setdefault(net, []).append((PORT, bit))
                else:
                    raise CheckError("port %s is %s" % (name, direction))

        # Cell and partition pins
        for instance in module.instances:
            master = instance.master
            if not instance.pins:
                continue
            if master not in self.cells and master not in self.partitions:
                self.unknown.add(master)
                continue
            inputs = {}
            outputs = {}
            for pin, bits in instance.pins:
                direction = self.pin_direction(master, pin)
                if direction not in ("input", "output"):
                    raise CheckError("%s %s has no pin %s of known direction" % (master, plain(instance.name), pin))
                names = self.pin_bits(master, pin, bits)
                if len(names) != len(bits):
                    raise CheckError("%s %s pin %s has %d bits, not %d" % (
                        master, plain(instance.name), pin, len(bits), len(names)))
                for pin_bit, bit in zip(names, bits):
                    net = self.net(bit)
                    if direction == "input":
                        inputs[pin_bit] = net
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    else:
                        outputs[pin_bit] = net
                        self.add_driver(net, (instance, pin_bit))
            self.inputs[instance] = inputs
            self.outputs[instance] = outputs

    def inversion(self, instance):
        if instance == PORT or instance.master not in self.cells:
            return None
        return self.cells[instance.master].inversion()

    def forward(self, start):
        # Follow one net through buffers and inverters, giving every other load with its parity
        start = self.net(start)
        seen = {(start, 0)}
        cone = {start}
        stack = [(start, 0)]
        endpoints = []
        while stack:
            net, parity = stack.pop()
            for instance, pin in self.loads.get(net, []):
                inversion = self.inversion(instance)
                if inversion is None:
                    endpoints.append((instance, pin, net, parity))
                    continue
                for following in self.outputs[instance].values():
                    state = (following, parity ^ inversion)
                    if state not in seen:
                        seen.add(state)
                        cone.add(following)
                        stack.append(state)
        return endpoints, cone

    def backward(self, start):
        # Follow one net back through buffers and inverters to its first other driver
        net = self.net(start)
        parity = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), parity
            driver = self.driver.get(net)
            if driver is None:
                return None, parity
            instance, pin = driver
            inversion = self.inversion(instance)
            if inversion is None:
                return driver, parity
            parity ^= inversion
            net = next(iter(self.inputs[instance].values()))
        raise CheckError("loop of buffers at %s" % plain(start))


def describe(driver):
    if driver is None:
        return "no driver"
    instance, pin = driver
    if instance == "constant":
        return "constant %s" % pin
    if instance == PORT:
        return "port %s" % pin
    return "%s %s/%s" % (instance.master, plain(instance.name), pin)


# Scan ports

def check_scan(design, level, partition):
    module = design.module
    failures = []
    ports = 0
    flop_checked = {}

    def scan_flop(instance):
        return instance != PORT and instance.master in design.cells and SCAN_FLOP.match(instance.master) \
            and design.cells[instance.master].flop is not None

    def ignores_scan_input(master):
        # Check from Liberty that the flop takes D alone while SE is 0
        if master not in flop_checked:
            cell = design.cells[master]
            next_state = Expression(cell.flop.get("next_state", ""))
            others = sorted(next_state.names() - {"SE", "SI"})
            flop_checked[master] = all(
                next_state.value(dict(zip(others, values), SE=0, SI=0))
                == next_state.value(dict(zip(others, values), SE=0, SI=1))
                for values in itertools.product((0, 1), repeat=len(others)))
        return flop_checked[master]

    def enable_from_port(instance, pin):
        driver, parity = design.backward(design.inputs[instance][pin])
        good = driver is not None and driver[0] == PORT and driver[1] == "scan_en" and parity == 0
        return good, "%s with %d inversion%s" % (describe(driver), parity, "" if parity == 1 else "s")

    for required in ("scan_en", "scan_in", "scan_out"):
        if required not in module.direction:
            raise CheckError("%s has no port %s" % (level, required))

    # Trace each scan input forward
    for bit in module.bits("scan_in"):
        ports += 1
        endpoints, _ = design.forward(bit)
        flops = 0
        blocks = 0
        problems = []
        reached = []
        for instance, pin, net, parity in endpoints:
            reached.append(describe((instance, pin)))
            if scan_flop(instance) and pin == "SI":
                flops += 1
                if not ignores_scan_input(instance.master):
                    problems.append("%s takes SI with SE at 0" % instance.master)
                good, how = enable_from_port(instance, "SE")
                if not good:
                    problems.append("SE of %s %s from %s" % (instance.master, plain(instance.name), how))
            elif partition and instance != PORT and instance.master == partition and pin.startswith("scan_in"):
                blocks += 1
                good, how = enable_from_port(instance, "scan_en")
                if not good:
                    problems.append("scan_en of %s from %s" % (plain(instance.name), how))
            else:
                problems.append("reaches %s" % describe((instance, pin)))
        if flops + blocks == 0 and not problems:
            problems.append("reaches no scan input")
        target = "%d scan flop SI" % flops if flops else "%d partition scan_in" % blocks
        if flops and blocks:
            target = "%d scan flop SI and %d partition scan_in" % (flops, blocks)
        if len(reached) == 1:
            target += " (%s)" % reached[0]
        if problems:
            failures.append("%s: %s" % (bit, "; ".join(problems)))
            say("scan ports: %s -> %s: fail: %s" % (bit, target, "; ".join(problems)))
        else:
            say("scan ports: %s -> %s, SE from scan_en even: pass" % (bit, target))

    # Scan enable of every partition
    if partition:
        count = 0
        for instance in design.inputs:
            if instance.master != partition:
                continue
            count += 1
            good, how = enable_from_port(instance, "scan_en")
            if not good:
                failures.append("%s scan_en from %s" % (plain(instance.name), how))
            say("scan ports: %s/scan_en <- %s: %s" % (plain(instance.name), how, "pass" if good else "fail"))
        say("scan ports: %d partition instance%s" % (count, "" if count == 1 else "s"))

    # Trace each scan output back
    for bit in module.bits("scan_out"):
        ports += 1
        driver, parity = design.backward(bit)
        good = False
        if driver is not None and driver[0] not in (PORT, "constant"):
            instance, pin = driver
            cell = design.cells.get(instance.master)
            if cell is not None and cell.flop is not None:
                good = True
            elif partition and instance.master == partition and pin.startswith("scan_out"):
                good = True
        if not good:
            failures.append("%s driven by %s" % (bit, describe(driver)))
        say("scan ports: %s <- %s, %d inversion%s: %s" % (
            bit, describe(driver), parity, "" if parity == 1 else "s", "pass" if good else "fail"))

    if failures:
        say("FAIL scan ports: %s" % " | ".join(failures))
        return False
    say("PASS scan ports: %d ports" % ports)
    return True


# Reset ports

def gate_outcome(design, instance, cone, test_value=0, label="reset"):
    # Decide whether a gate's outputs ignore the inputs from the cone once test_mode has the given value
    cell = design.cells[instance.master]
    fixed = {}
    reset = []
    sources = {}
    legs = []
    for pin in sorted(cell.inputs()):
        net = design.inputs[instance].get(pin)
        if net is None:
            raise CheckError("%s %s has %s unconnected" % (instance.master, plain(instance.name), pin))
        if net in cone:
            reset.append(pin)
            legs.append("%s=%s" % (pin, label))
            continue
        driver, parity = design.backward(net)
        if driver is not None and driver[0] == PORT and driver[1] == "test_mode":
            fixed[pin] = parity ^ test_value
            legs.append("%s=%d (test_mode)" % (pin, parity ^ test_value))
            continue

        # Give inputs from one driver one variable, since they can never differ
        key = driver if driver is not None else ("net", net)
        sources.setdefault(key, []).append((pin, parity))
        legs.append("%s=%s%s" % (pin, "!" if parity else "", describe(driver)))
    if len(cell.inputs()) > MAX_GATE_INPUTS:
        return False, legs, "has %d inputs, more than %d" % (len(cell.inputs()), MAX_GATE_INPUTS)
    groups = list(sources.values())
    for output in cell.outputs():
        function = Expression(cell.function[output])
        for free_values in itertools.product((0, 1), repeat=len(groups)):
            values = dict(fixed)
            for group, value in zip(groups, free_values):
                for pin, parity in group:
                    values[pin] = value ^ parity
            results = set()
            for reset_values in itertools.product((0, 1), repeat=len(reset)):
                values.update(zip(reset, reset_values))
                results.add(function.value(values))
            if len(results) > 1:
                example = ", ".join("%s=%d" % (group[0][0], value ^ group[0][1])
                                    for group, value in zip(groups, free_values))
                return False, legs, "%s follows %s at %s" % (output, label, example or "every input")
    return True, legs, "independent of %s" % label


SYNCHRONIZER_FIRST_STAGES = {"core_rst_n": "u_core_reset_sync.stage1", "apb_rst_n": "u_apb_reset_sync.stage1"}
HANDSHAKE_PORTS = ("dma_tready", "filter_valid", "apb_pready")


def check_resets(design):
    module = design.module
    failures = []
    summary = []
    for required in ("test_mode", "core_rst_n", "apb_rst_n"):
        if required not in module.direction:
            raise CheckError("top has no port %s" % required)

    # Each reset pin may reach its synchronizer's first stage and gates that ignore it with test_mode at 0
    for port in ("core_rst_n", "apb_rst_n"):
        endpoints, cone = design.forward(port)
        stages = 0
        gates = 0
        problems = []
        gate_pins = {}
        for instance, pin, net, parity in endpoints:
            cell = design.cells.get(instance.master) if instance != PORT else None
            if cell is not None and not cell.combinational():
                first_stage = plain(instance.name).startswith(SYNCHRONIZER_FIRST_STAGES[port])
                if first_stage and pin == "D" and pin not in cell.asynchronous_pins():
                    stages += 1
                    say("reset ports: %s -> %s %s pin D: first synchronizer stage: pass" % (
                        port, instance.master, plain(instance.name)))
                    continue
                problems.append("reaches %s" % describe((instance, pin)))
                say("reset ports: %s -> %s: fail" % (port, describe((instance, pin))))
                continue
            if cell is None:
                problems.append("reaches %s" % describe((instance, pin)))
                say("reset ports: %s -> %s: fail" % (port, describe((instance, pin))))
                continue
            gate_pins.setdefault(instance, []).append(pin)

        # Evaluate each gate once, whichever of its inputs the reset reaches
        for instance, pins in gate_pins.items():
            cell = design.cells[instance.master]
            gates += 1
            good, legs, outcome = gate_outcome(design, instance, cone)
            functions = ", ".join("%s = %s" % (output, cell.function[output]) for output in cell.outputs())
            say("reset ports: %s -> %s %s pin %s, %s, %s: %s: %s" % (
                port, instance.master, plain(instance.name), "/".join(sorted(set(pins))), functions,
                " ".join(legs), outcome, "pass" if good else "fail"))
            if not good:
                problems.append("%s %s %s" % (instance.master, plain(instance.name), outcome))
        if stages != 1:
            problems.append("reaches %d first synchronizer stages, not 1" % stages)

        # In test mode the bypass gates must ignore the synchronizer, whose first stage then takes the pin untimed
        second = SYNCHRONIZER_FIRST_STAGES[port].replace("stage1", "stage2")
        flops = [instance for instance in design.module.instances if plain(instance.name).startswith(second)]
        if len(flops) != 1:
            problems.append("has %d second synchronizer stages, not 1" % len(flops))
        else:
            outputs = list(design.outputs[flops[0]].values())
            stage_cone = set()
            for output in outputs:
                stage_cone |= design.forward(output)[1]
            for instance in gate_pins:
                good, legs, outcome = gate_outcome(design, instance, stage_cone, 1, "synchronizer")
                say("reset ports: %s bypass %s %s with test_mode 1, %s: %s: %s" % (
                    port, instance.master, plain(instance.name), " ".join(legs),
                    outcome, "pass" if good else "fail"))
                if not good:
                    problems.append("%s %s follows the synchronizer in test mode" % (instance.master, plain(instance.name)))
        say("reset ports: %s -> %d first synchronizer stage%s, %d gate%s" % (
            port, stages, "" if stages == 1 else "s", gates, "" if gates == 1 else "s"))
        if problems:
            failures.append("%s: %s" % (port, "; ".join(problems)))
        summary.append("%s %d first stage%s and %d gate%s" % (
            port, stages, "" if stages == 1 else "s", gates, "" if gates == 1 else "s"))

    # Each handshake port must come from a flop, through buffers and inverters at most
    ports = 0
    for name in HANDSHAKE_PORTS:
        bits = module.bits(name) if module.direction.get(name) == "output" else []
        if not bits:
            failures.append("%s: no such output" % name)
            say("handshake ports: %s: no such output: fail" % name)
            continue
        for bit in bits:
            driver, parity = design.backward(bit)
            cell = None
            if driver is not None and driver[0] not in (PORT, "constant"):
                cell = design.cells.get(driver[0].master)
            good = cell is not None and not cell.combinational()
            ports += 1
            say("handshake ports: %s <- %s: %s" % (plain(bit), describe(driver), "pass" if good else "fail"))
            if not good:
                failures.append("%s comes from %s" % (plain(bit), describe(driver)))
    summary.append("%d handshake port bits from flops" % ports)

    if failures:
        say("FAIL reset ports: %s" % " | ".join(failures))
        return False
    say("PASS reset ports: %s" % ", ".join(summary))
    return True


def main():
    arguments = argparse.ArgumentParser(description="Prove the scan and reset port exceptions on a gate netlist")
    arguments.add_argument("--level", required=True, choices=("page_decoder", "decode_cluster"))
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", help="module to check, by default the level")
    arguments.add_argument("--partition", default="page_decoder", help="module of the black-box partitions")
    arguments.add_argument("--partition-netlist", help="netlist that declares the partition's ports")
    arguments.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro")
    arguments.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7"))
    options = arguments.parse_args()
    started = time.time()

    try:
        # Read the cell functions
        cells = {}
        for path in liberty_files(options.platform) + options.macro_liberty:
            if not os.path.isfile(path):
                raise CheckError("%s: no such Liberty" % path)
            read_liberty(path, cells)
        for name, cell in cells.items():
            if TRANSPARENT_FAMILY.match(name) and cell.inversion() is None:
                raise CheckError("%s has no buffer or inverter function in Liberty" % name)
        say("test paths: %d cells from Liberty in %.1f s" % (len(cells), time.time() - started))

        # Read the netlists
        top = options.top or options.level
        modules = Parser(options.netlist).read()
        if top not in modules:
            raise CheckError("%s: no module %s" % (options.netlist, top))
        partitions = {}
        if options.level == "decode_cluster":
            partition_used = any(instance.master == options.partition for instance in modules[top].instances)
            if options.partition in modules:
                partitions[options.partition] = modules[options.partition]
            elif options.partition_netlist:
                found = Parser(options.partition_netlist, headers_only=True).read()
                if options.partition not in found:
                    raise CheckError("%s: no module %s" % (options.partition_netlist, options.partition))
                partitions[options.partition] = found[options.partition]
            elif partition_used:
                raise CheckError("%s is used but no netlist declares it" % options.partition)
        design = Design(modules[top], cells, partitions)
        if design.unknown:
            raise CheckError("unknown cells: %s" % ", ".join(sorted(design.unknown)))
        say("test paths: %s, %d instances, %d nets, read in %.1f s" % (
            top, len(modules[top].instances), len(design.driver), time.time() - started))

        # Prove each exception
        passed = check_scan(design, options.level, options.partition if partitions else None)
        if options.level == "decode_cluster":
            passed = check_resets(design) and passed
    except (CheckError, OSError) as error:
        say("FAIL test paths: %s" % error)
        return 2
    say("test paths: %s in %.1f s" % ("pass" if passed else "fail", time.time() - started))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
