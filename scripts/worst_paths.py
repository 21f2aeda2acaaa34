#!/usr/bin/env python3
"""Tabulate the worst setup and hold paths of the sign-off and flat timing reports, with what limits each."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?=\s|$)")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
ADJUSTMENTS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
               "output external delay", "max_delay", "min_delay", "data required time")
CLOCK_LINES = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
OTHER_LINES = ("input external delay", "data arrival time") + ADJUSTMENTS + CLOCK_LINES

# names that the layout steps give to the buffers that they insert
ADDED = (("hold", r"hold\d+"), ("port", r"(input|output)\d+|port_buffer_\S+|scan_in_buffer_\d+"),
         ("repeater", r"broadcast_repeater_\d+"), ("rebuffer", r"(rebuffer|split|remap|clone)\d+"),
         ("electrical", r"(load_slew|max_length|max_cap|fanout|wire)\d+"), ("scan enable", r"scan_enable_\S+"))

# the sign-off times in ns, the flat timing of the own checks in ps
SCALE = {"ns": 1000.0, "ps": 1.0}


class ReportError(Exception):
    pass


class Line:
    def __init__(self, values, description, where):
        self.values = values
        self.description = description
        self.where = where

    def get(self, column):
        return self.values.get(column)


class TimingPath:
    def __init__(self, source, header):
        self.source = source
        self.header = header
        self.lines = []
        self.start = self.end = self.group = self.kind = ""
        self.columns = []


def columns_of(header):
    """End position of each numeric column, from the report's own column header."""
    names = header.split()[:-1]
    ends = []
    position = 0
    for name in names:
        position = header.index(name, position) + len(name)
        ends.append((name.lower(), position))
    return ends


def parse_line(text, columns, where):
    values = {}
    position = 0
    for match in NUMBER.finditer(text):
        if text[position:match.start()].strip():
            break
        # a number that overflows its column still ends nearest that column's end
        column = min(columns, key=lambda item: abs(item[1] - match.end()))[0]
        if column in values:
            raise ReportError(f"{where}: two numbers in column {column}")
        values[column] = float(match.group())
        position = match.end()
    description = text[position:].strip()
    return Line(values, description, where)


def read_paths(path, scale):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    paths = []
    current = None
    columns = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = raw.rstrip()
        stripped = text.strip()
        if not stripped or set(stripped) == {"-"}:
            continue
        if current is None:
            if stripped.startswith("Startpoint:"):
                current = TimingPath(path, where)
                current.start = stripped.split()[1]
                continue
            if stripped.startswith("[WARNING") or stripped.startswith("[INFO"):
                continue
            raise ReportError(f"{where}: line outside a path not understood: {stripped}")
        if stripped.startswith("(") and stripped.endswith(")") and columns is None:
            continue
        for label in ("Endpoint:", "Path Group:", "Path Type:"):
            if stripped.startswith(label):
                value = stripped[len(label):].strip()
                if label == "Endpoint:":
                    current.end = value.split()[0]
                elif label == "Path Group:":
                    current.group = value
                else:
                    current.kind = value
                break
        else:
            if stripped.endswith("Description"):
                columns = columns_of(text)
                current.columns = [name for name, end in columns]
                continue
            if columns is None:
                raise ReportError(f"{where}: path line before the column header: {stripped}")
            line = parse_line(text, columns, where)
            for key in line.values:
                line.values[key] = line.values[key] * scale if key in ("delay", "time") else line.values[key]
            description = line.description
            known = (PIN.match(description) or EDGE.match(description) or description in OTHER_LINES
                     or re.fullmatch(r"[\^v] (input|output) external delay", description)
                     or re.fullmatch(r"slack \((MET|VIOLATED)\)", description))
            if not known:
                raise ReportError(f"{where}: path line not understood: {stripped}")
            if description.startswith("slack"):
                if "time" not in line.values:
                    raise ReportError(f"{where}: slack without a value")
                current.slack = line.values["time"]
                current.lines.append(line)
                if current.kind not in ("max", "min") or not current.end:
                    raise ReportError(f"{current.header}: path without its type or endpoint")
                paths.append(current)
                current = None
                columns = None
                continue
            current.lines.append(line)
    if current is not None:
        raise ReportError(f"{current.header}: path ends before its slack")
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def strip_edge(description):
    return re.sub(r"^[\^v] ", "", description)


