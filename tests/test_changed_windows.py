#!/usr/bin/env python3
"""scripts/changed_windows.py on two small DEFs with known changes, and on inputs that it must refuse."""

import pathlib
import sys

from script_test import ScriptTest

CASES = pathlib.Path("tests/cases/changed_windows")
WORK = pathlib.Path("build/tests/changed_windows")

EXPECTED = [
    "changed_windows: 4 nets differ in wiring: 1 new, 1 gone, 2 rerouted; 1 more written otherwise with the same shapes",
    # The wire of 'moved' crosses from window 0,1 into 1,1. The wide rule of 'wide' takes it over the
    # row line at 5 um, which the default width would not reach. The vias of 'added' reach over the
    # column lines at 5 and 10 um, which its wire does not. The second path of 'moved' goes on in M1
    # after its via and stays in window 2,0, where the wider M2 would reach 3,0.
    "window 0,0 0.000 0.000 5.000 5.000 added",
    "window 0,1 0.000 5.000 5.000 10.000 moved",
    "window 1,0 5.000 0.000 10.000 5.000 added wide",
    "window 1,1 5.000 5.000 10.000 10.000 moved wide",
    "window 2,0 10.000 0.000 15.000 5.000 added moved",
    "window 3,1 15.000 5.000 20.000 10.000 wide",
    "old 3,1 wide",
    "lost 2,1 gone",
    "lost 3,0 moved",
    "changed_windows: 6 windows hold wiring of changed nets (1 of them only wiring as it was), 2 more only lost wiring",
]

TEST = ScriptTest("test_changed_windows", "scripts/changed_windows.py", ["--grid", 4, 2])
must_fail = TEST.must_fail


def run(base, patched, lef=CASES / "tech.lef"):
    return TEST.run(base, patched, "--lef", lef)


def variant(name, source, old, new):
    text = (CASES / source).read_text()
    if old not in text:
        sys.exit(f"test_changed_windows: '{old}' is not in {source}")
    path = WORK / name
    path.write_text(text.replace(old, new))
    return path


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    base, patched = CASES / "base.def", CASES / "patched.def"

    good = run(base, patched)
    lines = good.stdout.splitlines()
    missing = [line for line in EXPECTED if line not in lines]
    extra = [line for line in lines if line.split()[0] in ("window", "old", "lost") and line not in EXPECTED]
    if good.returncode or missing or extra:
        TEST.fail(f"the two small DEFs: exit {good.returncode}, missing {missing}, extra {extra}\n"
                        f"{good.stdout}{good.stderr}")

    same = run(patched, patched)
    if same.returncode or any(line.startswith("window") for line in same.stdout.splitlines()) \
            or "0 nets differ" not in same.stdout:
        TEST.fail(f"one DEF against itself: exit {same.returncode}\n{same.stdout}{same.stderr}")

    # Bad inputs
    must_fail("missing DEF", run(base, WORK / "absent.def"), "No such file")
    must_fail("missing LEF", run(base, patched, WORK / "absent.lef"), "No such file")
    must_fail("other die", run(base, variant("die.def", "patched.def", "( 20000 10000 )", "( 20000 12000 )")),
              "dies differ")
    must_fail("other units", run(base, variant("units.def", "patched.def", "MICRONS 1000", "MICRONS 2000")),
              "units differ")
    must_fail("nets cut off", run(base, variant("cut.def", "patched.def", "END NETS\n", "")), "no NETS section")
    must_fail("net without its end", run(base, variant("open.def", "patched.def", "VIA12_wide ;", "VIA12_wide")),
              "has no closing ';'")
    must_fail("unknown via", run(base, variant("via.def", "patched.def", ") VIA12_wide", ") VIA99")),
              "via VIA99 is defined in neither")
    must_fail("short point", run(base, variant("point.def", "patched.def", "( 9980 3000 )", "( 9980 )")),
              "unreadable point")
    must_fail("diagonal wire", run(base, variant("diagonal.def", "patched.def", "( 9980 3000 )", "( 9000 3000 )")),
              "diagonal wire")
    must_fail("wire off the die", run(base, variant("off.def", "patched.def", "( 9980 3000 )", "( 9980 13000 )")),
              "off the grid")
    must_fail("unread net key", run(base, variant("key.def", "patched.def", "- added ( PIN b ) + USE SIGNAL",
                                                  "- added ( PIN b ) + USE SIGNAL + SUBNET part ( PIN b )")),
              "'+ SUBNET' is not read")
    must_fail("changed power", run(base, variant("power.def", "patched.def", "( 20000 0 ) ;", "( 19000 0 ) ;")),
              "special nets differ")
    must_fail("unknown rule", run(base, variant("rule.def", "patched.def", "NONDEFAULTRULE WIDE", "NONDEFAULTRULE WIDER")),
              "no non-default rule WIDER")

    TEST.finish("the small DEFs give the expected windows, and every bad input fails, as it must")


if __name__ == "__main__":
    main()
