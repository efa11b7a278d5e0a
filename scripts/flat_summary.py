#!/usr/bin/env python3
"""Table of the flat timing runs, failing on negative slack or skew over the limits."""

import re
import sys

SLICE_SKEW_LIMIT = 60.0
FLAT_SKEW_LIMIT = 120.0

HEADER = re.compile(r"^flat timing of rrp_top, mode (\w+), corner (\w+) \(ps\)$")
SLACK = re.compile(r"^slack (setup|hold) worst (\S+) tns (\S+) violations (\d+)$")
ARRIVAL = re.compile(
    r"^arrival (\S+) (\S+) (registers|memories|entry) count (\d+) "
    r"min (\S+) max (\S+) spread (\S+) mean (\S+)$")
PATH = re.compile(r"^path (setup|hold) (\d+) slack (\S+) from (\S+) (\S+) to (\S+) (\S+)$")
NUMBER = re.compile(r"^[+-]?(\d+(\.\d*)?|nan|-)$")
WORST = re.compile(r"^worst (setup|hold) (\S+) (?:slack (\S+) from (\S+) to (\S+)|none)$")
SESSION = re.compile(r"^session (\S+) s, peak memory (\S+) GB$")


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: no end line, the run was cut short")
    header = HEADER.match(lines[0])
    if not header:
        raise Unreadable(f"{path}: first line is not a flat timing header")
    run = {"mode": header[1], "corner": header[2], "slack": {}, "arrival": {}, "paths": [], "worst": {},
           "session": None}
    for number, line in enumerate(lines[1:-1], start=2):
        try:
            read_line(run, line)
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}")
    for check in ("setup", "hold"):
        if check not in run["slack"]:
            raise Unreadable(f"{path}: no {check} slack")
    if not any(key[1:] == ("flat", "registers") for key in run["arrival"]):
        raise Unreadable(f"{path}: no register arrivals")
    return run


def read_line(run, line):
    if match := SLACK.match(line):
        run["slack"][match[1]] = (float(match[2]), float(match[3]), int(match[4]))
    elif match := ARRIVAL.match(line):
        low, high, spread, mean = (float(value) for value in match.group(5, 6, 7, 8))
        if abs(high - low - spread) > 0.15:
            raise ValueError(f"spread {spread} is not max {high} less min {low}")
        run["arrival"][match[1], match[2], match[3]] = {"count": int(match[4]), "min": low, "max": high,
                                                        "spread": spread, "mean": mean}
    elif match := PATH.match(line):
        run["paths"].append((match[1], float(match[3]), match[5], match[7]))
    elif match := WORST.match(line):
        run["worst"][match[1], match[2]] = float(match[3]) if match[3] else None
    elif match := SESSION.match(line):
        run["session"] = (float(match[1]), float(match[2]))
    elif not line.startswith(("input ", "slices ", "annotation ")):
        raise ValueError(f"cannot read '{line}'")


def misses(run):
    label = f"{run['mode']} {run['corner']}"
    found = []
    for check in ("setup", "hold"):
        worst, tns, count = run["slack"][check]
        if worst < 0:
            found.append(f"{label}: {check} slack {worst:+.1f} ps, TNS {tns:.1f} ps on {count} endpoints")
            for kind, slack, start, end in run["paths"]:
                if kind == check:
                    found.append(f"{label}: worst {check} path from {start} to {end}")
                    break
    for (clock, group, kind), figures in sorted(run["arrival"].items()):
        if kind != "registers" or group == "top":
            continue
        limit = FLAT_SKEW_LIMIT if group == "flat" else SLICE_SKEW_LIMIT
        if figures["spread"] > limit:
            place = "across the hierarchy" if group == "flat" else f"within {group}"
            found.append(f"{label}: {clock} skew {place} {figures['spread']:.1f} ps, over {limit:.0f} ps")
    return found


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    numeric = [all(NUMBER.match(row[column]) for row in rows[1:]) for column in range(len(widths))]
    lines = []
    for index, row in enumerate(rows):
        cells = [cell.rjust(width) if numeric[column] else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def figure(value, form="{:.1f}"):
    return "-" if value is None else form.format(value)


def run_rows(runs):
    clocks = sorted({key[0] for run in runs for key in run["arrival"]})
    rows = [["mode", "corner", "setup (ps)", "TNS", "failing", "hold (ps)", "TNS", "failing"]]
    sliced = {key[0] for run in runs for key in run["arrival"] if key[1] not in ("flat", "top")}
    for clock in clocks:
        rows[0] += [f"{clock} skew", "in a slice", f"{clock} delay"] if clock in sliced else \
            [f"{clock} skew", f"{clock} delay"]
    rows[0] += ["session (s)", "peak (GB)"]
    for run in runs:
        setup, hold = run["slack"]["setup"], run["slack"]["hold"]
        row = [run["mode"], run["corner"], f"{setup[0]:+.1f}", f"{setup[1]:.1f}", str(setup[2]),
               f"{hold[0]:+.1f}", f"{hold[1]:.1f}", str(hold[2])]
        for clock in clocks:
            flat = run["arrival"].get((clock, "flat", "registers"))
            slices = [figures["spread"] for (name, group, kind), figures in run["arrival"].items()
                      if name == clock and kind == "registers" and group not in ("flat", "top")]
            row += [figure(flat and flat["spread"])]
            if clock in sliced:
                row += [figure(max(slices) if slices else None)]
            row += [figure(flat and flat["mean"])]
        session, memory = run["session"] or (None, None)
        row += [figure(session, "{:.0f}"), figure(memory)]
        rows.append(row)
    return rows


def block_rows(runs):
    rows = [["mode", "corner", "clock", "block", "registers", "min (ps)", "max (ps)", "skew", "mean",
             "entry", "memories", "min", "max"]]
    for run in runs:
        for (clock, group, kind), figures in run["arrival"].items():
            if kind != "registers":
                continue
            entry = run["arrival"].get((clock, group, "entry"))
            memories = run["arrival"].get((clock, group, "memories"))
            rows.append([run["mode"], run["corner"], clock, group, str(figures["count"]), figure(figures["min"]),
                         figure(figures["max"]), figure(figures["spread"]), figure(figures["mean"]),
                         figure(entry and entry["mean"]), str(memories["count"]) if memories else "0",
                         figure(memories and memories["min"]), figure(memories and memories["max"])])
    return rows


def group_rows(runs):
    groups = []
    for run in runs:
        for check, group in run["worst"]:
            if group not in groups:
                groups.append(group)
    rows = [["mode", "corner", "check"] + groups]
    for run in runs:
        for check in ("setup", "hold"):
            rows.append([run["mode"], run["corner"], check] +
                        [figure(run["worst"].get((check, group)), "{:+.1f}") for group in groups])
    return rows


def main(paths):
    if not paths:
        print("usage: flat_summary.py REPORT...", file=sys.stderr)
        return 2
    runs, failures = [], []
    for path in paths:
        try:
            runs.append(read_report(path))
        except Unreadable as error:
            failures.append(str(error))
    for run in runs:
        failures.extend(misses(run))

    if runs:
        print(table(run_rows(runs)))
        print()
        print("clock arrival at the register clock pins, by block (ps)")
        print(table(block_rows(runs)))
        print()
        print("worst slack by block, and between the levels (ps)")
        print(table(group_rows(runs)))
        print()
    print(f"skew limits: {SLICE_SKEW_LIMIT:.0f} ps within a slice, {FLAT_SKEW_LIMIT:.0f} ps across the hierarchy")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS {len(runs)} runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
