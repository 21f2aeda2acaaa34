"""Units of the core's leaf cells, from their instance names and, for the tile's unnamed logic, from the
registers that the logic feeds."""

import re

import netlist

BLOCK_UNITS = (
    "tile clock tree and gates",
    "input and select registers",
    "crossbar",
    "cell buffers",
    "output stage",
    "reset and shared control",
    "tile port, hold and repair buffers",
    "tile spare cells",
)
BAND_UNITS = (
    "band clock trunk, trees and gates",
    "matcher",
    "scheduler",
    "broadcast",
    "broadcast repeaters",
    "APB block",
    "rest of the band",
    "band spare cells",
)
UNITS = BLOCK_UNITS + BAND_UNITS
CLOCK_UNITS = (BLOCK_UNITS[0], BAND_UNITS[0])
SPARE_UNITS = ("tile spare cells", "band spare cells")

# cells that the layout flow adds carry a lower-case prefix and a number
FLOW_CELL = re.compile(r"^[a-z][a-z_]*\d[\d_]*$")
CLOCK_CELL = re.compile(r"^(clkbuf_|clock_)|(^|\.)u_icg$")

# registers of the tile by name, within a row or at the tile level
BLOCK_REGISTERS = (
    (re.compile(r"^g_row\[\d+\]\.u_row\.(xbar_q|xbar_valid_q)\b"), "crossbar"),
    (re.compile(r"^g_row\[\d+\]\.u_row\.(g_entry\[\d+\]\.entry_q|write_pointer)\b"), "cell buffers"),
    (re.compile(r"^g_row\[\d+\]\.u_row\.(out_q|read_pointer|nibble_count|active)\b"), "output stage"),
    (re.compile(r"^(g_link\[\d+\]\.link_q|sel_valid_q|sel_port_q)\b"), "input and select registers"),
    (re.compile(r"^rst_q\b"), "reset and shared control"),
)

# Logic that feeds a clock gate's enable is counted with the registers behind that gate.
BLOCK_GATES = (
    (re.compile(r"^g_row\[\d+\]\.u_row\.g_entry\[\d+\]\.u_entry_gate\.u_icg$"), "cell buffers"),
    (re.compile(r"^g_row\[\d+\]\.u_row\.u_row_gate\.u_icg$"), "output stage"),
    (re.compile(r"^g_link\[\d+\]\.u_link_gate\.u_icg$"), "input and select registers"),
    (re.compile(r"^u_root_gate\.u_icg$"), "reset and shared control"),
)
UNNAMED = re.compile(r"^(g_row\[\d+\]\.u_row\.)?_\d+_$")

BAND_PREFIXES = (
    ("u_matcher.", "matcher"),
    ("u_scheduler.", "scheduler"),
    ("u_broadcast.", "broadcast"),
    ("u_apb.", "APB block"),
    ("u_reset_sync.", "rest of the band"),
    ("broadcast_repeater_", "broadcast repeaters"),
)

# scan pins carry no functional data, and a clock pin ends every search
SCAN_PINS = ("SE", "SI")


class UnitError(Exception):
    pass


def cell_pins(model_paths):
    """Output pins of each cell, and the cells that take a clock, from the cell models."""
    outputs = {}
    clocked = set()
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(word.strip() for word in declaration.group(1).split(","))
            outputs[name] = pins
            if re.search(r"^\s*input\s+[^;]*\bCLK\b", body, re.M):
                clocked.add(name)
    if not outputs:
        raise UnitError("no cell model read")
    return outputs, clocked


def register_unit(name):
    for pattern, unit in BLOCK_REGISTERS + BLOCK_GATES:
        if pattern.search(name):
            return unit
    return None


def block_logic_units(path, module_name, model_paths):
    """Unit of each unnamed logic cell of the block, by the registers that it feeds.

    A search goes forward through logic and buffers up to the data or enable pins of registers and
    clock gates. Logic that feeds registers of more than one unit is shared control.
    """
    modules = netlist.read([path])
    if module_name not in modules:
        raise UnitError(f"{path}: no module {module_name}")
    outputs, clocked = cell_pins(model_paths)
    module = modules[module_name]
    readers = {}
    driven = {}
    for instance in module.instances:
        name = instance.name.replace("\\", "")
        if instance.cell not in outputs:
            raise UnitError(f"{path}: no model of cell {instance.cell}")
        for pin, bits in instance.pins.items():
            if len(bits) != 1 or netlist.is_constant(bits[0]):
                continue
            net = bits[0].replace("\\", "")
            if pin in outputs[instance.cell]:
                driven.setdefault(name, []).append(net)
            elif instance.cell in clocked:
                if pin != "CLK" and pin not in SCAN_PINS:
                    readers.setdefault(net, []).append((name, None))
            else:
                readers.setdefault(net, []).append((name, True))
    for left, right in module.assigns:
        readers.setdefault(right.replace("\\", ""), []).append((left.replace("\\", ""), False))

    units = {}
    for instance in module.instances:
        name = instance.name.replace("\\", "")
        if not UNNAMED.match(name):
            continue
        found = set()
        seen = {name}
        todo = list(driven.get(name, []))
        nets = set(todo)
        while todo:
            net = todo.pop()
            for reader, logic in readers.get(net, []):
                if logic is None:
                    unit = register_unit(reader)
                    if unit is None:
                        raise UnitError(f"{path}: register {reader} belongs to no unit")
                    found.add(unit)
                    continue
                if logic is False:
                    targets = [reader]
                elif reader in seen:
                    continue
                else:
                    seen.add(reader)
                    targets = driven.get(reader, [])
                for target in targets:
                    if target not in nets:
                        nets.add(target)
                        todo.append(target)
        units[name] = found.pop() if len(found) == 1 else "reset and shared control"
    return units


class Classifier:
    def __init__(self, block_netlist, block_module, model_paths):
        self.logic = block_logic_units(block_netlist, block_module, model_paths)

    def unit(self, name):
        """Unit of a leaf cell by its full name, where a block's cells are INSTANCE/NAME."""
        if "/" in name:
            leaf = name.split("/", 1)[1]
            if leaf.startswith("spare_"):
                return "tile spare cells"
            if CLOCK_CELL.search(leaf):
                return "tile clock tree and gates"
            if FLOW_CELL.match(leaf):
                return "tile port, hold and repair buffers"
            unit = register_unit(leaf) or self.logic.get(leaf)
            if unit is None:
                raise UnitError(f"cell {name} belongs to no unit")
            return unit
        if name.startswith("spare_"):
            return "band spare cells"
        if CLOCK_CELL.search(name):
            return "band clock trunk, trees and gates"
        for prefix, unit in BAND_PREFIXES:
            if name.startswith(prefix):
                return unit
        if FLOW_CELL.match(name) or UNNAMED.match(name):
            return "rest of the band"
        raise UnitError(f"cell {name} belongs to no unit")
