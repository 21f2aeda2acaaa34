#!/usr/bin/env python3
"""Give the simulator's net activity to the cell pins on each net.

The simulator's SAIF holds the nets of each module instance, while the timer's read_saif takes
activity only from the pins of leaf instances. Each cell pin here takes the record of its net, so
the timer reads the same toggle counts and duty that the simulation recorded.
"""

import argparse
import re
import sys

import netlist

RECORD = re.compile(r"^\((\S+)\s+(\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)(?:\s*\(TC \d+\))?(?:\s*\(IG \d+\))?)\)$")


class SaifError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header lines and {instance path: {net: record}}, paths below the scope as tuples."""
    header = []
    scopes = {}
    stack = []
    in_net = False
    depth = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(None, 1)[1]))
                depth += 1
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                    depth -= 1
                continue
            if in_net:
                match = RECORD.match(line)
                if not match:
                    raise SaifError(f"{path}:{number}: record not understood: {line}")
                scopes.setdefault(tuple(stack), {})[unescape(match.group(1))] = match.group(2)
                continue
            if depth == 0 and not stack:
                header.append(line)
                continue
            raise SaifError(f"{path}:{number}: line not understood: {line}")
    return header, scopes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, as xbar_tb/dut")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlists)
        header, scopes = read_saif(args.saif)
    except (netlist.NetlistError, SaifError, OSError) as error:
        print(f"activity: {error}", file=sys.stderr)
        return 1
    scope = tuple(args.scope.split("/"))
    if scope not in scopes:
        print(f"activity: {args.saif} has no instance {args.scope}", file=sys.stderr)
        return 1

    pins = 0
    missing = 0
    lines = [line for line in header if not line.startswith("(SAIFILE")]
    out = ["(SAIFILE"] + lines

    def write_instance(module, path, indent):
        nonlocal pins, missing
        records = scopes.get(path, {})
        for instance in module.instances:
            block = modules.get(instance.cell)
            if block is not None:
                out.append(f"{indent}(INSTANCE {escape(unescape(instance.name))}")
                write_instance(block, path + (unescape(instance.name),), indent)
                out.append(f"{indent})")
                continue
            entries = []
            for pin, bits in instance.pins.items():
                if len(bits) != 1 or netlist.is_constant(bits[0]):
                    continue
                record = records.get(unescape(bits[0]))
                if record is None:
                    missing += 1
                    continue
                entries.append(f"({pin} {record})")
            if entries:
                pins += len(entries)
                out.append(f"{indent}(INSTANCE {escape(unescape(instance.name))}")
                out.append(f"{indent}(NET")
                out.extend(indent + entry for entry in entries)
                out.append(f"{indent}))")

    for name in scope:
        out.append(f"(INSTANCE {escape(name)}")
    ports = set()
    for port in modules[args.top].ports:
        ports.update(unescape(bit) for bit in modules[args.top].bits(port))
    out.append("(NET")
    out.extend(f"({escape(name)} {record})" for name, record in scopes[scope].items() if name in ports)
    out.append(")")
    write_instance(modules[args.top], scope, "")
    for _ in scope:
        out.append(")")
    out.append(")")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"activity: {pins} cell pins take their net's record, {missing} pins have no record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
