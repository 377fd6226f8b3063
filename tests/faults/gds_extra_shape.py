#!/usr/bin/env python3
# ============================================================================
# gds_extra_shape.py : deliberate extra shape in a copy of a GDS
# ============================================================================
"""Usage: gds_extra_shape.py GDS COPY [--layer 1/0] [--box X1 Y1 X2 Y2]

Deliberate test bug: one box, by default on Activ in the die's lower left
corner, is added to the top cell, and the result is written to COPY. The
source GDS is left as it is.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one box added.")
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--layer", default="1/0", help="layer/datatype")
    parser.add_argument("--box", nargs=4, type=float, default=[20.0, 20.0, 22.0, 21.0], metavar="UM")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_extra_shape: {arguments.gds} has {len(tops)} top cells")
        return 1
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    index = layout.layer(db.LayerInfo(layer, datatype))
    tops[0].shapes(index).insert(db.DBox(*arguments.box))
    layout.write(arguments.copy)
    print(f"gds_extra_shape: box {' '.join(f'{value:g}' for value in arguments.box)} um on "
          f"{layer}/{datatype} of {tops[0].name}, written to {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
