#!/usr/bin/env python3
"""The LEF comparison passes a copy of the base's LEF and fails each damaged copy."""

import argparse
import pathlib
import re
import subprocess
import sys

CHECK = "scripts/compare_lef.py"


def move_pin(text):
    """Move the east pin of m_axis_tdata[5] one track north, away from its west twin."""
    pattern = r"(PIN m_axis_tdata\[5\]\n.*?RECT\s+\S+ )(\S+)( \S+ )(\S+)"
    return re.sub(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + 0.048:g}{m.group(3)}"
                  f"{float(m.group(4)) + 0.048:g}", text, count=1, flags=re.S)


def change_layer(text):
    """Move the pin of s_axis_tdata[5] between M4 and M6."""
    return re.sub(r"(PIN s_axis_tdata\[5\]\n.*?LAYER )(M\d+)",
                  lambda m: m.group(1) + ("M4" if m.group(2) == "M6" else "M6"), text, count=1, flags=re.S)


def drop_pin(text):
    """Remove the pin of ring_out_valid."""
    return re.sub(r"  PIN ring_out_valid\n.*?  END ring_out_valid\n", "", text, count=1, flags=re.S)


def widen(text):
    """Make the outline one M9 pitch wider."""
    return re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 5.76:g} BY", text, count=1)


def turn_supply(text):
    """Change the first supply pin's use."""
    return re.sub(r"(PIN VDD\n.*?USE )POWER", r"\1GROUND", text, count=1, flags=re.S)


def truncate(text):
    """Cut the file inside its obstructions."""
    return text[:text.index("  OBS") + 40]


def shrink_obstruction(text):
    """Shorten one obstruction, which the comparison reports and does not judge."""
    return re.sub(r"(  OBS\n.*?RECT\s+0 0 )(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) - 1:g}", text,
                  count=1, flags=re.S)


FAULTS = {
    "moved_pin": (move_pin, 1, "FAIL pin m_axis_tdata[5] differs in its shapes"),
    "pin_layer": (change_layer, 1, "FAIL pin s_axis_tdata[5] differs in its shapes"),
    "dropped_pin": (drop_pin, 1, "FAIL pin ring_out_valid is missing"),
    "wider": (widen, 1, "FAIL SIZE "),
    "supply_use": (turn_supply, 1, "FAIL pin VDD differs in its use"),
    "truncated": (truncate, 2, "compare_lef: FAIL, "),
}


def move_south_pin(text):
    """Move the clock pin two M5 tracks east, off its offset from the centre of the south edge."""
    pattern = r"(PIN clk\n.*?RECT\s+)(\S+)( \S+ )(\S+)"
    return re.sub(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + 0.96:g}{m.group(3)}"
                  f"{float(m.group(4)) + 0.96:g}", text, count=1, flags=re.S)


def move_strap(text):
    """Move the first VDD strap one M7 track east."""
    pattern = r"(PIN VDD\n.*?RECT\s+)(\S+)( \S+ )(\S+)"
    return re.sub(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + 0.064:g}{m.group(3)}"
                  f"{float(m.group(4)) + 0.064:g}", text, count=1, flags=re.S)


# A derivative of another width: its pins against the base's, edge by edge
OTHER_WIDTH_FAULTS = {
    "moved_pin": (move_pin, 1, "FAIL pin m_axis_tdata[5] differs in layer or offset on the east edge"),
    "pin_layer": (change_layer, 1, "FAIL pin s_axis_tdata[5] differs in layer or offset on the west edge"),
    "dropped_pin": (drop_pin, 1, "FAIL pin ring_out_valid is missing"),
    "moved_south_pin": (move_south_pin, 1, "FAIL pin clk differs in layer or offset on the south edge"),
    "moved_strap": (move_strap, 1, "FAIL supply pin VDD differs from the base's straps inside the outline"),
    "truncated": (truncate, 2, "compare_lef: FAIL, "),
}


def run(base, copy, *options):
    result = subprocess.run([sys.executable, CHECK, str(base), str(copy), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def damaged_copies(base, text, faults, work, prefix, *options):
    """Each fault's damaged copy of a LEF, compared with the base, fails with its exit code and message;
    returns what went otherwise."""
    failures = []
    for name, (damage, expected, message) in faults.items():
        changed = damage(text)
        if changed == text:
            failures.append(f"{name}: the damage found nothing to change")
            continue
        copy = work / f"{prefix}{name}.lef"
        copy.write_text(changed)
        code, output = run(base, copy, *options)
        if code != expected or message not in output:
            failures.append(f"{name}: exit {code}, expected {expected} with '{message}':\n{output}")
        else:
            print(f"test_compare_lef: {name}{' of the derivative' if prefix else ''} fails, as it must")
    return failures


def other_width(base, lef, work):
    """The derivative's LEF passes against the base's, and each damaged copy of it fails."""
    failures = []
    code, output = run(base, lef, "--other-width")
    if code != 0:
        failures.append(f"the derivative's LEF gave exit {code}:\n{output}")
    failures += damaged_copies(base, lef.read_text(), OTHER_WIDTH_FAULTS, work, "other_width_", "--other-width")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"test_compare_lef: the derivative's LEF passes and all {len(OTHER_WIDTH_FAULTS)} damaged copies fail")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("work")
    parser.add_argument("--other-width", metavar="LEF",
                        help="a derivative's LEF of another width, compared with the first edge by edge")
    args = parser.parse_args()
    if args.other_width:
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        other_width(pathlib.Path(args.lef), pathlib.Path(args.other_width), work)
        return

    base = pathlib.Path(args.lef)
    text = base.read_text()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    copy = work / "same.lef"
    copy.write_text(text)
    code, output = run(base, copy)
    if code != 0 or "obstructions equal" not in output:
        failures.append(f"an unchanged copy gave exit {code}:\n{output}")

    copy = work / "obstruction.lef"
    changed = shrink_obstruction(text)
    if changed == text:
        failures.append("obstruction: the damage found nothing to change")
    copy.write_text(changed)
    code, output = run(base, copy)
    if code != 0 or "obstructions differ" not in output:
        failures.append(f"a copy with a shorter obstruction gave exit {code}:\n{output}")

    failures += damaged_copies(base, text, FAULTS, work, "")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"test_compare_lef: the unchanged copy passes and all {len(FAULTS)} damaged copies fail")


if __name__ == "__main__":
    main()
