#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets, or the block's LEF
abstract to the same pin rules."""

import argparse
import collections
import os
import re
import subprocess
import sys

TARGETS = {
    "scan_chains": 8,
    "ring_chain": 7,
}
# The specification's outline targets: the base's, and those of the compact derivative, whose outline
# the chip's floorplan fixes. The settings name their outline, and are held to its targets alone.
OUTLINES = {
    "base": {"utilization_target": 0.53, "aspect_target": 1.7},
    "compact": {"utilization_target": 0.626, "aspect_target": 1.455, "die_width": 207.36, "die_height": 142.56},
}
# The kit's placement site, asap7sc7p5t: abutted instances keep their wells in step only when the
# width is a whole number of sites.
SITE_WIDTH = 0.054
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYER = "M7"
SOUTH_PORTS = ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in[", "scan_out[")
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
TIE_CELLS = ("TIEHI", "TIELO")
METAL = re.compile(r"M\d+|Pad")


class Unreadable(Exception):
    pass


SETTING_NAMES = (
    "die_width", "die_height", "row_pair", "chip_m8_pitch", "chip_m9_pitch", "utilization_target",
    "utilization_tolerance", "aspect_target", "aspect_tolerance", "minimum_channel", "macro_halo", "macro_edge_gap",
    "south_band", "south_pin_pitch", "scan_chains", "ring_chain", "buffer_allowance",
    "clock_tree_allowance", "signal_layers", "stream_layers", "south_layer", "scan_enable",
    "macro_row", "macro_queries", "spare_prefix", "outline", "macro_stacked",
)

# The settings are Tcl, so tclsh reads them and prints each one as its list of elements, one a line
# with its length ahead of it.
SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lrange $argv 1 end] {
    if {![info exists $name]} {
        puts "missing $name"
        continue
    }
    puts "setting $name [llength [set $name]]"
    foreach element [set $name] {
        puts "[string length $element] $element"
    }
}
"""


def read_settings(path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path, *SETTING_NAMES], input=SETTINGS_DUMP,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"tclsh: {error}")
    if result.returncode:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    values = {}
    lines = iter(result.stdout.splitlines())
    for line in lines:
        words = line.split()
        if words[0] == "missing":
            raise Unreadable(f"{path}: no setting {words[1]}")
        elements = []
        for _ in range(int(words[2])):
            length, _, element = next(lines).partition(" ")
            if int(length) != len(element):
                raise Unreadable(f"{path}: setting {words[1]} holds a line break")
            elements.append(element)
        values[words[1]] = elements
    settings = {name: float(values[name][0]) for name in SETTING_NAMES[:18]}
    for name in ("signal_layers", "south_layer", "scan_enable", "spare_prefix", "outline"):
        settings[name] = values[name][0]
    stacked = values["macro_stacked"]
    if len(stacked) % 5:
        raise Unreadable(f"{path}: macro_stacked is no list of key, orientation, macro above, side, height")
    settings["macro_stacked"] = {stacked[i]: (stacked[i + 1], stacked[i + 2], stacked[i + 3], float(stacked[i + 4]))
                                 for i in range(0, len(stacked), 5)}
    settings["stream_layers"] = values["stream_layers"]
    row = values["macro_row"]
    settings["macro_row"] = list(zip(row[0::2], row[1::2]))
    queries = values["macro_queries"]
    settings["macro_queries"] = [tuple(queries[i:i + 3]) for i in range(0, len(queries), 3)]
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(str(error))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no size or class")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT",
                             use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise Unreadable(f"{path}: no components")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: unread component {entry[:60]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    body = section(text, "PINS")
    if body is None:
        raise Unreadable(f"{path}: no pins")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: unread pin {entry[:60]}")
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = [(layer, [int(value) / scale for value in box])
                  for layer, *box in re.findall(
                      r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not place or not shapes:
            pins[name] = {"net": match.group(2), "placed": False, "shapes": []}
            continue
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        if place.group(4) != "N":
            raise Unreadable(f"{path}: pin {name} is turned ({place.group(4)})")
        pins[name] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "placed": True,
            "shapes": [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in shapes],
        }
    design["pins"] = pins

    nets = {}
    body = section(text, "NETS")
    if body is None:
        raise Unreadable(f"{path}: no nets")
    wired_layers = set()
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: unread net {entry[:60]}")
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        wired_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", entry))
    design["nets"] = nets
    design["wired_layers"] = wired_layers

    special = section(text, "SPECIALNETS") or ""
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", special))

    design["blockages"] = [
        [int(value) / scale for value in box]
        for box in re.findall(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              section(text, "BLOCKAGES") or "")
    ]
    design["rows"] = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale,
                               (int(x) + int(count) * int(step)) / scale))
    return design


