#!/usr/bin/env python3
"""The top's hand-off views against its layout: the Liberty against flat timing of the top with its
tiles, port by port, and the abstract LEF against the routed DEF and the bump sites."""

import argparse
import re
import sys

INSERTION_GROUPS = [("clk", "band_ports"), ("clk", "tiles_ports"), ("clk", "band"), ("clk", "tiles"), ("clk", "all"),
                    ("apb_clk", "all")]
INSERTION_LABELS = {"band_ports": "band, port registers", "tiles_ports": "tiles, port registers",
                    "band": "band, all", "tiles": "tiles, all", "all": "all"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", re.M)


def fail(message):
    print(f"VIEWS FAIL {message}")
    sys.exit(1)


def shell(arguments):
    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"{arguments.netlist}: {error}")
    start = text.find(f"module {arguments.top} ")
    if start < 0:
        start = text.find(f"module {arguments.top}(")
    if start < 0:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    header_end = text.index(");", start)
    names = re.findall(r"[A-Za-z_]\w*", text[text.index("(", start) + 1:header_end])
    body_end = text.find("endmodule", header_end)
    declarations = DECLARATION.findall(text[header_end:body_end])
    declared = [name for _, _, name in declarations]
    if not declared or sorted(declared) != sorted(names):
        fail(f"the port list and the declarations of {arguments.top} differ")

    lines = [f"module {arguments.top}_shell ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {arguments.top} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_result(path, view, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{path}: the session ended early")
    ports = {}
    insertion = {}
    for line in lines[:-1]:
        fields = line.split()
        if fields[:1] == ["view"] and fields[1:] == [view]:
            continue
        if fields[:1] == ["corner"] and fields[1:] == [corner]:
            continue
        if len(fields) == 5 and fields[0] == "port":
            _, port, group, setup, hold = fields
            ports[port] = (group, setup, hold)
            continue
        if len(fields) == 7 and fields[0] == "insertion":
            _, clock, group, count, low, mean, high = fields
            try:
                insertion[(clock, group)] = (int(count), float(low), float(mean), float(high))
            except ValueError:
                fail(f"{path}: unexpected line '{line}'")
            continue
        fail(f"{path}: unexpected line '{line}'")
    if not ports:
        fail(f"{path}: no ports")
    if view == "flat":
        for key in INSERTION_GROUPS:
            if key not in insertion:
                fail(f"{path}: no insertion of {key[0]} at the {key[1]} registers")
    return ports, insertion


def number(text):
    return None if text == "none" else float(text)


