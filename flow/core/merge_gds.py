"""Stream the routed top to GDS with the platform's layer map and merge the hardened blocks' GDS into it."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS file of standard cells")
    parser.add_argument("--macro", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.lef_files = args.lef
    config.read_lef_with_def = False
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("no top cell %s in %s" % (args.top, args.def_file))

    def library_cell(name):
        existing = layout.cell(name)
        if existing is not None:
            return existing
        for library in libraries:
            source = library.cell(name)
            if source is not None:
                cell = layout.create_cell(name)
                cell.copy_tree(source)
                return cell
        return None

    for item in args.macro:
        name, path = item.split("=", 1)
        block = db.Layout()
        block.read(path)
        source_top = block.cell(name)
        if source_top is None:
            sys.exit("no cell %s in %s" % (name, path))
        if abs(block.dbu - layout.dbu) > 1e-12:
            sys.exit("%s has a database unit of %g, the top %g" % (path, block.dbu, layout.dbu))
        target = layout.cell(name)
        if target is None:
            sys.exit("the top places no %s" % name)
        target.clear()

        # The block's GDS brings its own copies of the standard cells. Its instances of them point
        # at the top's cells of the same name, so that each standard cell stands once in the file,
        # and every other cell of the block keeps its geometry under a name with the block's prefix.
        copies = {source_top.cell_index(): target}
        for index in source_top.called_cells():
            source = block.cell(index)
            if library_has(libraries, source.name):
                copies[index] = library_cell(source.name)
            else:
                copies[index] = layout.create_cell("%s_%s" % (name, source.name))
        for index, cell in copies.items():
            source = block.cell(index)
            if index != source_top.cell_index() and library_has(libraries, source.name):
                continue
            for layer_index in block.layer_indexes():
                info = block.get_info(layer_index)
                shapes = source.shapes(layer_index)
                if not shapes.is_empty():
                    cell.shapes(layout.layer(info)).insert(shapes)
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = copies[instance.cell_index].cell_index()
                cell.insert(array)
        print("%s: %d cells below it, %d of them standard cells" % (name, len(copies) - 1,
              sum(1 for index in copies if index != source_top.cell_index()
                  and library_has(libraries, block.cell(index).name))))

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
    layout.write(args.out)
    print("%s: top cell %s, %d cells below it" % (args.out, args.top, len(top.called_cells())))


def library_has(libraries, name):
    return any(library.cell(name) is not None for library in libraries)


if __name__ == "__main__":
    main()
