#!/usr/bin/env python3
"""Power of the top with its blocks by class of cell, from the tables of the breakdown sessions."""

import argparse
import fnmatch
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict

from results import ResultError, read_result, run_problem

FIGURES = {"workload": "full load", "idle": "idle", "load25": "25% load"}
SCAN_IN_PINS = ("SI",)
SCAN_ENABLE_PINS = ("SE",)
SPARE_PREFIX = "spare_"

# the separate part of the band, by instance name
APART = ("u_apb.", "APB block")

# Cells that the layout flow adds are named by the step that made them. A prefix that begins with
# another comes before it.
FLOW_GROUPS = (
    ("broadcast_repeater", "broadcast repeaters"),
    ("scan_in_buffer", "port buffers"),
    ("port_buffer", "port buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("hold", "hold buffers"),
    ("gate_clone", "setup repair"),
    ("rebuffer", "setup repair"),
    ("split", "setup repair"),
    ("remap", "setup repair"),
    ("clone", "setup repair"),
    ("sizeup", "setup repair"),
    ("buffer", "setup repair"),
    ("load_slew", "slew and length repair"),
    ("max_length", "slew and length repair"),
    ("max_cap", "slew and length repair"),
    ("fanout", "slew and length repair"),
    ("wire", "slew and length repair"),
    ("scan_enable", "scan enable tree"),
)
BUFFER_GROUPS = ("hold buffers", "setup repair", "slew and length repair", "port buffers", "scan enable tree")

REGISTER_CLASSES = ("registers, clock pins", "registers, data pins and outputs", "registers, leakage")
PARTS = ("tiles", "band", APART[1])

# Cell tables carry seven digits, so class sums may differ from the session's totals by rounding alone.
SUM_TOLERANCE_MW = 1e-3
ANNOTATED_SHARE = 0.95
TOP_COUNT = 100


class BreakdownError(Exception):
    pass


def split_pin(name):
    """Instance and pin of a leaf pin, or no instance for a top-level port."""
    if "/" not in name:
        return None, name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def block_of(instance):
    return instance.split("/", 1)[0] if "/" in instance else None


def leaf_of(instance):
    return instance.split("/", 1)[1] if "/" in instance else instance


def short_cell(cell):
    words = cell.split("_")
    return f"{words[0]}_{words[-1]}" if len(words) > 2 else cell


def gate_kind(instance):
    """Kind of a clock gate from its wrapper's instance name, such as row for u_row_gate.u_icg."""
    parts = leaf_of(instance).split(".")
    wrapper = re.sub(r"\[\d+\]", "", parts[-2] if len(parts) > 1 else parts[-1])
    return re.sub(r"_gate$", "", re.sub(r"^u_", "", wrapper))


def flow_prefix(instance):
    leaf = leaf_of(instance)
    if "." in leaf:
        return None
    for prefix, group in FLOW_GROUPS:
        if leaf.startswith(prefix):
            return re.sub(r"[\d_]+$", "", leaf), group
    return None


def read_rows(path, header, width=None):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != ["end"]:
        raise BreakdownError(f"{path}: incomplete")
    if lines[0][:len(header)] != header:
        raise BreakdownError(f"{path}: header not understood")
    for number, words in enumerate(lines[1:-1], 2):
        if width and len(words) != width:
            raise BreakdownError(f"{path}:{number}: line not understood: {' '.join(words[:8])}")
        yield number, words


class Cell:
    __slots__ = ("cell", "kind", "clock_pin", "power")

    def __init__(self, cell, kind, clock_pin, power):
        self.cell = cell
        self.kind = kind
        self.clock_pin = clock_pin
        self.power = power


class Net:
    __slots__ = ("driver", "name", "density", "pin_cap", "wire_cap", "loads", "switching")

    def __init__(self, driver, name, density, pin_cap, wire_cap, loads):
        self.driver = driver
        self.name = name
        self.density = density
        self.pin_cap = pin_cap
        self.wire_cap = wire_cap
        self.loads = loads
        self.switching = 0.0


def read_cells(path):
    cells = {}
    for number, words in read_rows(path, ["instance", "cell", "kind"], 7):
        try:
            power = [float(word) * 1e3 for word in words[4:7]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: power not understood")
        cells[words[0]] = Cell(words[1], words[2], None if words[3] == "-" else words[3], power)
    return cells


def read_registers(path):
    registers = {}
    for number, words in read_rows(path, ["instance", "internal_w"], 4):
        try:
            registers[words[0]] = [float(word) * 1e3 for word in words[1:4]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: power not understood")
    return registers


def read_nets(path):
    nets = {}
    for number, words in read_rows(path, ["driver", "net"]):
        try:
            count = int(words[5])
            if len(words) != 6 + 2 * count:
                raise ValueError
            loads = [(words[k], None if words[k + 1] == "-" else float(words[k + 1])) for k in range(6, len(words), 2)]
            nets[words[0]] = Net(words[0], words[1], float(words[2]), float(words[3]), float(words[4]), loads)
        except ValueError:
            raise BreakdownError(f"{path}:{number}: line not understood: {' '.join(words[:8])}")
    return nets


def read_groups(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return {group: float(report[group]["total"]) * 1e3 for group in ("Sequential", "Combinational", "Clock", "Total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: report not understood ({error})")


class Run:
    def __init__(self, folder, name, reference):
        match = re.match(r"^([a-z0-9]+)_(\d+)$", name)
        if not match or match.group(1) not in FIGURES:
            raise BreakdownError(f"run {name}: not RUN_SEED with a known run")
        self.name = name
        self.figure = match.group(1)
        self.seed = int(match.group(2))
        problem = run_problem(f"{folder}/{name}.log")
        if problem:
            raise BreakdownError(problem)
        try:
            self.result = read_result(f"{folder}/{name}.txt", ("total_mw", "internal_mw", "switching_mw", "leakage_mw",
                                                              "cells", "registers", "annotated_pins",
                                                              "unannotated_pins"))
            self.reference = read_result(f"{reference}/{name}.txt", ("total_mw",))
        except ResultError as error:
            raise BreakdownError(str(error))
        self.cells = read_cells(f"{folder}/{name}_cells.txt")
        self.registers = read_registers(f"{folder}/{name}_registers.txt")
        self.groups = read_groups(f"{folder}/{name}_report.json")
        self.nets_path = f"{folder}/{name}_nets.txt"
        if len(self.cells) != self.result["cells"] or len(self.registers) != self.result["registers"]:
            raise BreakdownError(f"run {name}: {len(self.cells)} cells and {len(self.registers)} registers in the "
                                 f"tables, {self.result['cells']:.0f} and {self.result['registers']:.0f} in the session")
        pins = self.result["annotated_pins"] + self.result["unannotated_pins"]
        if self.result["annotated_pins"] < ANNOTATED_SHARE * pins:
            raise BreakdownError(f"run {name}: activity on {self.result['annotated_pins']:.0f} of {pins:.0f} pins")


class Clock:
    __slots__ = ("domain", "block", "parent", "gates", "level", "depth", "gate")

    def __init__(self, block, parent, gates, level, depth, gate):
        self.domain = None
        self.block = block
        self.parent = parent
        self.gates = gates
        self.level = level
        self.depth = depth
        self.gate = gate


class Design:
    """Connectivity of the first full-load run: the clock trees traced from the ports, the class of every
    cell and the paths that the added buffers serve."""

    def __init__(self, cells, nets, block_count, scan_ports):
        self.cells = cells
        self.nets = nets
        self.scan_ports = scan_ports
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.load_caps = {}
        self.load_sums = {}
        for net in nets.values():
            instance, _ = split_pin(net.driver)
            if instance is not None:
                if instance not in cells:
                    raise BreakdownError(f"net {net.name}: driver {net.driver} is no cell")
                self.outputs[instance].append(net.driver)
            for pin, cap in net.loads:
                load, _ = split_pin(pin)
                if load is not None:
                    self.inputs[load].append((pin, net.driver))
                    self.load_caps[pin] = cap
            self.load_sums[net.driver] = sum(cap for _, cap in net.loads if cap is not None)
        self.blocks = sorted({block_of(name) for name in cells if "/" in name},
                             key=lambda name: [int(k) if k.isdigit() else k for k in re.split(r"(\d+)", name)])
        if len(self.blocks) != block_count:
            raise BreakdownError(f"{len(self.blocks)} blocks found, {block_count} expected")
        self.net_switching()
        self.trace_clocks()
        self.name_sections()
        self.paths = {}
        self.classes = {name: self.classify(name) for name in cells}

    def net_switching(self):
        """A cell's switching power shared among its output nets by transitions times capacitance."""
        for instance, drivers in self.outputs.items():
            weights = [self.nets[d].density * (self.nets[d].pin_cap + self.nets[d].wire_cap) for d in drivers]
            total = sum(weights)
            for driver, weight in zip(drivers, weights):
                share = weight / total if total > 0 else 1.0 / len(drivers)
                self.nets[driver].switching = self.cells[instance].power[1] * share

    def trace_clocks(self):
        self.clock = {}
        self.clock_registers = {}
        self.clock_misses = Counter()
        for driver in sorted(d for d in self.nets if "/" not in d):
            found, registers, misses = self.trace_port(driver)
            if not registers:
                continue
            for instance, clock in found.items():
                if instance in self.clock:
                    raise BreakdownError(f"clock cell {instance} reached from {self.clock[instance].domain} and {driver}")
                clock.domain = driver
                self.clock[instance] = clock
            for instance, gates in registers.items():
                self.clock_registers[instance] = (driver, gates)
            self.clock_misses.update(misses)
        if not self.clock:
            raise BreakdownError("no clock port reaches a register")

    def trace_port(self, port):
        found = {}
        registers = {}
        misses = Counter()
        stack = [(port, None, None, (), 0, 0)]
        while stack:
            driver, parent, block, gates, level, depth = stack.pop()
            for pin, _ in self.nets[driver].loads:
                instance, cell_pin = split_pin(pin)
                if instance is None:
                    misses[("port", cell_pin)] += 1
                    continue
                cell = self.cells[instance]
                here = block_of(instance)
                if here != block:
                    above, count, deep = (), 0, 0
                else:
                    above, count, deep = gates, level, depth
                is_gate = cell.kind == "clock_gate" and cell_pin == cell.clock_pin
                if cell.kind in ("buffer", "inverter") or is_gate:
                    if instance in found:
                        raise BreakdownError(f"clock cell {instance} reached twice from {port}")
                    if is_gate:
                        found[instance] = Clock(here, parent, above, count, deep + 1, gate_kind(instance))
                        below, count = above + (gate_kind(instance),), (0 if not above else count)
                    else:
                        found[instance] = Clock(here, parent, above, count + 1, deep + 1, None)
                        below, count = above, count + 1
                    for output in self.outputs[instance]:
                        stack.append((output, instance, here, below, count, deep + 1))
                elif cell.kind == "register" and cell_pin == cell.clock_pin:
                    registers[instance] = above
                else:
                    misses[(cell.kind, cell_pin)] += 1
        return found, registers, misses

    def name_sections(self):
        """Section of every clock cell. In the band these are the trunk to the blocks, the trees above and
        below the gates, and the gates. In a block they are the path from its clock pin to its first gate,
        that gate, the tree under it, each other kind of gate and the tree under that kind, and any branch
        that no gate follows."""
        ahead = {}
        trunk = set()
        for instance, clock in self.clock.items():
            if clock.block and clock.gate and not clock.gates:
                parent = clock.parent
                while parent is not None and self.clock[parent].block == clock.block:
                    ahead[parent] = clock.gate
                    parent = self.clock[parent].parent
            if clock.block and (clock.parent is None or self.clock[clock.parent].block != clock.block):
                parent = clock.parent
                while parent is not None and self.clock[parent].block is None:
                    trunk.add(parent)
                    parent = self.clock[parent].parent
        depths = {}
        counts = Counter()
        for clock in self.clock.values():
            if clock.block and clock.gate:
                depths[clock.gate] = min(depths.get(clock.gate, clock.depth), clock.depth)
                counts[clock.gate] += 1
        self.sections = {}
        keys = {}
        for instance, clock in self.clock.items():
            if clock.block is None:
                if instance in trunk:
                    section, key = "clock trunk", (0, 0, "")
                elif clock.gate:
                    section, key = "clock gates", (2, 0, "")
                elif not clock.gates:
                    section, key = f"clock tree above the gates, {clock.domain}", (1, 0, clock.domain)
                else:
                    section, key = f"clock tree below the gates, {clock.domain}", (3, 0, clock.domain)
            elif clock.gate and not clock.gates:
                section, key = f"{clock.gate} gate{'s' if counts[clock.gate] > len(self.blocks) else ''}", (11, 0, "")
            elif clock.gate:
                section = f"{clock.gate} gate{'s' if counts[clock.gate] > len(self.blocks) else ''}"
                key = (13, depths[clock.gate], 0)
            elif not clock.gates:
                if instance in ahead:
                    section, key = f"to the {ahead[instance]} gate", (10, 0, "")
                else:
                    section, key = "ungated branch", (14, 0, "")
            elif len(clock.gates) == 1:
                section, key = "above the gates", (12, 0, "")
            else:
                section, key = f"below the {clock.gates[-1]} gates", (13, depths[clock.gates[-1]], 1)
            self.sections[instance] = section
            keys[section] = key
        self.section_order = sorted(keys, key=lambda section: (keys[section], section))

    def path_kind(self, driver):
        """Loads that a net reaches through buffers: scan, scan enable, clock or data."""
        if driver in self.paths:
            return self.paths[driver]
        kinds = set()
        for pin, _ in self.nets[driver].loads:
            instance, cell_pin = split_pin(pin)
            if instance is None:
                kinds.add("scan" if any(fnmatch.fnmatch(cell_pin, pattern) for pattern in self.scan_ports) else "data")
                continue
            cell = self.cells[instance]
            if cell.kind in ("buffer", "inverter") and instance not in self.clock:
                for output in self.outputs[instance]:
                    kinds |= self.path_kind(output)
            elif cell.kind in ("register", "clock_gate") and cell_pin == cell.clock_pin:
                kinds.add("clock")
            elif cell.kind in ("register", "clock_gate") and cell_pin in SCAN_ENABLE_PINS:
                kinds.add("enable")
            elif cell.kind == "register" and cell_pin in SCAN_IN_PINS:
                kinds.add("scan")
            else:
                kinds.add("data")
        self.paths[driver] = frozenset(kinds)
        return self.paths[driver]

    def served(self, instance):
        kinds = set()
        for output in self.outputs[instance]:
            kinds |= self.path_kind(output)
        if not kinds:
            return "unloaded"
        if "data" in kinds or "clock" in kinds:
            return "functional"
        if kinds == {"scan"}:
            return "scan path"
        if kinds == {"enable"}:
            return "scan enable"
        return "scan path and enable"

    def classify(self, name):
        """Part and class of a cell."""
        block = block_of(name)
        leaf = leaf_of(name)
        cell = self.cells[name]
        if block:
            part = "tiles"
        elif leaf.startswith(APART[0]):
            part = APART[1]
        else:
            part = "band"
        if leaf.startswith(SPARE_PREFIX):
            return part, "spare cells"
        if name in self.clock:
            section = self.sections[name]
            if block:
                return part, f"clock, {section}"
            return part, section
        if cell.kind == "register":
            return part, REGISTER_CLASSES[0]
        if cell.kind == "clock_gate":
            raise BreakdownError(f"clock gate {name} is on no clock tree")
        flow = flow_prefix(name)
        if flow:
            return part, flow[1]
        return part, "logic"

    def cap_split(self, instance):
        """Wire and pin capacitance of a cell's output nets, and its switching power on each."""
        wire = pins = on_wire = on_pins = 0.0
        for driver in self.outputs[instance]:
            net = self.nets[driver]
            total = net.pin_cap + net.wire_cap
            wire += net.wire_cap
            pins += net.pin_cap
            if total > 0:
                on_wire += net.switching * net.wire_cap / total
                on_pins += net.switching * net.pin_cap / total
        return wire, pins, on_wire, on_pins

    def input_share(self, instance):
        """Switching power of the nets that feed a cell, in the share of its input pins' capacitance.

        Each pin counts with the larger of its rise and fall capacitance, so the pins of a net can add up to
        a little more than the net's pin capacitance, and they are then scaled to it.
        """
        share = 0.0
        for pin, driver in self.inputs[instance]:
            net = self.nets[driver]
            total = net.wire_cap + max(net.pin_cap, self.load_sums[driver])
            if total > 0:
                share += net.switching * self.load_caps[pin] / total
        return share


def class_sums(run, design):
    """Internal, switching and leakage power in mW and cell count by part and class, with the registers'
    power split into the clock pin's share, the rest, and leakage."""
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, cell in run.cells.items():
        key = design.classes.get(name)
        if key is None:
            raise BreakdownError(f"run {run.name}: cell {name} is not in the first run")
        part, group = key
        if group == REGISTER_CLASSES[0]:
            if name not in run.registers:
                raise BreakdownError(f"run {run.name}: register {name} has no second pass")
            quiet = run.registers[name]
            internal, switching, leakage = cell.power
            rows = ((quiet[0], quiet[1], 0.0), (internal - quiet[0], switching - quiet[1], 0.0), (0.0, 0.0, leakage))
            for label, values in zip(REGISTER_CLASSES, rows):
                entry = sums[(part, label)]
                for k in range(3):
                    entry[k] += values[k]
            sums[(part, REGISTER_CLASSES[0])][3] += 1
            continue
        entry = sums[key]
        for k in range(3):
            entry[k] += cell.power[k]
        entry[3] += 1
    return sums


def total_of(values):
    return values[0] + values[1] + values[2]


def rst_table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return [textwrap.fill(text, 110, break_long_words=False, break_on_hyphens=False), ""]


def cell_types(counter, blocks, shown=4):
    """The commonest cell types of a group, per block where BLOCKS is above one."""
    common = counter.most_common()
    text = ", ".join(f"{cell} {count_text(n, blocks)}" for cell, n in common[:shown])
    if len(common) > shown:
        others = len(common) - shown
        text += f", others {count_text(sum(n for _, n in common[shown:]), blocks)} ({others} type{'s' if others > 1 else ''})"
    return text


def mw(value):
    return f"{value:.3f}"


def literal(name):
    return f"``{name}``"


def count_text(count, blocks):
    return str(count // blocks) if count % blocks == 0 else f"{count / blocks:.2f}"


def section_of(label):
    return re.sub(r"^clock, ", "", label)


def is_clock(label):
    return label.startswith("clock")


def class_order(design, sums):
    """Classes in a fixed order: clock sections by depth, registers, added cells, the rest."""
    order = []
    for part in PARTS:
        clock = sorted((key for key in sums if key[0] == part and is_clock(key[1])),
                       key=lambda key: design.section_order.index(section_of(key[1])))
        order += clock
        order += [(part, label) for label in REGISTER_CLASSES if (part, label) in sums]
        order += [(part, group) for group in BUFFER_GROUPS + ("broadcast repeaters",) if (part, group) in sums]
        order += [(part, label) for label in ("spare cells", "logic") if (part, label) in sums]
    missing = set(sums) - set(order)
    if missing:
        raise BreakdownError(f"classes without a place in the tables: {sorted(missing)}")
    return order


def class_rows(keys, sums, first, figures):
    rows = []
    for key in keys:
        values = sums[first["workload"].name].get(key, [0.0, 0.0, 0.0, 0])
        row = [key[0], key[1], values[3] or "", mw(values[0]), mw(values[1]), mw(values[2]), mw(total_of(values))]
        for figure in figures[1:]:
            row.append(mw(total_of(sums[first[figure].name].get(key, [0.0, 0.0, 0.0, 0]))))
        rows.append(row)
    return rows


def total_row(label, keys, sums, first, figures):
    values = [sum(sums[first["workload"].name][key][k] for key in keys) for k in range(4)]
    row = [label, "", values[3], mw(values[0]), mw(values[1]), mw(values[2]), mw(total_of(values))]
    for figure in figures[1:]:
        row.append(mw(sum(total_of(sums[first[figure].name].get(key, [0.0, 0.0, 0.0, 0])) for key in keys)))
    return row


def class_header(figures):
    return (["Part", "Class", "Cells", "Internal", "Switching", "Leakage", FIGURES["workload"].capitalize()]
            + [FIGURES[figure].capitalize() for figure in figures[1:]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the breakdown sessions")
    parser.add_argument("--runs", nargs="+", required=True, help="RUN_SEED names, such as workload_1")
    parser.add_argument("--reference", required=True, help="folder of the power check's sessions")
    parser.add_argument("--block-count", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--signoff-block", required=True, help="NAME=REPORT of the block's sign-off")
    parser.add_argument("--signoff-top", required=True, help="NAME=REPORT of the top's sign-off")
    parser.add_argument("--scan-ports", nargs="+", default=["scan_out*"])
    parser.add_argument("--title", required=True)
    parser.add_argument("--target", required=True, help="make target that runs this script")
    parser.add_argument("--source", required=True, help="folder of the power check, for the record")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        runs = [Run(args.tables, name, args.reference) for name in args.runs]
        first_seed = runs[0].seed
        first = {run.figure: run for run in runs if run.seed == first_seed}
        if "workload" not in first:
            raise BreakdownError(f"no workload run with seed {first_seed}")
        full = first["workload"]
        design = Design(full.cells, read_nets(full.nets_path), args.block_count, args.scan_ports)
        for run in runs:
            if run.cells.keys() != full.cells.keys():
                raise BreakdownError(f"run {run.name}: other cells than run {full.name}")
        sums = {run.name: class_sums(run, design) for run in runs}
        signoff = {}
        for label, spec in (("block", args.signoff_block), ("top", args.signoff_top)):
            name, path = spec.split("=", 1)
            with open(path) as handle:
                signoff[label] = (name, json.load(handle)["figures"])
        text, problems = write_document(args, runs, first, design, sums, signoff)
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"BREAKDOWN FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    if problems:
        print("BREAKDOWN FAIL: " + "; ".join(problems))
        return 1
    print(f"BREAKDOWN PASS: {args.out}")
    return 0


def write_document(args, runs, first, design, sums, signoff):
    blocks = len(design.blocks)
    full = first["workload"]
    figures = [figure for figure in FIGURES if figure in first]
    order = class_order(design, sums[full.name])
    problems = []
    seeds = sorted({run.seed for run in runs})
    seed_text = f"seed {seeds[0]}" if len(seeds) == 1 else f"seeds {seeds[0]} to {seeds[-1]}"
    out = [args.title, "=" * len(args.title), ""]
    out += paragraph(f"Generated by ``make {args.target}`` from the power check's runs "
                     f"{', '.join(first[figure].name for figure in figures)} in ``{args.source}``, with totals for "
                     f"{seed_text}, on the top with its {blocks} tiles at {args.corner}.")
    out += paragraph("Each run's power comes from one session that reads both netlists, the parasitics of the top "
                     "and of each tile instance, and the run's activity, as the power check does, and writes every "
                     "leaf cell's power and every net's capacitance and loads. Clock trees are traced from the ports "
                     "through buffers and the clock pins of clock gates. A net's switching power is split between "
                     "wire and pins in the proportion of its wire capacitance (from the parasitics) and its pin "
                     "capacitance (from the Liberty files). The registers' clock-pin power is measured by computing "
                     "the registers' power a second time with no activity on any pin but the clock (data, scan "
                     "enable, scan input and outputs), each pin keeping its duty. What remains is the clock pin's "
                     "share, and the difference is the share of the data pins and outputs. Rows of the tiles are "
                     "summed over all eight tiles unless they say per tile. Power is in mW.")

    out += ["Sum check", "---------", ""]
    rows = []
    for run in runs:
        classes = sum(total_of(values) for values in sums[run.name].values())
        session = run.result["total_mw"]
        reference = run.reference["total_mw"]
        if max(abs(classes - session), abs(classes - reference)) > SUM_TOLERANCE_MW:
            problems.append(f"{run.name}: classes add up to {classes:.4f} mW, session {session:.4f} mW, "
                            f"power check {reference:.4f} mW")
        difference = round(classes - reference, 4) + 0.0
        rows.append([run.name, FIGURES[run.figure], run.seed, f"{classes:.4f}", f"{session:.4f}",
                     f"{reference:.4f}", f"{difference:+.4f}"])
        print(f"breakdown: {run.name:11s} classes {classes:8.4f} mW, session {session:8.4f} mW, "
              f"power check {reference:8.4f} mW")
    if problems:
        out += paragraph("The classes do not add up: " + "; ".join(problems) + ".")
    else:
        out += paragraph("The classes of every run add up to the session's total and to the power check's total "
                         f"within {SUM_TOLERANCE_MW} mW.")
    out.append(rst_table(["Run", "Figure", "Seed", "Classes", "Session", "Power check", "Difference"], rows))

    out += ["Classes", "-------", ""]
    out += paragraph(f"Power by class in the runs of seed {full.seed}. Internal, switching and leakage power are "
                     "those of the full-load run.")
    rows = class_rows(order, sums, first, figures) + [total_row("total", order, sums, first, figures)]
    out.append(rst_table(class_header(figures), rows))

    values = sums[full.name]
    clock = sum(total_of(v) for key, v in values.items() if is_clock(key[1]))
    registers = sum(total_of(full.cells[name].power) for name in full.registers)
    whole = sum(total_of(v) for v in values.values())
    out += paragraph("The clock cells found by tracing and the registers, spare ones included, against the power "
                     "report's groups at full load.")
    out.append(rst_table(["Group", "Report", "Classes"],
                         [["clock", mw(full.groups["Clock"]), mw(clock)],
                          ["sequential", mw(full.groups["Sequential"]), mw(registers)],
                          ["combinational", mw(full.groups["Combinational"]), mw(whole - clock - registers)]]))

    out += block_clock(design, full, blocks, problems)
    out += register_table(design, first, figures)
    out += buffer_tables(design, full)
    out += band_tables(design, first, figures, sums, order)
    out += top_tables(design, full, args.period_ns)
    out += signoff_tables(signoff, full, sums, blocks)
    out += seed_table(runs, sums)
    if design.clock_misses:
        problems.append("clock nets reach other pins: " + ", ".join(
            f"{kind} {pin} ({count})" for (kind, pin), count in sorted(design.clock_misses.items())))
    return "\n".join(out), problems


def block_clock(design, full, blocks, problems):
    out = ["Tile clock", "----------", ""]

    # gates by kind
    gates = defaultdict(Counter)
    liberty_gates = Counter()
    for name, cell in full.cells.items():
        block = block_of(name)
        if block and cell.kind == "clock_gate" and not leaf_of(name).startswith(SPARE_PREFIX):
            liberty_gates[block] += 1
            if name in design.clock:
                gates[block][design.clock[name].gate] += 1
    reference = gates[design.blocks[0]]
    for block in design.blocks:
        if sum(gates[block].values()) != liberty_gates[block]:
            problems.append(f"{block}: {sum(gates[block].values())} of {liberty_gates[block]} clock gates on the tree")
        if gates[block] != reference:
            problems.append(f"{block}: other clock gates than {design.blocks[0]}")
    kinds = sorted(reference, key=lambda kind: min(clock.depth for clock in design.clock.values()
                                                   if clock.block and clock.gate == kind))
    out += paragraph(f"Each tile has {sum(reference.values())} clock gates, as many as its cells of clock gate "
                     "types, and all of them are on the clock tree: " +
                     ", ".join(f"{reference[kind]} {kind}" for kind in kinds) +
                     ". The kind is taken from the name of the gate's wrapper instance. The tile's registers by the "
                     "gates above them:")
    registers = Counter()
    for name, (domain, above) in design.clock_registers.items():
        if block_of(name):
            registers[", ".join(above) if above else "none"] += 1
    out.append(rst_table(["Gates above", "Registers per tile"],
                         [[key, count_text(count, blocks)] for key, count in registers.most_common()]))

    # buffers by level and gates by kind
    groups = defaultdict(lambda: {"cells": Counter(), "power": [0.0, 0.0, 0.0], "caps": [0.0, 0.0, 0.0, 0.0],
                                  "levels": set()})
    for name, clock in design.clock.items():
        if not clock.block:
            continue
        group = groups[(design.sections[name], None if clock.gate else clock.level)]
        group["cells"][short_cell(full.cells[name].cell)] += 1
        group["levels"].add(clock.level)
        for k in range(3):
            group["power"][k] += full.cells[name].power[k]
        for k, value in enumerate(design.cap_split(name)):
            group["caps"][k] += value
    keys = sorted(groups, key=lambda key: (design.section_order.index(key[0]), -1 if key[1] is None else key[1]))
    out += paragraph("The tile's clock tree at full load by section and level. A buffer's level counts the "
                     "buffers from the root gate's output down to it, and ahead of the root gate from the tile's "
                     "clock pin. For a kind of gate, the level gives the buffers between the root gate and the "
                     "gates, and for the root gate those between the tile's clock pin and the gate. Cells and cell "
                     "types are per tile.")
    rows = []
    for key in keys:
        group = groups[key]
        levels = sorted(group["levels"])
        level = key[1] if key[1] is not None else " to ".join(str(n) for n in sorted({levels[0], levels[-1]}))
        power = group["power"]
        rows.append([key[0], level, count_text(sum(group["cells"].values()), blocks),
                     cell_types(group["cells"], blocks), mw(power[0]), mw(power[1]), mw(power[2]),
                     mw(total_of(power)), mw(total_of(power) / blocks)])
    power = [sum(group["power"][k] for group in groups.values()) for k in range(3)]
    rows.append(["total", "", count_text(sum(sum(group["cells"].values()) for group in groups.values()), blocks), "",
                 mw(power[0]), mw(power[1]), mw(power[2]), mw(total_of(power)), mw(total_of(power) / blocks)])
    out.append(rst_table(["Section", "Level", "Cells", "Cell types", "Internal", "Switching", "Leakage", "Total",
                          "Per tile"], rows))

    out += paragraph("The clock nets that each section drives, with their wire and pin capacitance per tile in fF, "
                     "and the sections' switching power split in that proportion.")
    rows = []
    for key in keys + [None]:
        caps = groups[key]["caps"] if key else [sum(g["caps"][k] for g in groups.values()) for k in range(4)]
        wire, pins, on_wire, on_pins = caps
        share = f"{100.0 * wire / (wire + pins):.1f}" if wire + pins > 0 else ""
        rows.append([key[0] if key else "total", "" if not key or key[1] is None else key[1], f"{wire / blocks:.1f}",
                     f"{pins / blocks:.1f}", share, mw(on_wire), mw(on_pins)])
    out.append(rst_table(["Section", "Level", "Wire (fF)", "Pins (fF)", "Wire (%)", "Switching on wire",
                          "Switching on pins"], rows))

    out += paragraph("Clock power of each tile at full load. The clock tree holds the tree buffers and the gates, "
                     "and the registers' clock pins are added beside it.")
    rows = []
    for block in design.blocks:
        tree = gate_power = pins = data = tile = 0.0
        for name, cell in full.cells.items():
            if block_of(name) != block:
                continue
            tile += total_of(cell.power)
            if name in design.clock:
                if design.clock[name].gate:
                    gate_power += total_of(cell.power)
                else:
                    tree += total_of(cell.power)
            elif design.classes[name][1] == REGISTER_CLASSES[0]:
                quiet = full.registers[name]
                pins += quiet[0] + quiet[1]
                data += cell.power[0] + cell.power[1] - quiet[0] - quiet[1]
        rows.append([literal(block), mw(tree), mw(gate_power), mw(tree + gate_power), mw(pins),
                     mw(tree + gate_power + pins), mw(data), mw(tile)])
    out.append(rst_table(["Tile", "Tree buffers", "Gates", "Clock tree", "Register clock pins", "Tree and pins",
                          "Register data", "Tile"], rows))
    return out


def register_table(design, first, figures):
    out = ["Register clock pins", "-------------------", ""]
    out += paragraph("The registers' power split into the clock pin's share and the share of the data pins and "
                     "outputs, with leakage apart. Spare registers are left out.")
    rows = []
    for figure in figures:
        run = first[figure]
        parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, quiet in run.registers.items():
            part, label = design.classes[name]
            if label != REGISTER_CLASSES[0]:
                continue
            power = run.cells[name].power
            entry = parts[part]
            entry[0] += 1
            entry[1] += quiet[0] + quiet[1]
            entry[2] += power[0] - quiet[0]
            entry[3] += power[1] - quiet[1]
            entry[4] += power[2]
        for part in PARTS:
            if part in parts:
                count, pins, internal, switching, leakage = parts[part]
                whole = pins + internal + switching + leakage
                share = f"{100.0 * pins / whole:.1f}" if whole > 0 else ""
                rows.append([FIGURES[figure], part, count, mw(pins), mw(internal), mw(switching), mw(leakage),
                             mw(whole), share])
    out.append(rst_table(["Figure", "Part", "Registers", "Clock pin", "Data internal", "Data switching", "Leakage",
                          "Total", "Clock pin (%)"], rows))
    return out


def buffer_tables(design, full):
    out = ["Hold, repair and port buffers", "-----------------------------", ""]
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    prefixes = Counter()
    for name, cell in full.cells.items():
        part, group = design.classes[name]
        if group not in BUFFER_GROUPS:
            continue
        prefix = flow_prefix(name)[0]
        prefixes[(part, prefix)] += 1
        entry = groups[(part, group, prefix, design.served(name))]
        wire, pins, _, _ = design.cap_split(name)
        entry[0] += 1
        for k in range(3):
            entry[k + 1] += cell.power[k]
        entry[4] += wire
        entry[5] += pins
        entry[6] += design.input_share(name)
    out += paragraph("Cells that the layout flow adds, by name prefix and by what they serve, at full load. The "
                     "prefixes found are " + ", ".join(f"{prefix} ({count} in the {part})" for (part, prefix), count
                                                       in sorted(prefixes.items())) +
                     ". A cell serves the scan path when every load that it reaches through buffers is a scan input "
                     "or a scan output port, and the scan enable when every such load is a scan enable pin. Any "
                     "other load makes it functional. The output columns give the capacitance in fF of the nets that "
                     "the cells drive, whose switching power is the cells' own. The input share is the switching "
                     "power of the nets that feed the cells in the proportion of the cells' input pin capacitance.")
    rows = []
    summary = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for key in sorted(groups, key=lambda key: (PARTS.index(key[0]), BUFFER_GROUPS.index(key[1]), key[2], key[3])):
        count, internal, switching, leakage, wire, pins, share = groups[key]
        rows.append([key[0], key[1], key[2], key[3], count, mw(internal), mw(switching), mw(leakage),
                     mw(internal + switching + leakage), f"{wire:.0f}", f"{pins:.0f}", mw(share)])
        entry = summary[(key[0], key[3])]
        entry[0] += count
        entry[1] += internal + switching + leakage
        entry[2] += switching
        entry[3] += share
    out.append(rst_table(["Part", "Group", "Prefix", "Serves", "Cells", "Internal", "Switching", "Leakage", "Total",
                          "Output wire", "Output pins", "Input share"], rows))
    out += paragraph("The same cells by what they serve alone.")
    out.append(rst_table(["Part", "Serves", "Cells", "Total", "Output nets", "Input share"],
                         [[part, served, values[0], mw(values[1]), mw(values[2]), mw(values[3])]
                          for (part, served), values in sorted(summary.items(),
                                                               key=lambda item: (PARTS.index(item[0][0]), item[0][1]))]))
    return out


def clock_prefix(design, name):
    if design.clock[name].gate:
        return f"{design.clock[name].gate} gate"
    match = re.match(r"^[a-z]+(?:_[a-z]+)*", leaf_of(name))
    return match.group(0) if match else leaf_of(name)


def band_tables(design, first, figures, sums, order):
    out = ["Band", "----", ""]
    out += paragraph(f"The band's cells outside the tiles by class, with the {APART[1]} (instances under "
                     f"``{APART[0].rstrip('.')}``) apart. The clock trunk is the part of the band's clock tree that "
                     "leads to the tiles.")
    keys = [key for key in order if key[0] != "tiles"]
    rows = class_rows(keys, sums, first, figures)
    for part in PARTS[1:]:
        rows.append(total_row(f"{part} total", [key for key in keys if key[0] == part], sums, first, figures))
    out.append(rst_table(class_header(figures), rows))

    full = first["workload"]
    groups = defaultdict(lambda: [Counter(), 0.0, 0.0, 0.0, 0.0])
    for name, clock in design.clock.items():
        if clock.block:
            continue
        part, label = design.classes[name]
        entry = groups[(part, label, clock_prefix(design, name))]
        entry[0][short_cell(full.cells[name].cell)] += 1
        entry[1] += total_of(full.cells[name].power)
        wire, pins, on_wire, _ = design.cap_split(name)
        entry[2] += wire
        entry[3] += pins
        entry[4] += on_wire
    out += paragraph("The band's clock cells at full load by section and name prefix, with the capacitance in fF "
                     "of the nets that they drive.")
    rows = []
    for key in sorted(groups, key=lambda key: (PARTS.index(key[0]), design.section_order.index(key[1]), key[2])):
        cells, power, wire, pins, on_wire = groups[key]
        rows.append([key[0], key[1], key[2], sum(cells.values()), cell_types(cells, 1), mw(power), f"{wire:.0f}",
                     f"{pins:.0f}", mw(on_wire)])
    out.append(rst_table(["Part", "Section", "Prefix", "Cells", "Cell types", "Total", "Wire", "Pins",
                          "Switching on wire"], rows))
    return out


def top_tables(design, full, period_ns):
    title = f"The {TOP_COUNT} largest nets and cells"
    out = [title, "-" * len(title), ""]
    out += paragraph(f"The {TOP_COUNT} nets with the most switching power at full load, named at their driver's "
                     "level, with their capacitance in fF. The toggle rate counts transitions per clk cycle.")
    nets = sorted((net for net in design.nets.values() if "/" in net.driver), key=lambda net: -net.switching)
    rows = []
    for rank, net in enumerate(nets[:TOP_COUNT], 1):
        instance, _ = split_pin(net.driver)
        rows.append([rank, literal(net.name), short_cell(full.cells[instance].cell),
                     f"{design.classes[instance][0]}, {design.classes[instance][1]}", f"{net.switching:.4f}",
                     f"{net.density * period_ns * 1e-9:.3f}", f"{net.wire_cap:.1f}", f"{net.pin_cap:.1f}",
                     len(net.loads)])
    out.append(rst_table(["Rank", "Net", "Driver", "Class", "Switching", "Toggle rate", "Wire", "Pins", "Loads"],
                         rows))

    out += paragraph(f"The {TOP_COUNT} cells with the most total power at full load.")
    rows = []
    for rank, (name, cell) in enumerate(sorted(full.cells.items(), key=lambda item: -total_of(item[1].power))[:TOP_COUNT],
                                        1):
        rows.append([rank, literal(name), short_cell(cell.cell), f"{design.classes[name][0]}, {design.classes[name][1]}",
                     f"{cell.power[0]:.4f}", f"{cell.power[1]:.4f}", f"{cell.power[2]:.4f}",
                     f"{total_of(cell.power):.4f}"])
    out.append(rst_table(["Rank", "Cell", "Type", "Class", "Internal", "Switching", "Leakage", "Total"], rows))
    return out


SIGNOFF_KEYS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


def signoff_tables(signoff, full, sums, blocks):
    out = ["Sign-off figures", "----------------", ""]
    block_name, block = signoff["block"]
    top_name, top = signoff["top"]
    for key in SIGNOFF_KEYS:
        if not isinstance(block.get(key), (int, float)) or not isinstance(top.get(key), (int, float)):
            raise BreakdownError(f"sign-off figure {key} missing")
    out += paragraph("The sign-off's power figures of both levels, each from its own run of the sign-off's "
                     "workload.")
    out.append(rst_table(["Figure", block_name, top_name], [[key, mw(block[key]), mw(top[key])] for key in SIGNOFF_KEYS]))
    own = top["internal_power_mw"] + top["switching_power_mw"] + top["leakage_power_mw"]
    groups = top["clock_power_mw"] + top["sequential_power_mw"] + top["combinational_power_mw"]
    tiles = blocks * block["power_mw"]
    out += paragraph(
        f"The top's power_mw of {top['power_mw']:.3f} mW is the band's own power and the macros' power. The band's "
        f"own power is internal {top['internal_power_mw']:.3f} + switching {top['switching_power_mw']:.3f} + "
        f"leakage {top['leakage_power_mw']:.3f} = {own:.3f} mW, which is also clock {top['clock_power_mw']:.3f} + "
        f"sequential {top['sequential_power_mw']:.3f} + combinational {top['combinational_power_mw']:.3f} = "
        f"{groups:.3f} mW. The macros' power, macro_power_mw, is {top['macro_power_mw']:.3f} mW, which is {blocks} "
        f"times the tile's own power_mw: {blocks} x {block['power_mw']:.3f} = {tiles:.3f} mW. The top is then "
        f"{own:.3f} + {top['macro_power_mw']:.3f} = {own + top['macro_power_mw']:.3f} mW.")
    values = sums[full.name]
    band = sum(total_of(v) for key, v in values.items() if key[0] != "tiles")
    tile = sum(total_of(v) for key, v in values.items() if key[0] == "tiles")
    out += paragraph(f"The power check's full-load run {full.name} split the same way:")
    out.append(rst_table(["Figure", "Sign-off", "Power check"],
                         [["band's own", mw(own), mw(band)], ["one tile", mw(block["power_mw"]), mw(tile / blocks)],
                          [f"{blocks} tiles", mw(tiles), mw(tile)], ["top", mw(top["power_mw"]), mw(band + tile)]]))
    return out


def seed_table(runs, sums):
    out = ["Totals by seed", "--------------", ""]
    out += paragraph("The main classes of every run.")
    rows = []
    for run in runs:
        values = sums[run.name]
        clock = sum(total_of(v) for key, v in values.items() if key[0] == "tiles" and is_clock(key[1]))
        pins = total_of(values.get(("tiles", REGISTER_CLASSES[0]), [0.0, 0.0, 0.0, 0]))
        added = sum(total_of(v) for key, v in values.items() if key[0] == "tiles" and key[1] in BUFFER_GROUPS)
        band = sum(total_of(v) for key, v in values.items() if key[0] != "tiles")
        whole = sum(total_of(v) for v in values.values())
        rows.append([run.name, FIGURES[run.figure], run.seed, mw(clock), mw(pins), mw(added), mw(band), mw(whole)])
    out.append(rst_table(["Run", "Figure", "Seed", "Tile clock tree", "Tile register clock pins",
                          "Tile added buffers", "Band", "Total"], rows))
    return out


if __name__ == "__main__":
    sys.exit(main())
