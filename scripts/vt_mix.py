#!/usr/bin/env python3
"""Count the standard cells of a netlist by unit and threshold voltage flavour."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(SL|L|R))\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = re.split(r"(?<=[^\\])[./]", name)
    if len(parts) == 1 or name.startswith("_"):
        return "(top level, repair and tree cells)"
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance name that make a unit")
    arguments = parser.parse_args()

    counts = {}
    for match in CELL.finditer(arguments.netlist.read_text()):
        cell, flavour, name = match.groups()
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        row = counts.setdefault(unit_of(name, arguments.depth), {"LVT": 0, "RVT": 0, "SLVT": 0})
        row[FLAVOURS[flavour]] += 1
    if not counts:
        print(f"VT MIX FAIL: no standard cell found in {arguments.netlist}")
        sys.exit(1)

    width = max(len(unit) for unit in counts) + 2
    print(f"{'unit':<{width}}{'cells':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'SLVT %':>8}")
    total = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for unit in sorted(counts):
        row = counts[unit]
        cells = sum(row.values())
        for flavour in total:
            total[flavour] += row[flavour]
        print(f"{unit:<{width}}{cells:>8}{row['LVT']:>8}{row['RVT']:>8}{row['SLVT']:>8}{100.0 * row['SLVT'] / cells:>8.1f}")
    cells = sum(total.values())
    print(f"{'total':<{width}}{cells:>8}{total['LVT']:>8}{total['RVT']:>8}{total['SLVT']:>8}{100.0 * total['SLVT'] / cells:>8.1f}")


if __name__ == "__main__":
    main()
