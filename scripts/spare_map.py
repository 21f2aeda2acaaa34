#!/usr/bin/env python3
"""Map a functional ECO patch onto the free spare cells of a routed layout, for a metal-only change."""

import argparse
import json
import math
import sys
from types import SimpleNamespace

from spare_reach import LOAD_CLASSES, MIX, SPARE_FLAVOUR, Failure, Layout, Library, Spares, manhattan, slew_reach

BUFFER_LOADS = 16
PAIR_PENALTY_UM = 10.0


def fail(message):
    print(f"SPARE MAP FAIL: {message}")
    sys.exit(1)


class Mapper:
    def __init__(self, layout, spares, library, limits):
        self.layout = layout
        self.spares = spares
        self.library = library
        self.limits = limits
        self.taken = set()
        self.reaches = {}
        # the spare input with the largest capacitance at the slow corner bounds every reach
        self.spare_pin_ff = max(library.cell(MIX[kind][0] + SPARE_FLAVOUR).input_capacitance()[0]
                                for kind in LOAD_CLASSES)

    def reach(self, net):
        driver, pin = self.layout.driver(net)
        if net not in self.reaches:
            master = self.layout.components[driver][0]
            length, arc, short = slew_reach(self.library, master, pin, self.limits, self.spare_pin_ff)
            if short:
                raise Failure(f"the driver of {net} ({master}) reaches no spare within its slew limit")
            self.reaches[net] = (driver, master, length)
        return self.reaches[net]

    def free(self, kind):
        return [name for name, free in self.spares.free.items()
                if free and name not in self.taken and self.spares.kind(name) == kind]

    def within(self, net, name):
        driver, _, length = self.reach(net)
        return manhattan(self.layout.centre(driver), self.spares.centres[name]) <= length

    def cost(self, net, names, register):
        """Wire from the old net's driver through the spares to the register, as a Manhattan length."""
        points = [self.layout.centre(self.reach(net)[0])] + [self.spares.centres[name] for name in names] + \
            [self.layout.centre(register)]
        return sum(manhattan(points[index], points[index + 1]) for index in range(len(points) - 1))

    def assign(self, requests, single, first, second):
        """Each request (register, old net) gets a free spare of class single, or a pair of the classes first
        and second from one cluster, by the shortest wire within the old net's reach. A pair counts
        PAIR_PENALTY_UM more, for its second gate's delay."""
        offers = []
        for register, net in requests:
            for name in self.free(single):
                if self.within(net, name):
                    offers.append((self.cost(net, [name], register), register, (name,)))
            for gate in self.free(first):
                if not self.within(net, gate):
                    continue
                cluster = gate.split("_")[1]
                for inverter in self.free(second):
                    if inverter.split("_")[1] == cluster:
                        cost = self.cost(net, [gate, inverter], register) + PAIR_PENALTY_UM
                        offers.append((cost, register, (gate, inverter)))
        offers.sort()
        chosen = {}
        for cost, register, names in offers:
            if register in chosen or any(name in self.taken for name in names):
                continue
            chosen[register] = (names, cost)
            self.taken.update(names)
        for register, net in requests:
            if register not in chosen:
                raise Failure(f"no free {single}, or {first} with {second}, within the reach of {net} for {register}")
        return chosen