def read_abstract(path):
    """The one macro of a LEF abstract, as a design with pins and obstructions and no cells."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} complete macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
    if not size or not kind:
        raise Unreadable(f"{path}: macro {name} has no size or class")
    design = {
        "name": name,
        "class": kind.group(1),
        "die": [0.0, 0.0, float(size.group(1)), float(size.group(2))],
        "components": {},
    }

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin_body, re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin_body, re.M)
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.S | re.M)
        if not direction or not ports:
            raise Unreadable(f"{path}: pin {pin} has no direction or port")
        shapes = [shape for port in ports for shape in shapes_of(port, f"{path}: pin {pin}")]
        if not shapes:
            raise Unreadable(f"{path}: pin {pin} has no shape")
        pins[pin] = {
            "net": pin,
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "placed": True,
            "shapes": shapes,
        }
    if len(pins) != len(re.findall(r"^\s*PIN ", body, re.M)):
        raise Unreadable(f"{path}: a pin of {name} does not end")
    design["pins"] = pins

    obstructions = re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if len(obstructions) > 1:
        raise Unreadable(f"{path}: {len(obstructions)} obstruction sections")
    design["obstructions"] = collections.defaultdict(list)
    for layer, box in shapes_of(obstructions[0] if obstructions else "", f"{path}: obstructions"):
        design["obstructions"][layer].append(box)
    return design


def shapes_of(body, where):
    """Layer and box of every RECT in a PORT or OBS section. Any other statement stops the check,
    since a polygon or via that it skipped could hide a pin or a gap."""
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layer = words[1]
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
            try:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            except ValueError:
                raise Unreadable(f"{where}: unread line {line.strip()}")
        else:
            raise Unreadable(f"{where}: unread line {line.strip()}")
    return shapes


def whole(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def near(value, other):
    return abs(value - other) < 1e-6


def inside(box, outline):
    return box[0] >= outline[0] - 1e-6 and box[1] >= outline[1] - 1e-6 and \
        box[2] <= outline[2] + 1e-6 and box[3] <= outline[3] + 1e-6


def covers(boxes, outline):
    """Whether the boxes together cover the outline, cell by cell of the grid that their edges make."""
    xs = sorted({outline[0], outline[2]} | {min(max(value, outline[0]), outline[2])
                                             for box in boxes for value in (box[0], box[2])})
    ys = sorted({outline[1], outline[3]} | {min(max(value, outline[1]), outline[3])
                                             for box in boxes for value in (box[1], box[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left < 1e-6 or top - bottom < 1e-6:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and \
        box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


class Check:
    def __init__(self, settings, masters, design, outline=None):
        self.settings = settings
        self.outline = outline or settings["outline"]
        self.masters = masters
        self.design = design
        self.misses = []
        self.figures = {}
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise Unreadable(f"component {name} has no LEF master {component['master']}")

    def miss(self, text):
        self.misses.append(text)

    def box(self, name):
        component = self.design["components"][name]
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def settings_and_outline(self):
        s = self.settings
        if self.outline not in OUTLINES:
            raise Unreadable(f"no targets for the outline {self.outline}")
        for name, value in {**TARGETS, **OUTLINES[self.outline]}.items():
            if s[name] != value:
                self.miss(f"setting {name} is {s[name]}, not {value} of the {self.outline} outline")
        low, high = s["signal_layers"].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            self.miss(f"signal layers {s['signal_layers']} reach beyond M1 to M7")
        x1, y1, x2, y2 = self.design["die"]
        width, height = x2 - x1, y2 - y1
        if (x1, y1) != (0, 0) or abs(width - s["die_width"]) > 1e-6 or abs(height - s["die_height"]) > 1e-6:
            self.miss(f"die {width} x {height} is not the set outline {s['die_width']} x {s['die_height']}")
        for size, pitch, what in ((height, s["row_pair"], "row pairs"),
                                  (height, s["chip_m8_pitch"], "M8 pitches"),
                                  (width, s["chip_m9_pitch"], "M9 pitches"),
                                  (width, SITE_WIDTH, "sites")):
            if not whole(size, pitch):
                self.miss(f"{size} um is no whole number of {what} ({pitch} um)")
        aspect = width / height
        self.figures["aspect"] = round(aspect, 4)
        if abs(aspect / s["aspect_target"] - 1) > s["aspect_tolerance"]:
            self.miss(f"aspect {aspect:.3f} is off {s['aspect_target']} by more than {s['aspect_tolerance']:.0%}")

    def utilization(self):
        """Placed cells, taps and macros over the core, with the allowance for the clock tree and later
        repairs that the outline was sized with, since neither is in a placed design yet."""
        cells = taps = macros = 0.0
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            area = master["width"] * master["height"]
            if master["class"] == "CORE WELLTAP":
                taps += area
            elif master["class"].startswith("CORE"):
                cells += area
            elif master["class"] == "BLOCK":
                macros += area
        x1, y1, x2, y2 = self.design["die"]
        core = (x2 - x1) * (y2 - y1)
        s = self.settings
        later = cells * (s["buffer_allowance"] + s["clock_tree_allowance"])
        placed = (cells + taps + macros) / core
        utilization = (cells + later + taps + macros) / core
        self.figures["placed_utilization"] = round(placed, 4)
        self.figures["utilization_with_allowance"] = round(utilization, 4)
        target, tolerance = s["utilization_target"], s["utilization_tolerance"]
        if abs(utilization - target) > tolerance:
            self.miss(f"utilization {utilization:.3f} with the allowance is off {target} by more than {tolerance}")

    def macros(self):
        s = self.settings
        found = {}
        for name, component in self.design["components"].items():
            if self.masters[component["master"]]["class"] != "BLOCK":
                continue
            for role, master, pattern in s["macro_queries"]:
                if component["master"] != master:
                    continue
                match = re.search(pattern, name.replace("\\", ""))
                if not match:
                    self.miss(f"macro {name} is a {master} outside {pattern}")
                    continue
                key = role + (match.group(1) if match.groups() else "")
                if key in found:
                    self.miss(f"macros {found[key]} and {name} both stand for {key}")
                found[key] = name
        self.found_macros = found
        x1, y1, x2, y2 = self.design["die"]
        gap = s["macro_edge_gap"]
        west = x1
        previous = None
        channel_start = None
        for key, orientation in s["macro_row"]:
            if key == "channel":
                channel_start = west
                continue
            if key not in found:
                self.miss(f"no macro stands for {key}")
                continue
            name = found[key]
            component = self.design["components"][name]
            box = self.box(name)
            if component["status"] != "FIXED":
                self.miss(f"{key} is {component['status']}, not fixed")
            if component["orient"] != ORIENTATIONS.get(orientation):
                self.miss(f"{key} is turned {component['orient']}, not {orientation}")
            if abs(box[3] - y2) > 1e-6:
                self.miss(f"{key} is not flush with the north edge")
            if box[1] < s["south_band"]:
                self.miss(f"{key} reaches into the south band")
            if box[0] < west - 1e-6:
                self.miss(f"{key} is out of its west-to-east order")
            if previous is None and abs(box[0] - (x1 + gap)) > 1e-6:
                self.miss(f"{key} stands {box[0] - x1:.3f} um from the west edge, not {gap}")
            if channel_start is not None:
                channel = box[0] - channel_start
                self.figures.setdefault("channels_um", []).append(round(channel, 3))
                if channel < s["minimum_channel"]:
                    self.miss(f"the channel west of {key} is {channel:.2f} um, under {s['minimum_channel']}")
                self.channel_mouth(previous, key, channel_start, box[0])
            channel_start = None
            west = box[2]
            previous = key
        if abs(west - (x2 - gap)) > 1e-6:
            self.miss(f"the last macro stands {x2 - west:.3f} um from the east edge, not {gap}")
        self.stacked_macros()

    def stacked_macros(self):
        """A macro stacked under one of the row is flush with that macro's west or east side, at its set
        height, and at least two halos under it."""
        s = self.settings
        for key, (orientation, above, side, height) in s["macro_stacked"].items():
            if key not in self.found_macros or above not in self.found_macros:
                self.miss(f"no macro stands for {key} or for {above}, which it is stacked under")
                continue
            component = self.design["components"][self.found_macros[key]]
            box = self.box(self.found_macros[key])
            above_box = self.box(self.found_macros[above])
            if component["status"] != "FIXED":
                self.miss(f"{key} is {component['status']}, not fixed")
            if component["orient"] != ORIENTATIONS.get(orientation):
                self.miss(f"{key} is turned {component['orient']}, not {orientation}")
            if side not in ("west", "east"):
                self.miss(f"{key} is stacked on side {side} of {above}, not west or east")
            elif abs(box[0 if side == "west" else 2] - above_box[0 if side == "west" else 2]) > 1e-6:
                self.miss(f"{key} is not flush with the {side} side of {above}")
            if abs(box[1] - height) > 1e-6:
                self.miss(f"{key} stands at {box[1]:.3f} um, not {height}")
            if box[3] + 2 * s["macro_halo"] > above_box[1] + 1e-6:
                self.miss(f"{key} stands less than two halos under {above}")
            if box[1] < s["south_band"]:
                self.miss(f"{key} reaches into the south band")

    def wall_bottom(self, key, side):
        """The lowest edge of a macro of the row on its side that faces a channel, with what is stacked
        under it on that side."""
        bottom = self.box(self.found_macros[key])[1]
        for other, (_, above, other_side, _) in self.settings["macro_stacked"].items():
            if above == key and other_side == side and other in self.found_macros:
                bottom = min(bottom, self.box(self.found_macros[other])[1])
        return bottom

    def channel_mouth(self, west_key, east_key, x_start, x_end):
        if west_key not in self.found_macros:
            return
        bottom = max(self.wall_bottom(west_key, "east"), self.wall_bottom(east_key, "west"))
        for box in self.design["blockages"]:
            if box[0] >= x_start - 1e-6 and box[2] <= x_end + 1e-6 and abs(box[1] - bottom) < 1e-6:
                return
        self.miss(f"the channel between {west_key} and {east_key} has no soft blockage at its mouth")

    def bank_ports(self):
        """Each bank's port cells lie in the channel that its pins face."""
        row = self.settings["macro_row"]
        for index, (key, orientation) in enumerate(row):
            if not key.startswith("bank") or key not in self.found_macros:
                continue
            step = -1 if orientation == "R0" else 1
            if row[index + step][0] != "channel" or row[index + 2 * step][0] not in self.found_macros:
                self.miss(f"{key} faces no channel")
                continue
            walls = sorted([self.box(self.found_macros[key]), self.box(self.found_macros[row[index + 2 * step][0]])])
            prefix = re.match(r"(.*?bank_port[^.]*\.)", self.found_macros[key]).group(1)
            cells = [name for name, component in self.design["components"].items()
                     if name.startswith(prefix) and self.masters[component["master"]]["class"].startswith("CORE")]
            if not cells:
                self.miss(f"{key} has no port cells")
            for name in cells:
                box = self.box(name)
                if box[0] < walls[0][2] or box[2] > walls[1][0]:
                    self.miss(f"port cell {name} of {key} lies outside its channel")

    def keep_outs(self):
        halo = self.settings["macro_halo"]
        zones = []
        for name in self.found_macros.values():
            x1, y1, x2, y2 = self.box(name)
            zones.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if not master["class"].startswith("CORE"):
                continue
            if component["status"] == "UNPLACED":
                self.miss(f"cell {name} is not placed")
                continue
            box = self.box(name)
            for macro, zone in zones:
                if overlaps(box, zone):
                    self.miss(f"cell {name} lies in the halo of {macro}")
        for row in self.design["rows"]:
            box = (row[0], row[1], row[2], row[1] + 0.27)
            for macro, zone in zones:
                if overlaps(box, zone):
                    self.miss(f"a row at y {row[1]} runs into the halo of {macro}")

    def ports(self):
        s = self.settings
        x1, y1, x2, y2 = self.design["die"]
        pins = self.design["pins"]
        for name, pin in pins.items():
            if not pin["placed"]:
                self.miss(f"port {name} is not placed")
                continue
            layers = {layer for layer, box in pin["shapes"]}
            if pin["use"] in ("POWER", "GROUND"):
                if layers != {SUPPLY_LAYER}:
                    self.miss(f"supply pin {name} has shapes on {sorted(layers)}")
                continue
            if not layers <= SIGNAL_LAYERS:
                self.miss(f"port {name} has shapes on {sorted(layers)}")
        for supply in ("VDD", "VSS"):
            if supply not in pins or not pins[supply]["shapes"]:
                self.miss(f"no {supply} pin")
        twins = 0
        for name, pin in pins.items():
            for prefix, twin_prefix in (("s_axis_", "m_axis_"), ("ring_in_", "ring_out_")):
                if name.startswith(twin_prefix) and prefix + name[len(twin_prefix):] not in pins:
                    self.miss(f"east port {name} has no west twin")
                if not name.startswith(prefix) or not pin["placed"]:
                    continue
                twin = pins.get(twin_prefix + name[len(prefix):])
                if twin is None or not twin["placed"]:
                    self.miss(f"port {name} has no placed east twin")
                    continue
                (layer, box), (twin_layer, twin_box) = pin["shapes"][0], twin["shapes"][0]
                if abs(box[0] - x1) > 1e-6:
                    self.miss(f"port {name} is not on the west edge")
                if abs(twin_box[2] - x2) > 1e-6:
                    self.miss(f"port {twin_prefix + name[len(prefix):]} is not on the east edge")
                if layer != twin_layer or abs(box[1] - twin_box[1]) > 1e-6 or abs(box[3] - twin_box[3]) > 1e-6:
                    self.miss(f"port {name} and its twin differ in layer or offset")
                if pin.get("direction") and pin["direction"] == twin.get("direction"):
                    self.miss(f"port {name} and its twin are both {pin['direction'].lower()}")
                if layer not in s["stream_layers"]:
                    self.miss(f"port {name} is on {layer}, not on {' or '.join(s['stream_layers'])}")
                if box[3] > s["south_band"]:
                    self.miss(f"port {name} lies above the south band")
                twins += 1
        self.figures["twin_pairs"] = twins
        south = [name for name in pins if name.startswith(SOUTH_PORTS) and pins[name]["placed"]]
        reach = len(south) * s["south_pin_pitch"]
        for name in south:
            layer, box = pins[name]["shapes"][0]
            if abs(box[1] - y1) > 1e-6:
                self.miss(f"port {name} is not on the south edge")
            if abs((box[0] + box[2]) / 2 - (x1 + x2) / 2) > reach:
                self.miss(f"port {name} is more than {reach:.2f} um from the centre of the south edge")
            if layer != s["south_layer"]:
                self.miss(f"port {name} is on {layer}, not {s['south_layer']}")
        if len(south) != 4 + 1 + 2 * int(s["scan_chains"]):
            self.miss(f"{len(south)} clock, reset and scan ports on the south edge")

    def layers(self):
        for layer in self.design["special_layers"] | self.design["wired_layers"]:
            if layer not in SIGNAL_LAYERS:
                self.miss(f"wiring on {layer}, above M7")

    def abstract(self):
        """What the chip needs of the abstract beyond the pin rules: pins on the outline, supply straps
        under every M9 strap, and obstructions that close the block's layers and nothing above."""
        x1, y1, x2, y2 = self.design["die"]
        outline = (x1, y1, x2, y2)
        if self.design["class"] != "BLOCK":
            self.miss(f"macro {self.design['name']} is of class {self.design['class']}, not BLOCK")
        for name, pin in self.design["pins"].items():
            for layer, box in pin["shapes"]:
                if not inside(box, outline):
                    self.miss(f"port {name} reaches past the outline on {layer}")
            if pin["use"] in ("POWER", "GROUND"):
                continue
            box = pin["shapes"][0][1]
            if not (near(box[0], x1) or near(box[2], x2) or near(box[1], y1) or near(box[3], y2)):
                self.miss(f"port {name} is on no edge")

        signal = sorted((layer, box, name) for name, pin in self.design["pins"].items()
                        if pin["use"] not in ("POWER", "GROUND") for layer, box in pin["shapes"])
        for index, (layer, box, name) in enumerate(signal):
            for other_layer, other_box, other in signal[index + 1:]:
                if other_layer != layer:
                    break
                if overlaps(box, other_box):
                    self.miss(f"ports {name} and {other} overlap on {layer}")

        # Supply straps
        # Every M9 strap of the chip lands on an M7 strap of its own net, so each net's straps run the
        # full height at the M9 pitch.
        pitch = self.settings["chip_m9_pitch"]
        for supply in ("VDD", "VSS"):
            if supply not in self.design["pins"]:
                continue
            boxes = [box for layer, box in self.design["pins"][supply]["shapes"] if layer == SUPPLY_LAYER]
            straps = sorted({(box[0], box[2]) for box in boxes if near(box[1], y1) and near(box[3], y2)})
            for box in boxes:
                if not any(box[0] >= left - 1e-6 and box[2] <= right + 1e-6 for left, right in straps):
                    self.miss(f"supply pin {supply} has a shape off its straps at x {box[0]}")
            centres = [(left + right) / 2 for left, right in straps]
            self.figures[f"{supply}_straps"] = len(centres)
            if not centres:
                self.miss(f"supply pin {supply} has no strap over the full height")
                continue
            for west, east in zip(centres, centres[1:]):
                if not near(east - west, pitch):
                    self.miss(f"supply straps of {supply} at x {west:.3f} and {east:.3f} are not {pitch} um apart")
            if centres[0] - x1 > pitch or x2 - centres[-1] > pitch:
                self.miss(f"supply straps of {supply} leave more than {pitch} um free at an edge")

        # Obstructions
        # The chip routes nothing over the block, so every layer that the block may use is closed
        # over the whole outline, and nothing reaches past it, where it would short the chip's wires
        # into the pins.
        obstructions = self.design["obstructions"]
        closed = []
        for layer in sorted(SIGNAL_LAYERS, key=lambda name: int(name[1:])):
            if covers(obstructions.get(layer, []), outline):
                closed.append(layer)
            else:
                self.miss(f"obstructions leave part of the outline open on {layer}")
        self.figures["closed_layers"] = closed
        for layer, boxes in sorted(obstructions.items()):
            if METAL.fullmatch(layer) and layer not in SIGNAL_LAYERS:
                self.miss(f"obstruction on {layer}, a layer of the chip's grid")
            for box in boxes:
                if not inside(box, outline):
                    self.miss(f"obstruction on {layer} reaches past the outline")
                    break

    def connectivity(self):
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        pins = self.design["pins"]
        components = self.design["components"]
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in components:
                    raise Unreadable(f"net {net} names an unknown instance {instance}")
                master = self.masters[components[instance]["master"]]
                if pin not in master["pins"]:
                    raise Unreadable(f"net {net} names an unknown pin {instance}/{pin}")
                self.net_of[(instance, pin)] = net
                if master["pins"][pin][0] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def signal_pins(self, instance, direction):
        master = self.masters[self.design["components"][instance]["master"]]
        return [pin for pin, (pin_direction, use) in master["pins"].items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def repeater(self, instance):
        return len(self.signal_pins(instance, "INPUT")) == 1 and len(self.signal_pins(instance, "OUTPUT")) == 1

    def source_port(self, instance, pin):
        """Follow a pin's net back through repeaters and clock gates to the port that drives it."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.design["components"][instance]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif self.repeater(instance):
                pin = self.signal_pins(instance, "INPUT")[0]
            else:
                return None
        return None

    def end_gate(self, instance, pin):
        """Whether a cell is the AND2 at a chain's end, with the chain on pin and the scan enable on
        its other input."""
        master = self.design["components"][instance]["master"]
        if not master.startswith("AND2") or pin not in ("A", "B"):
            return False
        other = "B" if pin == "A" else "A"
        return self.source_port(instance, other) == self.settings["scan_enable"]

    def reached(self, net):
        """Scan inputs and ports that a net reaches through repeaters and end gates."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and self.design["components"][instance]["master"].startswith("SDF"):
                    found.append((instance, pin))
                elif self.repeater(instance) or self.end_gate(instance, pin):
                    output = self.net_of.get((instance, self.signal_pins(instance, "OUTPUT")[0]))
                    if output:
                        pending.append(output)
        return found

    def crossing_receiver(self, flop, clock):
        """Whether a flop's D comes, through logic, from a flop of another clock, as in a synchronizer's
        first stage. The search stops at flops and ports."""
        pending = [self.net_of.get((flop, "D"))]
        seen = set()
        while pending and len(seen) < 20000:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            instance = driver[0]
            if self.design["components"][instance]["master"].startswith("SDF"):
                if self.source_port(instance, "CLK") != clock:
                    return True
                continue
            for pin in self.signal_pins(instance, "INPUT"):
                pending.append(self.net_of.get((instance, pin)))
        return False

    def spares(self):
        """Spare cells wait for a metal-only change. Every input of a spare is driven by a tie cell,
        every output is left without a net, and the tie cells feed spares only. A spare flop is
        therefore on no clock and no chain, which scan() holds it to."""
        components = self.design["components"]
        prefix = self.settings["spare_prefix"]
        spares = sorted(name for name in components if name.startswith(prefix))
        for name in spares:
            master = components[name]["master"]
            if master.startswith(TIE_CELLS):
                for pin in self.signal_pins(name, "OUTPUT"):
                    net = self.net_of.get((name, pin))
                    for instance, load in self.loads.get(net, []):
                        if not instance.startswith(prefix):
                            self.miss(f"tie cell {name} feeds {instance}/{load}, which is no spare")
                continue
            for pin in self.signal_pins(name, "INPUT"):
                net = self.net_of.get((name, pin))
                driver = self.driver.get(net)
                if net is None:
                    self.miss(f"spare {name}/{pin} is on no net, not on a tie cell")
                elif driver is None or driver[0] == "PIN" or \
                        not components[driver[0]]["master"].startswith(TIE_CELLS):
                    self.miss(f"spare {name}/{pin} is on net {net}, which no tie cell drives")
            for pin in self.signal_pins(name, "OUTPUT"):
                net = self.net_of.get((name, pin))
                if net is not None:
                    self.miss(f"spare {name}/{pin} drives net {net} instead of being left open")
        self.figures["spare_cells"] = len(spares)

    def scan(self):
        s = self.settings
        chains = int(s["scan_chains"])
        ring = int(s["ring_chain"])
        flops = {name for name, component in self.design["components"].items()
                 if component["master"].startswith("SDF")}
        spare_flops = {name for name in flops if name.startswith(s["spare_prefix"])}
        flops -= spare_flops
        others = [name for name, component in self.design["components"].items()
                  if re.match(r"(DFF|DHL|DLL)", component["master"])]
        for name in others:
            self.miss(f"flop {name} is no scan flop")
        stitched = set()
        lengths = {}
        for chain in range(chains):
            port = f"scan_in[{chain}]"
            net = self.net_of.get(("PIN", port))
            clock = "ring_clk" if chain == ring else "clk"
            length = 0
            ended = False
            for _ in range(len(flops) + 1):
                reached = self.reached(net) if net else []
                inputs = [item for item in reached if item[0] != "PIN"]
                outputs = [item[1] for item in reached if item[0] == "PIN"]
                if f"scan_out[{chain}]" in outputs:
                    ended = True
                if len(inputs) > 1:
                    self.miss(f"chain {chain} forks after {length} flops")
                    break
                if not inputs:
                    break
                flop = inputs[0][0]
                if flop in spare_flops:
                    self.miss(f"chain {chain} reaches spare {flop} after {length} flops")
                    break
                if flop in stitched:
                    self.miss(f"chain {chain} reaches {flop} a second time")
                    break
                stitched.add(flop)
                length += 1
                source = self.source_port(flop, "CLK")
                if source != clock:
                    self.miss(f"chain {chain} holds {flop}, clocked from {source or 'no port'}, not {clock}")
                net = self.net_of.get((flop, "QN"))
            if not ended:
                self.miss(f"chain {chain} does not end on scan_out[{chain}]")
            elif length and self.crossing_receiver(flop, clock):
                self.miss(f"chain {chain} ends on {flop}, whose D comes from the other clock")
            lengths[chain] = length
        self.figures["chain_lengths"] = [lengths[chain] for chain in range(chains)]
        core = [lengths[chain] for chain in range(chains) if chain != ring]
        if core and max(core) - min(core) > 1:
            self.miss(f"chains on clk are not balanced within one: {core}")
        for flop in sorted(flops - stitched):
            self.miss(f"scan flop {flop} is on no chain")
        enable = self.settings["scan_enable"]
        for name, component in self.design["components"].items():
            if name in spare_flops:
                continue
            if component["master"].startswith(("SDF", "ICG")) and self.source_port(name, "SE") != enable:
                self.miss(f"{name}/SE is not driven from {enable}")

    def run(self):
        self.settings_and_outline()
        self.utilization()
        self.macros()
        self.bank_ports()
        self.keep_outs()
        self.ports()
        self.layers()
        self.connectivity()
        self.spares()
        self.scan()

    def run_abstract(self):
        self.settings_and_outline()
        self.ports()
        self.abstract()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", help="the block's LEF abstract, checked in place of a DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", choices=sorted(OUTLINES),
                        help="hold the layout to this outline's targets in place of the one its settings name")
    args = parser.parse_args()
    if (args.def_file is None) == (args.lef is None):
        parser.error("give either a DEF or --lef")
    try:
        if args.lef:
            check = Check(read_settings(args.settings), {}, read_abstract(args.lef), args.outline)
            check.run_abstract()
        else:
            lefs = []
            for variable in ("TECH_LEF", "CELL_LEFS", "SRAM_LEFS"):
                if not os.environ.get(variable):
                    raise Unreadable(f"{variable} is not set")
                lefs.extend(os.environ[variable].split())
            check = Check(read_settings(args.settings), read_lefs(lefs), read_def(args.def_file), args.outline)
            check.run()
    except Unreadable as error:
        print(f"check_floorplan: cannot read: {error}")
        return 2
    for name, value in check.figures.items():
        print(f"{name} {value}")
    for text in check.misses[:200]:
        print(f"MISS {text}")
    if len(check.misses) > 200:
        print(f"MISS and {len(check.misses) - 200} more")
    print("check_floorplan:", "FAIL" if check.misses else "PASS", args.lef or args.def_file)
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
