#!/usr/bin/env python3
"""DRC windows that full sign-off draws of a level checked, and the windows of a second level that
count because its layout equals the first one over the window and its eight neighbours.

The SRAMs are empty cells in the GDS, so their outlines are taken from the LEF size of each placed
fakeram cell. Text labels are not compared.
"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

import klayout.db as db

import drc_grid
from drc_window_cover import window_files, window_index

REQUIRED_ITEMS = ("gds/wires", "gds/cells", "deck")
TOLERANCE_UM = 0.001


def fail(text):
    sys.exit(f"drc_cover: {text}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(str(error))
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


# SRAM outlines

def read_lef_sizes(paths):
    """SIZE of every MACRO in the LEF files, in um."""
    sizes = {}
    for path in paths:
        text = read_text(path)
        known = len(sizes)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([-\d.eE+]+)\s+BY\s+([-\d.eE+]+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            origin = re.search(r"^\s*ORIGIN\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s*;", body, re.M)
            # The outline is placed from the cell's origin, which only holds for a LEF origin of 0 0.
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                fail(f"{path}: macro {name} has ORIGIN {origin.group(1)} {origin.group(2)}, not 0 0")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if len(sizes) == known:
            fail(f"{path} holds no MACRO with a SIZE")
    return sizes


def sram_outlines(layout, sizes, path):
    """Box of every fakeram instance of the layout, at any depth, in um."""
    rams = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("fakeram")]
    outlines = []
    if not rams:
        return outlines
    iterator = layout.top_cell().begin_instances_rec()
    iterator.targets = rams
    while not iterator.at_end():
        name = iterator.inst_cell().name
        if name not in sizes:
            fail(f"{path}: no LEF size for {name} (give its LEF with --sram-lef)")
        width, height = sizes[name]
        transformation = iterator.dtrans() * iterator.inst_dtrans()
        outlines.append(db.DBox(0, 0, width, height).transformed(transformation))
        iterator.next()
    return outlines


def outline_region(outlines, dbu):
    region = db.Region()
    for box in outlines:
        region.insert(box.to_itype(dbu))
    region.merge()
    return region


def standard_cell_counts(layout, grid):
    """Standard-cell instances per window, by the cell's origin. VIA cells, SRAMs and any cell that
    holds other cells (the stages of a chain) are not standard cells."""
    leaves = [cell.cell_index() for cell in layout.each_cell()
              if cell.child_cells() == 0 and not cell.name.startswith(("fakeram", "VIA_"))
              and cell.cell_index() != layout.top_cell().cell_index()]
    counts = {}
    if not leaves:
        return counts
    iterator = layout.top_cell().begin_instances_rec()
    iterator.targets = leaves
    while not iterator.at_end():
        origin = (iterator.dtrans() * iterator.inst_dtrans()).disp
        window = clamped_window(grid, origin.x, origin.y)
        counts[window] = counts.get(window, 0) + 1
        iterator.next()
    return counts


# Grid helpers

def clamped_window(grid, x, y):
    """Window of a point, with a point just off the die's edge taken into the edge window."""
    x = min(max(x, grid.left), grid.left + grid.width * (1 - 1e-9))
    y = min(max(y, grid.bottom), grid.bottom + grid.height * (1 - 1e-9))
    return grid.window_of(x, y)


def clamped_windows(grid, box):
    right, top = grid.left + grid.width, grid.bottom + grid.height
    left = min(max(box.left, grid.left), right)
    bottom = min(max(box.bottom, grid.bottom), top)
    return grid.windows_of_box(left, bottom, min(max(box.right, left), right), min(max(box.top, bottom), top))


def neighbourhood(grid, window):
    column, row = window
    return {(c, r) for c in range(column - 1, column + 2) for r in range(row - 1, row + 2)
            if 0 <= c < grid.columns and 0 <= r < grid.rows}


def seam_windows(grid, x):
    epsilon = grid.width * 1e-9
    touching = [c for c in range(grid.columns)
                if grid.box((c, 0))[0] - epsilon <= x <= grid.box((c, 0))[2] + epsilon]
    if not touching:
        fail(f"the seam at x = {x} lies off the die")
    columns = range(max(min(touching) - 1, 0), min(max(touching) + 1, grid.columns - 1) + 1)
    return {(c, r) for c in columns for r in range(grid.rows)}