def format_table(heading, rows):
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def table(arguments):
    runs = {}
    insertion = {}
    for entry in arguments.run:
        try:
            view, corner, path = entry.split(":", 2)
        except ValueError:
            fail(f"run '{entry}' is not VIEW:CORNER:FILE")
        if view not in ("flat", "model"):
            fail(f"run '{entry}': the view is flat or model")
        runs[(view, corner)], found = read_result(path, view, corner)
        if view == "flat":
            insertion[corner] = found
    order_of_corners = ["ss", "tt", "ff"]
    compared = sorted({corner for view, corner in runs if view == "model"}, key=order_of_corners.index)
    if not compared:
        fail("no model run")
    for corner in compared:
        if ("flat", corner) not in runs:
            fail(f"no flat run at {corner}")

    rows = []
    missing = []
    worst = {}
    ports = list(runs[("flat", compared[0])])
    for port in ports:
        row = [runs[("flat", compared[0])][port][0], port]
        for corner in compared:
            flat = runs[("flat", corner)].get(port)
            model = runs[("model", corner)].get(port)
            if flat is None or model is None:
                fail(f"{port} is missing from a run at {corner}")
            for side, index in (("setup", 1), ("hold", 2)):
                first, second = number(flat[index]), number(model[index])
                if first is None or second is None:
                    missing.append(f"{port} {side} at {corner.upper()}")
                    row += [flat[index], ""]
                    continue
                key = (corner, side)
                if abs(second - first) >= abs(worst.get(key, (0.0, ""))[0]):
                    worst[key] = (second - first, port)
                row += [flat[index], f"{second - first:+.1f}"]
        rows.append(row)
    heading = ["Interface", "Port"]
    for corner in compared:
        heading += [f"Setup {corner.upper()}", "View", f"Hold {corner.upper()}", "View"]
    text = format_table(heading, rows)

    corners = sorted(insertion, key=order_of_corners.index)
    rows = []
    for clock, group in INSERTION_GROUPS:
        for corner in corners:
            count, low, mean, high = insertion[corner][(clock, group)]
            rows.append([clock, INSERTION_LABELS[group], corner.upper(), f"{count:,}", f"{low:.1f}", f"{mean:.1f}",
                         f"{high:.1f}"])
    text += "\n" + format_table(["Clock", "Registers", "Corner", "Count", "Earliest", "Mean", "Latest"], rows)

    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)

    for (corner, side), (value, port) in sorted(worst.items()):
        print(f"largest difference, {side} at {corner.upper()}: {value:+.1f} ps ({port})")
    if missing:
        fail("no path at " + ", ".join(missing))
    beyond = [f"{side} at {corner.upper()} {value:+.1f} ps ({port})" for (corner, side), (value, port)
              in sorted(worst.items()) if abs(value) > arguments.tolerance]
    if beyond:
        fail(f"the view differs from flat timing by more than {arguments.tolerance} ps: " + ", ".join(beyond))
    print(f"VIEWS PASS {len(ports)} ports at "
          f"{', '.join(corner.upper() for corner in compared)} within {arguments.tolerance} ps of flat timing")


def lef_shapes(path):
    """Size, pin shapes by name and layer, and obstructions by layer of the one macro in a LEF, in nm."""
    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and len(fields) == 4:
            size = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
        elif fields[0] == "PIN":
            section, name = "pin", fields[1]
            pins.setdefault(name, set())
        elif fields[0] == "OBS":
            section = "obstruction"
        elif fields[0] == "END":
            if section == "pin" and fields[1:] == [name] or section == "obstruction" and len(fields) == 1:
                section = None
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and section is not None:
            box = tuple(round(float(value) * 1000) for value in fields[1:5])
            if section == "obstruction":
                obstructions.setdefault(layer, set()).add(box)
            else:
                pins[name].add((layer,) + box)
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins, obstructions


def def_pins(path):
    """Die and pin shapes by name and layer of a DEF, in nm."""
    die = None
    pins = {}
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if line.startswith("PINS"):
                break
        name = None
        shapes = []
        for line in source:
            if line.startswith("END PINS"):
                break
            fields = line.split()
            if fields[:1] == ["-"]:
                name = fields[1]
                pins.setdefault(name, set())
                continue
            if "LAYER" in fields:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                shapes.append((fields[fields.index("LAYER") + 1], numbers[-4:]))
            placed = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                if placed.group(4) != "N":
                    fail(f"{path}: pin {name} has orientation {placed.group(4)}")
                x, y = int(placed.group(2)), int(placed.group(3))
                for layer, (x1, y1, x2, y2) in shapes:
                    pins[name].add((layer, x + x1, y + y1, x + x2, y + y2))
                shapes = []
    if die is None or not pins:
        fail(f"{path}: no die or no pins")
    return die, pins


