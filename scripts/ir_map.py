#!/usr/bin/env python3
"""Draw the static drop of VDD and VSS over a level as a PNG, from the sign-off run's node voltages."""

import argparse
import csv
import struct
import sys
import tomllib
import zlib

PANEL = 640
MARGIN = 16
BAR = 14
SCALE = 2

# 5 by 7 glyphs for the labels, one string of five columns per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    " ": ["00000"] * 7,
}

BACKGROUND = (255, 255, 255)
EMPTY = (225, 225, 225)
INK = (20, 20, 20)


class MapError(Exception):
    pass


def read_nodes(path):
    """(x, y, volts) of every node, with the columns found by their header."""
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [cell.strip().lower() for cell in next(rows, [])]
        columns = {}
        for index, name in enumerate(header):
            if name in ("x", "x_um") or name.startswith("x "):
                columns["x"] = index
            elif name in ("y", "y_um") or name.startswith("y "):
                columns["y"] = index
            elif "volt" in name or name == "v":
                columns["v"] = index
        if len(columns) != 3:
            raise MapError(f"{path}: header {header} has no x, y and voltage columns")
        nodes = []
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            try:
                nodes.append((float(row[columns["x"]]), float(row[columns["y"]]), float(row[columns["v"]])))
            except (ValueError, IndexError):
                raise MapError(f"{path}:{number}: row not understood: {','.join(row)}")
    if not nodes:
        raise MapError(f"{path}: no nodes")
    return nodes


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (200, 30, 30))]
    for (left, first), (right, second) in zip(stops, stops[1:]):
        if fraction <= right:
            share = (fraction - left) / (right - left)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def box(self, left, top, width, height, rgb):
        for y in range(top, top + height):
            for x in range(left, left + width):
                self.put(x, y, rgb)

    def text(self, left, top, words):
        x = left
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * SCALE, top + row * SCALE, SCALE, SCALE, INK)
            x += 6 * SCALE

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                         + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts at the power corner")
    parser.add_argument("--limits", required=True, help="the level's limits file, for its drop limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        nets = {"VDD": read_nodes(args.vdd), "VSS": read_nodes(args.vss)}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, MapError) as error:
        print(f"IR MAP FAIL {args.design}: {error}")
        return 1

    drops = {}
    for net, nodes in nets.items():
        drops[net] = [(x, y, (args.supply - volts) if net == "VDD" else volts) for x, y, volts in nodes]
    every = [node for nodes in drops.values() for node in nodes]
    left = min(x for x, _, _ in every)
    right = max(x for x, _, _ in every)
    bottom = min(y for _, y, _ in every)
    top = max(y for _, y, _ in every)
    span = max(right - left, top - bottom, 1e-6)
    step = span / PANEL
    columns = max(1, int((right - left) / step) + 1)
    rows = max(1, int((top - bottom) / step) + 1)
    worst = {net: max(drop for _, _, drop in nodes) for net, nodes in drops.items()}
    full_scale = max(max(worst.values()), args.supply * limit_pct / 100.0)

    line = 7 * SCALE + 6
    labels = {net: [net, f"WORST {1000 * worst[net]:.2f} mV", f"{100.0 * worst[net] / args.supply:.2f}%"]
              for net in drops}
    panel_width = max(columns, max(6 * SCALE * len(text) for texts in labels.values() for text in texts))
    title = [args.design.upper(), "STATIC DROP, FULL LOAD"]
    width = max(2 * panel_width + 3 * MARGIN, 6 * SCALE * max(len(text) for text in title) + 2 * MARGIN)
    height = 2 * line + 3 * line + rows + BAR + 3 * line + 3 * MARGIN
    canvas = Canvas(width, height)
    y = MARGIN // 2
    for text in title:
        canvas.text(MARGIN, y, text)
        y += line
    y += MARGIN // 2
    for panel, net in enumerate(("VDD", "VSS")):
        origin_x = MARGIN + panel * (panel_width + MARGIN)
        for row, text in enumerate(labels[net]):
            canvas.text(origin_x, y + row * line, text)
        plot_y = y + 3 * line
        canvas.box(origin_x, plot_y, columns, rows, EMPTY)
        grid = {}
        for x, node_y, drop in drops[net]:
            key = (int((x - left) / step), int((top - node_y) / step))
            grid[key] = max(grid.get(key, drop), drop)
        for (column, row), drop in grid.items():
            canvas.put(origin_x + column, plot_y + row, colour(drop / full_scale))

    # colours from no drop to the larger of the worst drop and the level's limit, which is marked
    bar_y = y + 3 * line + rows + MARGIN
    bar_width = width - 2 * MARGIN
    for offset in range(bar_width):
        canvas.box(MARGIN + offset, bar_y, 1, BAR, colour(offset / max(bar_width - 1, 1)))
    limit_x = MARGIN + int((bar_width - 1) * args.supply * limit_pct / 100.0 / full_scale)
    canvas.box(limit_x, bar_y - 3, 2, BAR + 6, INK)
    canvas.text(MARGIN, bar_y + BAR + 4, "0")
    scale_text = f"{1000 * full_scale:.2f} mV"
    canvas.text(width - MARGIN - 6 * SCALE * len(scale_text), bar_y + BAR + 4, scale_text)
    canvas.text(MARGIN, bar_y + BAR + 4 + line, f"MARK: LIMIT {limit_pct:g}%")
    canvas.text(MARGIN, bar_y + BAR + 4 + 2 * line, f"OF {args.supply:g} V")
    canvas.write(args.out)

    figure = ", ".join(f"{net} {1000 * worst[net]:.2f} mV ({100 * worst[net] / args.supply:.2f}%)"
                       for net in ("VDD", "VSS"))
    print(f"IR MAP PASS {args.design}: {figure} over {sum(len(nodes) for nodes in nets.values())} nodes, "
          f"drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
