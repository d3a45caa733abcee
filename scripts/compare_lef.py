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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="LEF of the base layout")
    parser.add_argument("patched", help="LEF of the patched layout")
    args = parser.parse_args()

    try:
        base = read_abstract(args.base)
        patched = read_abstract(args.patched)
    except Unreadable as error:
        print(f"compare_lef: FAIL, {error}")
        sys.exit(2)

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
