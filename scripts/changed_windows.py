#!/usr/bin/env python3
"""List the DRC windows that hold wires or vias of the nets whose wiring differs between two DEFs
of one die, with those nets."""

import argparse
import re
import sys
from collections import defaultdict

import drc_grid

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(str(error))
    return text


# Technology LEF

def lef_tokens(text):
    """Tokens of a LEF file, with comments dropped and each quoted string kept as one token."""
    text = re.sub(r'#[^\n"]*(?=\n|$)', "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(paths, units):
    """Default width of each routing layer and the shapes of each fixed via, in DEF units."""
    widths, vias = {}, {}
    for path in paths:
        words = lef_tokens(read_text(path))
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = words[position + 1]
                end = position + 2
                while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                if end + 1 >= len(words):
                    raise InputError(f"{path}: {word} {name} has no END")
                body = words[position + 2:end]
                if word == "LAYER":
                    read_lef_layer(name, body, units, widths)
                elif word == "VIA":
                    vias[name] = read_lef_via(path, name, body, units)
                position = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                end = position + 1
                while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == word):
                    end += 1
                position = end + 2
            elif word == "END":
                position += 2
            else:
                while position < len(words) and words[position] != ";":
                    position += 1
                position += 1
    if not widths:
        raise InputError(f"no routing layer in {' '.join(paths)}")
    return widths, vias


def statements(body):
    statement = []
    for word in body:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def read_lef_layer(name, body, units, widths):
    kind = None
    for statement in statements(body):
        if statement[:1] == ["TYPE"]:
            kind = statement[1]
        elif kind == "ROUTING" and statement[0] == "WIDTH" and len(statement) == 2 and name not in widths:
            widths[name] = round(float(statement[1]) * units)


def read_lef_via(path, name, body, units):
    shapes = []
    layer = None
    if body and body[0].upper() == "DEFAULT":
        body = body[1:]
    for statement in statements(body):
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            numbers = [word for word in statement[1:] if word not in ("(", ")")]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            if layer is None or len(numbers) != 4:
                raise InputError(f"{path}: via {name}: unreadable RECT")
            x1, y1, x2, y2 = (round(float(number) * units) for number in numbers)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif statement[0] in ("RESISTANCE", "PROPERTY"):
            continue
        else:
            raise InputError(f"{path}: via {name}: {statement[0]} is not read")
    if not shapes:
        raise InputError(f"{path}: via {name} has no shapes")
    return shapes


# DEF

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.special = {}


def def_words(text):
    """Whitespace-separated words, with a semicolon glued to a word split off."""
    for word in text.split():
        if len(word) > 1 and word.endswith(";"):
            yield word[:-1]
            yield ";"
        else:
            yield word


def section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        if required:
            raise InputError(f"{path}: no {name} section")
        return ""
    return match.group(1)


def items(words):
    """The '- NAME ... ;' items of a section, as lists of words."""
    item = []
    for word in words:
        if word == "-" and item:
            raise InputError(f"item '{' '.join(item[:4])} ...' has no closing ';'")
        if word == ";":
            if item:
                yield item
            item = []
        else:
            item.append(word)
    if item:
        raise InputError(f"item '{' '.join(item[:4])} ...' has no closing ';'")


