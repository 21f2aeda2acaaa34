#!/usr/bin/env python3
"""Draw the routing layers of a GDS, through its whole hierarchy, as a picture."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--height", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    cellview = view.active_cellview()

    # routing layers M1 to M7 by their GDS numbers, lower layers first; the supply straps on M8 and M9
    # would hide the rest
    view.clear_layers()
    for number, colour in ((19, 0x9a9a9a), (20, 0x3b6fd4), (30, 0x2f9e44), (40, 0xd9480f), (50, 0xf59f00),
                           (60, 0x862e9c), (70, 0x15aabf)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    if cellview.layout().cells() == 0:
        print(f"GDS PICTURE FAIL: {args.gds} holds no cells")
        return 1

    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    top = cellview.cell
    box = top.dbbox()
    print(f"GDS PICTURE {args.out}: {top.name}, {box.width():.2f} by {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
