#!/usr/bin/env python3
"""Count the DRC windows that one or more sign-off draws of the block covered."""

import argparse
import glob
import re
import sys

import klayout.db as db

import drc_grid


# Vias of the upper grid and routing (V4, V5 and V6 in the kit's layer map)
WINDOW_LAYERS = (45, 55, 65)
# How far a window file reaches past its window, at most
WINDOW_MARGIN_UM = 1.2
# A window file as a draw writes it, or compressed with gzip after the draw to save disk
WINDOW_FILE = re.compile(r"window(\d+)\.gds(\.gz)?$")


def window_files(folder):
    """The window files of a draw's drc folder, by window number; a window kept both plain and
    compressed is refused."""
    numbered = {}
    for path in glob.glob(f"{folder}/drc/window*"):
        match = WINDOW_FILE.search(path)
        if not match:
            continue
        number = int(match.group(1))
        if number in numbered:
            sys.exit(f"drc_window_cover: {folder}: window {number} is kept twice, {numbered[number]} and {path}")
        numbered[number] = path
    return [numbered[number] for number in sorted(numbered)]


def window_index(path, grid):
    """Grid cell of one window, from the extent of its small shapes on the upper via layers.

    A file holds whole cells and wires that touch the window, and a cell that lies elsewhere can come
    with them, so the lower layers can pull the extent of all shapes off the window. The upper vias
    sit on the grid and the routing across the whole window and end at its margin.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in WINDOW_LAYERS:
            continue
        for shape in top.begin_shapes_rec(layer):
            part = shape.shape().dbbox().transformed(shape.dtrans())
            if part.width() < 1 and part.height() < 1:
                box += part
    if box.empty():
        sys.exit(f"drc_window_cover: {path} holds no small shapes on layers {' '.join(map(str, WINDOW_LAYERS))}")
    try:
        window = grid.window_of((box.left + box.right) / 2, (box.bottom + box.top) / 2)
    except ValueError as error:
        sys.exit(f"drc_window_cover: {path}: {error}")
    left, bottom, right, top_edge = grid.box(window)
    if (box.left < left - WINDOW_MARGIN_UM or box.right > right + WINDOW_MARGIN_UM
            or box.bottom < bottom - WINDOW_MARGIN_UM or box.top > top_edge + WINDOW_MARGIN_UM):
        sys.exit(f"drc_window_cover: {path}: its vias reach from ({box.left:.3f} {box.bottom:.3f}) to "
                 f"({box.right:.3f} {box.top:.3f}), beyond window {drc_grid.name(window)} and its margin")
    return window


def read_targets(path):
    """Windows named on the 'window' lines of a list that scripts/changed_windows.py wrote."""
    targets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"drc_window_cover: {error}")
    for line in lines:
        words = line.split()
        if words and words[0] == "window":
            try:
                targets[drc_grid.parse_name(words[1])] = words[6:]
            except (IndexError, ValueError):
                sys.exit(f"drc_window_cover: {path}: unreadable line '{line}'")
    if not targets:
        sys.exit(f"drc_window_cover: {path} names no window")
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off --out folders that ran drc")
    parser.add_argument("--die", nargs=2, type=float, default=list(drc_grid.DIE_UM), metavar=("WIDTH", "HEIGHT"))
    drc_grid.add_grid_argument(parser)
    parser.add_argument("--list", action="store_true", help="print the windows of each draw")
    parser.add_argument("--windows", metavar="LIST",
                        help="windows to be checked, from scripts/changed_windows.py: name the draw that covered each")
    args = parser.parse_args()
    grid = drc_grid.WindowGrid(0.0, 0.0, *args.die, *args.grid)
    targets = read_targets(args.windows) if args.windows else {}

    covered = set()
    first_cover = {}
    for run in args.runs:
        paths = window_files(run)
        if not paths:
            sys.exit(f"drc_window_cover: {run} holds no windows")
        cells = {window_index(path, grid) for path in paths}
        if len(cells) != len(paths):
            sys.exit(f"drc_window_cover: {run}: {len(paths)} windows fall on {len(cells)} grid cells")
        covered |= cells
        print(f"{run}: {len(cells)} windows, {len(covered)} covered so far")
        if args.list:
            print(f"{run} windows: {' '.join(drc_grid.name(cell) for cell in sorted(cells))}")
        if targets:
            hits = sorted(cell for cell in cells if cell in targets)
            for cell in hits:
                first_cover.setdefault(cell, run)
            print(f"{run} listed windows: {len(hits)} of {len(targets)}: {' '.join(drc_grid.name(cell) for cell in hits)}")
    total = args.grid[0] * args.grid[1]
    print(f"drc_window_cover: {len(covered)} of {total} windows covered ({100.0 * len(covered) / total:.1f}%)")

    if targets:
        for cell in sorted(targets):
            print(f"listed {drc_grid.name(cell)} {first_cover.get(cell, 'unchecked')} {' '.join(targets[cell])}")
        unchecked = sorted(set(targets) - covered)
        print(f"drc_window_cover: {len(targets) - len(unchecked)} of {len(targets)} listed windows covered,"
              f" unchecked: {' '.join(drc_grid.name(cell) for cell in unchecked) or 'none'}")


if __name__ == "__main__":
    main()
