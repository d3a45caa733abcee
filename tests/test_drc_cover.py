#!/usr/bin/env python3
"""scripts/drc_cover.py on made-up draws of two small layouts, and on draws that it must refuse."""

import csv
import gzip
import hashlib
import json
import pathlib
import shutil

import klayout.db as db

from script_test import ScriptTest

WORK = pathlib.Path("build/tests/drc_cover")
TEST = ScriptTest("test_drc_cover", "scripts/drc_cover.py", ["--die", 20, 10, "--grid", 4, 2])
run, must_fail = TEST.run, TEST.must_fail
PASSING = [{"name": name, "status": "pass", "text": "made up"} for name in ("gds/wires", "gds/cells", "deck")]


def write_gds(name, wires, sram_y=1.0):
    """A die of 20 x 10 um with wires on 20/0, one SRAM of 4 x 3 um placed mirrored (x from 13 to 17,
    y from sram_y up), two standard cells and a via cell in window 1,1."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vxu")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))
    sram = layout.create_cell("fakeram_test")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M90, 17.0, sram_y)))
    inverter = layout.create_cell("INVx1_test")
    inverter.shapes(layout.layer(30, 0)).insert(db.DBox(0, 0, 0.2, 0.27))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layout.layer(21, 0)).insert(db.DBox(0, 0, 0.02, 0.02))
    for x in (6.0, 8.0):
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, 6.0)))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(7.0, 7.0)))
    for box in wires:
        top.shapes(layout.layer(20, 0)).insert(db.DBox(*box))
    path = WORK / f"{name}.gds"
    layout.write(str(path))
    return path


def write_window(path, window):
    """A window file: small wires around the window's centre, V4 vias across the whole window and the
    die's outline."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vxu")
    x, y = 5 * window[0] + 2.5, 5 * window[1] + 2.5
    for dx, dy in ((-1.2, -0.8), (0.9, 1.1), (0.3, -1.0)):
        top.shapes(layout.layer(20, 0)).insert(db.DBox(x + dx - 0.2, y + dy - 0.01, x + dx + 0.2, y + dy + 0.01))
    for dx, dy in ((-2.9, -2.9), (2.9, 2.9), (-2.0, 1.5), (1.0, -2.4)):
        top.shapes(layout.layer(45, 0)).insert(db.DBox(x + dx - 0.03, y + dy - 0.03, x + dx + 0.03, y + dy + 0.03))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))
    layout.write(str(path))


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def make_draw(name, level, gds, windows, rules=(), markers=(), items=None, compress=False):
    """A draw folder as the sign-off command leaves it, with a failing item for each rule in rules;
    with compress, its window files are then compressed with gzip."""
    folder = WORK / name
    (folder / "drc").mkdir(parents=True)
    for index, window in enumerate(windows):
        path = folder / "drc" / f"window{index}.gds"
        write_window(path, window)
        if compress:
            path.with_name(path.name + ".gz").write_bytes(gzip.compress(path.read_bytes()))
            path.unlink()
    lines = ["V0.S.1 0.1 0.1 0.2 0.2"] + [" ".join(map(str, marker)) for marker in markers]
    (folder / "drc" / "violations.txt").write_text("\n".join(lines) + "\n")
    failing = [{"name": f"rule/{rule}", "status": "fail",
                "text": f"{sum(1 for m in markers if m[0] == rule)} of 'made up' at (1, 1) in vxu"} for rule in rules]
    report = {"name": level,
              "inputs": {f"build/{level}/final/vxu.gds": gds if isinstance(gds, str) else sha256(gds),
                         "build/stage/final/vxu.gds": "0" * 64},
              "checks": {"drc": {"status": "open" if rules else "pass",
                                 "notes": [f"the deck ran on {len(windows)} of the die's 8 windows; --seed draws others"],
                                 "items": (items or PASSING) + failing}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    return folder


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    lef = WORK / "fakeram_test.lef"
    lef.write_text("VERSION 5.7 ;\nPROPERTYDEFINITIONS\n  MACRO width INTEGER ;\nEND PROPERTYDEFINITIONS\n"
                   "MACRO fakeram_test\n  FOREIGN fakeram_test 0 0 ;\n  SYMMETRY X Y R90 ;\n"
                   "  SIZE 4.000 BY 3.000 ;\n  CLASS BLOCK ;\nEND fakeram_test\nEND LIBRARY\n")
    wires = [(1.0, 1.0, 9.0, 1.1), (6.0, 8.0, 6.1, 9.5)]
    new = write_gds("new", wires)
    # The old layout has one more wire, in window 3,1
    old = write_gds("old", wires + [(16.0, 7.0, 18.0, 7.1)])
    # The same wires as the new layout, with the SRAM moved up into window 3,1
    moved = write_gds("moved", wires, sram_y=6.5)

    # M4.W.3 markers inside the SRAM, one of them 0.5 nm beyond its east edge
    inside = [("M4.W.3", 13.5, 2.0, 13.6, 2.1), ("M4.W.3", 16.95, 3.0, 17.0005, 3.1)]
    first = make_draw("new_s1", "blk_new", new, [(0, 0), (1, 0), (2, 0)], ["M4.W.3"], inside)
    second = make_draw("new_s2", "blk_new", new, [(0, 1), (2, 1)], compress=True)
    other = make_draw("old_s5", "blk_old", old, [(0, 0)])
    seeds = WORK / "seeds_read.txt"
    seeds.write_text("blk_new 7 3 12.5 1,1 3,0\nblk_new 8 2 10.0 1,1\nblk_old 9 1 4.0 3,1\n")
    table, report = WORK / "table.csv", WORK / "report.txt"
    common = ["--sram-lef", lef, "--allowed-rule", "M4.W.3", "--commit", "abc123"]
    pair = ["--other", "blk_old", "--other-gds", old, "--other-draws", other]

    # A good pair: 1,0 and 0,1 are counted at blk_old by comparison, 2,0 and 2,1 are not because 3,1 differs
    good = run("--level", "blk_new", "--draws", first, second, "--gds", new, *pair, *common,
               "--seeds-read", seeds, "--table", table, "--report", report)
    text = report.read_text() if report.exists() else ""
    expected = [
        "drc_cover: blk_new: 5 of 8 windows checked by 2 full draws, 0 counted by comparison, 3 unchecked",
        "drc_cover: blk_old: 1 of 8 windows checked by 1 full draws, 2 counted by comparison, 5 unchecked",
    ]
    missing = [line for line in expected if line not in good.stdout.splitlines()]
    for line in ["  seed 1: build/tests/drc_cover/new_s1, 3 windows checked, 3 of them count,"
                 " 2 M4.W.3 markers inside SRAM outlines (0 in windows that do not count)",
                 "  differs in 3,1 on 20/0",
                 "Judged markers: 0",
                 "  blk_new 1,1: 0.0% inside SRAM outlines, 2 standard cells; 2 seeds read, 2 drew it (7 8)",
                 "  blk_new 3,0: 24.0% inside SRAM outlines, 0 standard cells; 2 seeds read, 1 drew it (7)",
                 "  blk_old 2,0: 24.0% inside SRAM outlines, 0 standard cells; 1 seeds read, 0 drew it"]:
        if line not in text.splitlines():
            missing.append(line)
    rows = {(row["level"], row["window"]): row for row in csv.DictReader(table.open())} if table.exists() else {}
    wanted = {("blk_new", "2,0"): ("checked", "draw", "1"), ("blk_new", "2,1"): ("checked", "draw", "2"),
              ("blk_new", "3,1"): ("unchecked", "", ""), ("blk_old", "0,0"): ("checked", "draw", "5"),
              ("blk_old", "1,0"): ("counted", "equal to blk_new over the window and its 8 neighbours", "1"),
              ("blk_old", "0,1"): ("counted", "equal to blk_new over the window and its 8 neighbours", "2"),
              ("blk_old", "2,0"): ("unchecked", "", ""), ("blk_old", "2,1"): ("unchecked", "", "")}
    for key, values in wanted.items():
        row = rows.get(key, {})
        if (row.get("status"), row.get("how"), row.get("seeds")) != values:
            missing.append(f"table row {key}: {row}")
    if len(rows) != 16 or rows.get(("blk_old", "1,0"), {}).get("gds_sha256") != sha256(new) \
            or rows.get(("blk_old", "0,0"), {}).get("gds_sha256") != sha256(old) \
            or rows.get(("blk_new", "0,0"), {}).get("commit") != "abc123":
        missing.append(f"table: {len(rows)} rows, or a wrong sha256 or commit")
    if good.returncode or missing:
        TEST.fail(f"good pair: exit {good.returncode}, missing {missing}\n{good.stdout}{good.stderr}\n{text}")

    # A moved SRAM alone disqualifies the windows around it, and so does a wire just below the die's
    # edge in the edge window 0,0; either way only two windows are counted
    below = write_gds("below", wires + [(1.0, -0.2, 2.0, -0.1)])
    for label, other_gds, differs in (("moved SRAM", moved, "  differs in 2,0 on SRAM outline"),
                                      ("wire below the die", below, "  differs in 0,0 on 20/0")):
        result = run("--level", "blk_new", "--draws", first, second, "--gds", new, "--other", "blk_old",
                     "--other-gds", other_gds, *common)
        lines = result.stdout.splitlines()
        if result.returncode or differs not in lines or "drc_cover: blk_old: 0 of 8 windows checked by 0 full " \
                "draws, 2 counted by comparison, 6 unchecked" not in lines:
            TEST.fail(f"{label}: exit {result.returncode}\n{result.stdout}{result.stderr}")

    # Only the columns around the seam count, and a stray marker beyond them is not judged
    stray = make_draw("stray_s3", "blk_new", new, [(0, 0), (3, 1)], ["M4.W.3"], [("M4.W.3", 18.0, 8.0, 18.1, 8.1)])
    seam = run("--level", "blk_new", "--draws", stray, "--gds", new, "--seam", 5, *common)
    if seam.returncode or "Windows that count: 6, columns 0 to 2 around the seam at x = 5 um" not in seam.stdout \
            or "drc_cover: blk_new: 1 of 6 windows checked by 1 full draws, 0 counted by comparison, 5 unchecked" \
            not in seam.stdout or "0 M4.W.3 markers inside SRAM outlines (1 in windows that do not count)" \
            not in seam.stdout:
        TEST.fail(f"seam: exit {seam.returncode}\n{seam.stdout}{seam.stderr}")

    # The good pair's table counts again as the earlier draws of blk_new on the same GDS, beside a new draw
    late = make_draw("late_s13", "blk_new", new, [(3, 1)])
    earlier = run("--level", "blk_new", "--draws", late, "--gds", new, "--earlier", table, *common)
    for line in ["drc_cover: blk_new: 6 of 8 windows checked by 3 full draws, 0 counted by comparison, 2 unchecked",
                 f"  seed 1: {table} (seed 1), 3 windows checked, 3 of them count, from the earlier table,"
                 " whose markers were placed when it was written"]:
        if earlier.returncode or line not in earlier.stdout.splitlines():
            TEST.fail(f"earlier table: exit {earlier.returncode}, missing '{line}'\n{earlier.stdout}{earlier.stderr}")
    rows = list(csv.DictReader(table.open())) if table.exists() else []
    late_old = make_draw("lateold_s14", "blk_new", old, [(3, 1)])
    must_fail("earlier table of another GDS", run("--level", "blk_new", "--draws", late_old, "--gds", old,
                                                  "--earlier", table, *common), "was checked by draws of blk_new on GDS")
    must_fail("seed drawn and in the earlier table", run("--level", "blk_new", "--draws", first, "--gds", new,
                                                         "--earlier", table, *common),
              "seed 1 of blk_new is both a draw folder and in the earlier table")
    for label, change, message in (
            ("judged window in the earlier table", {"status": "judged"}, "judged in the earlier table"),
            ("earlier table on another grid", {"x2": "6.000"}, "is not a window of this grid"),
            ("earlier table without seeds", {"seeds": ""}, "is checked by no seed")):
        damaged = WORK / f"earlier_{label.replace(' ', '_')}.csv"
        with damaged.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["level"])
            writer.writeheader()
            for row in rows:
                if (row["level"], row["window"]) == ("blk_new", "0,0"):
                    row = dict(row, **change)
                writer.writerow(row)
        must_fail(label, run("--level", "blk_new", "--draws", late, "--gds", new, "--earlier", damaged, *common),
                  message)
    middle = make_draw("mid_s15", "blk_mid", new, [(3, 1)])
    must_fail("earlier table of another level", run("--level", "blk_mid", "--draws", middle, "--gds", new,
                                                    "--earlier", table, *common), "holds no row of blk_mid")

    # Bad inputs
    wrong = make_draw("wrong_s4", "blk_new", "f" * 64, [(1, 1)])
    must_fail("GDS sha256 of a draw differs", run("--level", "blk_new", "--draws", first, wrong, "--gds", new, *common),
              "GDS sha256 mismatch")
    must_fail("other level's draw read another GDS", run("--level", "blk_new", "--draws", first, "--gds", new,
                                                         "--other", "blk_old", "--other-gds", new,
                                                         "--other-draws", other, *common), "GDS sha256 mismatch")
    outside = make_draw("outside_s6", "blk_new", new, [(1, 0)], ["M4.W.3"], inside + [("M4.W.3", 17.0, 3.0, 17.02, 3.1)])
    result = run("--level", "blk_new", "--draws", outside, "--gds", new, *common)
    must_fail("M4.W.3 marker beyond the SRAM", result, "judged blk_new 3,0: seed 6: M4.W.3 marker at")
    must_fail("M4.W.3 marker beyond the SRAM", result, "lies outside every SRAM outline")
    must_fail("M4.W.3 without SRAM outlines", run("--level", "blk_new", "--draws", first, "--gds", new,
                                                  "--allowed-rule", "M4.W.3"), "no LEF size for fakeram_test")
    must_fail("M4.W.3 not allowed", run("--level", "blk_new", "--draws", first, "--gds", new, "--sram-lef", lef),
              "judged blk_new 2,0: seed 1: rule M4.W.3 fails")
    spacing = make_draw("spacing_s7", "blk_new", new, [(1, 0), (1, 1)], ["M4.W.3", "M1.S.2"],
                        inside + [("M1.S.2", 6.0, 6.0, 6.1, 6.1)])
    must_fail("another rule fails", run("--level", "blk_new", "--draws", spacing, "--gds", new, *common),
              "judged blk_new 1,1: seed 7: rule M1.S.2 fails")
    twice = make_draw("twice_s12", "blk_new", new, [(0, 0), (1, 1)], compress=True)
    shutil.copy(twice / "drc" / "window0.gds.gz", WORK / "window0.gds.gz")
    (twice / "drc" / "window0.gds").write_bytes(gzip.decompress((WORK / "window0.gds.gz").read_bytes()))
    must_fail("window kept plain and compressed", run("--level", "blk_new", "--draws", twice, "--gds", new, *common),
              "window 0 is kept twice")
    empty = make_draw("empty_s8", "blk_new", new, [])
    must_fail("draw without windows", run("--level", "blk_new", "--draws", empty, "--gds", new, *common),
              "holds no window files")
    wires_item = [dict(PASSING[0], status="fail")] + PASSING[1:]
    broken = make_draw("wires_s9", "blk_new", new, [(1, 1)], items=wires_item)
    must_fail("gds/wires fails", run("--level", "blk_new", "--draws", broken, "--gds", new, *common),
              "drc item gds/wires is fail")
    unnamed = make_draw("unnamed", "blk_new", new, [(1, 1)])
    must_fail("folder without a seed", run("--level", "blk_new", "--draws", unnamed, "--gds", new, *common),
              "does not end in _s<seed>")
    must_fail("draw of another level", run("--level", "blk_old", "--draws", second, "--gds", new, *common),
              "is a draw of blk_new, not of blk_old")
    garbled = make_draw("garbled_s10", "blk_new", new, [(1, 1)], ["M4.W.3"], [("M4.W.3", 13.5, 2.0, 13.6)])
    must_fail("unreadable marker", run("--level", "blk_new", "--draws", garbled, "--gds", new, *common),
              "unreadable marker")
    miscounted = make_draw("miscounted_s12", "blk_new", new, [(1, 1)])
    report_path = miscounted / "report.json"
    report_path.write_text(report_path.read_text().replace("of the die's 8 windows", "of the die's 10 windows"))
    must_fail("draw on another grid", run("--level", "blk_new", "--draws", miscounted, "--gds", new, *common),
              "the draw counts 10 windows on the die, --grid gives 8")
    must_fail("no draws", run("--level", "blk_new", "--gds", new, *common), "no draws")
    must_fail("missing report", run("--level", "blk_new", "--draws", WORK / "none_s11", "--gds", new, *common),
              "No such file")
    bad_seeds = WORK / "bad_seeds.txt"
    bad_seeds.write_text("blk_new 7 3 12.5 1;1\n")
    must_fail("unreadable seeds list", run("--level", "blk_new", "--draws", first, "--gds", new, *common,
                                           "--seeds-read", bad_seeds), "unreadable line")

    TEST.finish("the pair counts the expected windows by draw and by comparison, and every bad input fails, as it must")


if __name__ == "__main__":
    main()