def read_def(path):
    design = Design(path)
    text = read_text(path)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    design.units = int(units.group(1))
    points = [int(number) for number in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    for item in items(def_words(section(text, "VIAS", path, required=False))):
        design.vias[item[1]] = read_def_via(path, item)
    for item in items(def_words(section(text, "NONDEFAULTRULES", path, required=False))):
        widths = {}
        for position, word in enumerate(item):
            if word == "LAYER" and item[position + 2] == "WIDTH":
                widths[item[position + 1]] = int(item[position + 3])
        design.rules[item[1]] = widths
    for item in items(def_words(section(text, "SPECIALNETS", path, required=False))):
        design.special[item[1]] = " ".join(item)
    try:
        for item in items(def_words(section(text, "NETS", path))):
            name, rule, wiring = read_net(item)
            if name in design.nets:
                raise InputError(f"net {name} appears twice")
            design.nets[name] = (rule, wiring)
    except InputError as error:
        raise InputError(f"{path}: {error}")
    return design


def read_def_via(path, item):
    """Shapes of a via of the DEF's VIAS section, as RECTs or from its generating rule."""
    name = item[1]
    shapes = []
    keys = {}
    position = 2
    while position < len(item):
        if item[position] != "+":
            raise InputError(f"{path}: via {name}: unexpected '{item[position]}'")
        key = item[position + 1]
        end = position + 2
        while end < len(item) and item[end] != "+":
            end += 1
        values = [word for word in item[position + 2:end] if word not in ("(", ")")]
        if key == "RECT":
            if values[:1] == ["MASK"]:
                values = values[2:]
            x1, y1, x2, y2 = (int(value) for value in values[1:5])
            shapes.append((values[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            keys[key] = values
        elif key != "PATTERN":
            raise InputError(f"{path}: via {name}: '+ {key}' is not read")
        position = end
    if "VIARULE" in keys:
        try:
            bottom, cut, top = keys["LAYERS"]
            cut_x, cut_y = (int(value) for value in keys["CUTSIZE"])
            space_x, space_y = (int(value) for value in keys["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in keys["ENCLOSURE"])
            rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in keys.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in keys.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise InputError(f"{path}: via {name}: unreadable rule parameters")
        # The cut array is centred on the via's origin, and each metal encloses it.
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes.append((cut, origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, origin_x + shift_x - half_x - enclose_x, origin_y + shift_y - half_y - enclose_y,
                           origin_x + shift_x + half_x + enclose_x, origin_y + shift_y + half_y + enclose_y))
    if not shapes:
        raise InputError(f"{path}: via {name} has no shapes")
    return shapes


WIRING_KEYS = {"ROUTED", "FIXED", "COVER"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
            "PROPERTY", "XTALK"}


def read_net(item):
    """Name, non-default rule and wiring words of one net; its connections are not kept."""
    name = item[1]
    rule = None
    wiring = []
    position = 2
    while position < len(item) and item[position] != "+":
        position += 1
    while position < len(item):
        key = item[position + 1] if position + 1 < len(item) else ""
        end = position + 2
        while end < len(item) and item[end] != "+":
            end += 1
        if key in WIRING_KEYS:
            wiring.append(" ".join(item[position + 1:end]))
        elif key == "NONDEFAULTRULE":
            rule = item[position + 2]
        elif key not in NET_KEYS:
            raise InputError(f"net {name}: '+ {key}' is not read")
        position = end
    return name, rule, wiring


# Shapes of a net's wiring

class Shapes:
    def __init__(self, widths, lef_vias, design):
        self.widths = widths
        self.lef_vias = lef_vias
        self.design = design

    def via(self, name):
        if name in self.design.vias:
            return self.design.vias[name]
        if name in self.lef_vias:
            return self.lef_vias[name]
        raise InputError(f"{self.design.path}: via {name} is defined in neither the DEF nor the LEF")

    def width(self, layer, rule):
        if rule is not None:
            if rule not in self.design.rules:
                raise InputError(f"{self.design.path}: no non-default rule {rule}")
            if layer in self.design.rules[rule]:
                return self.design.rules[rule][layer]
        if layer not in self.widths:
            raise InputError(f"{self.design.path}: no width for layer {layer}")
        return self.widths[layer]

    def of_net(self, name):
        rule, wiring = self.design.nets[name]
        shapes = []
        for statement in wiring:
            words = statement.split()[1:]
            part = []
            for word in words + ["NEW"]:
                if word == "NEW":
                    if part:
                        shapes.extend(self.of_path(name, part, rule))
                    part = []
                else:
                    part.append(word)
        return shapes

    def of_path(self, net, words, rule):
        """Shapes of one routing path: a layer, then points, patches and vias."""
        layer = words[0]
        position = 1
        width = None
        if position < len(words) and words[position] == "TAPER":
            width = self.width(layer, None)
            position += 1
        elif position < len(words) and words[position] == "TAPERRULE":
            width = self.width(layer, words[position + 1])
            position += 2
        taper = width is not None
        if not taper:
            width = self.width(layer, rule)
        shapes = []
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                point, position = self.point(net, words, position, last)
                if last is not None:
                    shapes.append(self.segment(net, layer, width, last, point))
                last = point
            elif word == "MASK":
                position += 2
            elif word == "VIRTUAL":
                if position + 1 >= len(words) or words[position + 1] != "(":
                    raise InputError(f"{self.design.path}: net {net}: VIRTUAL without a point")
                last, position = self.point(net, words, position + 1, last)
            elif word == "RECT":
                values = words[position + 1:position + 7]
                if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                    raise InputError(f"{self.design.path}: net {net}: unreadable RECT")
                x1, y1, x2, y2 = (int(value) for value in values[1:5])
                shapes.append((layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                position += 7
            elif word == "STYLE":
                raise InputError(f"{self.design.path}: net {net}: STYLE wiring is not read")
            else:
                if last is None:
                    raise InputError(f"{self.design.path}: net {net}: via {word} before any point")
                position += 1
                orient = "N"
                if position < len(words) and words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                via_shapes = self.via(word)
                for via_layer, x1, y1, x2, y2 in via_shapes:
                    x1, y1, x2, y2 = turn(x1, y1, x2, y2, orient)
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                # The path goes on in the via's other routing layer.
                layers = [shape[0] for shape in via_shapes if shape[0] in self.widths]
                others = [name for name in dict.fromkeys(layers) if name != layer]
                if others:
                    layer = others[0]
                    if not taper:
                        width = self.width(layer, rule)
        return shapes

    def point(self, net, words, position, last):
        end = words.index(")", position) if ")" in words[position:] else -1
        values = words[position + 1:end]
        if end < 0 or len(values) not in (2, 3):
            raise InputError(f"{self.design.path}: net {net}: unreadable point")
        try:
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
        except (TypeError, ValueError):
            raise InputError(f"{self.design.path}: net {net}: unreadable point ( {' '.join(values)} )")
        return (x, y, extension), end + 1

    def segment(self, net, layer, width, start, end):
        half = width / 2
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        (x1, y1, _), (x2, y2, _) = start, end
        if x1 != x2 and y1 != y2:
            raise InputError(f"{self.design.path}: net {net}: diagonal wire on {layer}")
        if (x1, y1) > (x2, y2):
            (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
            start_extension, end_extension = end_extension, start_extension
        if y1 == y2:
            return (layer, x1 - start_extension, y1 - half, x2 + end_extension, y2 + half)
        return (layer, x1 - half, y1 - start_extension, x2 + half, y2 + end_extension)


def turn(x1, y1, x2, y2, orient):
    """A via's shape turned by a DEF orientation about the via's origin."""
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (a, b), (c, d) = (turned(*corner) for corner in corners)
    return min(a, c), min(b, d), max(a, c), max(b, d)


# Comparison

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("patched", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for widths and vias")
    drc_grid.add_grid_argument(parser)
    parser.add_argument("--output", help="also write the list to this file")
    args = parser.parse_args()

    try:
        base, patched = read_def(args.base), read_def(args.patched)
        if base.units != patched.units:
            raise InputError(f"units differ: {base.units} and {patched.units} per um")
        if base.die != patched.die:
            raise InputError(f"dies differ: {base.die} and {patched.die}")
        changed_special = sorted(name for name in set(base.special) | set(patched.special)
                                 if base.special.get(name) != patched.special.get(name))
        if changed_special:
            raise InputError(f"special nets differ, whose wiring this script does not place: {' '.join(changed_special)}")
        widths, lef_vias = read_lef(args.lef, base.units)
        base_shapes, patched_shapes = Shapes(widths, lef_vias, base), Shapes(widths, lef_vias, patched)

        # A net's words can differ with the same shapes, as when a path is written in another order,
        # and the same words can give other shapes when a via of the DEF's own is defined anew.
        redefined = {name for name in set(base.vias) & set(patched.vias) if base.vias[name] != patched.vias[name]}
        new, gone, rerouted, reordered = [], [], [], []
        for name in sorted(set(base.nets) | set(patched.nets)):
            if name not in base.nets:
                new.append(name)
                continue
            if name not in patched.nets:
                gone.append(name)
                continue
            words_equal = base.nets[name] == patched.nets[name]
            if words_equal and not any(word in redefined for statement in patched.nets[name][1] for word in statement.split()):
                continue
            if sorted(base_shapes.of_net(name)) == sorted(patched_shapes.of_net(name)):
                reordered.append(name)
            else:
                rerouted.append(name)

        grid = drc_grid.WindowGrid(*patched.die, *args.grid)
        nets_in = defaultdict(set)
        new_shapes_in = defaultdict(set)
        lost_in = defaultdict(set)
        for name in new + rerouted:
            shapes = patched_shapes.of_net(name)
            old = set(base_shapes.of_net(name)) if name in base.nets else set()
            for shape in shapes:
                for window in grid.windows_of_box(*shape[1:]):
                    nets_in[window].add(name)
                    if shape not in old:
                        new_shapes_in[window].add(name)
        for name in gone + rerouted:
            for shape in base_shapes.of_net(name):
                for window in grid.windows_of_box(*shape[1:]):
                    lost_in[window].add(name)
    except (InputError, ValueError, IndexError) as error:
        sys.exit(f"changed_windows: {error}")

    units = patched.units
    lines = [
        f"changed_windows: {args.base} against {args.patched}",
        f"changed_windows: die {grid.width / units:g} x {grid.height / units:g} um in {grid.columns} x {grid.rows}"
        f" windows of {grid.width / units / grid.columns:.3f} x {grid.height / units / grid.rows:.3f} um",
        f"changed_windows: {len(new) + len(gone) + len(rerouted)} nets differ in wiring: {len(new)} new,"
        f" {len(gone)} gone, {len(rerouted)} rerouted; {len(reordered)} more written otherwise with the same shapes",
    ]
    for window in sorted(nets_in):
        x1, y1, x2, y2 = (value / units for value in grid.box(window))
        lines.append(f"window {drc_grid.name(window)} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} "
                     + " ".join(sorted(nets_in[window])))
    for window in sorted(nets_in):
        if not new_shapes_in[window]:
            lines.append(f"old {drc_grid.name(window)} " + " ".join(sorted(nets_in[window])))
    for window in sorted(set(lost_in) - set(nets_in)):
        lines.append(f"lost {drc_grid.name(window)} " + " ".join(sorted(lost_in[window])))
    only_old = sum(1 for window in nets_in if not new_shapes_in[window])
    lines.append(f"changed_windows: {len(nets_in)} windows hold wiring of changed nets ({only_old} of them only"
                 f" wiring as it was), {len(set(lost_in) - set(nets_in))} more only lost wiring")
    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
