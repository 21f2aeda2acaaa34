#!/usr/bin/env python3
"""Trace the scan chains of a netlist, and judge a shift simulation through them."""

import argparse
import json
import random
import re
import sys

import netlist

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SHIFT_MARGIN = 64


class ChainError(Exception):
    pass


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


class Level:
    """One module with its connectivity, for tracing."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.aliases = {}
        self.flops = []
        self.spares = []
        tie_low = set()
        for instance in module.instances:
            if instance.cell.startswith("TIELO"):
                tie_low.update(instance.pins.get("L", []))
        for instance in module.instances:
            block = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block is not None:
                    if block.directions.get(pin) != "input":
                        continue
                    for port_bit, net in zip(block.bits(pin), bits):
                        self.loads.setdefault(net, []).append((instance, pin, port_bit))
                elif pin not in CELL_OUTPUTS:
                    for net in bits:
                        self.loads.setdefault(net, []).append((instance, pin, pin))
            if cell_kind(instance.cell) == "flop":
                self.flops.append(instance)
        # a spare flip-flop keeps every input on a tie-low cell and belongs to no chain
        for instance in list(self.flops):
            inputs = [net for pin, bits in instance.pins.items() if pin not in CELL_OUTPUTS for net in bits]
            if instance.name.lstrip("\\").startswith("spare_") and inputs and \
                    all(net in tie_low or net == "1'b0" for net in inputs):
                self.flops.remove(instance)
                self.spares.append(instance)
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
        self.outputs = set()
        for port in module.ports:
            if module.directions.get(port) == "output":
                self.outputs.update(module.bits(port))

    def next_links(self, net):
        """Chain elements that a net reaches through buffers, inverters and assigns."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, parity, None))
            for alias in self.aliases.get(current, []):
                stack.append((alias, parity))
            for instance, pin, port_bit in self.loads.get(current, []):
                kind = cell_kind(instance.cell)
                if instance.cell in self.modules:
                    if port_bit.startswith("scan_in["):
                        found.append(("block", instance, parity, port_bit))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", instance, parity, None))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = instance.pins.get("Y", [])
                    if output:
                        stack.append((output[0], parity ^ (kind == "inverter")))
        return found


def trace_chain(levels, module_name, start_bit, path=""):
    """Length, inversions and the last port bit of the chain that starts at a scan input port bit."""
    level = levels[module_name]
    net = start_bit
    length = 0
    inversions = 0
    members = []
    visited = set()
    while True:
        links = level.next_links(net)
        if not links:
            if not members and not level.loads.get(start_bit) and start_bit not in level.aliases:
                raise ChainError(f"{path}{start_bit} drives nothing (chains not stitched)")
            raise ChainError(f"{path}{start_bit}: the chain stops at net {net} after {length} flip-flops")
        if len(links) > 1:
            names = ", ".join(link_name(link) for link in links[:4])
            raise ChainError(f"{path}{start_bit}: net {net} reaches {len(links)} chain elements ({names})")
        kind, target, parity, port_bit = links[0]
        inversions += parity
        if kind == "port":
            return {"length": length, "inversions": inversions, "end": target, "members": members}
        if kind == "flop":
            output_pin = "QN" if "QN" in target.pins else "Q"
            inversions += output_pin == "QN"
            if target.name in visited:
                raise ChainError(f"{path}{start_bit}: the chain loops at {target.name}")
            visited.add(target.name)
            length += 1
            members.append(path + target.name.lstrip("\\"))
            net = target.pins[output_pin][0]
            continue
        block = levels[target.cell]
        inner = trace_chain(levels, target.cell, port_bit, path + target.name.lstrip("\\") + "/")
        length += inner["length"]
        inversions += inner["inversions"]
        members.extend(inner["members"])
        end_pin = inner["end"].split("[")[0]
        connection = dict(zip(block.module.bits(end_pin), target.pins.get(end_pin, [])))
        if inner["end"] not in connection:
            raise ChainError(f"{path}{target.name}: {inner['end']} is not connected")
        net = connection[inner["end"]]


