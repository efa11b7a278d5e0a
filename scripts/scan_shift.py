#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain, traced from scan_out back to scan_in."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")
DIRECTIONS = {"input", "output", "inout"}
NET_TYPES = {"wire", "tri", "supply0", "supply1", "wand", "wor", "reg", "logic"}
KIT_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# cells that a scan path may pass, by the kit's master names
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")
LATCHES = ("DHL", "DLL")

SHIFT_PREFIX = "0011010100110101"
CHAIN_ID_BITS = 8
WALK_BITS = 16


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


class Tokens:
    def __init__(self, text, path):
        self.items = TOKEN.findall(strip_comments(text))
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position] if position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.items[max(0, self.index - 8):self.index + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.index += 1
        return token

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    if tokens.peek() == ":":
        tokens.take(":")
        lsb = int(tokens.take())
    else:
        lsb = msb
    tokens.take("]")
    return msb, lsb


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    widths = {"b": 1, "o": 3, "h": 4}
    if base in widths:
        bits = "".join(digit * widths[base] if digit in "xz?" else format(int(digit, 1 << widths[base]),
                                                                           f"0{widths[base]}b")
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else 32
    return [f"'{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.bounds = {}
        self.instances = []
        self.assigns = []
        self.defined = False

    def port_bits(self, port):
        return bit_names(port, self.ports[port][1])

    def expand(self, tokens):
        token = tokens.take()
        if token == "{":
            if re.fullmatch(r"\d+", tokens.peek() or "") and tokens.peek(1) == "{":
                count = int(tokens.take())
                tokens.take("{")
                inner = self.expand_list(tokens, "}")
                tokens.take("}")
                return inner * count
            bits = self.expand_list(tokens, "}")
            tokens.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return [f"'{bit}" for bit in f"{int(token):032b}"]
        name = net_name(token)
        if tokens.peek() == "[":
            return bit_names(name, parse_range(tokens))
        return bit_names(name, self.bounds.get(name))

    def expand_list(self, tokens, closing):
        bits = []
        while tokens.peek() != closing:
            bits += self.expand(tokens)
            if tokens.peek() == ",":
                tokens.take(",")
        return bits


def parse_declaration(module, tokens, direction):
    while tokens.peek() in NET_TYPES or tokens.peek() == "signed":
        tokens.take()
    bounds = parse_range(tokens) if tokens.peek() == "[" else None
    while True:
        name = net_name(tokens.take())
        if direction:
            if name not in module.port_order:
                module.port_order.append(name)
            module.ports[name] = (direction, bounds)
        if bounds is not None:
            module.bounds[name] = bounds
        if tokens.peek() == "=":
            tokens.take("=")
            module.expand(tokens)
        if tokens.peek() != ",":
            break
        if tokens.peek(1) in DIRECTIONS:
            break
        tokens.take(",")


def parse_interfaces(path, modules):
    """Port directions and widths of every module in a file of cell or macro models."""
    with open(path, errors="replace") as handle:
        tokens = Tokens(handle.read(), path)
    module = None
    while tokens.peek() is not None:
        token = tokens.take()
        if token == "module":
            module = Module(net_name(tokens.take()))
        elif token == "endmodule" and module is not None:
            modules.setdefault(module.name, module)
            module = None
        elif token in ("function", "task"):
            # their arguments are no ports of the module
            end = "end" + token
            while tokens.peek() is not None and tokens.take() != end:
                pass
        elif token in DIRECTIONS and module is not None:
            parse_declaration(module, tokens, token)


def parse_netlist(path, modules):
    with open(path, errors="replace") as handle:
        tokens = Tokens(handle.read(), path)
    while tokens.peek() is not None:
        token = tokens.take()
        if token != "module":
            continue
        module = Module(net_name(tokens.take()))
        module.defined = True
        if tokens.peek() == "#":
            tokens.take("#")
            tokens.skip_group("(", ")")
        if tokens.peek() == "(":
            tokens.take("(")
            while tokens.peek() != ")":
                token = tokens.take()
                if token in DIRECTIONS:
                    parse_declaration(module, tokens, token)
                elif token != ",":
                    module.port_order.append(net_name(token))
            tokens.take(")")
        tokens.take(";")
        parse_body(module, tokens)
        modules[module.name] = module


def parse_body(module, tokens):
    while True:
        token = tokens.take()
        if token == "endmodule":
            return
        if token in DIRECTIONS:
            parse_declaration(module, tokens, token)
            tokens.take(";")
        elif token in NET_TYPES:
            parse_declaration(module, tokens, None)
            tokens.take(";")
        elif token == "assign":
            while True:
                target = module.expand(tokens)
                tokens.take("=")
                source = module.expand(tokens)
                module.assigns.append((target, source))
                if tokens.peek() != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif token in {"parameter", "localparam", "defparam", "timeunit", "timeprecision"}:
            while tokens.take() != ";":
                pass
        elif token in {"always", "initial", "specify", "function", "task", "generate", "always_ff", "always_comb"}:
            raise NetlistError(f"module {module.name} holds '{token}', which a gate netlist should not")
        else:
            master = net_name(token)
            if tokens.peek() == "#":
                tokens.take("#")
                tokens.skip_group("(", ")")
            name = net_name(tokens.take())
            tokens.take("(")
            pins = {}
            while tokens.peek() != ")":
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                if tokens.peek() != ".":
                    raise NetlistError(f"instance {name} of {master} in {module.name} is connected by position")
                tokens.take(".")
                pin = net_name(tokens.take())
                tokens.take("(")
                pins[pin] = [] if tokens.peek() == ")" else module.expand(tokens)
                tokens.take(")")
            tokens.take(")")
            tokens.take(";")
            module.instances.append((master, name, pins))


class Design:
    """The modules of the netlists with the interfaces of their cells and macros."""

    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.connections = {}
        self.flop_counts = {}

    def pin_map(self, module, instance):
        key = (module.name, instance[1])
        found = self.connections.get(key)
        if found is not None:
            return found
        master, name, pins = instance
        interface = self.modules.get(master)
        mapping = {}
        for pin, bits in pins.items():
            if interface is None or pin not in interface.ports:
                raise NetlistError(f"{module.name}: instance {name} uses pin {pin}, which {master} lacks")
            pin_bits = interface.port_bits(pin)
            for offset in range(1, min(len(bits), len(pin_bits)) + 1):
                mapping[pin_bits[-offset]] = bits[-offset]
        self.connections[key] = mapping
        return mapping

    def driver_map(self, module):
        found = self.drivers.get(module.name)
        if found is not None:
            return found
        drivers = {}
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drivers.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            for offset in range(1, min(len(target), len(source)) + 1):
                drivers.setdefault(target[-offset], []).append(("assign", source[-offset]))
        for instance in module.instances:
            master = instance[0]
            interface = self.modules.get(master)
            if interface is None:
                raise NetlistError(f"{module.name}: no model of {master} (instance {instance[1]})")
            for pin_bit, net in self.pin_map(module, instance).items():
                pin = pin_bit.split("[")[0]
                if interface.ports[pin][0] == "output" and not net.startswith("'"):
                    drivers.setdefault(net, []).append(("cell", instance, pin_bit))
        self.drivers[module.name] = drivers
        return drivers

    def scan_flops(self, name):
        """Scan flops in a module and every module below it."""
        if name in self.flop_counts:
            return self.flop_counts[name]
        total = 0
        for master, _, _ in self.modules[name].instances:
            interface = self.modules[master]
            if interface.defined:
                total += self.scan_flops(master)
            elif "SI" in interface.ports:
                total += 1
        self.flop_counts[name] = total
        return total

    def trace(self, module_name, net, scope):
        """Follow a net back to an input port of its module: (port bit, elements in shift order)."""
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        elements = []
        for _ in range(1_000_000):
            found = drivers.get(net, [])
            if not found:
                raise NetlistError(f"{scope}{net} has no driver")
            if len(found) > 1:
                raise NetlistError(f"{scope}{net} has {len(found)} drivers")
            kind = found[0][0]
            if kind == "port":
                return net, elements[::-1]
            if kind == "assign":
                net = found[0][1]
                if net.startswith("'"):
                    raise NetlistError(f"{scope} chain is tied to a constant by an assignment")
                continue
            _, instance, pin = found[0]
            master, name, _ = instance
            interface = self.modules[master]
            pins = self.pin_map(module, instance)
            path = scope + name
            if interface.defined:
                start, inner = self.trace(master, pin, path + "/")
                elements += inner[::-1]
                net = pins.get(start)
            elif "SI" in interface.ports and pin in ("Q", "QN"):
                elements.append(("flop", path, master, pin == "QN"))
                net = pins.get("SI")
            elif master.startswith(BUFFERS) or master.startswith(INVERTERS):
                inverting = master.startswith(INVERTERS)
                elements.append(("inverter" if inverting else "buffer", path, master, inverting))
                net = pins.get("A")
            elif master.startswith(LATCHES):
                elements.append(("latch", path, master, False))
                net = pins.get("D")
            else:
                raise NetlistError(f"scan path leaves {pin} of {path} ({master}), which is no scan flop, "
                                   f"buffer, inverter or latch")
            if net is None:
                raise NetlistError(f"scan input of {path} ({master}) is not connected")
            if net.startswith("'"):
                raise NetlistError(f"scan input of {path} ({master}) is tied to {net[1:]}")
        raise NetlistError(f"{scope}: scan path does not end")


def read_case_values(sdc_paths):
    """Port values of set_case_analysis and the clock ports with their periods."""
    holds, clocks = {}, {}
    for path in sdc_paths:
        with open(path) as handle:
            text = handle.read()
        for value, ports in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text):
            for port in ports.split():
                holds[port] = int(value in ("1", "one", "rising"))
        for line in text.splitlines():
            match = re.match(r"\s*create_clock\b.*-period\s+(\S+).*\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if match:
                for port in match.group(2).split():
                    clocks[port] = float(match.group(1))
    return holds, clocks


def chain_pattern(index):
    walk = ["0"] * WALK_BITS
    walk[index % WALK_BITS] = "1"
    return SHIFT_PREFIX + format(index % (1 << CHAIN_ID_BITS), f"0{CHAIN_ID_BITS}b") + "".join(walk)


def write_flavoured_cells(cell_paths, flavours, target):
    """The kit's cell models, once for each threshold flavour that the netlists use."""
    with open(target, "w") as out:
        for flavour in sorted(flavours):
            for path in cell_paths:
                with open(path, errors="replace") as handle:
                    text = handle.read()
                if flavour != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                out.write(f"// {os.path.basename(path)}, flavour {flavour}\n{text}\n")


def write_bench(path, top, chains, holds, clocks, pattern_length):
    cycles = max(chain["length"] for chain in chains) + pattern_length
    period = int(round(max(clocks.values()))) if clocks else 10000
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam integer CHAINS = {len(chains)};")
    lines.append(f"  localparam integer PATTERN = {pattern_length};")
    lines.append(f"  localparam integer CYCLES = {cycles};")
    lines.append(f"  localparam integer PERIOD = {period};")
    lines.append("")

    connections = []
    for port in top.port_order:
        direction, bounds = top.ports[port]
        width = "" if bounds is None else f" [{bounds[0]}:{bounds[1]}]"
        if direction == "output":
            lines.append(f"  wire{width} {port};")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        else:
            value = holds.get(port, 0)
            lines.append(f"  reg{width} {port} = '{value};" if bounds else f"  reg {port} = 1'b{value};")
        connections.append(f".{port}({port})")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #(PERIOD / 2) {clock} = ~{clock};")
    lines.append("")

    lines += [
        "  integer in_bit [0:CHAINS-1];",
        "  integer out_bit [0:CHAINS-1];",
        "  integer length [0:CHAINS-1];",
        "  reg invert [0:CHAINS-1];",
        "  reg [PATTERN-1:0] pattern [0:CHAINS-1];",
        "  integer errors [0:CHAINS-1];",
        "  integer cycle;",
        "  integer chain;",
        "  integer offset;",
        "  reg expected;",
        "",
        "  initial begin",
    ]
    for index, chain in enumerate(chains):
        bits = chain["pattern"][::-1]
        lines.append(f"    in_bit[{index}] = {chain['in']}; out_bit[{index}] = {chain['out']}; "
                     f"length[{index}] = {chain['length']}; invert[{index}] = 1'b{int(chain['invert'])}; "
                     f"pattern[{index}] = {pattern_length}'b{bits}; errors[{index}] = 0;")
    lines += [
        "",
        "    // drive a quarter period ahead of each rising edge, sample the state of the edge before",
        "    #(PERIOD / 4);",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        offset = cycle - length[chain];",
        "        if (offset >= 0 && offset < PATTERN) begin",
        "          expected = pattern[chain][offset] ^ invert[chain];",
        "          if (scan_out[out_bit[chain]] !== expected) begin",
        "            errors[chain] = errors[chain] + 1;",
        "            if (errors[chain] <= 3)",
        "              $display(\"MISMATCH %0d cycle %0d expected %b got %b\", chain, cycle, expected,",
        "                       scan_out[out_bit[chain]]);",
        "          end",
        "        end",
        "        scan_in[in_bit[chain]] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "      #(PERIOD);",
        "    end",
        "",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      $display(\"CHAIN %0d %0d\", chain, errors[chain]);",
        "    $display(\"SHIFT DONE %0d\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def port_index(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="extend", nargs="+", required=True,
                        help="gate netlists, the level's and those of hardened blocks below it")
    parser.add_argument("--cells", action="extend", nargs="+", default=[], help="standard-cell models of the kit")
    parser.add_argument("--model", action="extend", nargs="+", default=[], help="macro models")
    parser.add_argument("--sdc", action="append", default=[], help="shift-mode constraints")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during the shift, beside the constraints' case values")
    parser.add_argument("--clock", action="append", default=[], help="clock port, beside the constraints' clocks")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--simulate", help="simulator command, completed by the file list files.f")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    modules = {}
    for path in args.cells + args.model:
        parse_interfaces(path, modules)
    for name in list(modules):
        found = KIT_FLAVOUR.search(name)
        if found and found.group(1) == "R":
            for flavour in ("L", "SL"):
                modules.setdefault(name[:found.start()] + f"_ASAP7_75t_{flavour}", modules[name])
    try:
        for path in args.netlist:
            parse_netlist(path, modules)
    except NetlistError as error:
        print(f"cannot read the netlist: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    if args.top not in modules or not modules[args.top].defined:
        print(f"no module {args.top} in {' '.join(args.netlist)}")
        print("SCAN SHIFT FAIL")
        return 1
    top = modules[args.top]
    design = Design(modules)
    parsed = time.time()

    # trace every chain from its scan_out bit
    chains, failures = trace_chains(design, top)
    traced = time.time()
    if not any(chain["length"] for chain in chains):
        report(chains, failures, "no chain could be traced, so nothing was simulated")
        return 1

    # bench, cell models and file list
    holds, clocks = read_case_values(args.sdc)
    for item in args.hold:
        port, _, value = item.partition("=")
        holds[port] = int(value)
    for port in args.clock:
        clocks.setdefault(port, 10000.0)
    for port in list(holds) + list(clocks):
        if port not in top.ports:
            failures.append(f"{port} is held or clocked, but {top.name} has no such port")
    shifted = [chain for chain in chains if chain["length"]]
    for index, chain in enumerate(shifted):
        chain["pattern"] = chain_pattern(index)
    pattern_length = len(chain_pattern(0))
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    cycles = write_bench(bench, top, shifted, holds, clocks, pattern_length)
    flavours = {KIT_FLAVOUR.search(master).group(1) for module in modules.values() if module.defined
                for master, _, _ in module.instances if KIT_FLAVOUR.search(master)}
    cells = os.path.join(args.work, "cells.v")
    write_flavoured_cells(args.cells, flavours or {"R"}, cells)
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        for path in [bench] + args.netlist + [cells] + args.model:
            handle.write(os.path.abspath(path) + "\n")

    chained = sum(chain["length"] for chain in shifted)
    print(f"{top.name}: {len(shifted)} of {len(chains)} chains traced, {chained} of {design.scan_flops(top.name)} "
          f"scan flops on them, {cycles} shift cycles (read {parsed - started:.1f} s, trace {traced - parsed:.1f} s)")
    if args.simulate is None:
        report(chains, failures + ["no simulator given"], "")
        return 1

    # simulation
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(args.simulate), stdout=log, stderr=subprocess.STDOUT)
    simulated = time.time()
    with open(log_path, errors="replace") as handle:
        log_text = handle.read()
    errors = {int(index): int(count) for index, count in re.findall(r"^CHAIN (\d+) (\d+)$", log_text, re.M)}
    first = {}
    for index, cycle, expected, got in re.findall(r"^MISMATCH (\d+) cycle (\d+) expected (\S) got (\S)$",
                                                  log_text, re.M):
        first.setdefault(int(index), f"first at cycle {cycle}: expected {expected}, got {got}")
    if not re.search(r"^SHIFT DONE", log_text, re.M) or result.returncode != 0:
        print("\n".join(log_text.splitlines()[-15:]))
        failures.append(f"the simulation did not finish (exit {result.returncode}), see {log_path}")
    for index, chain in enumerate(shifted):
        count = errors.get(index)
        chain["verdict"] = "PASS" if count == 0 else "FAIL"
        chain["detail"] = first.get(index, "" if count is not None else "no result")
        if count:
            failures.append(f"{chain['name']}: {count} of {pattern_length} bits wrong")
    report(chains, failures, f"simulation {simulated - traced:.1f} s for {cycles} cycles")
    return 1 if failures else 0


def trace_chains(design, top):
    """One record per scan_out bit, with the chain's flops, polarity and the cells between them."""
    chains, failures, owner = [], [], {}
    outputs = top.port_bits("scan_out") if "scan_out" in top.ports else []
    if not outputs or "scan_in" not in top.ports:
        failures.append(f"{top.name} has no scan_in and scan_out ports")
    for out_bit in sorted(outputs, key=lambda bit: port_index(bit)[1]):
        index = port_index(out_bit)[1]
        chain = {"name": f"scan_in[{index}] -> {out_bit}", "in": index, "out": index, "length": 0,
                 "invert": False, "cells": "", "verdict": "FAIL", "detail": ""}
        chains.append(chain)
        try:
            start, elements = design.trace(top.name, out_bit, "")
        except NetlistError as error:
            chain["detail"] = f"cannot trace: {error}"
            failures.append(f"{chain['name']}: cannot trace")
            continue
        flops = [element[1] for element in elements if element[0] == "flop"]
        counts = [sum(1 for element in elements if element[0] == kind) for kind in ("buffer", "inverter", "latch")]
        chain["cells"] = "{} buf, {} inv, {} latch".format(*counts)
        chain["invert"] = sum(1 for element in elements if element[3]) % 2 == 1
        if start != f"scan_in[{index}]":
            chain["detail"] = f"starts at {start}"
            failures.append(f"{chain['name']}: starts at {start}")
            continue
        if not flops:
            chain["detail"] = "no scan flop"
            failures.append(f"{chain['name']}: no scan flop")
            continue
        for flop in flops:
            if flop in owner:
                failures.append(f"{flop} is on {owner[flop]} and {chain['name']}")
            owner[flop] = chain["name"]
        chain["length"] = len(flops)
    total = design.scan_flops(top.name)
    if len(owner) != total:
        failures.append(f"{total - len(owner)} of {total} scan flops are on no traced chain")
    return chains, failures


def report(chains, failures, note):
    print(f"{'chain':30s} {'flops':>6s}  {'polarity':9s} {'cells between flops':26s} result")
    for chain in chains:
        polarity = ("inverted" if chain["invert"] else "same") if chain["length"] else "-"
        print(f"{chain['name']:30s} {chain['length']:6d}  {polarity:9s} {chain['cells']:26s} "
              f"{chain['verdict']}  {chain['detail']}".rstrip())
    if note:
        print(note)
    for failure in failures:
        print(f"failed: {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))


if __name__ == "__main__":
    sys.exit(main())
