#!/usr/bin/env python3
"""scripts/gds_diff_windows.py on small made-up GDS files, and on inputs that it must refuse."""

import pathlib
import shutil

import klayout.db as db

from script_test import ScriptTest

WORK = pathlib.Path("build/tests/gds_diff_windows")
TEST = ScriptTest("test_gds_diff_windows", "scripts/gds_diff_windows.py", ["--die", 20, 10, "--grid", 4, 2])
run, must_fail = TEST.run, TEST.must_fail


def write_gds(name, wires, cell_at=(2.0, 2.0)):
    """A top cell with wires on layer 20/0 and one instance of a small cell with a shape on 30/0."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vxu")
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(30, 0)).insert(db.DBox(0, 0, 0.4, 0.2))
    top.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(*cell_at)))
    for box in wires:
        top.shapes(layout.layer(20, 0)).insert(db.DBox(*box))
    path = WORK / f"{name}.gds"
    layout.write(str(path))
    return path


def write_list(name, windows):
    """A window list as scripts/changed_windows.py writes it, on the 4 x 2 grid of 5 um windows."""
    path = WORK / f"{name}.txt"
    lines = ["changed_windows: made up"]
    for column, row in windows:
        lines.append(f"window {column},{row} {5 * column:.3f} {5 * row:.3f} {5 * column + 5:.3f} {5 * row + 5:.3f} net_a")
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    wires = [(6.0, 1.0, 9.0, 1.1), (11.0, 6.0, 11.1, 9.0)]
    base = write_gds("base", wires)
    # The first wire moved within window 1,0
    moved = write_gds("moved", [(6.0, 1.5, 9.0, 1.6), wires[1]])
    # The same, and a new wire in window 3,1
    extra = write_gds("extra", [(6.0, 1.5, 9.0, 1.6), wires[1], (16.0, 7.0, 18.0, 7.1)])
    # The same as base but the cell instance moved from window 0,0 into window 2,1
    shifted = write_gds("shifted", wires, cell_at=(12.0, 7.0))
    # A wire beyond the die
    outside = write_gds("outside", wires + [(21.0, 1.0, 22.0, 1.1)])

    good = run(base, moved, "--windows", write_list("one", [(1, 0)]))
    if good.returncode or "window 1,0 listed layers 20/0" not in good.stdout \
            or "every difference lies in 1 of the 1 listed windows" not in good.stdout:
        TEST.fail(f"moved wire: exit {good.returncode}\n{good.stdout}{good.stderr}")
    # A listed window without a difference is named and passes
    spare = run(base, moved, "--windows", write_list("two", [(1, 0), (0, 0)]))
    if spare.returncode or "listed windows without a difference: 0,0" not in spare.stdout \
            or "every difference lies in 1 of the 2 listed windows" not in spare.stdout:
        TEST.fail(f"listed window without a difference: exit {spare.returncode}\n{spare.stdout}{spare.stderr}")

    # Bad inputs
    must_fail("difference outside the list", run(base, extra, "--windows", WORK / "one.txt"),
              "differences outside the list in 3,1")
    must_fail("equal layouts", run(base, base, "--windows", WORK / "one.txt"), "the two layouts are equal")
    must_fail("moved cell", run(base, shifted, "--windows", write_list("none", [(1, 1)])),
              "differences outside the list in 0,0 2,1")
    must_fail("shape off the die", run(base, outside, "--windows", WORK / "one.txt"), "reaches off the grid")
    broken = WORK / "broken.gds"
    broken.write_text("not a layout\n")
    must_fail("unreadable layout", run(base, broken, "--windows", WORK / "one.txt"), "gds_diff_windows:")
    unnamed = WORK / "unnamed.txt"
    unnamed.write_text("changed_windows: nothing\n")
    must_fail("list without windows", run(base, moved, "--windows", unnamed), "names no window")

    TEST.finish("the moved wire is found in its window, and every bad input fails, as it must")


if __name__ == "__main__":
    main()
