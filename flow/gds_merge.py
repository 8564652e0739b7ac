# GDS merge of the final layout

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # Macros come in as empty cells of their own name, so that the cells'
    # layouts can fill them in below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds merge: expected one top cell, found {len(top_cells)}")
    top = top_cells[0]

    # Merge the cells' layouts
    for path in args.gds:
        print(f"gds merge: merging {path}")
        layout.read(path)

    # Check for cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
        if cell.is_ghost_cell():
            cell.ghost_cell = False

    # Drop cells that the top does not use
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    for index in unused:
        layout.delete_cell(index)

    with open(args.report, "w") as report:
        report.write(f"GDS of {top.name} from {args.def_file}\n\n")
        report.write(f"Cells in the layout: {len(used) - 1}\n")
        report.write(f"Cells without a layout of their own, kept as empty cells: {len(empty)}\n")
        for name in sorted(empty):
            report.write(f"  {name}\n")
        if missing:
            report.write(f"Cells missing a layout: {len(missing)}\n")
            for name in sorted(missing):
                report.write(f"  {name}\n")
    for name in sorted(empty):
        print(f"gds merge: {name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"gds merge: {len(missing)} cells have no layout: {', '.join(sorted(missing))}")

    print(f"gds merge: writing {args.out}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