def split_groups(items, limit):
    if len(items) <= limit:
        return [items]
    xs = [item[1][0] for item in items]
    ys = [item[1][1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: item[1][axis])
    half = len(ordered) // 2
    return split_groups(ordered[:half], limit) + split_groups(ordered[half:], limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--max-transition-ps", type=float, default=320.0)
    parser.add_argument("--input-slew-ps", type=float, default=320.0)
    parser.add_argument("--wire-cap-ff-per-um", type=float, default=0.173)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.patch) as handle:
            patch = json.load(handle)
        layout = Layout(arguments.def_path, arguments.lef)
        spares = Spares(layout)
        library = Library(arguments.liberty)
        limits = SimpleNamespace(max_transition_ps=arguments.max_transition_ps,
                                 input_slew_ps=arguments.input_slew_ps,
                                 wire_cap_ff_per_um=arguments.wire_cap_ff_per_um)
        mapper = Mapper(layout, spares, library, limits)

        requests = {"and": [], "or": []}
        sides = {}
        for entry in patch["patches"]:
            register = entry["instance"]
            if register not in layout.components:
                raise Failure(f"register {register} is not in the layout")
            if entry["form"] not in requests or len(entry["sides"]) != 1:
                raise Failure(f"{register}: form {entry['form']} has no spare mapping")
            net = layout.pin_net.get((register, "D"))
            if net is None:
                raise Failure(f"register {register} has no net on D")
            requests[entry["form"]].append((register, net))
            sides[register] = entry["sides"][0]

        gates = mapper.assign(requests["and"], "and2", "nand2", "inv")
        gates.update(mapper.assign(requests["or"], "or2", "nor2", "inv"))

        # Side nets with a buffer in the patch feed their new loads through spare buffers, one for each
        # group of at most 16 loads split by location, each the free buffer nearest its group's centre.
        buffered = {}
        for net, _ in patch.get("buffers", {}).items():
            loads = [(register, spares.centres[gates[register][0][0]]) for register, side in sides.items()
                     if side == net]
            for group in split_groups(loads, BUFFER_LOADS):
                centre = (sum(point[0] for _, point in group) / len(group),
                          sum(point[1] for _, point in group) / len(group))
                candidates = [name for name in mapper.free("buf") if mapper.within(net, name)]
                if not candidates:
                    raise Failure(f"no free buffer within the reach of {net}")
                buffer = min(candidates, key=lambda name: manhattan(spares.centres[name], centre))
                mapper.taken.add(buffer)
                for register, _ in group:
                    buffered[register] = buffer
        for register, side in sides.items():
            mapper.reach(side)
    except (Failure, OSError, KeyError, ValueError) as error:
        fail(error)

    # connections: every used spare's inputs and output, and each register's D pin
    connections = []
    new_nets = []
    touched = set()
    used = []
    for buffer in sorted(set(buffered.values())):
        side = next(sides[register] for register, name in buffered.items() if name == buffer)
        output = f"{buffer}_y"
        connections.append((buffer, "A", side))
        connections.append((buffer, "Y", output))
        new_nets.append(output)
        touched.update([side, output])
        used.append({"spare": buffer, "class": "buf", "serves": side,
                     "distance_um": round(manhattan(layout.centre(mapper.reach(side)[0]), spares.centres[buffer]), 2)})
    register_nets = []
    for register in sorted(gates):
        names, cost = gates[register]
        old_net = layout.pin_net[(register, "D")]
        side = buffered.get(register)
        side_net = f"{side}_y" if side else sides[register]
        output = f"{names[-1]}_y"
        connections.append((names[0], "A", old_net))
        connections.append((names[0], "B", side_net))
        if len(names) == 2:
            middle = f"{names[0]}_y"
            connections.append((names[0], "Y", middle))
            connections.append((names[1], "A", middle))
            new_nets.append(middle)
            touched.add(middle)
        connections.append((names[-1], "Y", output))
        new_nets.append(output)
        register_nets.append((register, output))
        touched.update([old_net, side_net, output])
        for name in names:
            used.append({"spare": name, "class": spares.kind(name), "serves": register,
                         "distance_um": round(cost, 2)})
    # Planned new wire, as Manhattan lengths: each data net's detour through its spares less the old
    # direct wire, the star from each buffer to its gates, and each side net's branch to its spares.
    planned = 0.0
    for register in gates:
        names, cost = gates[register]
        driver = mapper.reach(layout.pin_net[(register, "D")])[0]
        planned += mapper.cost(layout.pin_net[(register, "D")], names, register) - \
            manhattan(layout.centre(driver), layout.centre(register))
        side = buffered.get(register)
        if side:
            planned += manhattan(spares.centres[side], spares.centres[names[0]])
        else:
            planned += manhattan(layout.centre(mapper.reach(sides[register])[0]), spares.centres[names[0]])
    for buffer in set(buffered.values()):
        side = next(sides[register] for register, name in buffered.items() if name == buffer)
        planned += manhattan(layout.centre(mapper.reach(side)[0]), spares.centres[buffer])

    clusters = sorted({int(entry["spare"].split("_")[1]) for entry in used})
    tie_nets = [layout.pin_net[(f"spare_{cluster}_tie_0", "L")] for cluster in clusters]
    touched.update(tie_nets)

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# generated by scripts/spare_map.py from {arguments.patch} and {arguments.def_path}\n")
        handle.write("set metal_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set metal_connections {\n" +
                     "".join(f"  {{{inst} {pin} {{{net}}}}}\n" for inst, pin, net in connections) + "}\n")
        handle.write("set metal_registers {\n" +
                     "".join(f"  {{{{{register}}} {{{net}}}}}\n" for register, net in register_nets) + "}\n")
        handle.write("set metal_tie_nets {\n" + "".join(f"  {net}\n" for net in tie_nets) + "}\n")
        handle.write("set metal_touched_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(touched)) + "}\n")

    summary = {
        "spares": used,
        "registers": [register for register, _ in register_nets],
        "clusters": clusters,
        "new_nets": new_nets,
        "touched_nets": sorted(touched),
        "planned_wire_um": round(planned, 1),
        "reaches": {net: {"driver": driver, "master": master, "reach_um": round(length, 1)}
                    for net, (driver, master, length) in mapper.reaches.items()},
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    by_class = {}
    for entry in used:
        by_class[entry["class"]] = by_class.get(entry["class"], 0) + 1
    longest = max(used, key=lambda entry: entry["distance_um"])
    lines = [
        f"registers patched: {len(register_nets)}",
        "spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(by_class.items())),
        f"clusters touched: {len(clusters)}",
        f"new nets: {len(new_nets)}",
        f"nets rerouted: {len(touched)} ({len(register_nets)} old data nets, {len(new_nets)} new nets, "
        f"{len(touched) - len(register_nets) - len(new_nets) - len(tie_nets)} side nets, {len(tie_nets)} tie nets)",
        f"longest wire through a spare: {longest['distance_um']} um ({longest['spare']} for {longest['serves']})",
        f"planned new wire: {planned:.0f} um",
        "",
        "driver reach at the slow corner:",
    ]
    for net, (driver, master, length) in sorted(mapper.reaches.items()):
        lines.append(f"  {net}: {driver} {master} {length:.1f} um")
    lines += ["", "spare class cluster serves wire_um"]
    for entry in used:
        lines.append(f"{entry['spare']} {entry['class']} {entry['spare'].split('_')[1]} {entry['serves']} "
                     f"{entry['distance_um']}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    print(f"SPARE MAP PASS: {len(register_nets)} registers from {len(used)} spares in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
