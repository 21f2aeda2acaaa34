#!/usr/bin/env python3
"""Judge the drop of each rail of the top with its tiles against the specification's limit, from the
result that drop_map.py wrote."""

import argparse
import sys

NETS = ("VDD", "VSS")
RAIL_FIGURES = ("top_mv", "tile_mv", "combined_mv", "bound_mv")
TILES = 8
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


class JudgeError(Exception):
    pass


def pairs(words, names):
    """Figures given as name value pairs, exactly the names listed."""
    if len(words) != 2 * len(names) or tuple(words[0::2]) != names:
        raise ValueError
    return {name: float(value) for name, value in zip(words[0::2], words[1::2])}


def read(path):
    settings, rails, tiles, pictures = {}, {}, {net: [] for net in NETS}, {}
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise JudgeError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != ["end"]:
        raise JudgeError(f"{path}: no end line")
    for words in lines[:-1]:
        if words[0] == "fail":
            raise JudgeError(" ".join(words[1:]))
        try:
            if words[0] in ("label", "activity") and len(words) == 2:
                settings[words[0]] = words[1]
            elif words[0] in ("window_ns", "supply_v", "scale", "limit_pct", "power_mw") and len(words) == 2:
                settings[words[0]] = float(words[1])
            elif words[0] == "rail" and words[1] in NETS:
                rails[words[1]] = pairs(words[2:], RAIL_FIGURES)
            elif words[0] == "tile" and words[1] in NETS and len(words) == 8:
                tiles[words[1]].append((words[2], pairs(words[4:], ("at_pin_mv", "own_mv"))))
            elif words[0] == "picture" and words[1] in NETS and len(words) == 3:
                pictures[words[1]] = words[2]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise JudgeError(f"{path}: line not understood: {' '.join(words)}")
    for key in ("label", "activity", "window_ns", "supply_v", "scale", "limit_pct", "power_mw"):
        if key not in settings:
            raise JudgeError(f"{path}: no {key}")
    for net in NETS:
        if net not in rails or net not in pictures:
            raise JudgeError(f"{path}: no figures or picture of {net}")
        if len(tiles[net]) != TILES:
            raise JudgeError(f"{path}: {len(tiles[net])} tiles of {net}, {TILES} expected")
    return settings, rails, tiles, pictures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("result")
    parser.add_argument("--scale", type=float, required=True, help="factor on full-load power that must have been used")
    parser.add_argument("--limit-pct", type=float, required=True, help="the specification's limit for each rail")
    args = parser.parse_args()

    try:
        settings, rails, tiles, pictures = read(args.result)
        if settings["scale"] != args.scale or settings["limit_pct"] != args.limit_pct:
            raise JudgeError(f"result made at {settings['scale']:g} x power against {settings['limit_pct']:g}%, "
                             f"{args.scale:g} x and {args.limit_pct:g}% expected")
        for net in NETS:
            rail = rails[net]
            worst_tile = max(figures["at_pin_mv"] + figures["own_mv"] for _, figures in tiles[net])
            if rail["combined_mv"] + 1e-3 < max(rail["top_mv"], worst_tile):
                raise JudgeError(f"{net}: combined {rail['combined_mv']} mV below its parts")
            if abs(rail["bound_mv"] - rail["top_mv"] - rail["tile_mv"]) > 1e-3:
                raise JudgeError(f"{net}: both worsts added give {rail['top_mv'] + rail['tile_mv']:.4f} mV, "
                                 f"{rail['bound_mv']} mV written")
            try:
                with open(pictures[net], "rb") as handle:
                    if handle.read(8) != PNG_SIGNATURE:
                        raise JudgeError(f"{pictures[net]}: not a PNG")
            except OSError as error:
                raise JudgeError(f"{pictures[net]}: {error.strerror}")
    except JudgeError as error:
        print(f"DROP FAIL: {error}")
        return 1

    supply_mv = 1000 * settings["supply_v"]
    limit_mv = supply_mv * args.limit_pct / 100
    misses = []
    figures = []
    for net in NETS:
        rail = rails[net]
        figures.append(f"{net} {rail['combined_mv']:.2f} mV ({100 * rail['combined_mv'] / supply_mv:.2f}%; "
                       f"top {rail['top_mv']:.2f}, tile {rail['tile_mv']:.2f}, both worsts added "
                       f"{rail['bound_mv']:.2f})")
        for name in ("combined_mv", "bound_mv"):
            if rail[name] > limit_mv:
                misses.append(f"{net} {name[:-3]} {rail[name]:.2f} mV over {limit_mv:.2f} mV")
    verdict = "FAIL" if misses else "PASS"
    detail = "; ".join(misses) + ". " if misses else ""
    print(f"DROP {verdict} {settings['label']}: {detail}{', '.join(figures)} at {settings['power_mw']:.2f} mW, "
          f"{args.scale:g} x full load, limit {limit_mv:.2f} mV ({args.limit_pct:g}% of {supply_mv:g} mV)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
