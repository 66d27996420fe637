#!/usr/bin/env python3
"""Copy of a GDS with one instance of its top cell moved, a bad input for the mask list."""
import argparse
import os
import sys

import klayout.db as db

# the DEF reader keeps each instance's name as property 1
NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", help="instance name (default: the top cell's first instance)")
    parser.add_argument("--dx", type=float, default=0.48, help="um (default: one site, %(default)s)")
    parser.add_argument("--dy", type=float, default=0.0, help="um (default: %(default)s)")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"move_cell: no file {args.gds}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    chosen = None
    for instance in top.each_inst():
        if args.instance is None or instance.property(NAME_PROPERTY) == args.instance:
            chosen = instance
            break
    if chosen is None:
        print(f"move_cell: no instance {args.instance} in {top.name}")
        return 1

    name = chosen.property(NAME_PROPERTY) or "unnamed"
    before = chosen.dcplx_trans.disp
    chosen.transform(db.DTrans(args.dx, args.dy))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"move_cell: {name} ({chosen.cell.name}) from {before} to {chosen.dcplx_trans.disp} um, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
