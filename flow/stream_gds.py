"""Stream a routed DEF to GDS with KLayout, the cells and macros taken from their own GDS files."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and macros, read in this order")
    parser.add_argument("--allow-empty", default="(?!)", help="cells that may stay without GDS (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # every path is made absolute, because the technology's own LEF paths would count from the DEF's folder
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # macros and cells come in as empty cells, to be filled from their GDS
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    # the libraries' unused cells
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = [cell.name for cell in layout.each_cell()
             if cell.is_ghost_cell() and not re.match(args.allow_empty, cell.name)]
    if empty:
        print("stream_gds: no GDS for " + ", ".join(sorted(empty)[:20]), file=sys.stderr)
        return 1
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"stream_gds: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