# Draws

class Level:
    def __init__(self, name, gds, commit, grid, sizes):
        self.name = name
        self.gds = gds
        self.commit = commit
        self.sha = sha256(gds)
        self.layout = read_layout(gds)
        box = self.layout.top_cell().dbbox()
        die = (grid.left, grid.bottom, grid.left + grid.width, grid.bottom + grid.height)
        if max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), die)) > 0.5:
            fail(f"{gds} spans {box}, not the die {die[2]:g} x {die[3]:g} um of --die")
        self.outlines = sram_outlines(self.layout, sizes, gds)
        self.srams = outline_region(self.outlines, self.layout.dbu)
        self.tolerance = round(TOLERANCE_UM / self.layout.dbu)
        self.sized_srams = self.srams.sized(self.tolerance)
        self.draws = []
        self.checked = {}
        self.counted = {}

    def inside_srams(self, box):
        for outline in self.outlines:
            if outline.left - TOLERANCE_UM <= box.left and box.right <= outline.right + TOLERANCE_UM \
                    and outline.bottom - TOLERANCE_UM <= box.bottom and box.top <= outline.top + TOLERANCE_UM:
                return True
        # A marker across two abutted SRAMs
        return (db.Region(box.to_itype(self.layout.dbu)) - self.sized_srams).is_empty()


class Draw:
    def __init__(self, folder, earlier=None):
        self.folder = folder.rstrip("/")
        self.windows = set()
        self.allowed_inside = 0
        self.allowed_ignored = 0
        self.seed = None
        # The table that this script wrote from the draw's folder, where the folder itself is gone
        self.earlier = earlier

    def read_seed(self):
        seed = re.search(r"_s(\d+)$", os.path.basename(self.folder))
        if not seed:
            fail(f"{self.folder}: the folder name does not end in _s<seed>")
        self.seed = int(seed.group(1))


def read_report(draw, level):
    path = os.path.join(draw.folder, "report.json")
    try:
        report = json.loads(read_text(path))
        inputs = report["inputs"]
        drc = report["checks"]["drc"]
        items = {item["name"]: item for item in drc["items"]}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: unreadable report ({error!r})")
    if report.get("name") != level.name:
        fail(f"{path} is a draw of {report.get('name')}, not of {level.name}")

    # The level's own GDS, not the GDS of a stage that the chain reads too
    keys = [key for key in inputs if key.startswith(f"build/{level.name}/") and key.endswith(".gds")]
    if len(keys) != 1:
        fail(f"{path}: {len(keys)} GDS inputs under build/{level.name}/, not one")
    if inputs[keys[0]] != level.sha:
        fail(f"{path}: GDS sha256 mismatch: the draw read {keys[0]} with {inputs[keys[0]]},"
             f" {level.gds} has {level.sha}")

    for name in REQUIRED_ITEMS:
        if name not in items:
            fail(f"{path}: drc has no item {name}")
        if items[name].get("status") != "pass":
            fail(f"{path}: drc item {name} is {items[name].get('status')}: {items[name].get('text')}")
    return drc, items


def draw_windows(draw, grid, drc):
    paths = window_files(draw.folder)
    if not paths:
        fail(f"{draw.folder} holds no window files")
    for note in drc.get("notes", []):
        ran = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if ran and int(ran.group(2)) != grid.columns * grid.rows:
            fail(f"{draw.folder}: the draw counts {ran.group(2)} windows on the die, --grid gives"
                 f" {grid.columns * grid.rows}")
        if ran and int(ran.group(1)) != len(paths):
            fail(f"{draw.folder}: the deck ran on {ran.group(1)} windows, {len(paths)} window files are left")
    windows = set()
    for path in paths:
        try:
            windows.add(window_index(path, grid))
        except RuntimeError as error:
            fail(f"{path}: {error}")
    if len(windows) != len(paths):
        fail(f"{draw.folder}: {len(paths)} windows fall on {len(windows)} grid cells")
    return windows


