#!/usr/bin/env python3
"""Hold a floorplanned or placed DEF, and the flow's layer settings, to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

TILE_SOUTH_PINS = ("sel_valid", "sel_port", "drain_start", "in_enable", "clk_en", "clk", "rst",
                   "scan_en", "scan_in", "scan_out")
BAND_WEST_PINS = ("ig_req", "ig_grant_valid", "ig_grant_port", "ig_frame", "clk")
BAND_EAST_PINS = ("eg_valid", "eg_first", "eg_credit", "core_ready", "rst_n", "apb_", "scan_")

TARGETS = {
    "tile": {"aspect": 2.0, "utilization": 0.50, "top_layer": "M6"},
    "core": {"tiles": 8, "channel_um": 10.0, "top_layer": "M7"},
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)


def unescape(name):
    return name.replace("\\", "")


def bus_base(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("error: DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit("error: DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not layer or not placed:
            pins[name] = None
            continue
        pins[name] = (layer.group(1), int(placed.group(1)) / scale, int(placed.group(2)) / scale)

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        components.append((unescape(words[1]), words[2], location))

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    core_box = None
    if rows:
        xs = []
        ys = []
        for x, y, count_x, count_y, step_x, step_y in rows:
            xs.append(int(x) / scale)
            xs.append((int(x) + int(count_x) * int(step_x)) / scale)
            ys.append(int(y) / scale)
        core_box = [min(xs), min(ys), max(xs), max(ys)]
    return die_box, pins, components, core_box, len(rows)


def edge_of(die, x, y, tolerance=0.5):
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def check_monotonic(failures, pins, base, key):
    points = []
    for name, where in pins.items():
        pin_base, index = bus_base(name)
        if pin_base == base and where:
            points.append((key(index), where[2]))
    points.sort()
    groups = {}
    for group, y in points:
        groups.setdefault(group, []).append(y)
    means = [sum(values) / len(values) for group, values in sorted(groups.items())]
    rising = all(b > a for a, b in zip(means, means[1:]))
    falling = all(b < a for a, b in zip(means, means[1:]))
    failures.check(len(means) > 1 and (rising or falling), "%s pins are not in order along their edge" % base)


def check_layers(failures, pins, top_layer):
    limit = LAYER_ORDER.index(top_layer)
    for name, where in pins.items():
        if where and where[0] in LAYER_ORDER:
            failures.check(LAYER_ORDER.index(where[0]) <= limit, "pin %s on %s, above %s" % (name, where[0], top_layer))


def check_settings(failures, settings, top_layer):
    text = open(settings).read()
    found = re.findall(r"set_routing_layers\s+-signal\s+M\d-(M\d)", text)
    found += re.findall(r"MAX_ROUTING_LAYER\W+(M\d)", text)
    failures.check(bool(found), "%s sets no top routing layer" % settings)
    for layer in found:
        failures.check(layer == top_layer, "%s routes up to %s, target %s" % (settings, layer, top_layer))


def check_tile(failures, die, pins, components, core, sizes, stage):
    target = TARGETS["tile"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    failures.check(abs(width / height - target["aspect"]) <= 0.02 * target["aspect"],
                   "tile aspect %.3f, target %.1f" % (width / height, target["aspect"]))

    unplaced = [name for name, where in pins.items() if where is None]
    failures.check(not unplaced, "unplaced pins: %s" % " ".join(unplaced[:5]))
    for name, where in pins.items():
        if not where:
            continue
        base, index = bus_base(name)
        side = edge_of(die, where[1], where[2])
        if base == "in_data":
            failures.check(side == "west" and where[0] == "M4", "%s on %s %s, target west M4" % (name, side, where[0]))
        elif base == "out_data":
            failures.check(side == "east" and where[0] == "M4", "%s on %s %s, target east M4" % (name, side, where[0]))
        elif base in TILE_SOUTH_PINS:
            failures.check(side == "south" and where[0] == "M5", "%s on %s %s, target south M5" % (name, side, where[0]))
        else:
            failures.check(False, "pin %s has no planned side" % name)
    check_monotonic(failures, pins, "in_data", lambda index: index // 8)
    check_monotonic(failures, pins, "out_data", lambda index: index // 4)

    south = [where[1] for name, where in pins.items() if where and bus_base(name)[0] in TILE_SOUTH_PINS]
    if south:
        middle = (min(south) + max(south)) / 2
        centre = (die[0] + die[2]) / 2
        failures.check(abs(middle - centre) <= 0.05 * width, "south pins centred at %.1f um, die centre %.1f" % (middle, centre))

    flops = [master for name, master, where in components if re.match(r"^(DFF|SDF)", master)]
    plain = [master for master in flops if not master.startswith("SDF")]
    failures.check(bool(flops), "no flip-flops found")
    if stage != "floorplan":
        failures.check(not plain, "%d of %d flip-flops are not scan flip-flops" % (len(plain), len(flops)))

    if stage == "floorplan" and core:
        area = 0.0
        for name, master, where in components:
            if master in sizes and not re.match(r"^(TAPCELL|FILLER|DECAP)", master):
                area += sizes[master][0] * sizes[master][1]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = area / core_area
        failures.check(abs(utilization - target["utilization"]) <= 0.02,
                       "starting utilization %.1f%%, target %.0f%%" % (100 * utilization, 100 * target["utilization"]))
        print("tile: %.2f x %.2f um, starting utilization %.1f%%" % (width, height, 100 * utilization))
    else:
        print("tile: %.2f x %.2f um" % (width, height))


def check_core(failures, die, pins, components, sizes):
    target = TARGETS["core"]
    tiles = {}
    for name, master, where in components:
        match = re.match(r"^u_tile\[(\d)\]", name)
        if master == "xbar_tile" and match:
            tiles[int(match.group(1))] = where
    failures.check(sorted(tiles) == list(range(target["tiles"])), "tiles found: %s" % sorted(tiles))
    if sorted(tiles) != list(range(target["tiles"])) or "xbar_tile" not in sizes:
        return
    tile_width, tile_height = sizes["xbar_tile"]

    xs = set(round(where[0], 3) for where in tiles.values())
    failures.check(len(xs) == 1, "tiles are not in one column: x = %s" % sorted(xs))
    for index, where in tiles.items():
        wanted = ("FS",) if index < 4 else ("N",)
        failures.check(where[2] in wanted, "u_tile[%d] is %s, target %s" % (index, where[2], wanted[0]))
    for index in range(7):
        if index == 3:
            continue
        gap = tiles[index + 1][1] - (tiles[index][1] + tile_height)
        failures.check(0 <= gap <= target["channel_um"], "channel between tiles %d and %d is %.2f um" % (index, index + 1, gap))
    band = (tiles[3][1] + tile_height, tiles[4][1])
    failures.check(band[1] > band[0], "no band between tiles 3 and 4")
    middle = (band[0] + band[1]) / 2
    centre = (die[1] + die[3]) / 2
    failures.check(abs(middle - centre) <= 0.05 * (die[3] - die[1]), "band centred at %.1f um, die centre %.1f" % (middle, centre))

    def span(index):
        return tiles[index][1], tiles[index][1] + tile_height

    unplaced = [name for name, where in pins.items() if where is None]
    failures.check(not unplaced, "unplaced pins: %s" % " ".join(unplaced[:5]))
    for name, where in pins.items():
        if not where:
            continue
        base, index = bus_base(name)
        side = edge_of(die, where[1], where[2])
        y = where[2]
        if base == "ig_data":
            low, high = span((index % 64) // 8)
            failures.check(side == "west" and low <= y <= high, "%s on %s at y %.1f, target west beside its tile" % (name, side, y))
        elif base == "eg_data":
            low, high = span((index % 32) // 4)
            failures.check(side == "east" and low <= y <= high, "%s on %s at y %.1f, target east beside its tile" % (name, side, y))
        elif base in BAND_WEST_PINS:
            failures.check(side == "west" and band[0] <= y <= band[1], "%s on %s at y %.1f, target west band edge" % (name, side, y))
        elif any(base.startswith(prefix) for prefix in BAND_EAST_PINS) or base == "apb_clk":
            failures.check(side == "east" and band[0] <= y <= band[1], "%s on %s at y %.1f, target east band edge" % (name, side, y))
        else:
            failures.check(False, "pin %s has no planned side" % name)
    print("core: %.2f x %.2f um, band %.2f um tall" % (die[2] - die[0], die[3] - die[1], band[1] - band[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    args = parser.parse_args()

    lefs = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
    sizes = read_lef_sizes(lefs)
    die, pins, components, core, row_count = read_def(args.def_file)
    failures = Failures()
    failures.check(bool(pins), "DEF has no pins")
    failures.check(bool(components), "DEF has no components")
    failures.check(row_count > 0, "DEF has no rows")
    check_layers(failures, pins, TARGETS[args.level]["top_layer"])
    failures.check(bool(args.settings), "no flow settings given")
    for settings in args.settings:
        check_settings(failures, settings, TARGETS[args.level]["top_layer"])
    if args.level == "tile":
        check_tile(failures, die, pins, components, core, sizes, args.stage)
    else:
        check_core(failures, die, pins, components, sizes)

    for item in failures.items:
        print("FAIL %s" % item)
    print("%s floorplan check: %s" % (args.level, "FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
