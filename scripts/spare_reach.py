#!/usr/bin/env python3
"""Measure the reach from every register to a whole spare cluster, and the free spares that a metal change can drive."""

import argparse
import gzip
import json
import re
import sys

MIX = {
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "inv": ("INVx1", 2),
    "and2": ("AND2x2", 2),
    "or2": ("OR2x2", 1),
    "aoi22": ("AOI22x1", 1),
    "buf": ("BUFx4", 1),
    "flop": ("SDFHx1", 1),
    "tie": ("TIELOx1", 1),
}
CLUSTER_SIZE = sum(count for _, count in MIX.values())
SPARE_FLAVOUR = "_ASAP7_75t_L"
LOAD_CLASSES = ("and2", "nand2", "nor2", "or2", "inv", "buf")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
REGISTER_PREFIXES = ("SDF", "DFF")

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROTATED = ("E", "W", "FE", "FW")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))


# LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure("%s: unparsed SIZE line: %s" % (path, line.strip()))
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                    macro["pins"][pin] = words[1].upper()
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in macros and macros[words[1]] is macro:
                        macro = None
    if not macros:
        raise Failure("no macros in the LEF files")
    return macros


# DEF

def read_def(path):
    design = None
    scale = None
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    net_pins = None
    in_pins = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            if section is None:
                words = text.split()
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "UNITS":
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if not match:
                        raise Failure("%s:%d: unparsed UNITS line" % (path, number))
                    scale = float(match.group(1))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if text == "END " + section:
                if statement or net is not None:
                    raise Failure("%s:%d: %s ends inside a statement" % (path, number, section))
                section = None
                continue

            # components, one statement over one or more lines
            if section == "COMPONENTS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                words = whole.split()
                if words[0] != "-" or len(words) < 3:
                    raise Failure("%s:%d: unparsed COMPONENTS statement: %s" % (path, number, whole[:80]))
                place = PLACEMENT.search(whole)
                if place:
                    place = (int(place.group(1)), int(place.group(2)), place.group(3))
                elif "PLACED" in whole or "FIXED" in whole or "COVER" in whole:
                    raise Failure("%s:%d: unparsed placement: %s" % (path, number, whole[:80]))
                components[unescape(words[1])] = (words[2], place)
                continue

            # nets keep only the pins ahead of the first property
            if net is None:
                if not text.startswith("- "):
                    raise Failure("%s:%d: unparsed NETS line: %s" % (path, number, text[:80]))
                words = text[2:].split(None, 1)
                net = unescape(words[0])
                net_pins = []
                in_pins = True
                text = words[1] if len(words) > 1 else ""
            if in_pins:
                parts = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                for inst, pin in NET_PIN.findall(parts[0]):
                    net_pins.append((unescape(inst), pin))
                if NET_PIN.sub("", parts[0]).strip():
                    raise Failure("%s:%d: unparsed pins of net %s" % (path, number, net))
                in_pins = len(parts) == 1
            if text.endswith(";"):
                nets[net] = net_pins
                net = None

    if section is not None:
        raise Failure("%s: no END %s" % (path, section))
    if scale is None:
        raise Failure("%s: no UNITS DISTANCE MICRONS" % path)
    if not components:
        raise Failure("%s: no COMPONENTS" % path)
    if not nets:
        raise Failure("%s: no NETS" % path)
    return design, scale, components, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.design, self.scale, self.components, self.nets = read_def(def_path)
        self.macros = read_lefs(lef_paths)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for key in pins:
                self.pin_net[key] = net

    def macro(self, inst):
        master = self.components[inst][0]
        if master not in self.macros:
            raise Failure("no LEF macro for %s (master of %s)" % (master, inst))
        return self.macros[master]

    def centre(self, inst):
        master, place = self.components[inst]
        if place is None:
            raise Failure("%s (%s) is not placed" % (inst, master))
        size = self.macro(inst)["size"]
        if size is None:
            raise Failure("no SIZE for %s" % master)
        width, height = size
        if place[2] in ROTATED:
            width, height = height, width
        return place[0] / self.scale + width / 2, place[1] / self.scale + height / 2

    def direction(self, inst, pin):
        pins = self.macro(inst)["pins"]
        if pin not in pins or pins[pin] is None:
            raise Failure("no direction for pin %s of %s" % (pin, self.components[inst][0]))
        return pins[pin]

    def driver(self, net):
        if net not in self.nets:
            raise Failure("no net %s" % net)
        drivers = []
        ports = []
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                ports.append(pin)
                continue
            if inst not in self.components:
                raise Failure("net %s names %s, which is not a component" % (net, inst))
            if self.direction(inst, pin) in ("OUTPUT", "INOUT"):
                drivers.append((inst, pin))
        if len(drivers) != 1:
            if not drivers and ports:
                raise Failure("net %s is driven from port %s, not from a cell" % (net, ports[0]))
            raise Failure("net %s has %d driving pins" % (net, len(drivers)))
        return drivers[0]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# spare clusters

