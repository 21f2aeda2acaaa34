#!/usr/bin/env python3
"""Static drop of the top with its tiles: the worst figure of each level and of the two combined, and a
map of each rail, from the grid analyses' node voltages."""

import argparse
import csv
import math
import os
import re
import sys

import numpy

NETS = ("VDD", "VSS")
HEADER = ["instance", "terminal", "layer", "x location", "y location", "voltage"]

# drawing sizes in microns, rendered at PIXELS_PER_UM
BIN_UM = 1.0
PIXELS_PER_UM = 3
TEXT_UM = 3.5
LEVELS = 48
STOPS = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (200, 30, 30))]

# the recorded activity may end up to one clock cycle short of the window that the bench prints
WINDOW_TOLERANCE_NS = 2.0


class DropError(Exception):
    pass


def check_status(log):
    """The exit code that the session's wrapper kept beside its log must be 0."""
    try:
        with open(log + ".status") as handle:
            text = handle.read().strip()
    except OSError as error:
        raise DropError(f"{log}.status: {error.strerror}")
    if not text.isdigit():
        raise DropError(f"{log}.status: not understood: {text!r}")
    if text != "0":
        errors = []
        if os.path.exists(log):
            with open(log, errors="replace") as handle:
                errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
        reason = f": {errors[-1]}" if errors else (" (time-out)" if text == "124" else "")
        raise DropError(f"{log}: session exited {text}{reason}")


def read_power(result, log):
    check_status(log)
    figures = {}
    with open(result) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise DropError(f"{result}: no end line")
    for words in lines[:-1]:
        if len(words) != 2:
            raise DropError(f"{result}: line not understood: {' '.join(words)}")
        figures[words[0]] = words[1]
    try:
        if int(figures["unannotated_pins"]) != 0:
            raise DropError(f"{result}: {figures['unannotated_pins']} pins have no activity")
        return float(figures["total_mw"]), int(figures["cells"]), figures["activity"]
    except (KeyError, ValueError) as error:
        raise DropError(f"{result}: no figure {error}")


