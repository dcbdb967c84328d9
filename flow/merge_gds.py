"""GDS of a routed level: the final DEF streamed by KLayout, with every cell's
own layout merged in. Macros without a layout (the SRAMs) stay empty cells."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--layouts", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader looks for relative LEF paths beside the DEF, and a macro
    # that it misses becomes an empty box placed as if it had no width.
    config.lef_files = [os.path.abspath(path) for path in args.lefs]
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # LEF views of the macros out, so that the real layouts take their place
    macros = set()
    for path in args.lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    placeholders = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            print(f"error: {cell.name} was placed without a LEF view", file=sys.stderr)
            return 1
        if cell.name in macros:
            cell.clear()
            placeholders[cell.name] = cell

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.layouts:
        layout.read(path, merge)

    # cells of the libraries that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name, cell in placeholders.items() if cell.is_empty())
    print(f"cells without a layout, left empty: {', '.join(empty) if empty else 'none'}")
    unexpected = [name for name in empty if not name.startswith("fake")]
    if unexpected:
        print(f"error: no layout for {', '.join(unexpected)}", file=sys.stderr)
        return 1

    # The level's own pins come only on the pin datatype; a copy on the
    # drawn datatype lets the level above connect to them as metal.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(layer_index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"pin shapes copied to the drawn datatype: {copied}")

    layout.write(args.out)
    print(f"wrote {args.out}: {layout.cells()} cells, top {top.name}, "
          f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
