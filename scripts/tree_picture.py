#!/usr/bin/env python3
"""Draw a placed layout's clock gates and tree buffers over its other cells, as ImageMagick drawing commands."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units = None
    die = None
    cells = []
    with open(args.layout) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match or not die_match:
        sys.exit("TREE PICTURE FAIL: no units or die area in %s" % args.layout)
    units = float(match.group(1))
    die = [int(value) / units for value in die_match.groups()]
    section = text.split("\nCOMPONENTS ", 1)
    if len(section) != 2:
        sys.exit("TREE PICTURE FAIL: no components in %s" % args.layout)
    for line in section[1].split("\nEND COMPONENTS", 1)[0].split(";"):
        found = COMPONENT.match(line.replace("\n", " "))
        if found:
            name, master, x, y = found.groups()
            if master not in sizes:
                sys.exit("TREE PICTURE FAIL: %s has no size in the LEF files" % master)
            cells.append((name, master, int(x) / units, int(y) / units))
    if not cells:
        sys.exit("TREE PICTURE FAIL: no placed cells in %s" % args.layout)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def box(x, y, master, grow=0.0):
        width, tall = sizes[master]
        left = (x - die[0] - grow) * scale
        top = height - (y - die[1] + tall + grow) * scale
        return "rectangle %.1f,%.1f %.1f,%.1f" % (left, top, left + (width + 2 * grow) * scale, top + (tall + 2 * grow) * scale)

    gates = [cell for cell in cells if cell[1].startswith("ICG")]
    buffers = [cell for cell in cells if cell[0].startswith("clkbuf")]
    lines = ["viewbox 0 0 %d %d" % (args.width, height), "fill #ffffff", "rectangle 0,0 %d,%d" % (args.width, height),
             "fill #c8c8c8"]
    lines += [box(x, y, master) for name, master, x, y in cells
              if not master.startswith(("FILLER", "TAPCELL", "DECAP")) and not name.startswith("clkbuf")
              and not master.startswith("ICG")]
    lines.append("fill #d6336c")
    lines += [box(x, y, master, 0.3) for name, master, x, y in gates]
    lines.append("fill #1c5fd4")
    lines += [box(x, y, master, 0.3) for name, master, x, y in buffers]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("tree picture: %d gates, %d tree buffers, %d x %d pixels" % (len(gates), len(buffers), args.width, height))


if __name__ == "__main__":
    main()
