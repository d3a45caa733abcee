#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one block."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_abstract(path):
    """Return the macro's outline, its pins with their shapes, and its obstructions."""
    try:
        with open(path) as stream:
            lines = [line.split("#")[0].strip() for line in stream]
    except OSError as error:
        raise Unreadable(str(error))

    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    outline = {}
    pins = {}
    obstructions = []
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        keyword = words[0]
        if pin is None and shapes is None:
            if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                outline[keyword] = " ".join(words[1:])
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise Unreadable(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"shapes": []}
            elif keyword == "OBS":
                shapes = obstructions
                layer = None
            continue
        if keyword == "END" and len(words) == 1:
            if shapes is obstructions:
                shapes = None
            continue
        if keyword == "END" and pin is not None and words[1:] == [pin]:
            pin = None
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{path}:{number}: a shape before its layer")
            try:
                points = tuple(round(float(word) * 1000) for word in words[1:] if word != "MASK")
            except ValueError:
                raise Unreadable(f"{path}:{number}: unread shape '{line}'")
            target = obstructions if shapes is obstructions else pins[pin]["shapes"]
            target.append((layer, keyword, points))
        elif pin is not None and keyword in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][keyword] = " ".join(words[1:])
        elif keyword == "PORT":
            layer = None
    if pin is not None or shapes is not None:
        raise Unreadable(f"{path}: ends inside {'pin ' + pin if pin else 'OBS'}")
    for keyword in ("CLASS", "SIZE"):
        if keyword not in outline:
            raise Unreadable(f"{path}: no {keyword}")
    for name, data in pins.items():
        if not data["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        data["shapes"].sort()
    obstructions.sort()
    return macros[0], outline, pins, obstructions


def size_of(outline):
    width, _, height = outline["SIZE"].partition(" BY ")
    return round(float(width) * 1000), round(float(height) * 1000)


def placed_shapes(pin, width, other_width):
    """A pin's shapes as seen from its own edge: west and north-west pins from the west edge, east
    pins from the east edge, and south pins from the centre of the south edge. Returns the edge and
    the shapes moved so that two outlines of different widths compare."""
    xs = [point for _, _, points in pin["shapes"] for point in points[0::2]]
    ys = [point for _, _, points in pin["shapes"] for point in points[1::2]]
    if min(xs) == 0:
        edge, shift = "west", 0
    elif max(xs) == width:
        edge, shift = "east", other_width - width
    elif min(ys) == 0:
        edge, shift = "south", (other_width - width) // 2
    else:
        edge, shift = "inside", 0
    shapes = sorted((layer, kind, tuple(value + shift if i % 2 == 0 else value for i, value in enumerate(points)))
                    for layer, kind, points in pin["shapes"])
    return edge, shapes


def compare_edges(base, other):
    """Pins of two outlines that differ in width only: each pin on the same edge and layer, west and
    east pins at the same offsets from the south edge, south pins at the same offsets from the centre."""
    misses = []
    base_width, base_height = size_of(base[1])
    other_width, other_height = size_of(other[1])
    if base_height != other_height:
        misses.append(f"height {other_height / 1000} um, not {base_height / 1000}")
    for name in sorted(set(base[2]) ^ set(other[2])):
        misses.append(f"pin {name} is {'missing' if name in base[2] else 'new'}")
    edges = {}
    for name in sorted(set(base[2]) & set(other[2])):
        if base[2][name].get("USE") in ("POWER", "GROUND"):
            # Supply straps keep their pitch and offset from the west edge, so the narrower outline
            # holds those of the base's straps that end inside it.
            kept = sorted(shape for shape in base[2][name]["shapes"] if max(shape[2][0::2]) <= other_width)
            edges["supply"] = edges.get("supply", 0) + 1
            if kept != sorted(other[2][name]["shapes"]):
                misses.append(f"supply pin {name} differs from the base's straps inside the outline")
            continue
        base_edge, base_shapes = placed_shapes(base[2][name], base_width, other_width)
        other_edge, other_shapes = placed_shapes(other[2][name], other_width, other_width)
        edges[other_edge] = edges.get(other_edge, 0) + 1
        if base_edge != other_edge:
            misses.append(f"pin {name} is on the {other_edge} edge, not the {base_edge}")
        elif base_shapes != other_shapes:
            misses.append(f"pin {name} differs in layer or offset on the {other_edge} edge")
        for key in ("DIRECTION", "USE", "SHAPE"):
            if base[2][name].get(key) != other[2][name].get(key):
                misses.append(f"pin {name} differs in its {key.lower()}")
    print(f"compare_lef: widths {base_width / 1000} and {other_width / 1000} um, pins by edge "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="LEF of the base layout")
    parser.add_argument("patched", help="LEF of the patched layout, or of a derivative")
    parser.add_argument("--other-width", action="store_true",
                        help="the derivative's outline differs in width: compare the pins edge by edge")
    args = parser.parse_args()

    try:
        base = read_abstract(args.base)
        patched = read_abstract(args.patched)
    except Unreadable as error:
        print(f"compare_lef: FAIL, {error}")
        sys.exit(2)

    if args.other_width:
        misses = compare_edges(base, patched)
        if base[0] != patched[0]:
            misses.append(f"macro {patched[0]}, not {base[0]}")
        for miss in misses[:40]:
            print(f"FAIL {miss}")
        if misses:
            print(f"compare_lef: FAIL, {len(misses)} differences in the pins")
            sys.exit(1)
        print("compare_lef: PASS, every pin on the base's edge and layer, west and east pins at the base's"
              " offsets, south pins at the base's offsets from the centre, supply straps at the base's pitch")
        return

    misses = []
    if base[0] != patched[0]:
        misses.append(f"macro {patched[0]}, not {base[0]}")
    for keyword in sorted(set(base[1]) | set(patched[1])):
        if base[1].get(keyword) != patched[1].get(keyword):
            misses.append(f"{keyword} {patched[1].get(keyword, 'missing')}, not {base[1].get(keyword, 'missing')}")
    for name in sorted(set(base[2]) - set(patched[2])):
        misses.append(f"pin {name} is missing")
    for name in sorted(set(patched[2]) - set(base[2])):
        misses.append(f"pin {name} is new")
    for name in sorted(set(base[2]) & set(patched[2])):
        for key in sorted(set(base[2][name]) | set(patched[2][name])):
            if base[2][name].get(key) != patched[2][name].get(key):
                misses.append(f"pin {name} differs in its {key.lower()}")

    shapes = sum(len(data["shapes"]) for data in patched[2].values())
    print(f"compare_lef: macro {patched[0]}, SIZE {patched[1]['SIZE']}, {len(patched[2])} pins with {shapes} shapes")
    same_obstructions = base[3] == patched[3]
    print(f"compare_lef: obstructions {'equal' if same_obstructions else 'differ'}"
          f" ({len(base[3])} and {len(patched[3])} shapes)")
    for miss in misses[:40]:
        print(f"FAIL {miss}")
    if misses:
        print(f"compare_lef: FAIL, {len(misses)} differences in outline and pins")
        sys.exit(1)
    print("compare_lef: PASS, outline and pins equal")


if __name__ == "__main__":
    main()