class Spares:
    def __init__(self, layout):
        self.layout = layout
        self.clusters = {}
        for name, (master, _) in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in MIX:
                raise Failure("spare %s does not follow spare_<cluster>_<class>_<index>" % name)
            cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
            cell, count = MIX[kind]
            if index >= count:
                raise Failure("spare %s is beyond the %d %s cells of a cluster" % (name, count, kind))
            if master != cell + SPARE_FLAVOUR:
                raise Failure("spare %s is %s, not %s" % (name, master, cell + SPARE_FLAVOUR))
            self.clusters.setdefault(cluster, {})[(kind, index)] = name
        if not self.clusters:
            raise Failure("no clusters: the layout has no spare_* cells")

        self.whole = sorted(number for number, cells in self.clusters.items() if len(cells) == CLUSTER_SIZE)
        self.centres = {}
        self.free = {}
        for number, cells in self.clusters.items():
            tie = cells.get(("tie", 0))
            tie_net = layout.pin_net.get((tie, "L")) if tie else None
            for (kind, _), name in cells.items():
                self.centres[name] = layout.centre(name)
                inputs = [pin for pin, direction in layout.macro(name)["pins"].items() if direction == "INPUT"]
                self.free[name] = tie_net is not None and all(
                    layout.pin_net.get((name, pin)) == tie_net for pin in inputs)

        # The farthest of a cluster's cells from a point is max over the four sign pairs of
        # (s x + t y) less the cluster's least (s x + t y), so four minima per cluster are enough.
        self.extremes = {}
        for number in self.whole:
            points = [self.centres[name] for name in self.clusters[number].values()]
            self.extremes[number] = [min(s * x + t * y for x, y in points)
                                     for s, t in ((1, 1), (1, -1), (-1, 1), (-1, -1))]

    def nearest(self, point):
        x, y = point
        best = None
        for number, (a, b, c, d) in self.extremes.items():
            distance = max(x + y - a, x - y - b, -x + y - c, -x - y - d)
            if best is None or distance < best[0]:
                best = (distance, number)
        return best

    def kind(self, name):
        return SPARE_NAME.match(name).group(2)


def reach_part(layout, spares, limit, lines, summary):
    registers = sorted(name for name, (master, _) in layout.components.items()
                       if master.startswith(REGISTER_PREFIXES) and not name.startswith("spare_"))
    if not registers:
        raise Failure("no registers (SDF*, DFF*) in %s" % layout.design)
    if not spares.whole:
        raise Failure("no whole cluster among %d clusters" % len(spares.clusters))

    results = []
    for name in registers:
        distance, cluster = spares.nearest(layout.centre(name))
        results.append((distance, name, cluster))
    results.sort(reverse=True)
    worst = results[0]

    spare_cells = sum(len(cells) for cells in spares.clusters.values())
    partial = sorted(set(spares.clusters) - set(spares.whole))
    summary.append("design %s: %d registers, %d clusters (%d whole), %d spare cells, %d used"
                   % (layout.design, len(registers), len(spares.clusters), len(spares.whole), spare_cells,
                      sum(1 for free in spares.free.values() if not free)))
    if partial:
        summary.append("clusters not whole: %s" % " ".join(str(number) for number in partial))
    summary.append("worst register %s: %.3f um to cluster %d" % (worst[1], worst[0], worst[2]))

    # histogram
    step = limit / 5
    edges = [step * index for index in range(6)] + [2 * limit]
    summary.append("  reach_um       registers")
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for distance, _, _ in results if low < distance <= high or (low == 0 and distance == 0))
        summary.append("  %5.1f to %5.1f %9d" % (low, high, count))
    summary.append("  over %5.1f    %9d" % (2 * limit, sum(1 for distance, _, _ in results if distance > 2 * limit)))

    lines.append("")
    lines.append("cluster  x_um     y_um     cells free used")
    for number in sorted(spares.clusters):
        names = list(spares.clusters[number].values())
        xs = [spares.centres[name][0] for name in names]
        ys = [spares.centres[name][1] for name in names]
        free = sum(1 for name in names if spares.free[name])
        lines.append("%-8d %-8.3f %-8.3f %5d %4d %4d" % (number, sum(xs) / len(xs), sum(ys) / len(ys), len(names),
                                                       free, len(names) - free))
    lines.append("")
    lines.append("registers beyond %.1f um, or the worst 20" % limit)
    for rank, (distance, name, cluster) in enumerate(results):
        if distance <= limit and rank >= 20:
            break
        lines.append("  %-60s %8.3f um  cluster %d" % (name, distance, cluster))

    failures = []
    over = [entry for entry in results if entry[0] > limit]
    if over:
        failures.append("%d registers have no whole cluster within %.1f um, worst %s at %.3f um"
                        % (len(over), limit, worst[1], worst[0]))
    return failures, worst