def read_markers(path, rules):
    """Markers of the named rules, as (rule, box in um)."""
    markers = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            x1, y1, x2, y2 = map(float, words[1:])
        except ValueError:
            fail(f"{path}:{number}: unreadable marker '{line}'")
        if words[0] in rules:
            markers.append((words[0], db.DBox(x1, y1, x2, y2)))
    return markers


def check_draw(folder, level, grid, counting, allowed, judged):
    """Windows that one draw checked. Judged windows are added to judged."""
    draw = Draw(folder)
    drc, items = read_report(draw, level)
    draw.read_seed()
    windows = draw_windows(draw, grid, drc)

    failing = {name[len("rule/"):]: item for name, item in items.items()
               if name.startswith("rule/") and item.get("status") != "pass"}
    others = sorted(rule for rule in failing if rule != allowed)
    markers = read_markers(os.path.join(draw.folder, "drc", "violations.txt"), set(failing))
    counts = {}
    for rule, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    for rule, item in failing.items():
        stated = re.match(r"(\d+) of ", item.get("text", ""))
        if stated and int(stated.group(1)) != counts.get(rule, 0):
            fail(f"{draw.folder}: rule/{rule} states {stated.group(1)} markers, violations.txt holds"
                 f" {counts.get(rule, 0)}")

    # Another rule fails: the draw checks nothing
    if others:
        for rule in others:
            places = {}
            for name, box in markers:
                if name == rule:
                    window = clamped_window(grid, box.center().x, box.center().y)
                    places.setdefault(window, box)
            if not places:
                judged.append((level.name, None, f"seed {draw.seed}: rule {rule} fails with no marker in violations.txt"))
            for window, box in sorted(places.items()):
                judged.append((level.name, window, f"seed {draw.seed}: rule {rule} fails, marker at {box}"))
        print(f"drc_cover: {level.name} seed {draw.seed}: rule {' '.join(others)} fails, so the draw checks no window")
        return draw

    # The allowed rule stands only inside SRAM outlines
    bad = set()
    for rule, box in markers:
        window = clamped_window(grid, box.center().x, box.center().y)
        if window not in counting:
            draw.allowed_ignored += 1
        elif level.inside_srams(box):
            draw.allowed_inside += 1
        else:
            bad.add(window)
            judged.append((level.name, window, f"seed {draw.seed}: {rule} marker at {box} lies outside every SRAM outline"))
    draw.windows = windows - bad
    return draw


# Tables of earlier draws

def read_earlier(paths, level, grid, judged):
    """Draws of the level that this script judged earlier from their folders, as its tables give them.

    A draw folder lives in one build folder, and a later cover may not have it. The table that this
    script wrote from it names, for each window, the seeds of the draws that checked it and the sha256
    of the GDS that they read. A window checked on that very GDS counts again for each of its seeds, a
    judged window stays judged, and a table of another GDS, grid or level is refused.
    """
    draws = {}
    for path in paths:
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle))
        except (OSError, UnicodeDecodeError, csv.Error) as error:
            fail(f"{path}: {error}")
        mine = [row for row in rows if row.get("level") == level.name]
        if not mine:
            fail(f"{path} holds no row of {level.name}")
        for row in mine:
            try:
                window = drc_grid.parse_name(row["window"])
                box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
                status, seeds = row["status"], [int(seed) for seed in row["seeds"].split()]
            except (KeyError, ValueError, AttributeError):
                fail(f"{path}: unreadable row {row}")
            if not (0 <= window[0] < grid.columns and 0 <= window[1] < grid.rows) \
                    or any(abs(a - b) > 0.0006 for a, b in zip(box, grid.box(window))):
                fail(f"{path}: window {row['window']} at {box} is not a window of this grid")
            if status == "judged":
                judged.append((level.name, window, f"judged in the earlier table {path}"))
                continue
            if status != "checked":
                continue
            if row.get("draw_level") != level.name or row.get("gds_sha256") != level.sha:
                fail(f"{path}: window {row['window']} was checked by draws of {row.get('draw_level')} on GDS"
                     f" {row.get('gds_sha256')}, {level.gds} has {level.sha}")
            if not seeds:
                fail(f"{path}: window {row['window']} is checked by no seed")
            for seed in seeds:
                if seed not in draws:
                    draws[seed] = Draw(f"{path} (seed {seed})", earlier=path)
                    draws[seed].seed = seed
                draws[seed].windows.add(window)
    return [draws[seed] for seed in sorted(draws)]


