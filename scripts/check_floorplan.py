#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

# pin edges by interface; ports not listed go to the level's default edge
EDGES = {
    "rrp_slice": {
        "default": "north",
        "south": [r"mc_.*", r"wbus_out_.*"],
    },
    "rrp_top": {
        "default": "west",
        "south": [r"mc\d+_.*", r"wbus\d+_out_.*"],
        "north": [r"wbus\d+_in_.*", r"host\d+_.*"],
    },
}
LAYERS = {"rrp_slice": ("M2", "M6"), "rrp_top": ("M2", "M7")}
POWER_ONLY = ("M8", "M9")
CHANNEL_MAX_UM = 12.0
CHAIN_MAX = 2000
UTILIZATION_TOLERANCE = 0.05
SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")


class Failures:
    """Findings by key; a key that the project's list of open items names is open, not failed."""

    def __init__(self, level):
        self.level = level
        self.items = []
        self.group = "setup"

    def check(self, condition, text):
        if not condition:
            self.items.append((f"floorplan.{self.level}.{self.group}", text))
        return condition


def read_pending(paths):
    rows = {}
    for path in paths:
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    words = line.split(None, 1)
                    if words and ":" not in words[0] and not words[0].startswith("#"):
                        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def layer_index(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else 0


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}\" ")
    return settings


