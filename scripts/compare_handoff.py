#!/usr/bin/env python3
"""Differences between two sets of hand-off views of the top, view by view, as a reStructuredText table."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

VIEWS = [".gds", ".lef", "_ss.lib", "_tt.lib", "_ff.lib", ".v", ".spef", ".func.sdc", ".shift.sdc"]


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def instances(path):
    text = path.read_text()
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        cell, name = match.groups()
        if cell not in ("module", "input", "output", "wire", "inout"):
            found[name.lstrip("\\")] = cell
    return found


def compare_netlists(released, eco):
    old = instances(released)
    new = instances(eco)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    kinds = {}
    for name in added:
        kinds[new[name]] = kinds.get(new[name], 0) + 1
    ranked = sorted(kinds.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{count} {cell}" for cell, count in ranked[:5])
    if len(ranked) > 5:
        text += f" and {sum(count for _, count in ranked[5:])} of {len(ranked) - 5} other cells"
    return (f"{len(added)} instances added ({text or 'none'}), {len(removed)} removed, "
            f"{len(changed)} of another cell")


def spef_nets(path):
    nets = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("*D_NET"):
            fields = line.split()
            current = fields[1]
            nets[current] = [float(fields[2])]
        elif line.startswith("*END"):
            current = None
    return nets


def compare_parasitics(released, eco):
    old = spef_nets(released)
    new = spef_nets(eco)
    common = set(old) & set(new)
    changed = [name for name in common if abs(old[name][0] - new[name][0]) > 1e-9]
    return (f"{len(new)} nets against {len(old)}: {len(set(new) - set(old))} new, "
            f"{len(set(old) - set(new))} gone, {len(changed)} of another total capacitance "
            "(names of the parasitics' own index, so a changed name map moves them all)")


def liberty_pins(path):
    pins = {}
    text = path.read_text()
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text[match.end():position])]
        pins[match.group(1)] = numbers
    return pins


def compare_liberty(released, eco):
    old = liberty_pins(released)
    new = liberty_pins(eco)
    if set(old) != set(new):
        return f"pins differ: {sorted(set(old) ^ set(new))[:5]}"
    differing = []
    reshaped = []
    largest = 0.0
    for pin in old:
        if old[pin] == new[pin]:
            continue
        if len(old[pin]) != len(new[pin]):
            reshaped.append(pin)
            continue
        differing.append(pin)
        largest = max(largest, max(abs(a - b) for a, b in zip(old[pin], new[pin])))
    if not differing and not reshaped:
        return "every pin's figures equal"
    text = (f"{len(differing)} of {len(old)} pins differ, by at most {largest:.3g} in the library's units "
            f"(first {', '.join(sorted(differing)[:3])})")
    if reshaped:
        names = sorted(reshaped)
        text += f", and the tables of {len(names)} pins changed in size (first {', '.join(names[:3])})"
    return text


def compare_text(released, eco):
    old = released.read_text().splitlines()
    new = eco.read_text().splitlines()
    changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
    return f"{changed} lines differ of {len(old)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, type=Path)
    parser.add_argument("--eco", "--changed", dest="changed", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--level", default="xbar_core", help="file stem of the released views")
    parser.add_argument("--name", help="file stem of the changed views, if it differs")
    parser.add_argument("--against", default="release 1.0", help="the released views' name in the table")
    arguments = parser.parse_args()

    rows = []
    for suffix in VIEWS:
        view = arguments.level + suffix
        released = arguments.released / view
        eco = arguments.changed / ((arguments.name or arguments.level) + suffix)
        for path in (released, eco):
            if not path.is_file():
                print(f"HANDOFF FAIL: {path} is missing")
                sys.exit(1)
        if digest(released) == digest(eco):
            rows.append((view, "equal"))
        elif view.endswith(".v"):
            rows.append((view, compare_netlists(released, eco)))
        elif view.endswith(".spef"):
            rows.append((view, compare_parasitics(released, eco)))
        elif view.endswith(".lib"):
            rows.append((view, compare_liberty(released, eco)))
        elif view.endswith(".gds"):
            rows.append((view, f"differs, {released.stat().st_size} and {eco.stat().st_size} bytes"))
        else:
            rows.append((view, compare_text(released, eco)))

    width = max(len(view) for view, _ in rows) + 4
    text_width = max(len(text) for _, text in rows)
    rule = "=" * width + "  " + "=" * text_width
    lines = [rule, f"{'View':<{width}}  Against {arguments.against}", rule]
    lines += [f"{'``' + view + '``':<{width}}  {text}" for view, text in rows]
    lines.append(rule)
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