def link_name(link):
    kind, target, _, port_bit = link
    if kind == "port":
        return target
    if kind == "block":
        return f"{target.name}.{port_bit}"
    return f"{target.name}.SI"


def count_flops(levels, module_name):
    level = levels[module_name]
    total = len(level.flops)
    for instance in level.module.instances:
        if instance.cell in levels:
            total += count_flops(levels, instance.cell)
    return total


def spare_names(levels, module_name, prefix=""):
    level = levels[module_name]
    names = [prefix + instance.name.lstrip("\\") for instance in level.spares]
    for instance in level.module.instances:
        if instance.cell in levels:
            names += spare_names(levels, instance.cell, prefix + instance.name.lstrip("\\") + "/")
    return names


def read_report(path):
    """Chains of a flow's chain report: {index: (length or None, inversions or None)}.

    The report is a table whose header names at least a chain and a length column, and maybe an
    inversions column. A row starts with the chain's number or its scan_in[N]. Other lines are text.
    A length that is not a number (a chain that runs through a block) is left to the block's report.
    """
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    header = None
    chains = {}
    for number, line in enumerate(lines, 1):
        cells = [cell for cell in re.split(r"[\s|,]+", line.strip().lstrip("#")) if cell]
        if not cells:
            continue
        lowered = [cell.lower() for cell in cells]
        if header is None:
            if "chain" in lowered and "length" in lowered:
                header = lowered
            continue
        match = re.fullmatch(r"(?:scan_in\[(\d+)\]|(?:chain)?(\d+))", lowered[0])
        if not match:
            continue
        index = int(match.group(1) or match.group(2))
        position = header.index("length")
        if len(cells) <= position:
            raise ChainError(f"{path}:{number}: row not understood: {line}")
        length = int(cells[position]) if cells[position].isdigit() else None
        inversions = None
        for key in ("inversions", "inverted", "polarity", "inverts"):
            if key in header and length is not None:
                if len(cells) <= header.index(key):
                    raise ChainError(f"{path}:{number}: row not understood: {line}")
                inversions = parse_polarity(cells[header.index(key)], path, number)
        if index in chains:
            raise ChainError(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (length, inversions)
    if header is None:
        raise ChainError(f"{path}: no header with chain and length columns")
    if not chains:
        raise ChainError(f"{path}: no chains listed")
    return chains


def parse_polarity(text, path, number):
    lowered = text.lower()
    if lowered.isdigit():
        return int(lowered)
    if lowered in ("yes", "true", "inverted", "inverting", "odd"):
        return 1
    if lowered in ("no", "false", "none", "even", "same", "true_polarity"):
        return 0
    raise ChainError(f"{path}:{number}: inversions '{text}' not understood")


def write_bench(path, module, cycles, seed):
    width = len(module.bits("scan_in"))
    generator = random.Random(seed)
    patterns = {}
    for index in range(width):
        bits = [generator.getrandbits(1) for _ in range(cycles)]
        patterns[index] = bits
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  logic clk = 1'b0;")
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  logic [CYCLES-1:0] pattern [{width}];")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("clk", "apb_clk"):
            connections.append(f".{port}(clk)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // shift: the pattern bit of cycle n enters before edge n, and scan_out is read before it")
    lines.append("  initial begin")
    for index, bits in patterns.items():
        value = sum(bit << position for position, bit in enumerate(bits))
        lines.append(f"    pattern[{index}] = {cycles}'h{value:x};")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    lines.append(f"      for (int k = 0; k < {width}; k++) scan_in[k] = pattern[k][n];")
    lines.append("      #4;")
    lines.append("      $display(\"SCAN %0d %b\", n, scan_out);")
    lines.append("      #1 clk = 1'b1;")
    lines.append("      #5 clk = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"SCAN END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return patterns


def command_trace(args):
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise ChainError(f"module {args.top} not in {' '.join(args.netlist)}")
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = modules[args.top]
    width = len(top.bits("scan_in"))

    reports = {}
    report_problems = []
    for spec in args.report:
        module_name, path = spec.split("=", 1)
        try:
            reports[module_name] = read_report(path)
        except FileNotFoundError:
            report_problems.append(f"no chain report {path}")
        except ChainError as error:
            report_problems.append(str(error))

    chains = {}
    problems = []
    for index in range(width):
        start = f"scan_in[{index}]"
        try:
            chain = trace_chain(levels, args.top, start)
        except ChainError as error:
            problems.append(str(error))
            continue
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"{start} ends at {chain['end']}")
            continue
        chains[index] = chain

    on_chains = sum(chain["length"] for chain in chains.values())
    members = [name for chain in chains.values() for name in chain["members"]]
    if len(set(members)) != len(members):
        problems.append("a flip-flop lies on two chains")
    total = count_flops(levels, args.top)

    # The shift is judged against the lengths that the flow reports: the top's own chains from its
    # report, and a chain through a block from the block's report. A chain that could not be traced
    # is still shifted at its reported length.
    def claimed_for(index):
        claimed = reports.get(args.top, {}).get(index)
        if claimed is None or claimed[0] is None:
            claimed = None
            entry = chain_first_block_pin(levels, args.top, f"scan_in[{index}]")
            if entry and entry[0].cell in reports:
                inner_index = int(re.search(r"\[(\d+)\]", entry[1]).group(1))
                claimed = reports[entry[0].cell].get(inner_index)
        if claimed is None or claimed[0] is None:
            return None
        return claimed

    expected = {}
    for index in range(width):
        chain = chains.get(index)
        if chain is not None:
            expected[index] = {"length": chain["length"], "inversions": chain["inversions"] % 2}
        if report_problems:
            continue
        claimed = claimed_for(index)
        if claimed is None:
            if chain is not None:
                report_problems.append(f"scan_in[{index}] is not in a chain report")
            continue
        length, inversions = claimed
        if chain is not None and length != chain["length"]:
            report_problems.append(f"scan_in[{index}]: the report gives {length} flip-flops, the netlist "
                                   f"{chain['length']}")
        if chain is not None and inversions is not None and inversions % 2 != chain["inversions"] % 2:
            report_problems.append(f"scan_in[{index}]: the report's polarity differs from the netlist's")
        entry = expected.setdefault(index, {"length": length, "inversions": 0})
        entry["length"] = length
        if inversions is not None:
            entry["inversions"] = inversions % 2

    longest = max([entry["length"] for entry in expected.values()] + [0])
    cycles = longest + SHIFT_MARGIN
    patterns = write_bench(args.bench, top, cycles, args.seed) if expected else {}
    summary = {
        "top": args.top,
        "width": width,
        "cycles": cycles,
        "chains": expected,
        "patterns": {index: "".join(map(str, bits)) for index, bits in patterns.items()},
        "flops": total,
        "traced": sorted(chains),
        "on_chains": on_chains,
        "problems": problems + report_problems,
        "spares": spare_names(levels, args.top),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle)
    print(f"scan: {len(chains)} of {width} chains traced, {on_chains} of {total} scan flip-flops on them")
    if summary["spares"]:
        print(f"scan: {len(summary['spares'])} spare flip-flops with every input tied low, on no chain")
    for problem in summary["problems"][:12]:
        print(f"scan: {problem}")
    return 0


def chain_first_block_pin(levels, module_name, start_bit):
    """The block instance and port bit where a chain of the top enters its first block, if any."""
    level = levels[module_name]
    net = start_bit
    for _ in range(100000):
        links = level.next_links(net)
        if len(links) != 1:
            return None
        kind, target, _, port_bit = links[0]
        if kind == "block":
            return target, port_bit
        if kind == "port":
            return None
        net = target.pins["QN" if "QN" in target.pins else "Q"][0]
    return None


def command_judge(args):
    try:
        with open(args.summary) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"SCAN FAIL {args.label}: no chain trace ({error})")
        return 1
    problems = list(summary["problems"])
    width = summary["width"]
    chains = {int(index): entry for index, entry in summary["chains"].items()}
    missing = [index for index in range(width) if index not in chains]
    if missing and not problems:
        problems.append(f"chains {missing} not traced")

    samples = {}
    finished = False
    if chains:
        try:
            with open(args.log) as handle:
                for line in handle:
                    words = line.split()
                    if words[:2] == ["SCAN", "END"]:
                        finished = True
                    elif len(words) == 3 and words[0] == "SCAN":
                        samples[int(words[1])] = words[2]
        except OSError as error:
            problems.append(f"no simulation log ({error.strerror})")
        if not finished:
            problems.append("the shift simulation did not finish")

    shifted = []
    for index, entry in sorted(chains.items()):
        length = entry["length"]
        polarity = entry["inversions"] % 2
        pattern = summary["patterns"].get(str(index), "")
        wrong = 0
        checked = 0
        for cycle in range(length, summary["cycles"]):
            value = samples.get(cycle)
            if value is None or len(value) != width:
                wrong += 1
                continue
            seen = value[width - 1 - index]
            wanted = str(int(pattern[cycle - length]) ^ polarity)
            checked += 1
            if seen != wanted:
                wrong += 1
        if wrong or not checked:
            problems.append(f"chain {index} ({length} flip-flops): {wrong} of {summary['cycles'] - length} "
                            f"shifted bits wrong")
        else:
            shifted.append(length)

    if summary["on_chains"] != summary["flops"] and len(summary["traced"]) == width:
        problems.append(f"{summary['flops'] - summary['on_chains']} scan flip-flops on no chain")
    if problems:
        more = f" (and {len(problems) - 3} more)" if len(problems) > 3 else ""
        print(f"SCAN FAIL {args.label}: " + "; ".join(problems[:3]) + more)
        return 1
    spares = summary.get("spares", [])
    spare_note = ""
    if spares:
        spare_list = args.summary.rsplit(".", 1)[0] + "_spares.txt"
        with open(spare_list, "w") as handle:
            handle.write("".join(f"{name} spare, clock, data and scan inputs tied low\n" for name in spares))
        spare_note = f"; {len(spares)} spare flip-flops off the chains, listed in {spare_list}"
    print(f"SCAN PASS {args.label}: {len(shifted)} chains shifted, {min(shifted)} to {max(shifted)} flip-flops, "
          f"{summary['on_chains']} of {summary['flops']} scan flip-flops{spare_note}")
    return 0