def read_lefs(paths):
    """Size, class and pins (direction, boxes) of every LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
            name, body = found.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                boxes = [tuple(float(v) for v in box)
                         for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", boxes)
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1",
                             text, flags=re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set(),
              "signal_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, flags=re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    parts = sections(text)

    for words in statements(parts.get("COMPONENTS", "")):
        name, master = words[0], words[1]
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", " ".join(words))
        design["components"][name] = {
            "master": master,
            "place": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
            "orient": placed.group(3) if placed else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    for words in statements(parts.get("PINS", "")):
        line = " ".join(words)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", line)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
        net = re.search(r"\+\s+NET\s+(\S+)", line)
        design["pins"][words[0]] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else words[0],
        }

    for words in statements(parts.get("NETS", "")):
        line = " ".join(words[1:])
        head = line.split("+", 1)[0]
        design["nets"][words[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
            design["signal_layers"].add(layer)

    design["supply_wires"] = defaultdict(list)
    for words in statements(parts.get("SPECIALNETS", "")):
        line = " ".join(words)
        for wire in re.finditer(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line):
            layer, width, x1, y1, x2, y2 = wire.groups()
            design["special_layers"].add(layer)
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            design["supply_wires"][(words[0], layer)].append(tuple(v / scale for v in box))

    for words in statements(parts.get("BLOCKAGES", "")):
        line = " ".join(words)
        if words and words[0] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                design["blockages"].append(tuple(int(v) / scale for v in box))
    return design


def footprint(component, master):
    x, y = component["place"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pins_face(master, orient):
    """East or west: the side of a macro whose signal pins sit on one vertical edge, after its orientation."""
    xs = [box[0] for direction, boxes in master["pins"].values() for box in boxes]
    if not xs:
        return None
    on_west = (sum(xs) / len(xs)) < master["width"] / 2
    mirrored = orient in ("FN", "S")
    return "west" if on_west != mirrored else "east"


def edge_of(place, die, tolerance=1.0):
    x, y = place
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def expected_edge(level, port):
    plan = EDGES[level]
    for edge, patterns in plan.items():
        if edge != "default" and any(re.fullmatch(p, port.split("[")[0]) for p in patterns):
            return edge
    return plan["default"]


def check_pins(level, design, settings, failures):
    for port, pin in sorted(design["pins"].items()):
        if port in ("VDD", "VSS") or pin["place"] is None:
            continue
        edge = edge_of(pin["place"], design["die"])
        wanted = expected_edge(level, port)
        failures.check(edge == wanted, f"pin {port} is on the {edge} edge, the plan puts it {wanted}")
        low, high = LAYERS[level]
        if pin["layer"]:
            failures.check(layer_index(low) <= layer_index(pin["layer"]) <= layer_index(high),
                           f"pin {port} is on {pin['layer']}, outside {low} to {high}")
    if level == "rrp_top":
        west, east = design["die"][0], design["die"][2]
        quarter = (east - west) / 4
        for port, pin in design["pins"].items():
            if re.match(r"host\d+_", port) and pin["place"]:
                failures.check(west + quarter <= pin["place"][0] <= east - quarter,
                               f"host pin {port} lies outside the middle half of the north edge")


def check_layers(level, design, settings, failures):
    low, high = LAYERS[level]
    planned = settings.get("signal_layers")
    if planned:
        failures.check(planned == f"{low}-{high}", f"signal layers are {planned}, the plan gives {low}-{high}")
    for layer in design["signal_layers"]:
        failures.check(layer_index(layer) <= layer_index(high), f"signal wire on {layer}, above {high}")
    for layer in design["special_layers"]:
        if level == "rrp_slice":
            failures.check(layer_index(layer) <= layer_index(high), f"supply wire on {layer}, above {high}")
        else:
            failures.check(layer_index(layer) <= layer_index(POWER_ONLY[-1]), f"supply wire on {layer}")


def check_macros(level, design, masters, settings, failures):
    core_x = (min(r[0] for r in design["rows"]) + max(r[2] for r in design["rows"])) / 2
    halo = float(settings.get("macro_halo", 0.0))
    macro_boxes = []
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        failures.check(component["place"] is not None, f"macro {name} is not placed")
        if component["place"] is None:
            continue
        box = footprint(component, master)
        macro_boxes.append((name, box))
        # A macro that straddles the middle of the core sits in the logic column and may face either way.
        if component["master"].startswith("fake") and not box[0] < core_x < box[2]:
            face = pins_face(master, component["orient"])
            wanted = "east" if box[2] <= core_x else "west"
            if level == "rrp_slice":
                failures.check(face == wanted, f"macro {name} ({component['orient']}) has its pins facing "
                                               f"{face}, away from the logic column")
    return macro_boxes, halo


def check_keepouts(design, masters, macro_boxes, halo, failures):
    keepouts = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macro_boxes]
    keepouts += [(f"blockage {i}", box) for i, box in enumerate(design["blockages"])]
    bins = defaultdict(list)
    for name, box in keepouts:
        for bx in range(int(box[0] // 20), int(box[2] // 20) + 1):
            bins[bx].append((name, box))
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        box = footprint(component, master)
        for keepout, area in bins.get(int(box[0] // 20), []) + bins.get(int(box[2] // 20), []):
            if overlaps(box, area):
                intruders[keepout] += 1
                break
    for keepout, count in sorted(intruders.items()):
        failures.check(False, f"{count} standard cells inside the keep-out of {keepout}")


def check_utilization(level, design, masters, macro_boxes, settings, failures, figures, target_stage):
    """Cells and taps over the row area, which is the core less the macros and their keep-outs."""
    row_height = max(m["height"] for m in masters.values() if m["class"] == "CORE")
    row_area = sum((end - x) * row_height for x, _, end in design["rows"])
    die = design["die"]
    margin_x = settings.get("core_margin_x", settings.get("core_margin"))
    margin_y = settings.get("core_margin_y", settings.get("core_margin"))
    if margin_x is not None and margin_y is not None:
        width = die[2] - die[0] - 2 * float(margin_x)
        height = die[3] - die[1] - 2 * float(margin_y)
        figures["core_um"] = f"{width:.2f} x {height:.2f}"
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and not master["class"].startswith("BLOCK") and not re.match(r"(FILLER|DECAP)", component["master"]):
            cell_area += master["width"] * master["height"]
    utilization = cell_area / row_area
    figures["row_area_um2"] = f"{row_area:.0f}"
    figures["utilization"] = f"{100 * utilization:.1f}%"
    target = settings.get("target_utilization")
    if level == "rrp_slice" and target_stage:
        failures.check(target is not None and abs(float(target) - 0.64) < 0.005,
                       f"target utilization is {target}, the plan starts the slice at 0.64")
        failures.check(abs(utilization - 0.64) <= UTILIZATION_TOLERANCE,
                       f"standard-cell utilization {100 * utilization:.1f}% at the floorplan is not within "
                       f"{100 * UTILIZATION_TOLERANCE:.0f} points of 64%")


def check_slices(design, masters, failures, figures):
    boxes = []
    for name in SLICE_INSTANCES:
        component = design["components"].get(name)
        if not failures.check(component is not None and component["place"] is not None, f"{name} is not placed"):
            return
        boxes.append(footprint(component, masters[component["master"]]))
    widths = []
    for (name, box), (_, after) in zip(zip(SLICE_INSTANCES, boxes), zip(SLICE_INSTANCES[1:], boxes[1:])):
        channel = after[0] - box[2]
        widths.append(channel)
        failures.check(0 <= channel <= CHANNEL_MAX_UM, f"channel east of {name} is {channel:.2f} um")
        failures.check(abs(after[1] - box[1]) < 1e-3, f"slices east of {name} are not in one row")
    failures.check(abs(boxes[0][1] - design["die"][1]) < 20.0, "the slices do not sit along the south edge")
    figures["channels_um"] = " ".join(f"{w:.2f}" for w in widths)


def net_of(pins_by_instance, instance, pin):
    return pins_by_instance.get(instance, {}).get(pin)


def check_chains(level, design, masters, settings, failures, figures):
    pins_by_instance = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_by_instance[instance][pin] = net
    port_net = {port: pin["net"] for port, pin in design["pins"].items()}
    scan_ports = sorted((p for p in design["pins"] if p.startswith("scan_in")),
                        key=lambda p: int(re.search(r"(\d+)", p.split("[")[-1]).group(1)))

    def master_of(instance):
        return design["components"][instance]["master"] if instance in design["components"] else ""

    def loads(net, seen):
        """Scan inputs, block pins and scan outputs that a net reaches, through buffers and inverters."""
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = master_of(instance)
            if master.startswith("SDF") and pin == "SI":
                found.append((instance, pin))
            elif master == "rrp_slice" and pin.startswith("scan_in"):
                found.append((instance, pin))
            elif PASS_CELLS.match(master) and pin == "A" and instance not in seen:
                seen.add(instance)
                following = net_of(pins_by_instance, instance, "Y")
                if following:
                    found += loads(following, seen)
        return found

    def clock_root(instance):
        net = net_of(pins_by_instance, instance, "CLK")
        for _ in range(64):
            driver = None
            for other, pin in design["nets"].get(net, []):
                if other == "PIN":
                    return pin
                master = master_of(other)
                if (PASS_CELLS.match(master) and pin == "Y") or (master.startswith("ICG") and pin == "GCLK"):
                    driver = (other, "A" if pin == "Y" else "CLK")
            if driver is None:
                return net
            net = net_of(pins_by_instance, *driver)
        return net

    limit = int(settings.get("chain_limit", CHAIN_MAX))
    failures.check(limit <= CHAIN_MAX, f"chain limit setting {limit} exceeds {CHAIN_MAX} flops")
    lengths = []
    chained = set()
    for port in scan_ports:
        net = port_net.get(port)
        flops = []
        clocks = set()
        ending = None
        for _ in range(CHAIN_MAX * 4):
            reached = loads(net, set())
            if len(reached) != 1:
                failures.check(False, f"chain from {port} reaches {len(reached)} scan loads after "
                                      f"{len(flops)} flops")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                ending = pin
                break
            if master_of(instance) == "rrp_slice":
                out_pin = pin.replace("scan_in", "scan_out")
                net = net_of(pins_by_instance, instance, out_pin)
                flops.append(f"{instance}/{pin}")
                continue
            flops.append(instance)
            chained.add(instance)
            clocks.add(clock_root(instance))
            net = net_of(pins_by_instance, instance, "QN")
        own = [f for f in flops if "/" not in f]
        if ending is None:
            continue
        lengths.append(len(own))
        failures.check(ending.split("[")[-1] == port.split("[")[-1],
                       f"chain from {port} ends at {ending}")
        failures.check(len(own) <= limit, f"chain from {port} has {len(own)} flops, over {limit}")
        failures.check(len(clocks) <= 1, f"chain from {port} mixes clocks {sorted(clocks)}")
        # Under scan_en = 0 a first stage inside a chain feeds only the next stage, but one at the end
        # also drives scan_out, which breaks the synchronizer's structure.
        if own:
            failures.check("sync_meta" not in own[-1], f"chain from {port} ends on a synchronizer's first stage {own[-1]}")
    scan_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDF")]
    unchained = [name for name in scan_flops if name not in chained]
    failures.check(not unchained, f"{len(unchained)} scan flops are on no chain")
    plain = [name for name, c in design["components"].items() if c["master"].startswith("DFFHQ")]
    failures.check(not plain, f"{len(plain)} flops were not swapped for scan flops")
    figures["chains"] = f"{len(lengths)} traced, longest {max(lengths) if lengths else 0} flops"


def check_sources(design, config, failures, figures):
    """Each feed point of the sign-off configuration lies on a wire of its net and layer."""
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    count = 0
    for net, points in sources.items():
        for layer, x, y in points:
            count += 1
            wires = design["supply_wires"].get((net, layer), [])
            failures.check(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in wires),
                           f"feed point of {net} at ({x}, {y}) on {layer} lies on no wire of its net")
    failures.check(count > 0, f"{config} gives no feed points")
    figures["feed_points"] = str(count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(EDGES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--floorplan-def", help="the DEF after the scan swap, before placement adds cells")
    parser.add_argument("--sources", help="sign-off configuration whose power sources must lie on the grid")
    parser.add_argument("--pending", action="append", default=["signoff/pending", "tb/pending"],
                        help="lists of open items; a finding under a listed key is open, not failed")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(kit, f"{name}.lef") for name in ("fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64")]
    masters = read_lefs(lefs + args.lef)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    failures = Failures(args.level)
    figures = {"die_um": f"{design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f}"}

    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    failures.check(not missing, f"no LEF for {', '.join(missing[:5])}")
    failures.group = "pins"
    check_pins(args.level, design, settings, failures)
    failures.group = "layers"
    check_layers(args.level, design, settings, failures)
    failures.group = "macros"
    macro_boxes, halo = check_macros(args.level, design, masters, settings, failures)
    failures.group = "keepouts"
    check_keepouts(design, masters, macro_boxes, halo, failures)
    failures.group = "utilization"
    # Utilization is held at the floorplan, before repair adds buffers, and only reported after placement.
    check_utilization(args.level, design, masters, macro_boxes, settings, failures, figures, not args.floorplan_def)
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        early = {}
        check_utilization(args.level, floorplan, masters, macro_boxes, settings, failures, early, True)
        figures["utilization_at_floorplan"] = early["utilization"]
    if args.level == "rrp_top":
        failures.group = "channels"
        check_slices(design, masters, failures, figures)
    if args.sources:
        failures.group = "sources"
        check_sources(design, args.sources, failures, figures)
    failures.group = "chains"
    check_chains(args.level, design, masters, settings, failures, figures)

    for key, value in figures.items():
        print(f"{args.level} {key}: {value}")
    pending = read_pending(args.pending)
    failed = 0
    for key, text in failures.items:
        verdict = "OPEN" if key in pending else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {key}: {text}")
    for key in sorted(k for k in pending if k.startswith(f"floorplan.{args.level}.")):
        if key not in {k for k, _ in failures.items}:
            print(f"note: the open item {key} covers nothing and should be removed")
    verdict = "FAIL" if failed else ("OPEN" if failures.items else "pass")
    print(f"{args.level}: {verdict}, {failed} failed, {len(failures.items) - failed} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
