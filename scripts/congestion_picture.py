#!/usr/bin/env python3
"""Draw the congestion map written by flow/congestion_map.tcl as a PNG: each gcell coloured by the
usage over capacity of its routing layers together (dark under 70%, then green, yellow and orange up
to 100%), red where some layer is over its capacity, with the macro outlines in white."""

import argparse
import struct
import sys
import zlib

STEPS = ((0.0, (20, 20, 40)), (0.7, (30, 60, 120)), (0.8, (40, 160, 70)), (0.9, (230, 210, 40)),
         (1.0, (240, 130, 20)))
OVER = (230, 20, 20)
WHITE = (255, 255, 255)


def colour(ratio):
    if ratio > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(STEPS, STEPS[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return STEPS[-1][1]


def read_map(path):
    die, macros, gcells = None, [], []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 3:
                die = (float(words[1]), float(words[2]))
            elif words[0] == "macro" and len(words) == 5:
                macros.append(tuple(float(word) for word in words[1:]))
            elif words[0] == "gcell" and len(words) > 5 and (len(words) - 5) % 3 == 0:
                box = tuple(float(word) for word in words[1:5])
                layers = {words[i]: (float(words[i + 1]), float(words[i + 2])) for i in range(5, len(words), 3)}
                gcells.append((box, layers))
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    if die is None or not gcells:
        raise ValueError(f"{path}: no die or no gcells")
    return die, macros, gcells


def ratio_of(layers):
    """Usage over capacity of all layers together, and whether some layer is over its capacity."""
    usage = sum(used for used, _ in layers.values())
    capacity = sum(room for _, room in layers.values())
    over = any(used > room for used, room in layers.values())
    return (usage / capacity if capacity > 0 else 0.0), over


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    try:
        die, macros, gcells = read_map(args.map_file)
    except (OSError, ValueError) as error:
        print(f"congestion_picture: {error}")
        return 2
    scale = args.width / die[0]
    width, height = args.width, max(1, round(die[1] * scale))
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def fill(box, value):
        x1, y1, x2, y2 = (round(v * scale) for v in box)
        for y in range(max(0, height - y2), min(height, height - y1)):
            row = pixels[y]
            for x in range(max(0, x1), min(width, x2)):
                row[x] = value

    over = 0
    for box, layers in gcells:
        ratio, over_here = ratio_of(layers)
        over += over_here
        fill(box, OVER if over_here else colour(min(ratio, 1.0)))
    for x1, y1, x2, y2 in macros:
        for edge in ((x1, y1, x2, y1 + 1 / scale), (x1, y2 - 1 / scale, x2, y2),
                     (x1, y1, x1 + 1 / scale, y2), (x2 - 1 / scale, y1, x2, y2)):
            fill(edge, WHITE)
    write_png(args.png, width, height, pixels)
    print(f"congestion_picture: {len(gcells)} gcells, {over} over capacity on some layer, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