def command_cut(args):
    modules = netlist.read([args.netlist])
    top = modules[args.top]
    levels = {name: Level(module, modules) for name, module in modules.items()}
    chain = trace_chain(levels, args.top, f"scan_in[{args.chain}]")
    if chain["length"] < 3:
        raise ChainError(f"scan_in[{args.chain}] has no inner link to cut")
    victim = chain["members"][chain["length"] // 2]
    if "/" in victim:
        raise ChainError(f"{victim} lies in a block; cut a chain of the block's own netlist")
    instance = next(item for item in top.instances if item.name.lstrip("\\") == victim)
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(instance.name + " ")
    if start < 0:
        raise ChainError(f"instance {instance.name} not found in the text")
    end = text.find(";", start)
    body = text[start:end]
    changed = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body, count=1)
    if changed == body:
        raise ChainError(f"{instance.name} has no SI connection to cut")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"scan: chain {args.chain} cut before {victim}, flip-flop {chain['length'] // 2 + 1} of "
          f"{chain['length']}, whose scan input is tied low")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--report", action="append", default=[], help="MODULE=FILE, the flow's chain report")
    trace.add_argument("--bench", required=True)
    trace.add_argument("--summary", required=True)
    trace.add_argument("--seed", type=int, default=1)
    judge = commands.add_parser("judge")
    judge.add_argument("--label", required=True)
    judge.add_argument("--summary", required=True)
    judge.add_argument("--log", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--top", required=True)
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chain", type=int, default=0)
    cut.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return {"trace": command_trace, "judge": command_judge, "cut": command_cut}[args.command](args)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
