#!/usr/bin/env python3
"""Standard-cell density of a placed DEF by area: each pin channel between the macros of the north
row (its register region and its mouth), the south band, and the rest of the rows, counted as cell
area over the area of the rows that lie there."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, read_def, read_lefs  # noqa: E402


def boxes_of(design, masters, kind):
    found = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != kind or component["x"] is None:
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, (component["x"], component["y"], component["x"] + width, component["y"] + height)))
    return found


def row_area(rows, box):
    """Area of the rows (0.27 um tall) inside a box."""
    x1, y1, x2, y2 = box
    area = 0.0
    for row_x1, row_y, row_x2 in rows:
        if row_y >= y1 - 1e-6 and row_y + 0.27 <= y2 + 1e-6:
            area += max(0.0, min(x2, row_x2) - max(x1, row_x1)) * 0.27
    return area


def cell_area(cells, box):
    x1, y1, x2, y2 = box
    return sum((min(x2, c[2]) - max(x1, c[0])) * (min(y2, c[3]) - max(y1, c[1]))
               for c in cells if c[0] < x2 and c[2] > x1 and c[1] < y2 and c[3] > y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--south-band", type=float, default=50.0)
    parser.add_argument("--mouth", type=float, default=6.0, help="depth of a channel's mouth")
    args = parser.parse_args()
    try:
        lefs = []
        for variable in ("TECH_LEF", "CELL_LEFS", "SRAM_LEFS"):
            if not os.environ.get(variable):
                raise Unreadable(f"{variable} is not set")
            lefs.extend(os.environ[variable].split())
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
    except Unreadable as error:
        print(f"density_report: cannot read: {error}")
        return 2
    x1, y1, x2, y2 = design["die"]
    cells = [box for _, box in boxes_of(design, masters, "CORE")]
    cells += [box for _, box in boxes_of(design, masters, "CORE WELLTAP")]
    blocks = [box for _, box in boxes_of(design, masters, "BLOCK")]
    macros = sorted(box for box in blocks if abs(box[3] - y2) < 1e-6)
    if len(macros) < 2 or not design["rows"] or not cells:
        print("density_report: cannot read: no macro row, rows or cells")
        return 2

    areas = []
    for west, east in zip(macros, macros[1:]):
        if east[0] - west[2] < 1.0:
            continue
        # A macro stacked under a wall, flush with its channel side, carries the wall further down.
        west_bottom = min(box[1] for box in blocks if abs(box[2] - west[2]) < 1e-6 and box[3] <= west[3] + 1e-6)
        east_bottom = min(box[1] for box in blocks if abs(box[0] - east[0]) < 1e-6 and box[3] <= east[3] + 1e-6)
        bottom = max(west_bottom, east_bottom)
        for name, box in ((f"channel {len(areas) // 2 + 1} registers", (west[2], bottom + args.mouth, east[0], y2)),
                          (f"channel {len(areas) // 2 + 1} mouth", (west[2], bottom, east[0], bottom + args.mouth))):
            areas.append((name, box))
    areas.append(("south band", (x1, y1, x2, args.south_band)))
    areas.append(("whole die", (x1, y1, x2, y2)))
    print(f"{'area':<22} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'rows_um2':>9} {'cells_um2':>9} density")
    for name, box in areas:
        rows = row_area(design["rows"], box)
        used = cell_area(cells, box)
        density = used / rows if rows > 0 else 0.0
        print(f"{name:<22} {box[0]:8.2f} {box[1]:8.2f} {box[2]:8.2f} {box[3]:8.2f} {rows:9.1f} {used:9.1f} {density:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