def read_activity(log, saif):
    """The full-load run must have passed, and the activity must cover exactly its measured window."""
    check_status(log)
    figures = {}
    passed = False
    with open(log, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = words[2]
            passed = passed or line.strip() == "BENCH PASS"
    if not passed:
        raise DropError(f"{log}: the bench did not pass")
    try:
        window_ns = float(figures["window_to_ns"]) - float(figures["window_from_ns"])
    except (KeyError, ValueError):
        raise DropError(f"{log}: no measured window")
    scales = {"ps": 1e-3, "ns": 1.0}
    timescale = duration = None
    with open(saif, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\(TIMESCALE\s+1\s*(ps|ns)\)", line.strip())
            if match:
                timescale = scales[match.group(1)]
            match = re.match(r"\(DURATION\s+(\d+)\)", line.strip())
            if match:
                duration = int(match.group(1))
            if line.startswith("(INSTANCE"):
                break
    if timescale is None or duration is None:
        raise DropError(f"{saif}: no timescale or duration")
    if abs(duration * timescale - window_ns) > WINDOW_TOLERANCE_NS:
        raise DropError(f"{saif}: activity over {duration * timescale:.1f} ns, the window {window_ns:.1f} ns")
    return window_ns


def read_reports(log):
    """Net, power in W, supply in V and worst drop in V of each IR report, in the order of the analyses."""
    reports = []
    current = None
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("########## IR report"):
                current = {}
            elif current is not None and line.startswith("######"):
                try:
                    reports.append((current["Net"], float(current["Total power"]),
                                    float(current["Supply voltage"]), float(current["Worstcase IR drop"])))
                except (KeyError, ValueError):
                    raise DropError(f"{log}: IR report not understood: {current}")
                current = None
            elif current is not None:
                match = re.match(r"(Net|Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+?)\s*[WV]?$", line)
                if match:
                    current[match.group(1)] = match.group(2)
    if current is not None:
        raise DropError(f"{log}: IR report cut short")
    return reports


def read_session(path):
    """Die, sources, blocks and analysed copies that a grid session wrote."""
    session = {"sources": {}, "blocks": {}, "copies": []}
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise DropError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != ["end"]:
        raise DropError(f"{path}: no end line")
    for words in lines[:-1]:
        try:
            if words[0] == "die" and len(words) == 5:
                session["die"] = tuple(map(float, words[1:]))
            elif words[0] == "sources" and len(words) >= 4 and words[1] in NETS:
                session["sources"][words[1]] = int(words[2])
            elif words[0] == "bumps" and len(words) == 2:
                session["bumps"] = int(words[1])
            elif words[0] == "block" and len(words) == 8:
                session["blocks"][words[1]] = (words[3], *map(float, words[4:]))
            elif words[0] == "copy" and len(words) == 9 and words[3] == "power_mw":
                if words[5] != "cells":
                    raise ValueError
                session["copies"].append({"label": words[1], "prefix": "" if words[2] == "-" else words[2],
                                          "power_mw": float(words[4]), "cells": int(words[6])})
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise DropError(f"{path}: line not understood: {' '.join(words)}")
    for key in ("die",):
        if key not in session:
            raise DropError(f"{path}: no {key}")
    if set(session["sources"]) != set(NETS):
        raise DropError(f"{path}: sources of {sorted(session['sources'])} only")
    if not session["copies"]:
        raise DropError(f"{path}: no analysis")
    return session


def read_voltages(path):
    """Instance names and x, y (um) and volts of every pin row."""
    names, points = [], []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise DropError(f"{path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = [cell.strip().lower() for cell in next(rows, [])]
        if header != HEADER:
            raise DropError(f"{path}: header {header} is not the solver's")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise DropError(f"{path}:{number}: row not understood: {','.join(row)}")
            names.append(row[0].replace("\\", ""))
    if not points:
        raise DropError(f"{path}: no rows")
    return names, numpy.array(points)


def read_level(directory, supply):
    """A grid session's copies, each with the worst drop of each net and the drop at every pin. The
    worst figure is the solver's, over all nodes, and at least that of any pin."""
    log = os.path.join(directory, "grid.log")
    check_status(log)
    session = read_session(os.path.join(directory, "result.txt"))
    reports = read_reports(log)
    if len(reports) != len(NETS) * len(session["copies"]):
        raise DropError(f"{log}: {len(reports)} IR reports for {len(session['copies'])} copies of two nets")
    reports = iter(reports)
    for copy in session["copies"]:
        for net in NETS:
            report_net, watts, report_supply, worst = next(reports)
            if report_net != net:
                raise DropError(f"{log}: {copy['label']}: report of {report_net} where {net} was analysed")
            if abs(1e3 * watts - copy["power_mw"]) > 0.01 * copy["power_mw"]:
                raise DropError(f"{log}: {copy['label']} {net} solved at {1e3 * watts:.3f} mW, "
                                f"{copy['power_mw']:.3f} mW set")
            if abs(report_supply - (supply if net == "VDD" else 0.0)) > 1e-3:
                raise DropError(f"{log}: {copy['label']} {net} solved at {report_supply} V")
            names, points = read_voltages(os.path.join(directory, f"{copy['label']}.{net}.voltage.csv"))
            drops = supply - points[:, 2] if net == "VDD" else points[:, 2]
            copy[net] = {"worst": max(worst, float(drops.max())), "names": names, "x": points[:, 0],
                         "y": points[:, 1], "drop": drops}
    return session


def place(x, y, orient, left, bottom, right, top):
    """A block's own coordinates in the top's."""
    if orient == "R0":
        return left + x, bottom + y
    if orient == "MX":
        return left + x, top - y
    if orient == "MY":
        return right - x, bottom + y
    if orient == "R180":
        return right - x, top - y
    raise DropError(f"block orientation {orient} is not handled")


def combine(top, tile):
    """The drop over the die: the top's own pins, and over each tile its own drop added to the top's drop
    at that tile's supply pin."""
    own = top["copies"][0]
    copies = {copy["prefix"].rstrip("/"): copy for copy in tile["copies"]}
    if sorted(copies) != sorted(top["blocks"]):
        raise DropError(f"tiles placed {sorted(top['blocks'])}, tiles analysed {sorted(copies)}")
    tile_left, tile_bottom, tile_right, tile_top = tile["die"]
    for name, (_, left, bottom, right, upper) in top["blocks"].items():
        if tile_left != 0 or tile_bottom != 0 or abs(right - left - tile_right) > 1e-3 \
                or abs(upper - bottom - tile_top) > 1e-3:
            raise DropError(f"{name} covers {right - left:.3f} x {upper - bottom:.3f} um, "
                            f"the tile's die {tile['die']}")
    rails = {}
    for net in NETS:
        pins = own[net]
        index = {name: position for position, name in enumerate(pins["names"])}
        keep = numpy.ones(len(pins["names"]), dtype=bool)
        xs, ys, drops, tiles = [], [], [], []
        for name, box in top["blocks"].items():
            if name not in index:
                raise DropError(f"the top's {net} analysis has no pin of {name}")
            keep[index[name]] = False
            at_pin = float(pins["drop"][index[name]])
            alone = copies[name][net]
            x, y = place(alone["x"], alone["y"], *box)
            xs.append(x)
            ys.append(y)
            drops.append(alone["drop"] + at_pin)
            tiles.append((name, copies[name]["label"], at_pin, alone["worst"]))
        rails[net] = {
            "x": numpy.concatenate([pins["x"][keep]] + xs),
            "y": numpy.concatenate([pins["y"][keep]] + ys),
            "drop": numpy.concatenate([pins["drop"][keep]] + drops),
            "tiles": tiles,
            "top": pins["worst"],
            "tile": max(entry[3] for entry in tiles),
            "combined": max([pins["worst"]] + [entry[2] + entry[3] for entry in tiles]),
        }
        rails[net]["bound"] = rails[net]["top"] + rails[net]["tile"]
    return rails


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    for (left, first), (right, second) in zip(STOPS, STOPS[1:]):
        if fraction <= right:
            share = (fraction - left) / (right - left)
            red, green, blue = (int(a + (b - a) * share) for a, b in zip(first, second))
            return (red << 16) | (green << 8) | blue
    return 0


def draw(path, rail, die, blocks, title, supply, limit_pct):
    """One rail's map, the worst drop of each bin, with the tile outlines, a colour bar from no drop to
    the worst drop, and the title above."""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("DROP")
    ink = layout.layer(1000, 0)
    outline = layout.layer(1001, 0)
    shades = [layout.layer(level + 1, 0) for level in range(LEVELS)]
    full_scale = rail["combined"]
    font = db.TextGenerator.default_generator()

    def write(words, x, y):
        region = font.text(words, layout.dbu, TEXT_UM / font.dheight())
        cell.shapes(ink).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    def frame(left, bottom, right, top, width):
        corners = [(left, bottom), (right, bottom), (right, top), (left, top), (left, bottom)]
        cell.shapes(outline).insert(db.DPath([db.DPoint(x, y) for x, y in corners], width))

    # map
    left, bottom, right, top = die
    columns = int(math.ceil((right - left) / BIN_UM))
    rows = int(math.ceil((top - bottom) / BIN_UM))
    column = numpy.clip(((rail["x"] - left) / BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((rail["y"] - bottom) / BIN_UM).astype(int), 0, rows - 1)
    worst = numpy.full(columns * rows, -1.0)
    numpy.maximum.at(worst, row * columns + column, rail["drop"])
    for flat in numpy.nonzero(worst >= 0)[0]:
        shade = min(LEVELS - 1, int(worst[flat] / full_scale * LEVELS)) if full_scale > 0 else 0
        x = left + (flat % columns) * BIN_UM
        y = bottom + (flat // columns) * BIN_UM
        cell.shapes(shades[shade]).insert(db.DBox(x, y, x + BIN_UM, y + BIN_UM))
    frame(left, bottom, right, top, 0.8)
    for _, block_left, block_bottom, block_right, block_top in blocks.values():
        frame(block_left, block_bottom, block_right, block_top, 0.5)

    # colour bar with the drop at its ticks, and the limit where it falls on the bar
    bar_left = right + 10
    bar_width = 12
    height = top - bottom
    for shade in range(LEVELS):
        y = bottom + height * shade / LEVELS
        cell.shapes(shades[shade]).insert(db.DBox(bar_left, y, bar_left + bar_width, y + height / LEVELS))
    for tick in range(5):
        y = bottom + height * tick / 4
        cell.shapes(ink).insert(db.DBox(bar_left + bar_width, y - 0.3, bar_left + bar_width + 3, y + 0.3))
        write(f"{1000 * full_scale * tick / 4:.2f}", bar_left + bar_width + 5, y - TEXT_UM / 2)
    limit = supply * limit_pct / 100
    if limit <= full_scale:
        y = bottom + height * limit / full_scale
        cell.shapes(ink).insert(db.DBox(bar_left - 3, y - 0.6, bar_left + bar_width + 3, y + 0.6))
    write("MILLIVOLTS", bar_left, top + 8)

    for index, words in enumerate(reversed(title)):
        write(words, left, top + 8 + index * TEXT_UM * 1.7)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    layers = [(f"{shade + 1}/0@1", colour((shade + 0.5) / LEVELS)) for shade in range(LEVELS)]
    for source, rgb in layers + [("1001/0@1", 0x505050), ("1000/0@1", 0x141414)]:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = rgb
        node.frame_color = rgb
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    box = cell.dbbox().enlarged(6, 6)
    view.zoom_box(box)
    view.save_image(path, int(box.width() * PIXELS_PER_UM), int(box.height() * PIXELS_PER_UM))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="names the run in the result and the pictures")
    parser.add_argument("--run", required=True, help="the full-load run's LOG:SAIF")
    parser.add_argument("--power", required=True, help="the power session's RESULT:LOG")
    parser.add_argument("--top", required=True, help="folder of the top's grid session")
    parser.add_argument("--tile", required=True, help="folder of the tile's grid session")
    parser.add_argument("--supply", type=float, required=True, help="volts at the power corner")
    parser.add_argument("--scale", type=float, required=True, help="factor on the full-load power")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder of the result and the pictures")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    result = os.path.join(args.out, "drop.txt")
    pictures = {net: os.path.join(args.out, f"{net}.png") for net in NETS}
    for stale in [result, *pictures.values()]:
        if os.path.exists(stale):
            os.remove(stale)

    try:
        run_log, run_activity = args.run.split(":")
        window_ns = read_activity(run_log, run_activity)
        power_result, power_log = args.power.split(":")
        flat_mw, flat_cells, activity = read_power(power_result, power_log)
        top = read_level(args.top, args.supply)
        tile = read_level(args.tile, args.supply)
        if len(top["copies"]) != 1 or top["copies"][0]["prefix"] != "":
            raise DropError(f"{args.top}: the top alone was expected")
        if top.get("bumps", 0) == 0:
            raise DropError(f"{args.top}: its pins were not held to the bump plan")
        top_mw = top["copies"][0]["power_mw"]
        if abs(top_mw - args.scale * flat_mw) > 1e-3 * top_mw:
            raise DropError(f"the top was solved at {top_mw:.3f} mW, {args.scale:g} x {flat_mw:.3f} mW expected")
        leaves = top["copies"][0]["cells"] - len(top["blocks"]) + sum(copy["cells"] for copy in tile["copies"])
        if leaves != flat_cells:
            raise DropError(f"the layouts hold {leaves} of the netlists' cells, the power table {flat_cells}")
        rails = combine(top, tile)
        for net in NETS:
            rail = rails[net]
            limit = args.supply * args.limit_pct / 100
            title = [f"XBAR_CORE WITH ITS 8 TILES: STATIC {net} DROP AT {args.scale:g} X FULL-LOAD POWER",
                     f"RUN {args.label}: {top_mw / 1000:.4f} W AT {args.supply:g} V, "
                     f"ACTIVITY {os.path.basename(activity)}",
                     f"WORST {1000 * rail['combined']:.2f} MILLIVOLTS ({100 * rail['combined'] / args.supply:.2f}%), "
                     f"LIMIT {1000 * limit:.2f} ({args.limit_pct:g}%)",
                     f"TOP {1000 * rail['top']:.2f}, TILE {1000 * rail['tile']:.2f}, "
                     f"BOTH WORSTS ADDED {1000 * rail['bound']:.2f}"]
            draw(pictures[net], rail, top["die"], top["blocks"], title, args.supply, args.limit_pct)
    except (OSError, ValueError, DropError) as error:
        with open(result, "w") as handle:
            handle.write(f"label {args.label}\nfail {error}\nend\n")
        print(f"DROP MAP FAIL {args.label}: {error}")
        return 1

    with open(result, "w") as handle:
        handle.write(f"label {args.label}\n")
        handle.write(f"activity {activity}\n")
        handle.write(f"window_ns {window_ns:.1f}\n")
        handle.write(f"supply_v {args.supply}\n")
        handle.write(f"scale {args.scale}\n")
        handle.write(f"limit_pct {args.limit_pct}\n")
        handle.write(f"power_mw {top_mw:.4f}\n")
        for net in NETS:
            rail = rails[net]
            handle.write(f"rail {net} top_mv {1000 * rail['top']:.4f} tile_mv {1000 * rail['tile']:.4f} "
                         f"combined_mv {1000 * rail['combined']:.4f} bound_mv {1000 * rail['bound']:.4f}\n")
            for name, label, at_pin, alone in rail["tiles"]:
                handle.write(f"tile {net} {name} {label} at_pin_mv {1000 * at_pin:.4f} own_mv {1000 * alone:.4f}\n")
            handle.write(f"picture {net} {pictures[net]}\n")
        handle.write("end\n")
    print(f"DROP MAP {args.label}: " + ", ".join(f"{net} {1000 * rails[net]['combined']:.2f} mV" for net in NETS)
          + f", written to {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