def buffer_kind(instance, cell):
    name = instance.replace("\\", "")
    if not re.match(r"(BUF|HB|INV|CKINV)", cell):
        return None
    for kind, pattern in ADDED:
        if re.fullmatch(pattern, name):
            return kind
    return "synthesis" if not cell.startswith(("INV", "CKINV")) else None


def analyse(path):
    """Split a path into launch clock, data and capture clock, and add up what makes its slack."""
    lines = path.lines
    arrival_index = next((i for i, line in enumerate(lines) if line.description == "data arrival time"), None)
    required_index = next((i for i, line in enumerate(lines) if line.description == "data required time"), None)
    if arrival_index is None or required_index is None or required_index < arrival_index:
        raise ReportError(f"{path.header}: path without its arrival and required times")
    launch_part = lines[:arrival_index]
    capture_part = lines[arrival_index + 1:required_index]
    start_instance = path.start

    # launch: the clock up to the start register's clock pin or the input delay, then the data
    launch_edge = None
    data_from = None
    for index, line in enumerate(launch_part):
        edge = EDGE.match(line.description)
        if edge and launch_edge is None:
            launch_edge = line.get("time") or 0.0
            continue
        if line.description.endswith("input external delay"):
            data_from = index
            break
        pin = PIN.match(line.description)
        if pin and pin.group(1).startswith(start_instance + "/"):
            data_from = index + 1
            break
    if data_from is None:
        raise ReportError(f"{path.header}: the data path's start is not found")
    launch_clock = launch_part[:data_from]
    data = launch_part[data_from:]
    launch_latency = None
    clock_times = [line.get("time") for line in launch_clock if line.get("time") is not None
                   and not EDGE.match(line.description)]
    if launch_edge is not None and clock_times:
        launch_latency = clock_times[-1] - launch_edge

    # capture: the clock up to the first adjustment
    capture_edge = None
    capture_latency = None
    capture_pins = []
    adjusted = False
    result = {"uncertainty": 0.0, "crpr": 0.0, "library": 0.0, "external_out": 0.0, "max_delay": None}
    for line in capture_part:
        description = strip_edge(line.description)
        edge = EDGE.match(line.description)
        if edge:
            capture_edge = line.get("time") or 0.0
            continue
        if description in ADJUSTMENTS or description.endswith("external delay"):
            adjusted = True
            delay = line.get("delay") or 0.0
            if description == "clock uncertainty":
                result["uncertainty"] += delay
            elif description == "clock reconvergence pessimism":
                result["crpr"] += delay
            elif description.startswith("library"):
                result["library"] += delay
            elif description.endswith("external delay"):
                result["external_out"] += delay
            elif description in ("max_delay", "min_delay"):
                result["max_delay"] = line.get("time")
            continue
        if capture_edge is None or adjusted:
            continue
        if line.get("time") is not None and (PIN.match(line.description) or description in CLOCK_LINES):
            capture_latency = line.get("time") - capture_edge
            pin = PIN.match(line.description)
            if pin:
                capture_pins.append((pin.group(1), line.get("time") - capture_edge))
    if capture_edge is not None and not (100.0 <= capture_edge <= 100000.0) and path.kind == "max" \
            and result["max_delay"] is None:
        raise ReportError(f"{path.header}: a capture edge at {capture_edge:.4g} ps; is the report in other units?")

    # shared clock pins: what the late and early arrivals differ by at the last one
    shared = None
    launch_pins = {}
    for line in launch_clock:
        pin = PIN.match(line.description)
        if pin and launch_edge is not None and line.get("time") is not None:
            launch_pins[pin.group(1)] = line.get("time") - launch_edge
    for name, time in capture_pins:
        if name in launch_pins:
            shared = (name, time - launch_pins[name])

    # data: external delay, cells by kind, wires
    result.update(external_in=0.0, logic=0.0, logic_cells=0, longest_wire=(0.0, ""), blocks=0.0, buffers={},
                  buffer_delay={})
    has_wires = "fanout" in path.columns
    first_cell = True
    end_pin = path.end
    for line in data:
        description = line.description
        delay = line.get("delay") or 0.0
        if description.endswith("input external delay"):
            result["external_in"] += delay
            continue
        pin = PIN.match(description)
        if not pin:
            continue
        name, cell = pin.groups()
        if name.startswith(path.end + "/"):
            end_pin = name
        if cell == "in":
            result["external_in"] += delay
            continue
        # a load pin or output port carries the wire's delay, where the report lists it
        if cell == "out" or (has_wires and "fanout" not in line.values):
            if delay > result["longest_wire"][0]:
                result["longest_wire"] = (delay, name)
            continue
        instance = name.rsplit("/", 1)[0]
        if first_cell and instance == start_instance:
            first_cell = False
            continue
        first_cell = False
        if not re.search(r"_ASAP7_", cell):
            result["blocks"] += delay
            continue
        kind = buffer_kind(instance, cell)
        if kind:
            result["buffers"][kind] = result["buffers"].get(kind, 0) + 1
            result["buffer_delay"][kind] = result["buffer_delay"].get(kind, 0.0) + delay
        else:
            result["logic"] += delay
            result["logic_cells"] += 1
    result.update(launch_latency=launch_latency, capture_latency=capture_latency, shared=shared, end_pin=end_pin)
    return result


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def limits(path, parts):
    """The largest contributions against the slack, in words."""
    items = []
    hold = path.kind == "min"
    if parts["launch_latency"] is not None and parts["capture_latency"] is not None:
        skew = parts["capture_latency"] - parts["launch_latency"]
        against = skew if hold else -skew
        text = f"clock skew {skew:+.0f}"
        if parts["shared"] is not None:
            pin, difference = parts["shared"]
            text += (f" ({abs(difference):.0f} of derate on the shared clock path to {pin.split('/')[0]},"
                     f" CRPR {abs(parts['crpr']):.0f})")
        items.append((against, text))
    if hold:
        items.append((parts["uncertainty"] + parts["library"],
                      f"uncertainty and hold time {parts['uncertainty'] + parts['library']:.0f}"))
        padding = parts["buffer_delay"].get("hold", 0.0)
        if padding:
            items.append((padding, f"padded by {counted(parts['buffers']['hold'], 'hold buffer')} {padding:.0f}"))
    else:
        if parts["max_delay"] is not None:
            items.append((0.0, f"bound by set_max_delay {parts['max_delay']:.0f}"))
        if parts["external_in"]:
            items.append((parts["external_in"], f"input delay {parts['external_in']:.0f}"))
        if parts["external_out"]:
            items.append((-parts["external_out"], f"output delay {-parts['external_out']:.0f}"))
        if parts["logic"]:
            items.append((parts["logic"], f"{counted(parts['logic_cells'], 'logic cell')} {parts['logic']:.0f}"))
        for kind, delay in sorted(parts["buffer_delay"].items(), key=lambda item: -item[1]):
            label = {"synthesis": "buffer", "rebuffer": "rebuffer"}.get(kind, f"{kind} buffer")
            items.append((delay, f"{counted(parts['buffers'][kind], label)} {delay:.0f}"))
        if parts["longest_wire"][0]:
            delay, pin = parts["longest_wire"]
            items.append((delay, f"wire {delay:.0f} to {pin}"))
        if parts["blocks"]:
            items.append((parts["blocks"], f"tile arc {parts['blocks']:.0f}"))
    ranked = sorted(items, key=lambda item: -item[0])
    shown = [text for value, text in ranked[:3] if value > 0 or text.startswith(("bound", "padded"))]
    if hold and parts["buffer_delay"].get("hold") and not any(text.startswith("padded") for text in shown):
        shown.append(next(text for value, text in items if text.startswith("padded")))
    return ", ".join(shown) if shown else "nothing beyond the clock"


