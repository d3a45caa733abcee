#!/usr/bin/env python3
"""Windows of the DRC grid in which two GDS files of the block differ, against a list of windows.

Every layer of both files is flattened and XORed. Each polygon of the difference is placed on the
grid of the sign-off draws, and the windows that it overlaps are the windows where the two layouts
differ. The check fails on a difference outside the listed windows, and on two equal layouts. A
listed window may hold no difference: the list names every window that holds a shape of a new or
rerouted wire, and a rerouted wire can keep its old metal in some of them. Text labels are not
compared.
"""

import argparse
import sys

import klayout.db as db

import drc_grid
from drc_window_cover import read_targets


def read_top(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_diff_windows: {path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_diff_windows: {path} has {len(layout.top_cells())} top cells, not one")
    return layout


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the layout before the change")
    parser.add_argument("changed", help="GDS of the layout after the change")
    parser.add_argument("--windows", required=True, metavar="LIST",
                        help="windows that the change may touch, from scripts/changed_windows.py")
    parser.add_argument("--die", nargs=2, type=float, default=list(drc_grid.DIE_UM), metavar=("WIDTH", "HEIGHT"))
    drc_grid.add_grid_argument(parser)
    args = parser.parse_args()
    grid = drc_grid.WindowGrid(0.0, 0.0, *args.die, *args.grid)
    listed = set(read_targets(args.windows))

    base, changed = read_top(args.base), read_top(args.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        sys.exit(f"gds_diff_windows: database units differ ({base.dbu} and {changed.dbu})")
    base_layers, changed_layers = layer_map(base), layer_map(changed)
    store = db.DeepShapeStore()

    def region(layout, layers, key):
        if key not in layers:
            return db.Region()
        return db.Region(layout.top_cell().begin_shapes_rec(layers[key]), store)

    found = {}
    shapes = 0
    for key in sorted(set(base_layers) | set(changed_layers)):
        difference = region(base, base_layers, key) ^ region(changed, changed_layers, key)
        count = difference.count()
        if not count:
            continue
        shapes += count
        print(f"gds_diff_windows: layer {key[0]}/{key[1]}: {count} polygons differ")
        for polygon in difference.each_merged():
            box = polygon.bbox().to_dtype(base.dbu)
            try:
                windows = grid.windows_of_box(box.left, box.bottom, box.right, box.top)
            except ValueError as error:
                sys.exit(f"gds_diff_windows: layer {key[0]}/{key[1]}: {error}")
            for window in windows:
                found.setdefault(window, set()).add(key)

    print(f"gds_diff_windows: {shapes} polygons differ in {len(found)} windows")
    for window in sorted(found):
        layers = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(found[window]))
        print(f"window {drc_grid.name(window)} {'listed' if window in listed else 'NOT LISTED'} layers {layers}")
    if not found:
        sys.exit("gds_diff_windows: FAIL: the two layouts are equal")
    unchanged = sorted(listed - set(found))
    print(f"gds_diff_windows: listed windows without a difference: "
          f"{' '.join(drc_grid.name(w) for w in unchanged) or 'none'}")
    outside = sorted(set(found) - listed)
    if outside:
        sys.exit(f"gds_diff_windows: FAIL: differences outside the list in {' '.join(drc_grid.name(w) for w in outside)}")
    print(f"gds_diff_windows: every difference lies in {len(found)} of the {len(listed)} listed windows")


if __name__ == "__main__":
    main()
