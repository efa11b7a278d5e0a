#!/usr/bin/env python3
"""Register stages of every write bus bit, traced through the top's and the blocks' final netlists."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bB][01xXzZ_]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.drivers = {}


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError("%s:%d: cannot read %r" % (path, line, match.group()))
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    return text, tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            offset = self.tokens[self.position][2]
        else:
            offset = len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("file ends early")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail("expected %r, found %r" % (expected, value))
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail("expected a name, found %r" % value)
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail("expected a number, found %r" % value)
        return int(value)

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word == "wire":
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        _, word = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if word in DIRECTIONS:
                module.ports[name] = word
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "constant":
            digits = value.split("'")[1][1:].replace("_", "")
            return ["constant " + digit for digit in digits]
        if kind not in ("name", "escaped"):
            self.fail("cannot read the expression at %r" % value)
        if kind == "escaped":
            # An escaped name is one net, even where it ends in brackets like a bus bit.
            return ["\\" + value]
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        return expand(module, value)

    def assignment(self, module):
        self.take("assign")
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        if len(targets) != len(sources):
            self.fail("assignment of %d bits to %d" % (len(sources), len(targets)))
        for target, source in zip(targets, sources):
            module.instances.append(("assign", "assign " + target, {"Y": [target], "A": [source]}))

    def instance(self, module):
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail("connection by position in %s %s" % (master, name))
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def expand(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


def read_lef(paths):
    """Output pins of each macro in the LEF files, bus pins by their base name."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


def index_drivers(module, modules, outputs):
    for master, name, pins in module.instances:
        if master == "assign":
            driving = {"Y"}
        elif master in modules:
            child = modules[master]
            driving = {pin for pin, direction in child.ports.items() if direction == "output"}
        elif master in outputs:
            driving = outputs[master]
        else:
            raise NetlistError("%s: unknown cell %s (instance %s)" % (module.name, master, name))
        for pin, bits in pins.items():
            if pin not in driving:
                continue
            for position, bit in enumerate(bits):
                if bit.startswith("constant "):
                    continue
                if bit in module.drivers:
                    raise NetlistError("%s: net %s has two drivers, %s and %s"
                                       % (module.name, bit, module.drivers[bit][1], name))
                module.drivers[bit] = (master, name, pin, position, pins)


def family(master):
    if master == "assign" or re.match(r"(BUF|HB\d)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    return None


def port_bit(module, bit):
    """The port and its bit position for a net of the module, or None."""
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ports:
        name = match.group(1)
        msb, lsb = module.ranges[name]
        index = int(match.group(2))
        return name, (msb - index if msb >= lsb else index - msb)
    if bit in module.ports and bit not in module.ranges:
        return bit, 0
    return None


def trace(top, modules, start):
    """Walks from an output bit of the top back to the input that feeds it. Returns the input bit, the flops
    met (hierarchical names) and the number of inversions, or raises NetlistError."""
    module = top
    net = start
    parents = []
    flops = []
    inversions = 0
    for _ in range(10000):
        port = port_bit(module, net)
        if port and module.ports[port[0]] == "input":
            if not parents:
                return net, flops, inversions
            module, instance, pins = parents.pop()
            net = pins[port[0]][port[1]]
            continue
        if net not in module.drivers:
            raise NetlistError("%s has no driver in %s" % (net, module.name))
        master, name, pin, position, pins = module.drivers[net]
        path = ".".join([parent[1] for parent in parents] + [name])
        if master in modules:
            parents.append((module, name, pins))
            module = modules[master]
            net = expand(module, pin)[position]
            continue
        kind = family(master)
        if kind in ("buffer", "inverter"):
            if "A" not in pins:
                raise NetlistError("%s %s has no input A" % (master, path))
            inversions += kind == "inverter"
            net = pins["A"][0]
        elif kind == "flop" and "D" in pins:
            flops.append(path)
            inversions += pin == "QN"
            net = pins["D"][0]
        else:
            raise NetlistError("%s is driven by %s %s (%s), which is no buffer, inverter or flop"
                               % (net, master, path, pin))
        if net.startswith("constant "):
            raise NetlistError("%s %s is tied to a constant" % (master, path))
    raise NetlistError("%s: no input after 10000 cells" % start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a module that the top instantiates")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--instance", default="u_slice%d", help="the instance that carries channel c")
    arguments = parser.parse_args()

    try:
        outputs = read_lef(arguments.lef)
        top_modules = Parser(arguments.top).modules()
        if len(top_modules) != 1:
            raise NetlistError("%s: %d modules, expected the top alone" % (arguments.top, len(top_modules)))
        top = top_modules[0]
        modules = {}
        for path in arguments.block:
            for module in Parser(path).modules():
                modules[module.name] = module
        for module in [top] + list(modules.values()):
            index_drivers(module, modules, outputs)
    except (NetlistError, OSError) as error:
        print("cannot read the netlists: %s" % error)
        print("WBUS FAIL")
        return 1

    failures = 0
    for channel in range(arguments.channels):
        prefix = "wbus%d_" % channel
        instance = arguments.instance % channel
        outs = [bit for name in ("out_valid", "out_data") for bit in expand(top, prefix + name)
                if port_bit(top, bit) and top.ports[port_bit(top, bit)[0]] == "output"]
        ins = {bit for name in ("in_valid", "in_data") for bit in expand(top, prefix + name)
               if port_bit(top, bit) and top.ports[port_bit(top, bit)[0]] == "input"}
        if not outs or len(outs) != len(ins):
            print("%s: %d output bits against %d input bits" % (prefix.rstrip("_"), len(outs), len(ins)))
            failures += 1
            continue
        counts = {}
        bad = []
        for bit in outs:
            expected = bit.replace("_out_", "_in_")
            try:
                source, flops, inversions = trace(top, modules, bit)
            except NetlistError as error:
                bad.append("%s: not traced: %s" % (bit, error))
                continue
            counts[len(flops)] = counts.get(len(flops), 0) + 1
            if source != expected:
                bad.append("%s: comes from %s, not %s" % (bit, source, expected))
            elif len(flops) != arguments.stages:
                bad.append("%s: %d flops (%s)" % (bit, len(flops), ", ".join(reversed(flops)) or "none"))
            elif any(not flop.startswith(instance + ".") for flop in flops):
                bad.append("%s: flops outside %s (%s)" % (bit, instance, ", ".join(reversed(flops))))
            elif inversions % 2:
                bad.append("%s: arrives inverted" % bit)
        summary = ", ".join("%d with %d flops" % (counts[count], count) for count in sorted(counts))
        print("%s: %d bits traced of %d: %s" % (prefix.rstrip("_"), sum(counts.values()), len(outs),
                                                summary or "none"))
        for line in bad:
            print("  " + line)
        failures += len(bad)

    print("WBUS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
