#!/usr/bin/env python3
# ============================================================================
# edit_layer.py
# Copy of a GDS layout with one layer edited
# ============================================================================

import argparse
import sys

import klayout.db as db

# deliberate test bug: one box is added on one layer of the copy, either in
# the top cell (a front-end mask that a metal-only ECO must leave alone) or
# inside a standard cell (a metal layer, so that only the comparison of the
# subcells catches it).


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="cell that takes the box")
    parser.add_argument("--layer", required=True, help="layer/datatype")
    parser.add_argument("--box", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um, in the cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"edit_layer: no cell {args.cell} in {args.input}")
    number, datatype = (int(value) for value in args.layer.split("/"))
    cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*args.box))
    layout.write(args.output)
    print(f"edit_layer: box {' '.join(f'{value:g}' for value in args.box)} on {args.layer} in {args.cell}, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
