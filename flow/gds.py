import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with its cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF WITH ITS LEFS
    # The LEFs are given by absolute path, so the vias do not depend on the DEF's folder.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"ERROR: no cell {arguments.top} in {arguments.def_path}")
        return 1

    # CELL LAYOUTS
    # The cells that the DEF read from the LEFs are abstracts; they are emptied and filled from the
    # layouts. Vias that the DEF made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # TOP ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    faults = 0
    placed = result.cell(arguments.top)
    for index in placed.each_child_cell():
        cell = result.cell(index)
        if cell.is_empty():
            print(f"ERROR: cell {cell.name} has no layout")
            faults += 1
    for cell in result.each_cell():
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed in {arguments.top}")
            faults += 1
    if faults:
        return 1
    # The stream carries no write time, so that a rebuild gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"GDS {arguments.out}: {sum(1 for _ in result.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
