#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import subprocess
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODELS = ["sim/models/fakeram_256x64.sv", "sim/models/fakeram_256x128.sv"]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def say(message):
    print("scan shift: " + message, flush=True)


# Netlist reader

class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # List a declared net's bits, most significant first
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, i) for i in range(high, low + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError("constant with x or z: " + text)
    number = int(digits, base)
    return [("'const", (number >> i) & 1) for i in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, module, where):
        self.tokens = tokens
        self.index = 0
        self.module = module
        self.where = where

    def fail(self, message):
        near = " ".join(self.tokens[self.index:self.index + 8])
        raise NetlistError("%s: %s near '%s'" % (self.where, message, near))

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail("expected %s" % (expected or "a token"))
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.tokens)

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.fail("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def span(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return self.module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, i) for i in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]


def parse_statement(module, words, where):
    parser = Parser(words, module, where)
    keyword = words[0]

    # Declarations
    if keyword in ("input", "output", "inout", "wire"):
        parser.take()
        span = parser.span() if parser.peek() == "[" else None
        while True:
            name = parser.name()
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.direction[name] = keyword
                module.ports.append(name)
            if parser.done():
                return
            parser.take(",")

    # Continuous assignments
    if keyword == "assign":
        parser.take()
        left = parser.expression()
        parser.take("=")
        right = parser.expression()
        if not parser.done() or len(left) != len(right):
            parser.fail("assignment of unequal widths")
        module.assigns.extend(zip(left, right))
        return

    # Instances
    master = parser.name()
    if parser.peek() == "#":
        parser.fail("parameters on an instance")
    name = parser.name()
    parser.take("(")
    pins = {}
    while parser.peek() != ")":
        parser.take(".")
        pin = parser.name()
        parser.take("(")
        pins[pin] = [] if parser.peek() == ")" else parser.expression()
        parser.take(")")
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    if not parser.done():
        parser.fail("text after an instance")
    module.instances.append(Instance(master, name, pins))


def read_netlist(path):
    # Parse every module of a flat netlist file, so that any statement it can't read is an error
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    modules = {}
    module = None
    words = []
    count = 0
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if module is None or words:
                raise NetlistError("%s: endmodule out of place" % path)
            modules[module.name] = module
            module = None
            continue
        if token != ";":
            words.append(token)
            continue
        count += 1
        where = "%s statement %d" % (path, count)
        if not words:
            raise NetlistError("%s: empty statement" % where)
        if words[0] == "module":
            module = Module(words[1])
        elif module is None:
            raise NetlistError("%s: text outside a module" % where)
        else:
            parse_statement(module, words, where)
        words = []
    if module is not None or words:
        raise NetlistError("%s: file ends inside a module" % path)
    return modules


# Chain trace

def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


class Level:
    """Connectivity of one module, with the chains of any partition instances it holds"""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.on_chains = set()
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if self.is_output(instance, pin):
                        self.drivers[bit] = (instance, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, position))
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers[left] = (None, right, 0)

    def is_output(self, instance, pin):
        if instance.master in self.partitions:
            return self.partitions[instance.master].module.direction.get(pin) == "output"
        return pin in ("Y", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out")

    def port_index(self, master, pin, position):
        # Turn a bit position of a pin expression into the partition port's bit number
        partition = self.partitions[master].module
        bits = partition.bits(pin)
        return bits[position][1]

    def endpoints(self, start):
        # Follow a net through buffers, inverters and assignments to every scan endpoint
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            bit, inversion = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            name, index = bit
            if name == "scan_out" and self.module.direction.get(name) == "output":
                found.append(("out", index, inversion))
            for alias in self.aliases.get(bit, []):
                stack.append((alias, inversion))
            for instance, pin, position in self.loads.get(bit, []):
                master = instance.master
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", instance, inversion))
                elif master in self.partitions and pin == "scan_in":
                    found.append(("partition", (instance, self.port_index(master, pin, position)), inversion))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    for output in instance.pins.get("Y", []):
                        stack.append((output, inversion ^ (1 if is_inverter(master) else 0)))
        return found

    def clock_root(self, bit):
        # Walk back from a clock pin through buffers, inverters and clock gates to a port
        for _ in range(200):
            name, index = bit
            if self.module.direction.get(name) == "input":
                return name
            driver = self.drivers.get(bit)
            if driver is None:
                return None
            instance, pin, _ = driver
            if instance is None:
                bit = pin
            elif is_buffer(instance.master) or is_inverter(instance.master):
                bit = instance.pins["A"][0]
            elif instance.master.startswith("ICG"):
                bit = instance.pins["CLK"][0]
            else:
                return None
        return None

    def pin_bit(self, instance, pin, index):
        # Find the net on a partition port bit
        bits = instance.pins.get(pin, [])
        ports = self.partitions[instance.master].module.bits(pin)
        for position, (_, number) in enumerate(ports):
            if number == index and position < len(bits):
                return bits[position]
        return None

    def trace(self, chain):
        # Walk one chain from its scan input to a scan output
        net = ("scan_in", chain)
        length = 0
        polarity = 0
        clocks = set()
        while True:
            found = self.endpoints(net)
            if len(found) != 1:
                where = "scan_in[%d]" % chain if length == 0 else "after %d flops" % length
                names = ", ".join(describe(item) for item in found[:4]) or "nothing"
                raise NetlistError("chain %d: %s reaches %d scan endpoints (%s)" % (chain, where, len(found), names))
            kind, item, inversion = found[0]
            polarity ^= inversion
            if kind == "out":
                return {"chain": chain, "out": item, "length": length, "polarity": polarity, "clocks": clocks}
            if kind == "flop":
                if item.name in self.on_chains:
                    raise NetlistError("chain %d: meets %s a second time" % (chain, item.name))
                self.on_chains.add(item.name)
                clock = self.clock_root(item.pins.get("CLK", [None])[0])
                clocks.add(clock or "unknown clock of " + item.name)
                length += 1
                polarity ^= 1
                net = item.pins["QN"][0]
                continue
            instance, port = item
            inner = self.partitions[instance.master].chains.get(port)
            if inner is None:
                raise NetlistError("chain %d: %s has no chain on scan_in[%d]" % (chain, instance.name, port))
            length += inner["length"]
            polarity ^= inner["polarity"]
            for clock in inner["clocks"]:
                outer = self.pin_bit(instance, clock, None)
                root = self.clock_root(outer) if outer else None
                clocks.add(root or "unknown clock of " + instance.name)
            net = self.pin_bit(instance, "scan_out", inner["out"])
            if net is None:
                raise NetlistError("chain %d: %s scan_out[%d] is open" % (chain, instance.name, inner["out"]))

    def scan_flops(self):
        return sum(1 for instance in self.module.instances if is_scan_flop(instance.master))

    def plain_flops(self):
        return sorted(instance.name for instance in self.module.instances if instance.master.startswith(("DFF", "ASYNC")))


def describe(item):
    kind, value, _ = item
    if kind == "out":
        return "scan_out[%d]" % value
    if kind == "flop":
        return value.name
    return "%s scan_in[%d]" % (value[0].name, value[1])


def trace_level(path, top, partitions):
    say("reading %s" % path)
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    module = modules[top]
    level = Level(module, partitions)
    level.chains = {}
    for chain in range(len(module.bits("scan_in"))):
        level.chains[chain] = level.trace(chain)
    return level


# Bad input

def break_chain(source, target, chain, position, pin):
    # Tie one pin of a flop on a chain low
    # A broken SE leaves the chain whole for the trace, so that only the simulation can catch it, and a broken SI cuts the chain.
    modules = read_netlist(source)
    level = Level(modules["page_decoder"], {})
    net = ("scan_in", chain)
    flop = None
    for _ in range(position):
        found = level.endpoints(net)
        if len(found) != 1 or found[0][0] != "flop":
            raise NetlistError("chain %d ends before flop %d" % (chain, position))
        flop = found[0][1]
        net = flop.pins["QN"][0]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(" + re.escape(flop.name) + r"\s*\([^;]*?)\." + pin + r"\([^)]*\)", re.S)
    changed, count = pattern.subn(r"\1." + pin + "(1'b0)", text, count=1)
    if count != 1:
        raise NetlistError("no %s pin found on %s" % (pin, flop.name))
    with open(target, "w") as handle:
        handle.write(changed)
    say("tied %s of %s (flop %d of chain %d) low in %s" % (pin, flop.name, position, chain, target))


# Simulation

def flavour_copy(source, target):
    # Map low and super-low Vt masters onto the kit's regular Vt models, which are the only ones it gives
    with open(source) as handle:
        text = handle.read()
    text, count = FLAVOUR.subn("_ASAP7_75t_R", text)
    with open(target, "w") as handle:
        handle.write(text)
    return count


def main():
    arguments = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    arguments.add_argument("--level", choices=["page_decoder", "decode_cluster"], required=True)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--partition-netlist", help="netlist of the page_decoder macros at the top")
    arguments.add_argument("--work", required=True)
    arguments.add_argument("--simulator", required=True, help="simulator command: mode, log, file list, top, plusargs")
    arguments.add_argument("--check-bits", type=int, default=256)
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--timeout", type=int, default=3600)
    arguments.add_argument("--break-chain", metavar="PIN:CHAIN:FLOP", help="write a copy of a partition netlist with one SE or SI pin tied low, then stop")
    options = arguments.parse_args()

    try:
        os.makedirs(options.work, exist_ok=True)

        # Write the bad input and stop
        if options.break_chain:
            pin, chain, position = options.break_chain.split(":")
            if pin not in ("SE", "SI"):
                raise NetlistError("only SE or SI can be broken")
            break_chain(options.netlist, os.path.join(options.work, "broken.v"), int(chain), int(position), pin)
            return 0

        for path in [options.netlist] + ([options.partition_netlist] if options.partition_netlist else []):
            if not os.path.isfile(path):
                raise NetlistError("missing netlist " + path)
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise NetlistError("FLOW_HOME is not set")
        kit = [os.path.join(flow_home, KIT_MODELS, name) for name in KIT_FILES]
        for path in kit + SRAM_MODELS:
            if not os.path.isfile(path):
                raise NetlistError("missing cell model " + path)

        # Trace the chains, partition first
        partitions = {}
        netlists = [options.netlist]
        if options.level == "decode_cluster":
            if not options.partition_netlist:
                raise NetlistError("the top needs --partition-netlist")
            partition = trace_level(options.partition_netlist, "page_decoder", {})
            partitions["page_decoder"] = partition
            netlists.append(options.partition_netlist)
            for chain in sorted(partition.chains):
                item = partition.chains[chain]
                say("partition chain %d: length %d, polarity %d, to scan_out[%d]" % (chain, item["length"], item["polarity"], item["out"]))
        level = trace_level(options.netlist, options.level, partitions)
        problems = []
        outs = [item["out"] for item in level.chains.values()]
        if len(set(outs)) != len(outs):
            problems.append("two chains share a scan output")
        total = 0
        for chain in sorted(level.chains):
            item = level.chains[chain]
            clocks = sorted(item["clocks"])
            total += item["length"]
            say("chain %d: length %d, polarity %d, to scan_out[%d], clock %s" % (chain, item["length"], item["polarity"], item["out"], " ".join(clocks)))
            if len(clocks) != 1 or clocks[0] not in ("core_clk", "apb_clk"):
                problems.append("chain %d clocks %s" % (chain, " ".join(clocks)))
            if item["length"] == 0:
                problems.append("chain %d is empty" % chain)
        own = level.scan_flops()
        plain = level.plain_flops()
        say("%d flops on chains, %d of %d scan flops of %s itself" % (total, len(level.on_chains), own, options.level))
        say("%d flops without a scan input: %s" % (len(plain), " ".join(plain[:8]) or "none"))
        if len(level.on_chains) != own:
            problems.append("%d scan flops on no chain" % (own - len(level.on_chains)))
        if problems:
            raise NetlistError("; ".join(problems))

        # Lay out the chain table, the flavour copies and the file list
        table = os.path.join(options.work, "chains.txt")
        with open(table, "w") as handle:
            for chain in sorted(level.chains):
                item = level.chains[chain]
                handle.write("%d %d %d %d\n" % (chain, item["out"], item["length"], item["polarity"]))
        define = os.path.join(options.work, "scan_shift_level.sv")
        with open(define, "w") as handle:
            handle.write("// Generated by scripts/scan_shift.py: level of the scan shift testbench\n")
            if options.level == "decode_cluster":
                handle.write("`define SCAN_SHIFT_CLUSTER\n")
        files = list(kit) + SRAM_MODELS
        for index, path in enumerate(netlists):
            copy = os.path.join(options.work, "netlist_%d.v" % index)
            count = flavour_copy(path, copy)
            say("%s: %d low and super-low Vt masters mapped to the regular models" % (path, count))
            files.append(copy)
        files += [define, "tb/scan_shift_tb.sv"]
        file_list = os.path.join(options.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")

        # Run the testbench
        log = os.path.join(options.work, "simulation.log")
        command = options.simulator.split() + ["gate", log, file_list, "scan_shift_tb",
                                               "+chains=" + table, "+check_bits=%d" % options.check_bits, "+seed=%d" % options.seed]
        longest = max(item["length"] for item in level.chains.values())
        say("simulating %d chains, %d cycles" % (len(level.chains), longest + options.check_bits))
        try:
            status = subprocess.run(command, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise NetlistError("simulation passed %d s" % options.timeout)
        lines = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
        results = [line for line in lines if line.startswith("SCAN CHAIN ")]
        for line in results:
            say(line[len("SCAN "):].lower())
        passed = [line for line in results if line.endswith(" PASS")]
        closing = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
        if status != 0 or len(results) != len(level.chains) or len(passed) != len(results) or closing != ["SCAN PASS"]:
            tail = "\n".join(lines[-15:])
            print(tail)
            print("FAIL scan shift %s: %d of %d chains passed, simulator exit %d" % (options.level, len(passed), len(level.chains), status))
            return 1
        lengths = ", ".join(str(level.chains[chain]["length"]) for chain in sorted(level.chains))
        print("PASS scan shift %s: %d chains of %s flops, %d bits compared on each" % (options.level, len(results), lengths, options.check_bits))
        return 0
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print("FAIL scan shift %s: %s" % (options.level, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