def lef(arguments):
    size, lef_pins, obstructions = lef_shapes(arguments.lef)
    die, layout_pins = def_pins(arguments.layout)
    problems = []
    if size != die:
        problems.append(f"size {size} nm against the die's {die}")

    missing = sorted(set(layout_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(layout_pins))
    if missing:
        problems.append(f"{len(missing)} pins of the layout missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins that the layout lacks, such as {extra[0]}")
    moved = sorted(name for name in set(lef_pins) & set(layout_pins) if lef_pins[name] != layout_pins[name])
    if moved:
        problems.append(f"{len(moved)} pins with other shapes than in the layout, such as {moved[0]}")

    signal_layers = set()
    outside = set()
    for name, shapes in lef_pins.items():
        for layer, x1, y1, x2, y2 in shapes:
            if name not in ("VDD", "VSS"):
                signal_layers.add(layer)
            if x1 < 0 or y1 < 0 or x2 > size[0] or y2 > size[1]:
                outside.add(name)
    high = sorted(layer for layer in signal_layers if layer not in arguments.signal_layers)
    if high:
        problems.append(f"signal pins on {', '.join(high)}")
    if outside:
        problems.append(f"{len(outside)} pins reach beyond the outline, such as {sorted(outside)[0]}")

    beyond = sorted(layer for layer, boxes in obstructions.items()
                    if any(x1 < 0 or y1 < 0 or x2 > size[0] or y2 > size[1] for x1, y1, x2, y2 in boxes))
    if beyond:
        problems.append(f"obstructions reach beyond the outline on {', '.join(beyond)}")
    for layer in arguments.obstructed:
        if not any(x1 <= 0 and y1 <= 0 and x2 >= size[0] and y2 >= size[1]
                   for x1, y1, x2, y2 in obstructions.get(layer, ())):
            problems.append(f"{layer} is not obstructed over the whole block")

    bumps = []
    try:
        lines = open(arguments.bumps).read().splitlines()
    except OSError as error:
        fail(f"{arguments.bumps}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0] not in ("VDD", "VSS"):
            fail(f"{arguments.bumps}: unexpected line '{line}'")
        bumps.append((fields[0], round(float(fields[1]) * 1000), round(float(fields[2]) * 1000)))
    half = round(arguments.pad * 500)
    for net in ("VDD", "VSS"):
        shapes = lef_pins.get(net, set())
        if not shapes:
            problems.append(f"{net} has no pin")
            continue
        if any(layer != arguments.supply_layer for layer, *_ in shapes):
            problems.append(f"{net} has pins off {arguments.supply_layer}")
        covered = set()
        for bump_net, x, y in bumps:
            if bump_net != net:
                continue
            under = {shape for shape in shapes
                     if x - half <= (shape[1] + shape[3]) / 2 <= x + half and y - half <= (shape[2] + shape[4]) / 2 <= y + half}
            if not under:
                problems.append(f"no {net} pin under the bump at {x / 1000:.2f} {y / 1000:.2f}")
            covered |= under
        if covered != shapes:
            problems.append(f"{len(shapes - covered)} {net} pin shapes under no bump of their net")

    signals = len(lef_pins) - len({"VDD", "VSS"} & set(lef_pins))
    summary = (f"{signals} signal pins on {', '.join(sorted(signal_layers))}, {len(bumps)} bumps, "
               f"obstructions on {', '.join(sorted(obstructions))}, {size[0] / 1000} by {size[1] / 1000} um")
    if problems:
        fail(f"{arguments.lef}: " + "; ".join(problems))
    print(f"VIEWS PASS {arguments.lef}: {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    # a netlist that places the block once with its ports wired straight out, for timing its Liberty
    command = commands.add_parser("shell")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(handler=shell)

    # the abstract LEF against the routed layout's pins, outline and bumps
    command = commands.add_parser("lef")
    command.add_argument("--lef", required=True)
    command.add_argument("--layout", required=True, help="the routed DEF")
    command.add_argument("--bumps", required=True, help="one bump a line: NET X Y, in um")
    command.add_argument("--pad", type=float, required=True, help="bump pad width in um")
    command.add_argument("--supply-layer", required=True)
    command.add_argument("--signal-layers", nargs="+", required=True)
    command.add_argument("--obstructed", nargs="+", required=True, help="layers obstructed over the whole block")
    command.set_defaults(handler=lef)

    command = commands.add_parser("table")
    command.add_argument("--run", action="append", required=True, help="VIEW:CORNER:FILE, VIEW flat or model")
    command.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    command.add_argument("--out")
    command.set_defaults(handler=table)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
