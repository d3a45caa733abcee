#!/usr/bin/env python3
"""Check that the block's M4 inside each SRAM lies on that SRAM's own pins."""

import argparse
import re
import sys

import klayout.db as db

M4 = (40, 0)


def read_lef(path):
    """Size and M4 pin rectangles of one macro abstract, in microns."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"check_sram_pads: {path} gives no SIZE")
    rects = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(value) for value in words[1:5]))
    if not rects:
        sys.exit(f"check_sram_pads: {path} has no M4 pin shapes")
    return float(size.group(1)), float(size.group(2)), rects


def read_instances(path, masters):
    """SRAM instances of the DEF: name, master, origin in microns, orientation."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"check_sram_pads: {path} gives no units")
    scale = float(units.group(1))
    found = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, text, re.M):
        name, master, x, y, orient = match.groups()
        if master in masters:
            found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def placed(rect, width, height, x, y, orient):
    """A rectangle of the abstract at the instance's place."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        return db.DBox(x + x1, y + y1, x + x2, y + y2)
    if orient == "FN":
        return db.DBox(x + width - x2, y + y1, x + width - x1, y + y2)
    sys.exit(f"check_sram_pads: no transform for orientation {orient}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the SRAMs' abstracts")
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        name = re.search(r"^MACRO\s+(\S+)\s*$", open(path).read(), re.M)
        if not name:
            sys.exit(f"check_sram_pads: {path} names no macro")
        masters[name.group(1)] = read_lef(path)
    instances = read_instances(args.def_file, masters)
    if not instances:
        sys.exit(f"check_sram_pads: {args.def_file} places no SRAM")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_sram_pads: {args.gds} has no cell {args.top}")
    layer = layout.find_layer(*M4)
    if layer is None:
        sys.exit(f"check_sram_pads: {args.gds} has no M4")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    to_dbu = db.CplxTrans(layout.dbu).inverted()

    # Uncovered metal
    # The SRAMs have no layout here, so every M4 shape inside one is ours: the grid's via pads on
    # the supply bars, and the router's wires where they end on the signal pins. Once the SRAM's own
    # layout is in, each must merge with its metal, so no part of it may lie off the pins.
    faults = []
    pieces = 0
    for name, master, x, y, orient in instances:
        width, height, rects = masters[master]
        outline = db.Region(to_dbu * db.DBox(x, y, x + width, y + height))
        pins = db.Region()
        for rect in rects:
            pins.insert(to_dbu * placed(rect, width, height, x, y, orient))
        inside = metal & outline
        pieces += inside.count()
        off = inside - pins
        for polygon in off.each():
            box = polygon.bbox().to_dtype(layout.dbu)
            faults.append(f"{name}: M4 off the pins at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
        print(f"check_sram_pads: {name} ({master} {orient}): {inside.count()} M4 shapes inside, "
              f"{off.count()} off its pins")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_sram_pads: {len(faults)} M4 shapes inside the SRAMs lie off their pins")
    if not pieces:
        sys.exit("check_sram_pads: no M4 inside any SRAM, so nothing was checked")
    print(f"check_sram_pads: all {pieces} M4 shapes inside {len(instances)} SRAMs lie on their pins")


if __name__ == "__main__":
    main()
