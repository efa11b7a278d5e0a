#!/usr/bin/env python3
"""Places of the write bus stages: each stage's flops against its slice's logic column and register row."""

import argparse
import re
import sys

ORIENTATIONS = {"N", "FN", "S", "FS"}


class PlaceError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path, wanted):
    """Die, rows and the placed components whose names pass wanted(name, master), in microns."""
    units = None
    die = None
    row_ys = set()
    components = {}
    statement = ""
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
                    if len(numbers) != 4 or units is None:
                        raise PlaceError("%s:%d: cannot read the die area" % (path, number))
                    die = [value / units for value in numbers]
                elif words[0] == "ROW":
                    if len(words) < 6 or units is None:
                        raise PlaceError("%s:%d: cannot read the row" % (path, number))
                    row_ys.add(float(words[4]) / units)
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-" or len(parts) < 3:
                raise PlaceError("%s:%d: cannot read the component" % (path, number))
            name = parts[1].replace("\\", "")
            master = parts[2]
            if not wanted(name, master):
                continue
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
            if not place:
                raise PlaceError("%s:%d: %s is not placed" % (path, number, name))
            components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units,
                                place.group(4))
        else:
            raise PlaceError("%s: no end of the components" % path)
    if die is None or not row_ys:
        raise PlaceError("%s: no die area or rows" % path)
    return die, sorted(row_ys), components


def cell_box(sizes, master, x, y, orientation):
    if master not in sizes:
        raise PlaceError("no LEF size for %s" % master)
    if orientation not in ORIENTATIONS:
        raise PlaceError("%s placed %s, which this check does not take" % (master, orientation))
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def to_die(box, placement, slice_size):
    """A box in the slice's own coordinates, moved to the die by the slice's place and orientation."""
    x, y, orientation = placement
    width, height = slice_size
    x_low, y_low, x_high, y_high = box
    if orientation in ("FN", "S"):
        x_low, x_high = width - x_high, width - x_low
    if orientation in ("FS", "S"):
        y_low, y_high = height - y_high, height - y_low
    return (x + x_low, y + y_low, x + x_high, y + y_high)


def inside(box, outer):
    tolerance = 1e-4
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def settings_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+%s\s+(\S+)" % re.escape(name), line)
            if match:
                return float(match.group(1))
    raise PlaceError("%s: no setting %s" % (path, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="slice_def", required=True, help="the slice's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, for the slices' places")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--settings", required=True, help="the slice's layout settings")
    parser.add_argument("--data-macro", default="fakeram7_64x256")
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--bits", type=int, default=601, help="flops in each stage: valid and data")
    parser.add_argument("--instance", default="u_slice%d")
    parser.add_argument("--stage", default=r"u_wbus\.stage(\d)_(valid|data\[\d+\])\$")
    arguments = parser.parse_args()

    stage_name = re.compile(arguments.stage)
    instances = [arguments.instance % channel for channel in range(arguments.channels)]
    try:
        sizes = read_lef_sizes(arguments.lef)
        row_height = settings_value(arguments.settings, "register_row_height")
        middle_height = settings_value(arguments.settings, "middle_row_height")
        die, row_ys, cells = read_def(arguments.slice_def, lambda name, master:
                                      master == arguments.data_macro or stage_name.match(name))
        _, _, slices = read_def(arguments.top_def, lambda name, master: name in instances)

        # logic column between the data stacks, rows from the slice's own
        slice_size = (die[2] - die[0], die[3] - die[1])
        macros = [cell_box(sizes, *cell) for name, cell in cells.items() if cell[0] == arguments.data_macro]
        west = [box for box in macros if box[0] + box[2] < slice_size[0]]
        east = [box for box in macros if box[0] + box[2] >= slice_size[0]]
        if not west or not east:
            raise PlaceError("%s: no %s on both sides" % (arguments.slice_def, arguments.data_macro))
        site_height = min(high - low for low, high in zip(row_ys, row_ys[1:]))
        core_low = row_ys[0]
        core_high = row_ys[-1] + site_height
        core_middle = (core_low + core_high) / 2
        column = (max(box[2] for box in west), core_low, min(box[0] for box in east), core_high)
        rows = {
            "south": (column[0], core_low, column[2], core_low + row_height),
            "middle": (column[0], core_middle - middle_height / 2, column[2], core_middle + middle_height / 2),
            "north": (column[0], core_high - row_height, column[2], core_high),
        }
        stages = {}
        for name, cell in cells.items():
            match = stage_name.match(name)
            if match:
                stages.setdefault(int(match.group(1)), []).append((name, cell_box(sizes, *cell)))
    except (PlaceError, OSError, ValueError) as error:
        print("cannot read the placement: %s" % error)
        print("WBUS PLACE FAIL")
        return 1

    failures = []
    if sorted(stages) != [1, 2, 3]:
        failures.append("stages found: %s, expected 1, 2 and 3" % (sorted(stages) or "none"))
    for stage, flops in sorted(stages.items()):
        if len(flops) != arguments.bits:
            failures.append("stage %d: %d flops, expected %d" % (stage, len(flops), arguments.bits))

    for instance in instances:
        if instance not in slices:
            failures.append("%s is not in %s" % (instance, arguments.top_def))
            continue
        _, x, y, orientation = slices[instance]
        if orientation not in ORIENTATIONS:
            failures.append("%s placed %s, which this check does not take" % (instance, orientation))
            continue
        placement = (x, y, orientation)
        outline = to_die((0, 0) + slice_size, placement, slice_size)
        die_column = to_die(column, placement, slice_size)
        # Stage 1 takes the row nearest the die's north edge, stage 3 the one nearest its south edge.
        bands = sorted(rows.values(), key=lambda box: to_die(box, placement, slice_size)[1])
        band_of = {3: ("south", bands[0]), 2: ("middle", bands[1]), 1: ("north", bands[2])}
        print("%s at %.3f %.3f %s: outline x %.3f to %.3f, logic column x %.3f to %.3f"
              % (instance, x, y, orientation, outline[0], outline[2], die_column[0], die_column[2]))
        for stage, flops in sorted(stages.items()):
            if stage not in band_of:
                continue
            row_name, row = band_of[stage]
            die_row = to_die(row, placement, slice_size)
            boxes = [(name, to_die(box, placement, slice_size)) for name, box in flops]
            print("  stage %d: %d flops, x %.3f to %.3f, y %.3f to %.3f, %s row y %.3f to %.3f"
                  % (stage, len(boxes), min(box[0] for _, box in boxes), max(box[2] for _, box in boxes),
                     min(box[1] for _, box in boxes), max(box[3] for _, box in boxes),
                     row_name, die_row[1], die_row[3]))
            outside = [(name, box) for name, box in boxes if not inside(box, die_row)]
            for name, box in outside[:10]:
                where = "outside the logic column" if not inside(box, die_column) else "outside the %s row" % row_name
                failures.append("%s.%s at x %.3f to %.3f, y %.3f to %.3f: %s"
                                % (instance, name, box[0], box[2], box[1], box[3], where))
            if len(outside) > 10:
                failures.append("%s stage %d: %d more flops outside" % (instance, stage, len(outside) - 10))

    for line in failures:
        print(line)
    print("WBUS PLACE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