# Layout comparison

def differing_windows(first, second, grid, windows, threads):
    """Windows among those given in which the two layouts differ on a layer or in their SRAM outlines."""
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        fail(f"database units differ ({first.layout.dbu} and {second.layout.dbu})")
    dbu = first.layout.dbu
    area = db.DBox()
    for window in windows:
        area += db.DBox(*grid.box(window))
    area = area.enlarged(db.DVector(TOLERANCE_UM, TOLERANCE_UM))

    # Shapes beyond the die's edge belong to the edge windows
    outer = first.layout.top_cell().dbbox() + second.layout.top_cell().dbbox()
    area = db.DBox(min(area.left, outer.left) if area.left <= grid.left else area.left,
                   min(area.bottom, outer.bottom) if area.bottom <= grid.bottom else area.bottom,
                   max(area.right, outer.right) if area.right >= grid.left + grid.width else area.right,
                   max(area.top, outer.top) if area.top >= grid.bottom + grid.height else area.top)
    store = db.DeepShapeStore()
    store.threads = threads

    def layers(layout):
        return {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}

    def region(layout, indexes, key):
        if key not in indexes:
            return db.Region()
        return db.Region(layout.top_cell().begin_shapes_rec_overlapping(indexes[key], area), store)

    found = {}

    def place(polygon, key):
        box = polygon.bbox().to_dtype(dbu)
        hits = [w for w in clamped_windows(grid, box) if w in windows]
        if len(hits) > 1 and not polygon.is_box():
            shape = db.Region(polygon)
            hits = [w for w in hits if not (shape & db.Region(db.DBox(*grid.box(w)).to_itype(dbu))).is_empty()]
        for window in hits:
            found.setdefault(window, set()).add(key)

    first_layers, second_layers = layers(first.layout), layers(second.layout)
    for key in sorted(set(first_layers) | set(second_layers)):
        difference = region(first.layout, first_layers, key) ^ region(second.layout, second_layers, key)
        if difference.is_empty():
            continue
        for polygon in difference.each_merged():
            place(polygon, f"{key[0]}/{key[1]}")
    for polygon in (first.srams ^ second.srams).each_merged():
        place(polygon, "SRAM outline")
    return found


# Seeds read

def read_seeds(paths, grid):
    """Seeds read per level, each with the windows that it drew."""
    seeds = {}
    for path in paths:
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                level, seed = words[0], int(words[1])
                int(words[2]), float(words[3])
                windows = {drc_grid.parse_name(word) for word in words[4:]}
                if any(not (0 <= c < grid.columns and 0 <= r < grid.rows) for c, r in windows):
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable line '{line}'")
            seeds.setdefault(level, {}).setdefault(seed, set()).update(windows)
    return seeds


