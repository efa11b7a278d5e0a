#!/usr/bin/env python3
"""Cell counts of a gate netlist by threshold flavour and kind."""

import argparse
import collections
import json
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def strip_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


def read_modules(paths):
    """Map each module to a Counter of the masters it instantiates."""
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = strip_text(handle.read())
        for match in re.finditer(r"\bmodule\s+([^\s(;#]+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            masters = collections.Counter()
            # the first statement is the port list
            for statement in body.split(";")[1:]:
                words = statement.split()
                if len(words) < 2 or words[0] in KEYWORDS or not re.match(r"[A-Za-z_\\]", words[0]):
                    continue
                masters[words[0]] += 1
            modules[name] = masters
    return modules


def flatten(modules, top):
    """Leaf masters of the top, with every module of the netlist expanded."""
    leaves = collections.Counter()
    stack = [(top, 1)]
    while stack:
        name, copies = stack.pop()
        for master, count in modules[name].items():
            if master in modules:
                stack.append((master, copies * count))
            else:
                leaves[master] += copies * count
    return leaves


def kind_of(base):
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if base.startswith("ICG"):
        return "clock_gates"
    if base.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffers"
    if base.startswith("TIE"):
        return "ties"
    return "logic"


def count(paths, top=None):
    modules = read_modules(paths)
    if not modules:
        raise SystemExit("no module found in " + " ".join(paths))
    if top is None:
        instantiated = {m for masters in modules.values() for m in masters}
        tops = [name for name in modules if name not in instantiated]
        top = tops[0] if len(tops) == 1 else list(modules)[-1]
    figures = collections.Counter()
    macros = collections.Counter()
    for master, number in flatten(modules, top).items():
        found = KIT_CELL.match(master)
        if not found:
            macros[master] += number
            continue
        base, flavour = found.groups()
        if PHYSICAL.match(base):
            figures["physical"] += number
            continue
        figures["cells"] += number
        figures[FLAVOURS[flavour]] += number
        figures[kind_of(base)] += number
    figures["logic_cells"] = figures["cells"] - figures["buffers"] - figures["ties"]
    return top, figures, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--json", action="store_true")
    args = parser.parse_args()
    top, figures, macros = count(args.netlists, args.top)
    if args.json:
        json.dump({"top": top, "figures": figures, "macros": macros}, sys.stdout, indent=1)
        print()
        return
    print(f"{top}")
    for key in ("cells", "logic_cells", "registers", "clock_gates", "buffers", "ties", "logic",
                "LVT", "RVT", "SLVT", "SRAM", "physical"):
        print(f"  {key:12s} {figures[key]:8d}")
    for master, number in sorted(macros.items()):
        print(f"  macro {master:24s} {number:4d}")


if __name__ == "__main__":
    main()
