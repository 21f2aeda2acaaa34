"""Stream a routed DEF to GDS with the platform's layer map, the standard cells kept as instances of their GDS."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of standard cells or macros")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The LEF paths of the technology file count from the DEF's folder, so the files are named here
    # in full, and the cells' layouts come from their GDS files in place of the LEF shapes.
    config.paths_relative_to_cwd = True
    config.lef_files = args.lef
    config.read_lef_with_def = False
    cell_layouts = []
    for path in args.gds:
        cell_layout = db.Layout()
        cell_layout.read(path)
        cell_layouts.append(cell_layout)
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit("no top cell %s in %s" % (args.top, args.def_file))
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
    )
    if empty:
        sys.exit("cells without a layout: %s" % " ".join(empty[:20]))

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # no time stamps, so that the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print("%s: top cell %s, %d cells below it" % (args.out, args.top, len(top.called_cells())))


if __name__ == "__main__":
    main()
