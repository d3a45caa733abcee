#!/usr/bin/env python3
"""Count the DRC windows that one or more sign-off draws of the block covered."""

import argparse
import glob
import re
import sys

import klayout.db as db


def window_index(path, columns, rows, width, height):
    """Grid cell of one window, from the centre of its small shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == 235:
            continue
        for shape in top.begin_shapes_rec(layer):
            part = shape.shape().dbbox().transformed(shape.dtrans())
            # Straps and rails that touch the window reach far beyond it, so only small shapes count.
            if part.width() < 1 and part.height() < 1:
                box += part
    if box.empty():
        sys.exit(f"drc_window_cover: {path} holds no small shapes")
    column = int((box.left + box.right) / 2 // (width / columns))
    row = int((box.bottom + box.top) / 2 // (height / rows))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off --out folders that ran drc")
    parser.add_argument("--die", nargs=2, type=float, default=[241.92, 142.56], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=[25, 15], metavar=("COLUMNS", "ROWS"))
    args = parser.parse_args()

    covered = set()
    for run in args.runs:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"), key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0]))
        if not paths:
            sys.exit(f"drc_window_cover: {run} holds no windows")
        cells = {window_index(path, *args.grid, *args.die) for path in paths}
        if len(cells) != len(paths):
            sys.exit(f"drc_window_cover: {run}: {len(paths)} windows fall on {len(cells)} grid cells")
        covered |= cells
        print(f"{run}: {len(cells)} windows, {len(covered)} covered so far")
    total = args.grid[0] * args.grid[1]
    print(f"drc_window_cover: {len(covered)} of {total} windows covered ({100.0 * len(covered) / total:.1f}%)")


if __name__ == "__main__":
    main()
