#!/usr/bin/env python3
"""scripts/drc_window_cover.py on small window files of two made-up draws, with the windows that
scripts/changed_windows.py lists for the small DEFs, and on inputs that it must refuse."""

import pathlib
import shutil
import subprocess
import sys

import klayout.db as db

from script_test import ScriptTest

CASES = pathlib.Path("tests/cases/changed_windows")
WORK = pathlib.Path("build/tests/drc_window_cover")
TEST = ScriptTest("test_drc_window_cover", "scripts/drc_window_cover.py", ["--die", 20, 10, "--grid", 4, 2])
run, must_fail = TEST.run, TEST.must_fail


def write_window(path, centre, stray=None):
    """A window file as a draw leaves it: wires and vias across the 5 um window, a strap through the
    whole die, the die's outline, and perhaps the shapes of one cell that lies elsewhere."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vxu")
    x, y = centre
    for dx, dy in ((-1.2, -0.8), (0.9, 1.1), (0.3, -1.0)):
        top.shapes(layout.layer(20, 0)).insert(db.DBox(x + dx - 0.2, y + dy - 0.01, x + dx + 0.2, y + dy + 0.01))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(x - 1.2 - 0.2, y - 1.1, x - 1.2 + 0.2, y - 1.0))
    for dx, dy in ((-2.9, -2.9), (2.9, 2.9), (-2.0, 1.5), (1.0, -2.4)):
        top.shapes(layout.layer(45, 0)).insert(db.DBox(x + dx - 0.03, y + dy - 0.03, x + dx + 0.03, y + dy + 0.03))
    top.shapes(layout.layer(70, 0)).insert(db.DBox(x - 0.02, 0, x + 0.02, 10))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))
    if stray:
        for index in range(12):
            top.shapes(layout.layer(2, 0)).insert(db.DBox(stray[0], stray[1] + 0.02 * index,
                                                          stray[0] + 0.1, stray[1] + 0.02 * index + 0.01))
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))


def draw(name, centres, stray=None):
    folder = WORK / name
    for index, centre in enumerate(centres):
        write_window(folder / "drc" / f"window{index}.gds", centre, stray)
    return folder


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    listing = WORK / "changed_windows.txt"
    made = subprocess.run([sys.executable, "scripts/changed_windows.py", CASES / "base.def", CASES / "patched.def",
                           "--lef", CASES / "tech.lef", "--grid", "4", "2", "--output", listing],
                          capture_output=True, text=True)
    if made.returncode:
        sys.exit(f"test_drc_window_cover: the window list of the small DEFs was not made\n{made.stderr}")

    # Windows 0,1 and 1,0 in the first draw, 1,0 and 3,1 in the second
    first = draw("first", [(2.5, 7.5), (7.5, 2.5), (12.5, 7.5)])
    # A cell of window 0,1 comes with each window of the second draw, as with windows inside an SRAM
    second = draw("second", [(7.4, 2.6), (17.5, 7.5)], stray=(1.0, 8.0))
    good = run(first, second, "--windows", listing, "--list")
    expected = [
        f"{first} windows: 0,1 1,0 2,1",
        f"{second} windows: 1,0 3,1",
        "listed 0,0 unchecked added",
        f"listed 0,1 {first} moved",
        f"listed 1,0 {first} added wide",
        "listed 1,1 unchecked moved wide",
        "listed 2,0 unchecked added moved",
        f"listed 3,1 {second} wide",
        "drc_window_cover: 3 of 6 listed windows covered, unchecked: 0,0 1,1 2,0",
        "drc_window_cover: 4 of 8 windows covered (50.0%)",
    ]
    missing = [line for line in expected if line not in good.stdout.splitlines()]
    if good.returncode or missing:
        TEST.fail(f"two draws: exit {good.returncode}, missing {missing}\n{good.stdout}{good.stderr}")

    # Bad inputs
    empty = WORK / "empty"
    (empty / "drc").mkdir(parents=True)
    must_fail("draw without windows", run(first, empty), "holds no windows")
    must_fail("two windows on one cell", run(draw("twice", [(2.5, 7.5), (2.7, 7.3)])), "fall on 1 grid cells")
    must_fail("window off the die", run(draw("off", [(25.0, 7.5)])), "lies off the grid")
    bare = WORK / "bare" / "drc" / "window0.gds"
    write_window(bare, (2.5, 7.5))
    layout = db.Layout()
    layout.read(str(bare))
    layout.clear_layer(layout.find_layer(45, 0))
    layout.write(str(bare))
    must_fail("window without upper vias", run(bare.parent.parent), "holds no small shapes on layers")
    wide = WORK / "wide" / "drc" / "window0.gds"
    write_window(wide, (2.5, 7.5))
    layout = db.Layout()
    layout.read(str(wide))
    layout.top_cell().shapes(layout.layer(45, 0)).insert(db.DBox(9.0, 9.0, 9.05, 9.05))
    layout.write(str(wide))
    must_fail("vias beyond one window", run(wide.parent.parent), "beyond window")
    unnamed = WORK / "unnamed.txt"
    unnamed.write_text("changed_windows: nothing\n")
    must_fail("list without windows", run(first, "--windows", unnamed), "names no window")
    broken = WORK / "broken.txt"
    broken.write_text("window 1;1 5.000 0.000 10.000 5.000 added\n")
    must_fail("unreadable window line", run(first, "--windows", broken), "unreadable line")
    must_fail("missing list", run(first, "--windows", WORK / "absent.txt"), "No such file")

    TEST.finish("the two draws cover the expected windows, and every bad input fails, as it must")


if __name__ == "__main__":
    main()