def levels(parts):
    buffers = sum(parts["buffers"].values())
    detail = ", ".join(f"{count} {kind}" for kind, count in sorted(parts["buffers"].items()))
    return str(parts["logic_cells"]), f"{buffers} ({detail})" if buffers else "0"


def select(paths, kind, count):
    chosen = sorted((path for path in paths if path.kind == kind), key=lambda path: path.slack)
    if len(chosen) < count:
        raise ReportError(f"{paths[0].source}: {len(chosen)} {'setup' if kind == 'max' else 'hold'} paths, "
                          f"{count} wanted")
    return chosen[:count]


def rows_for(reports):
    """reports: {(mode, corner): [paths]}. Three worst of each check in func at SS and FF, the worst in shift."""
    rows = []
    for mode, count in (("func", 3), ("shift", 1)):
        for kind in ("max", "min"):
            if mode == "func":
                for corner in ("SS", "FF"):
                    for path in select(reports[(mode, corner)], kind, count):
                        rows.append((mode, corner, path))
            else:
                candidates = [(path, corner) for corner in ("SS", "FF")
                              for path in select(reports[(mode, corner)], kind, 1)]
                path, corner = min(candidates, key=lambda item: item[0].slack)
                rows.append((mode, corner, path))
    table = []
    for mode, corner, path in rows:
        parts = analyse(path)
        logic, buffers = levels(parts)
        table.append([mode, corner, "setup" if path.kind == "max" else "hold", f"{path.slack:.1f}",
                      f"``{path.start}``", f"``{parts['end_pin']}``", logic, buffers, limits(path, parts)])
    return table


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signoff_reports(folder):
    reports = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            paths = []
            for name, kind in (("setup.rpt", "max"), ("hold.rpt", "min")):
                found = read_paths(folder / mode / corner / name, SCALE["ns"])
                wrong = [path for path in found if path.kind != kind]
                if wrong:
                    raise ReportError(f"{wrong[0].header}: a {wrong[0].kind} path in {name}")
                paths += found
            reports[(mode, corner)] = paths
    return reports


