#!/usr/bin/env python3
"""Derive a functional ECO patch from two synthesized netlists of the same design.

Registers of the released and the patched netlist are paired by their RTL names, with the suffix that
synthesis adds (the reset value among it) stripped. Both netlists are simulated from the same random
values of every register, input and block output, and each pair whose next state differs gets the
smallest patch, from a fixed list of forms, that turns the released next state into the new one using
only nets that the released netlist already has. A patch is accepted only if it holds on every vector
and, where the cones are small enough, on every value of their inputs."""

import argparse
import gzip
import itertools
import json
import random
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
VECTORS_PER_DENSITY = 16384
EXHAUSTIVE_LIMIT = 22
PAIR_CANDIDATES = 400


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# liberty functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", text)


class Expression:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_unary())
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        else:
            token = self.take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return {node[1]}
        if kind == "const":
            return set()
        if kind == "not":
            return self.pins(node[1])
        return set().union(*(self.pins(child) for child in node[1]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, mask, node[1])
        results = [self.evaluate(values, mask, child) for child in node[1]]
        value = results[0]
        for other in results[1:]:
            if kind == "and":
                value &= other
            elif kind == "or":
                value |= other
            else:
                value ^= other
        return value


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body[pin.end():])
                direction = re.search(r"direction\s*:\s*(\w+)", body[pin.end():])
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells[name] = {"sequential": sequential,
                           "outputs": {} if sequential else {pin: Expression(f) for pin, f in outputs.items()}}
    return cells


# netlists

NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'b[01]")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.inputs = []
        for declaration in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
            name = clean(declaration.group(4))
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.append(f"{name}[{bit}]")
            else:
                self.inputs.append(name)
        if re.search(r"^\s*assign\s", text, re.M):
            fail(f"{path}: assign statements are not read")
        self.instances = {}
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);",
                                 text, re.M | re.S):
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if pin.group(2).strip():
                    pins[pin.group(1)] = clean(pin.group(2))
            self.instances[name] = (cell, pins)


def register_key(name):
    return SUFFIX.sub("", name)


class Model:
    """Values of every net of a netlist for the shared random vectors."""

    def __init__(self, netlist, cells, variables, mask, register_output):
        self.netlist = netlist
        self.mask = mask
        self.drivers = {}
        self.registers = {}
        self.values = {}
        self.cones = {}
        blocks = []
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                blocks.append((name, pins))
                continue
            if library["sequential"]:
                if "D" in pins:
                    self.registers[register_key(name)] = name
                for pin, net in pins.items():
                    if pin in register_output:
                        key = f"register {register_key(name)}"
                        self.set_variable(net, variables(key), register_output[pin], {key})
                    elif pin == "GCLK":
                        key = f"output {name}/{pin}"
                        self.set_variable(net, variables(key), False, {key})
                continue
            for pin, expression in library["outputs"].items():
                if pin in pins:
                    self.drivers[pins[pin]] = (name, expression, pins)

        # a block's pins that nothing else drives are its outputs
        for name, pins in blocks:
            for pin, net in pins.items():
                if net not in self.drivers and net not in self.values and net not in netlist.inputs:
                    key = f"output {name}/{pin}"
                    self.set_variable(net, variables(key), False, {key})
        for port in netlist.inputs:
            self.set_variable(port, variables(f"input {port}"), False, {f"input {port}"})
        self.values["1'b0"] = 0
        self.values["1'b1"] = mask
        self.cones["1'b0"] = self.cones["1'b1"] = frozenset()

    def set_variable(self, net, value, inverted, support):
        self.values[net] = self.mask ^ value if inverted else value
        self.cones[net] = frozenset(support)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                fail(f"net {current} has no driver")
            _, expression, pins = self.drivers[current]
            missing = [pins[pin] for pin in expression.pins() if pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.values[pins[pin]] for pin in expression.pins()}
            self.values[current] = expression.evaluate(inputs, self.mask)
            self.cones[current] = frozenset().union(*(self.cones[pins[pin]] for pin in expression.pins()))
            stack.pop()
        return self.values[net]

    def data_net(self, register):
        _, pins = self.netlist.instances[self.registers[register]]
        return pins["D"]

    def evaluate_all(self):
        for net in list(self.drivers):
            self.value(net)

    def cells_in_cone(self, net):
        if not hasattr(self, "cone_sizes"):
            self.cone_sizes = {}
        if net in self.cone_sizes:
            return self.cone_sizes[net]
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.drivers and current not in seen:
                seen.add(current)
                _, expression, pins = self.drivers[current]
                stack.extend(pins[pin] for pin in expression.pins())
        self.cone_sizes[net] = len(seen)
        return len(seen)