def seeds_summary(seeds, level, window):
    if seeds is None:
        return "no list of seeds read was given"
    read = seeds.get(level, {})
    drawn = sorted(seed for seed, windows in read.items() if window in windows)
    text = f"{len(read)} seeds read, {len(drawn)} drew it"
    if drawn:
        text += f" ({' '.join(map(str, drawn[:10]))}{' ...' if len(drawn) > 10 else ''})"
    return text


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level of the draws, as the sign-off names it")
    parser.add_argument("--draws", nargs="*", default=[], metavar="DIR",
                        help="sign-off --out folders of full draws of the level, each named ..._s<seed>")
    parser.add_argument("--gds", required=True, help="the level's GDS, which every draw must have read")
    parser.add_argument("--commit", default="not given", metavar="REV", help="commit of the level's layout")
    parser.add_argument("--other", metavar="NAME", help="second level of the pair")
    parser.add_argument("--other-gds", metavar="FILE")
    parser.add_argument("--other-draws", nargs="*", default=[], metavar="DIR")
    parser.add_argument("--other-commit", metavar="REV", help="commit of the second layout (default: --commit)")
    parser.add_argument("--die", nargs=2, type=float, default=list(drc_grid.DIE_UM), metavar=("WIDTH", "HEIGHT"))
    drc_grid.add_grid_argument(parser)
    parser.add_argument("--seam", type=float, metavar="X",
                        help="count only the columns that touch x = X um and one more on each side")
    parser.add_argument("--sram-lef", nargs="*", default=[], metavar="FILE", help="LEF files of the SRAM macros")
    parser.add_argument("--allowed-rule", metavar="RULE", help="rule whose markers may stand inside SRAM outlines")
    parser.add_argument("--seeds-read", nargs="*", metavar="FILE",
                        help="lines 'LEVEL SEED FILES SECONDS c,r ...' of seeds whose windows were read")
    parser.add_argument("--earlier", nargs="*", default=[], metavar="CSV",
                        help="tables that this script wrote from earlier draws of --level, on the same GDS")
    parser.add_argument("--threads", type=int, default=1, help="threads of the layout comparison")
    parser.add_argument("--table", metavar="CSV")
    parser.add_argument("--report", metavar="TEXT")
    args = parser.parse_args()
    if not args.draws and not args.earlier:
        fail("no draws: give --draws, --earlier or both")
    if args.other and not args.other_gds:
        fail("--other needs --other-gds")
    if (args.other_gds or args.other_draws) and not args.other:
        fail("--other-gds and --other-draws need --other")

    grid = drc_grid.WindowGrid(0.0, 0.0, *args.die, *args.grid)
    every = {(c, r) for c in range(grid.columns) for r in range(grid.rows)}
    counting = seam_windows(grid, args.seam) if args.seam is not None else every
    sizes = read_lef_sizes(args.sram_lef)
    seeds = read_seeds(args.seeds_read, grid) if args.seeds_read is not None else None

    # Draws of each level
    judged = []
    levels = [Level(args.level, args.gds, args.commit, grid, sizes)]
    if args.other:
        levels.append(Level(args.other, args.other_gds, args.other_commit or args.commit, grid, sizes))
    for level, folders in zip(levels, (args.draws, args.other_draws)):
        for folder in folders:
            draw = check_draw(folder, level, grid, counting, args.allowed_rule, judged)
            level.draws.append(draw)
            for window in draw.windows & counting:
                level.checked.setdefault(window, []).append(draw)
    drawn = {draw.seed for draw in levels[0].draws}
    for draw in read_earlier(args.earlier, levels[0], grid, judged):
        if draw.seed in drawn:
            fail(f"seed {draw.seed} of {levels[0].name} is both a draw folder and in the earlier table {draw.earlier}")
        levels[0].draws.append(draw)
        for window in draw.windows & counting:
            levels[0].checked.setdefault(window, []).append(draw)
    judged_windows = {(name, window) for name, window, _ in judged}
    for level in levels:
        for window in [w for w in level.checked if (level.name, w) in judged_windows]:
            del level.checked[window]

    # Windows of the second level that equal layouts count
    differences = {}
    candidates = set()
    if args.other:
        first, second = levels
        candidates = {w for w in first.checked if w not in second.checked and (second.name, w) not in judged_windows}
        around = set().union(*(neighbourhood(grid, w) for w in candidates)) if candidates else set()
        if around:
            differences = differing_windows(first, second, grid, around, args.threads)
        for window in sorted(candidates):
            if not any(w in differences for w in neighbourhood(grid, window)):
                second.counted[window] = first.checked[window]

    # Table
    rows = []
    for level in levels:
        for window in sorted(counting):
            box = grid.box(window)
            status, how, drawn_level, draws = "unchecked", "", "", []
            if (level.name, window) in judged_windows:
                status, how = "judged", "a marker of this window fails"
            elif window in level.checked:
                status, how, drawn_level, draws = "checked", "draw", level, level.checked[window]
            elif window in level.counted:
                drawn_level, draws = levels[0], level.counted[window]
                status, how = "counted", f"equal to {drawn_level.name} over the window and its 8 neighbours"
            rows.append({
                "level": level.name, "window": drc_grid.name(window),
                "x1": f"{box[0]:.3f}", "y1": f"{box[1]:.3f}", "x2": f"{box[2]:.3f}", "y2": f"{box[3]:.3f}",
                "status": status, "how": how, "draw_level": drawn_level.name if drawn_level else "",
                "seeds": " ".join(str(s) for s in sorted({d.seed for d in draws})),
                "gds_sha256": drawn_level.sha if drawn_level else "",
                "commit": drawn_level.commit if drawn_level else ""})
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    # Report
    lines = [f"DRC cover of {' and '.join(level.name for level in levels)} on a die of {grid.width:g} x"
             f" {grid.height:g} um in {grid.columns} x {grid.rows} windows"]
    if args.seam is not None:
        columns = sorted({c for c, _ in counting})
        lines.append(f"Windows that count: {len(counting)}, columns {columns[0]} to {columns[-1]} around the seam"
                     f" at x = {args.seam:g} um")
    else:
        lines.append(f"Windows that count: all {len(counting)}")
    lines.append(f"Allowed rule inside SRAM outlines: {args.allowed_rule or 'none'}")
    summaries = []
    for level in levels:
        lines += ["", f"{level.name}: {level.gds} sha256 {level.sha}, layout commit {level.commit},"
                      f" {len(level.outlines)} SRAM outlines"]
        for draw in level.draws:
            text = f"  seed {draw.seed}: {draw.folder}, {len(draw.windows)} windows checked,"
            text += f" {len(draw.windows & counting)} of them count"
            if draw.earlier:
                text += ", from the earlier table, whose markers were placed when it was written"
            elif args.allowed_rule:
                text += f", {draw.allowed_inside} {args.allowed_rule} markers inside SRAM outlines"
                text += f" ({draw.allowed_ignored} in windows that do not count)"
            lines.append(text)
        unchecked = [w for w in counting if w not in level.checked and w not in level.counted]
        summary = (f"{level.name}: {len(level.checked)} of {len(counting)} windows checked by"
                   f" {len(level.draws)} full draws, {len(level.counted)} counted by comparison,"
                   f" {len(unchecked)} unchecked")
        lines.append("  " + summary)
        summaries.append(summary)
    if args.other:
        differing = sorted(w for w in differences if w in counting)
        lines += ["", f"Comparison of {levels[0].name} and {levels[1].name}: {len(candidates)} windows checked only"
                      f" at {levels[0].name}, {len(levels[1].counted)} of them equal over their neighbourhood"]
        for window in differing:
            lines.append(f"  differs in {drc_grid.name(window)} on {' '.join(sorted(differences[window]))}")

    lines += ["", f"Judged markers: {len(judged)}"]
    for name, window, text in judged:
        lines.append(f"  {name} {drc_grid.name(window) if window else '-'}: {text}")

    lines += ["", "Unchecked windows"]
    if all(len(level.checked) + len(level.counted) == len(counting) for level in levels):
        lines.append("  none")
    for level in levels:
        unchecked = sorted(w for w in counting if w not in level.checked and w not in level.counted)
        if not unchecked:
            continue
        cells = standard_cell_counts(level.layout, grid)
        dbu = level.layout.dbu
        for window in unchecked:
            box = db.DBox(*grid.box(window)).to_itype(dbu)
            share = (db.Region(box) & level.srams).area() / box.area()
            mark = " (judged)" if (level.name, window) in judged_windows else ""
            lines.append(f"  {level.name} {drc_grid.name(window)}{mark}: {100 * share:.1f}% inside SRAM outlines,"
                         f" {cells.get(window, 0)} standard cells; {seeds_summary(seeds, level.name, window)}")

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    else:
        print(text, end="")
    for summary in summaries:
        print(f"drc_cover: {summary}")
    if judged:
        for name, window, text in judged:
            print(f"drc_cover: judged {name} {drc_grid.name(window) if window else '-'}: {text}")
        fail(f"FAIL: {len(judged)} judged markers")


if __name__ == "__main__":
    main()