# Liberty

class Library:
    def __init__(self, paths):
        self.paths = list(paths)
        self.texts = {}
        self.cell_file = {}
        for path in self.paths:
            with open_text(path) as handle:
                text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            self.texts[path] = text
            for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in self.cell_file:
                    raise Failure("cell %s is in both %s and %s" % (name, self.cell_file[name][0], path))
                self.cell_file[name] = (path, match.end())
        self.units = {path: self.read_units(path) for path in self.paths}
        self.templates = {path: self.read_templates(path) for path in self.paths}

    def read_units(self, path):
        text = self.texts[path]
        time = re.search(r"\btime_unit\s*:\s*\"?\s*([\d.]*)\s*(ps|ns)\s*\"?", text)
        load = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        if not time or not load:
            raise Failure("%s: no time_unit or capacitive_load_unit" % path)
        time_ps = float(time.group(1) or 1) * (1000.0 if time.group(2) == "ns" else 1.0)
        load_ff = float(load.group(1)) * (1000.0 if load.group(2).lower() == "pf" else 1.0)
        return time_ps, load_ff

    def read_templates(self, path):
        templates = {}
        for match in re.finditer(r"\blu_table_template\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{([^{}]*)\}", self.texts[path]):
            body = match.group(2)
            template = {}
            for key in ("variable_1", "variable_2"):
                found = re.search(r"\b%s\s*:\s*(\w+)" % key, body)
                template[key] = found.group(1) if found else None
            for key in ("index_1", "index_2"):
                found = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"" % key, body)
                template[key] = numbers(found.group(1)) if found else None
            templates[match.group(1)] = template
        return templates

    def cell(self, name):
        if name not in self.cell_file:
            raise Failure("no Liberty cell %s in the given files" % name)
        path, start = self.cell_file[name]
        text = self.texts[path]
        depth = 1
        for brace in re.finditer(r"[{}]", text[start:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                body = text[start:start + brace.start()]
                break
        else:
            raise Failure("%s: cell %s is not closed" % (path, name))
        return Cell(name, path, parse_group_body(tokenize(body), name), self.units[path], self.templates[path])


def numbers(text):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise Failure("unparsed Liberty numbers: %s" % text[:60])


def tokenize(text):
    return re.findall(r"\"[^\"]*\"|[{}():;,]|[^\s{}():;,\"\\]+", text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group_body(tokens, name):
    root = Group("cell", [name])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attributes[token] = tokens[index + 2].strip('"')
                index += 3
            elif following == "(":
                close = tokens.index(")", index)
                arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = close + 2
                else:
                    stack[-1].attributes[token] = arguments
                    index = close + 1
            else:
                raise Failure("unparsed Liberty text in cell %s near %s %s" % (name, token, following))
    except (IndexError, ValueError):
        raise Failure("unparsed Liberty cell %s" % name)
    return root


class Cell:
    def __init__(self, name, path, group, units, templates):
        self.name = name
        self.path = path
        self.group = group
        self.time_ps, self.load_ff = units
        self.templates = templates

    def pin(self, name):
        for pin in self.group.children("pin"):
            if name in pin.arguments:
                return pin
        raise Failure("Liberty cell %s has no pin %s" % (self.name, name))

    def input_capacitance(self):
        values = []
        for pin in self.group.children("pin"):
            if pin.attributes.get("direction") != "input":
                continue
            for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                if key in pin.attributes:
                    values.append((float(pin.attributes[key]) * self.load_ff, pin.arguments[0]))
        if not values:
            raise Failure("Liberty cell %s has no input capacitance" % self.name)
        return max(values)

    def table(self, group):
        template = self.templates.get(group.arguments[0] if group.arguments else "")
        if template is None:
            raise Failure("%s: no lu_table_template %s for %s" % (self.path, group.arguments, self.name))
        axes = []
        for number in (1, 2):
            variable = template["variable_%d" % number]
            index = group.attributes.get("index_%d" % number)
            index = numbers(" ".join(index)) if index is not None else template["index_%d" % number]
            if variable is not None:
                if index is None:
                    raise Failure("%s: table of %s has no index_%d" % (self.path, self.name, number))
                axes.append((variable, index))
        values = group.attributes.get("values")
        if values is None:
            raise Failure("%s: table of %s has no values" % (self.path, self.name))
        rows = [numbers(row) for row in values]
        return Table(self, axes, rows)

    def transition_tables(self, pin_name):
        tables = []
        for timing in self.pin(pin_name).children("timing"):
            related = timing.attributes.get("related_pin", "?")
            for edge in ("rise_transition", "fall_transition"):
                for group in timing.children(edge):
                    tables.append(("%s %s" % (related, edge.split("_")[0]), self.table(group)))
        if not tables:
            raise Failure("Liberty pin %s of %s has no transition table" % (pin_name, self.name))
        return tables


class Table:
    def __init__(self, cell, axes, rows):
        self.slews = None
        self.loads = None
        grid = rows
        names = [variable for variable, _ in axes]
        if names == ["input_net_transition", "total_output_net_capacitance"]:
            self.slews, self.loads = axes[0][1], axes[1][1]
        elif names == ["total_output_net_capacitance", "input_net_transition"]:
            self.loads, self.slews = axes[0][1], axes[1][1]
            grid = [list(column) for column in zip(*rows)]
        elif names == ["total_output_net_capacitance"]:
            self.loads = axes[0][1]
        else:
            raise Failure("unsupported table axes %s in %s" % (names, cell.name))
        if self.slews is None:
            if len(grid) != 1:
                raise Failure("table of %s does not match its index" % cell.name)
        elif len(grid) != len(self.slews):
            raise Failure("table of %s does not match its index" % cell.name)
        if any(len(row) != len(self.loads) for row in grid) or len(self.loads) < 2:
            raise Failure("table of %s does not match its index" % cell.name)
        self.slews = [value * cell.time_ps for value in self.slews] if self.slews else None
        self.loads = [value * cell.load_ff for value in self.loads]
        self.grid = [[value * cell.time_ps for value in row] for row in grid]

    def column(self, slew):
        if self.slews is None or len(self.slews) == 1:
            return self.grid[0]
        return [interpolate(self.slews, [row[j] for row in self.grid], slew) for j in range(len(self.loads))]

    def load_at(self, slew, limit):
        values = self.column(slew)
        for j in range(len(self.loads) - 1):
            low, high = values[j], values[j + 1]
            if min(low, high) <= limit <= max(low, high) and low != high:
                return self.loads[j] + (limit - low) * (self.loads[j + 1] - self.loads[j]) / (high - low)
        j = 0 if values[0] > limit else len(self.loads) - 2
        slope = (values[j + 1] - values[j]) / (self.loads[j + 1] - self.loads[j])
        if slope <= 0:
            raise Failure("transition does not rise with load, cannot solve for %.1f ps" % limit)
        return self.loads[j] + (limit - values[j]) / slope


def interpolate(index, values, point):
    j = 0
    while j < len(index) - 2 and point > index[j + 1]:
        j += 1
    span = index[j + 1] - index[j]
    return values[j] + (values[j + 1] - values[j]) * (point - index[j]) / span


# changed registers

def slew_reach(library, master, pin, arguments, spare_pin_ff):
    cell = library.cell(master)
    best = None
    for arc, table in cell.transition_tables(pin):
        load = table.load_at(arguments.input_slew_ps, arguments.max_transition_ps)
        if best is None or load < best[0]:
            best = (load, arc)
    length = (best[0] - spare_pin_ff) / arguments.wire_cap_ff_per_um
    return max(length, 0.0), best[1], length < 0


def changed_part(layout, spares, arguments, lines, summary):
    if not arguments.liberty:
        raise Failure("--patch needs --liberty files")
    if not arguments.need:
        raise Failure("--patch needs the spare counts, such as --need and2=64")
    try:
        with open(arguments.patch) as handle:
            patch = json.load(handle)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (arguments.patch, error.strerror))
    except ValueError as error:
        raise Failure("%s is not JSON (%s)" % (arguments.patch, error))
    needs = {}
    for item in arguments.need:
        match = re.match(r"^([a-z0-9]+)=(\d+)$", item)
        if not match or match.group(1) not in MIX:
            raise Failure("unparsed need %s (class=count, class one of %s)" % (item, " ".join(MIX)))
        needs[match.group(1)] = int(match.group(2))

    patches = patch.get("patches") or []
    if not patches:
        raise Failure("%s lists no patches" % arguments.patch)
    library = Library(arguments.liberty)

    pin_loads = [library.cell(MIX[kind][0] + SPARE_FLAVOUR).input_capacitance() + (MIX[kind][0],)
                 for kind in LOAD_CLASSES]
    spare_pin_ff, spare_pin, spare_cell = max(pin_loads)
    summary.append("load: one spare input (%s %s, %.3f fF) and %.3f fF/um of wire; %.0f ps input slew, %.0f ps limit"
                   % (spare_cell, spare_pin, spare_pin_ff, arguments.wire_cap_ff_per_um,
                      arguments.input_slew_ps, arguments.max_transition_ps))

    # the class that each form takes, from the patch's cells
    form_class = {}
    for form, master in (patch.get("cells") or {}).items():
        for kind, (cell, _) in MIX.items():
            if master.startswith(cell + "_"):
                form_class[form] = kind

    drivers = {}

    def reach_of(net):
        if net not in drivers:
            inst, pin = layout.driver(net)
            master = layout.components[inst][0]
            length, arc, short = slew_reach(library, master, pin, arguments, spare_pin_ff)
            drivers[net] = {"inst": inst, "pin": pin, "master": master, "reach": length, "arc": arc,
                            "short": short, "centre": layout.centre(inst)}
        return drivers[net]

    registers = []
    users = {}
    for entry in patches:
        instance = entry.get("instance")
        if not instance:
            raise Failure("a patch has no instance")
        if instance not in layout.components:
            raise Failure("changed register %s is not in the layout" % instance)
        master = layout.components[instance][0]
        if not master.startswith(REGISTER_PREFIXES):
            raise Failure("changed register %s is %s, not a register" % (instance, master))
        net = layout.pin_net.get((instance, "D"))
        if net is None:
            raise Failure("changed register %s has no net on D" % instance)
        driver = reach_of(net)
        registers.append((instance, net, driver, manhattan(driver["centre"], layout.centre(instance))))

        kind = form_class.get(entry.get("form"))
        if kind:
            users.setdefault(kind, {})[net] = driver
        for side in entry.get("sides") or []:
            side_driver = reach_of(side)
            side_kind = "buf" if side in (patch.get("buffers") or {}) else kind
            if side_kind:
                users.setdefault(side_kind, {})[side] = side_driver

    # free spares within reach
    def within(driver):
        return {name for name, free in spares.free.items()
                if free and manhattan(driver["centre"], spares.centres[name]) <= driver["reach"]}

    reach_sets = {net: within(driver) for net, driver in drivers.items()}
    register_sets = [reach_sets[net] for _, net, _, _ in registers]
    every_register_set = set.intersection(*register_sets)
    any_register_set = set.union(*register_sets)


    reaches = sorted(driver["reach"] for driver in drivers.values())
    shortest = min(drivers.items(), key=lambda item: item[1]["reach"])
    summary.append("changed: %d registers, %d side nets, driver reach %.1f to %.1f um, shortest %s (%s) on %s"
                   % (len(registers), len(drivers) - len(set(net for _, net, _, _ in registers)),
                      reaches[0], reaches[-1], shortest[1]["inst"], shortest[1]["master"], shortest[0]))
    failures = []
    for net, driver in drivers.items():
        if driver["short"]:
            failures.append("driver %s of %s cannot drive one spare input within %.0f ps"
                            % (driver["inst"], net, arguments.max_transition_ps))

    summary.append("%-40s %-16s %-28s %-26s %8s %8s  %s"
                   % ("register", "d_net", "driver", "master", "reach_um", "dist_um", "limiting arc"))
    for instance, net, driver, distance in registers:
        summary.append("%-40s %-16s %-28s %-26s %8.1f %8.1f  %s"
                       % (instance, net, driver["inst"], driver["master"], driver["reach"], distance, driver["arc"]))
    register_nets = set(net for _, net, _, _ in registers)
    for net, driver in drivers.items():
        if net not in register_nets:
            summary.append("%-40s %-16s %-28s %-26s %8.1f %8s  %s"
                           % ("(side)", net, driver["inst"], driver["master"], driver["reach"], "-", driver["arc"]))

    # spares by class
    table = ["class  per_cluster  free  every_register  any_register  used  users  every_user  needed"]
    for kind, (_, count) in MIX.items():
        names = [name for name in spares.free if spares.kind(name) == kind]
        class_users = users.get(kind) or {net: driver for _, net, driver, _ in registers}
        user_set = set.intersection(*(reach_sets[net] for net in class_users))
        reach_every_user = sum(1 for name in user_set if spares.kind(name) == kind)
        need = needs.get(kind)
        table.append("%-6s %11d %5d %15d %13d %5d %6d %11d %7s"
                     % (kind, count, sum(1 for name in names if spares.free[name]),
                        sum(1 for name in every_register_set if spares.kind(name) == kind),
                        sum(1 for name in any_register_set if spares.kind(name) == kind),
                        sum(1 for name in names if not spares.free[name]), len(class_users), reach_every_user,
                        "-" if need is None else need))
        if need is not None and reach_every_user < need:
            failures.append("%d free %s spares within reach of all %d of their users, %d needed"
                            % (reach_every_user, kind, len(class_users), need))
    summary.extend(table)

    lines.append("")
    lines.append("free spares within reach of each side net's driver")
    for net, driver in drivers.items():
        if net not in register_nets:
            counts = {}
            for name in reach_sets[net]:
                counts[spares.kind(name)] = counts.get(spares.kind(name), 0) + 1
            lines.append("  %-16s %s" % (net, " ".join("%s=%d" % (kind, counts.get(kind, 0)) for kind in MIX)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--limit-um", type=float, default=10.0)
    parser.add_argument("--patch")
    parser.add_argument("--liberty", action="extend", nargs="+")
    parser.add_argument("--max-transition-ps", type=float, default=320.0)
    parser.add_argument("--input-slew-ps", type=float, default=320.0)
    parser.add_argument("--wire-cap-ff-per-um", type=float, default=0.173)
    parser.add_argument("--need", action="extend", nargs="+", help="class=count, such as and2=64")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    lines = []
    summary = []
    failures = []
    try:
        if arguments.need and not arguments.patch:
            raise Failure("--need needs --patch")
        layout = Layout(arguments.def_file, arguments.lef)
        spares = Spares(layout)
        reach_failures, worst = reach_part(layout, spares, arguments.limit_um, lines, summary)
        failures.extend(reach_failures)
        if arguments.patch:
            failures.extend(changed_part(layout, spares, arguments, lines, summary))
    except Failure as failure:
        failures.append(str(failure))

    if failures:
        verdict = ["SPARES FAIL %s" % failure for failure in failures]
    else:
        verdict = ["SPARES PASS worst register %.3f um from a whole cluster, limit %.1f um%s"
                   % (worst[0], arguments.limit_um, ", every need within reach" if arguments.patch else "")]
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(summary + lines + [""] + verdict) + "\n")
    print("\n".join(summary + ([] if arguments.out else lines) + verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