def flat_reports(folder):
    reports = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            reports[(mode, corner)] = read_paths(folder / f"{mode}_{corner.lower()}_paths.txt", SCALE["ps"])
    return reports


NOTE = """Slack and delays are in ps. Logic counts the cells on the data path after the start register, \
buffers apart by the step that named them: port (buffer_ports), repeater (the broadcast repeaters), rebuffer \
(timing-driven global placement and setup repair), electrical (repair_design), hold (hold repair) and \
synthesis. Skew is the capture clock's latency less the launch clock's, \
which for a port is that of the register that its delay is counted from. The shared clock path gives how \
far the late and early arrivals differ at the last clock pin of both, against the CRPR credited. A wire \
shows only where the report lists the load pin (endpoints and output ports), and the flat timing lists no \
clock pins."""

HEADER = ["Mode", "Corner", "Check", "Slack ps", "Startpoint", "Endpoint", "Logic", "Buffers", "Limited by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", default=[], type=Path,
                        help="a design's sign-off timing folder, holding MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--flat", action="append", default=[], type=Path,
                        help="the flat timing folder, holding MODE_CORNER_paths.txt")
    parser.add_argument("--out", type=Path, help="file for the tables, besides the standard output")
    args = parser.parse_args()
    if not args.signoff and not args.flat:
        parser.error("give a sign-off or a flat timing folder")

    sections = []
    try:
        for folder in args.signoff:
            table = rows_for(signoff_reports(folder))
            sections.append(f"Worst paths of {folder.parent.name} in the sign-off reports of {folder}.\n\n"
                            + rst_table(HEADER, table))
        for folder in args.flat:
            table = rows_for(flat_reports(folder))
            sections.append(f"Worst paths of the flat timing in {folder}.\n\n" + rst_table(HEADER, table))
    except (ReportError, OSError) as error:
        print(f"WORST PATHS FAIL {error}")
        return 1

    text = "\n\n".join(sections) + "\n\n" + NOTE
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
