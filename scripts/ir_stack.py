#!/usr/bin/env python3
"""Static IR drop of the slice and the top, added per rail from the bump to the slice's worst cell."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")

REQUIREMENT_PCT = 3.0
LOAD_FACTOR = 1.25

# The top draws a slice's current at one node tied to all of its M6 pins. With u_slice2's current spread over
# its VDD stripes instead, the top's drop over the slice's worst cell was 1.6 mV below the node's 10.2 mV, so
# this share covers that case (run record "Stacked IR drop of the slice and the top").
NODE_MARGIN_SHARE = 0.25


class BadInput(Exception):
    pass


def read_supply(run):
    """The supply that the solver states in the run's log of each rail; a ground rail states 0 V."""
    stated = []
    for log in sorted((run / "ir").glob("*.log")):
        stated += [float(value) for value in
                   re.findall(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(errors="replace"), re.MULTILINE)]
    if not stated or max(stated) <= 0:
        raise BadInput(f"{run}/ir: no log states a supply voltage above 0 V")
    return max(stated)


def read_drops(path, ground, supply, wanted=None):
    """Worst drop in V over the whole file, and over the rows of each instance in wanted."""
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    worst = None
    found = {name: None for name in wanted or ()}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise BadInput(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BadInput(f"{path}:1: no column {', '.join(missing)} in the header")
        instance_column = header.index("Instance")
        voltage_column = header.index("Voltage")
        for row in reader:
            if not row:
                continue
            line = reader.line_num
            if len(row) != len(header):
                raise BadInput(f"{path}:{line}: {len(row)} fields where the header has {len(header)}")
            try:
                voltage = float(row[voltage_column])
            except ValueError:
                raise BadInput(f"{path}:{line}: cannot read '{','.join(row)}'")
            if not math.isfinite(voltage):
                raise BadInput(f"{path}:{line}: not a finite voltage in '{','.join(row)}'")
            drop = voltage if ground else supply - voltage
            worst = drop if worst is None else max(worst, drop)
            instance = row[instance_column].strip().replace("\\", "")
            if instance in found:
                found[instance] = drop if found[instance] is None else max(found[instance], drop)
    if worst is None:
        raise BadInput(f"{path}: header only, no voltages")
    absent = [name for name, drop in found.items() if drop is None]
    if absent:
        raise BadInput(f"{path}: no node of {', '.join(absent)}")
    return worst, found


def check_slice_power(top_run):
    """A top run whose slices drew no power reads a node drop near zero, so it must not be stacked."""
    table = top_run / "power" / "instances.tsv"
    if not table.is_file():
        raise BadInput(f"{table}: no such file")
    power = {}
    for number, line in enumerate(table.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] in SLICES:
            try:
                power[fields[0]] = float(fields[-1])
            except ValueError:
                raise BadInput(f"{table}:{number}: cannot read '{line}'")
    # Sign-off may give a hardened block its own run's power in the solve alone, and list it at 0 W in the
    # table, so the powers handed to the solver count too.
    for script in sorted((top_run / "ir").glob("*.tcl")):
        for instance, value in re.findall(r'"(u_slice[0-3])" "([^"]*)"', script.read_text(errors="replace")):
            try:
                watts = float(value)
            except ValueError:
                raise BadInput(f"{script}: cannot read the power '{value}' of {instance}")
            power[instance] = max(power.get(instance, 0.0), watts)
    for instance in SLICES:
        if instance not in power:
            raise BadInput(f"{table}: no power of {instance}")
        if power[instance] <= 0:
            raise BadInput(f"{table}: {instance} draws no power in the top's run")


def stack_corner(name, slice_run, top_run, nets, grounds, margin_share):
    """Rows of (corner, net, slice, top node mV, margin mV, slice worst mV, sum mV, supply V)."""
    supply = read_supply(slice_run)
    top_supply = read_supply(top_run)
    if abs(top_supply - supply) > 1e-6:
        raise BadInput(f"{name}: the slice run states {supply:g} V and the top run {top_supply:g} V")
    check_slice_power(top_run)
    rows = []
    for net in nets:
        ground = net in grounds
        slice_worst, _ = read_drops(slice_run / "ir" / f"{net}.voltage.csv", ground, supply)
        _, nodes = read_drops(top_run / "ir" / f"{net}.voltage.csv", ground, supply, SLICES)
        for instance in SLICES:
            node = nodes[instance]
            margin = margin_share * max(node, 0.0)
            rows.append((name, net, instance, node * 1e3, margin * 1e3, slice_worst * 1e3,
                         (node + margin + slice_worst) * 1e3, supply))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SLICE_RUN", "TOP_RUN"),
                        help="a corner's sign-off run folders of the slice and the top; repeat for each corner")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="rails whose drop is the node voltage itself")
    parser.add_argument("--margin-share", type=float, default=NODE_MARGIN_SHARE,
                        help="one-node margin as a share of the top's drop at the slice node")
    parser.add_argument("--text", type=Path, help="table, also printed")
    arguments = parser.parse_args()

    rows = []
    try:
        for name, slice_run, top_run in arguments.corner:
            rows += stack_corner(name, Path(slice_run), Path(top_run), arguments.nets, set(arguments.ground),
                                 arguments.margin_share)
    except BadInput as error:
        print(f"ir_stack: {error}", file=sys.stderr)
        return 2

    limit_pct = REQUIREMENT_PCT / LOAD_FACTOR
    lines = [f"stacked static IR drop, limit {REQUIREMENT_PCT:g}% at {LOAD_FACTOR:g}x virus power "
             f"({limit_pct:g}% at 1.0x), one-node margin {100 * arguments.margin_share:g}% of the node's drop",
             "",
             f"{'corner':<10} {'net':<4} {'slice':<9} {'top node':>9} {'margin':>8} {'slice':>8} {'sum mV':>8} "
             f"{'supply':>7} {'at 1.0x':>8} {'at 1.25x':>9}"]
    for corner, net, instance, node, margin, slice_worst, total, supply in rows:
        share = total / 1e3 / supply * 100
        lines.append(f"{corner:<10} {net:<4} {instance:<9} {node:9.3f} {margin:8.3f} {slice_worst:8.3f} {total:8.3f} "
                     f"{supply:6.3g}V {share:7.3f}% {share * LOAD_FACTOR:8.3f}%")
    lines.append("")
    status = 0
    for net in arguments.nets:
        worst = max((row for row in rows if row[1] == net), key=lambda row: row[6] / row[7])
        share = worst[6] / 1e3 / worst[7] * 100 * LOAD_FACTOR
        verdict = "PASS" if share <= REQUIREMENT_PCT else "FAIL"
        if verdict == "FAIL":
            status = 1
        lines.append(f"{verdict} {net}: {share:.3f}% at {LOAD_FACTOR:g}x (limit {REQUIREMENT_PCT:g}%), "
                     f"{worst[2]} at the {worst[0]} corner, {worst[6]:.3f} mV of {worst[7]:g} V at 1.0x")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.text:
        arguments.text.parent.mkdir(parents=True, exist_ok=True)
        arguments.text.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