def random_values(seed):
    """Each input draws its bits at densities of 1/2, 1/8, 7/8 and 1/64, so that long decodes are hit."""
    generator = random.Random(seed)
    width = VECTORS_PER_DENSITY
    table = {}

    def draw(count, combine):
        word = generator.getrandbits(width)
        for _ in range(count - 1):
            word = combine(word, generator.getrandbits(width))
        return word

    def variable(key):
        if key not in table:
            words = [draw(1, None), draw(3, lambda a, b: a & b), draw(3, lambda a, b: a | b),
                     draw(6, lambda a, b: a & b)]
            value = 0
            for word in words:
                value = (value << width) | word
            table[key] = value
        return table[key]

    return variable, (1 << (width * 4)) - 1


# patch forms: each gives the new next state from the old one and up to two existing nets

FORMS = [
    ("rewire", 0, 0, "the new next state is an existing net"),
    ("and", 1, 1, "AND2 of the old next state and an existing net"),
    ("or", 1, 1, "OR2 of the old next state and an existing net"),
    ("and-or", 2, 1, "AO21: the old next state or both of two existing nets"),
    ("or-and", 2, 1, "OA21: the old next state and either of two existing nets"),
]
# the pin that takes the old next state, then the pins of the existing nets
PINS = {"and": ("A", ["B"]), "or": ("A", ["B"]), "and-or": ("B", ["A1", "A2"]), "or-and": ("B", ["A1", "A2"])}
CELLS = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "and-or": "AO21x1_ASAP7_75t_R",
         "or-and": "OA21x2_ASAP7_75t_R", "buffer": "BUFx4_ASAP7_75t_R"}


def find_patch(old, new_value, old_value, candidates, mask):
    gained = new_value & ~old_value & mask
    lost = old_value & ~new_value & mask
    for net in candidates:
        if old.values[net] == new_value:
            return "rewire", [net]
    if not gained:
        cover = [net for net in candidates if (old.values[net] & new_value) == new_value and not old.values[net] & lost]
        if cover:
            return "and", [min(cover, key=lambda net: (old.cells_in_cone(net), net))]
    if not lost:
        cover = [net for net in candidates if (old.values[net] & gained) == gained
                 and not old.values[net] & ~new_value & mask]
        if cover:
            return "or", [min(cover, key=lambda net: (old.cells_in_cone(net), net))]
        cover = [net for net in candidates if (old.values[net] & gained) == gained]
        cover.sort(key=lambda net: (old.cells_in_cone(net), net))
        cover = cover[:PAIR_CANDIDATES]
        best = None
        for first, second in itertools.combinations(cover, 2):
            term = old.values[first] & old.values[second]
            if not term & ~new_value & mask:
                size = old.cells_in_cone(first) + old.cells_in_cone(second)
                if best is None or size < best[0]:
                    best = (size, [first, second])
        if best:
            return "and-or", best[1]
    if not gained:
        cover = [net for net in candidates if not old.values[net] & lost]
        cover.sort(key=lambda net: (old.cells_in_cone(net), net))
        cover = cover[:PAIR_CANDIDATES]
        best = None
        for first, second in itertools.combinations(cover, 2):
            term = old.values[first] | old.values[second]
            if (term & new_value) == new_value and not term & lost:
                size = old.cells_in_cone(first) + old.cells_in_cone(second)
                if best is None or size < best[0]:
                    best = (size, [first, second])
        if best:
            return "or-and", best[1]
    return None, []


def apply_form(form, old_value, side_values, mask):
    if form == "rewire":
        return side_values[0]
    if form == "and":
        return old_value & side_values[0]
    if form == "or":
        return old_value | side_values[0]
    if form == "and-or":
        return old_value | (side_values[0] & side_values[1])
    return old_value & (side_values[0] | side_values[1])


def exhaustive_check(old, new, register, form, sides):
    """Every value of the cones' inputs, where they are few enough."""
    old_net = old.data_net(register)
    new_net = new.data_net(register)
    support = sorted(old.cones[old_net] | new.cones[new_net] | frozenset().union(*(old.cones[net] for net in sides)))
    if len(support) > EXHAUSTIVE_LIMIT:
        return None, len(support)
    rows = 1 << len(support)
    mask = (1 << rows) - 1
    patterns = {}
    for index, key in enumerate(support):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        value = 0
        repeat = pattern
        width = period
        while width < rows:
            repeat |= repeat << width
            width *= 2
        value = repeat & mask
        patterns[key] = value

    def variables(key):
        return patterns.get(key, 0)

    results = []
    for model in (old, new):
        small = Model(model.netlist, model.cells, variables, mask, model.register_output)
        results.append(small)
    old_small, new_small = results
    old_value = old_small.value(old_net)
    new_value = new_small.value(new_net)
    side_values = [old_small.value(net) for net in sides]
    return apply_form(form, old_value, side_values, mask) == new_value, len(support)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", default="", help="prefix of the nets that a patch may use")
    parser.add_argument("--fanout", type=int, default=8, help="new loads on one net above which it is buffered")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    register_output = {"QN": True, "Q": False}
    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    for netlist in (released, patched):
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells} - {"xbar_tile"})
        if unknown:
            fail(f"cells without a Liberty function: {' '.join(unknown)}")

    variables, mask = random_values(arguments.seed)
    old = Model(released, cells, variables, mask, register_output)
    new = Model(patched, cells, variables, mask, register_output)
    for model in (old, new):
        model.cells = cells
        model.register_output = register_output
    old.evaluate_all()

    unpaired = sorted(set(old.registers) ^ set(new.registers))
    if unpaired:
        fail(f"{len(unpaired)} registers without a partner, first {unpaired[:5]}")
    changed = []
    for register in sorted(old.registers):
        if old.value(old.data_net(register)) != new.value(new.data_net(register)):
            changed.append(register)

    candidates = sorted(net for net in old.values
                        if net.startswith(arguments.scope) or net in released.inputs)
    patches = []
    for register in changed:
        old_value = old.values[old.data_net(register)]
        new_value = new.values[new.data_net(register)]
        form, sides = find_patch(old, new_value, old_value, candidates, mask)
        if form is None:
            fail(f"no patch of the listed forms gives the next state of {register}")
        proved, support = exhaustive_check(old, new, register, form, sides)
        if proved is False:
            fail(f"the patch of {register} holds on the random vectors but not on all {support} inputs")
        patches.append({"register": register, "instance": old.registers[register], "form": form,
                        "sides": sides, "support": support, "proved": bool(proved)})

    # shared side nets with many new loads get one buffer each
    loads = {}
    for patch in patches:
        for net in patch["sides"]:
            loads[net] = loads.get(net, 0) + 1
    buffers = {net: f"eco_buffer_{index}" for index, net in
               enumerate(sorted(net for net, count in loads.items() if count > arguments.fanout))}

    summary = {"registers": len(old.registers), "changed": len(changed), "buffers": buffers, "patches": patches,
               "cells": CELLS, "vectors": mask.bit_length()}
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the released and the patched synthesis\n")
        handle.write("set eco_buffers {\n")
        for net, name in buffers.items():
            handle.write(f"  {{{name} {CELLS['buffer']} {{{net}}}}}\n")
        handle.write("}\nset eco_patches {\n")
        for index, patch in enumerate(patches):
            if patch["form"] == "rewire":
                fail("a rewire patch is not supported by the layout step")
            old_pin, side_pins = PINS[patch["form"]]
            sides = [f"{pin} {{{buffers[net]}_net}}" if net in buffers else f"{pin} {{{net}}}"
                     for pin, net in zip(side_pins, patch["sides"])]
            handle.write(f"  {{eco_cell_{index} {CELLS[patch['form']]} {{{patch['instance']}}} {old_pin}"
                         f" {{{' '.join(sides)}}}}}\n")
        handle.write("}\n")

    added = len(patches) + len(buffers)
    with open(arguments.report, "w") as handle:
        handle.write(f"registers paired by name: {len(old.registers)}\n")
        handle.write(f"random vectors: {mask.bit_length()}\n")
        handle.write(f"registers with a new next state: {len(changed)}\n")
        forms = {}
        for patch in patches:
            forms[patch["form"]] = forms.get(patch["form"], 0) + 1
        for form, count in sorted(forms.items()):
            text = next(description for name, _, _, description in FORMS if name == form)
            handle.write(f"  {count} x {text} ({CELLS[form]})\n")
        for net, name in buffers.items():
            handle.write(f"  buffer {name} ({CELLS['buffer']}) on {net} for {loads[net]} new loads\n")
        handle.write(f"cells added: {added}\n")
        proved = sum(1 for patch in patches if patch["proved"])
        handle.write(f"patches proved on every input of their cones: {proved} of {len(patches)}\n")
        handle.write("no existing net equals any new next state, so every changed register needs a cell\n")
        for patch in patches:
            handle.write(f"{patch['instance']}: {patch['form']} with {' '.join(patch['sides'])}"
                         f" ({patch['support']} inputs{', proved' if patch['proved'] else ''})\n")
    print(f"ECO PATCH: {len(changed)} of {len(old.registers)} registers change, {added} cells added")


if __name__ == "__main__":
    main()
