#!/usr/bin/env python3
"""The pin map document matches the views' pin map, and the comparison fails on altered copies."""

import pathlib
import re
import subprocess
import sys

SCRIPT = "scripts/pin_table.py"

# A small map whose rows are known: an evenly spaced bus, a bus with a gap, and a single pin
SMALL = """pin,direction,layer,edge,offset_um
a[0],input,M4,west,1.000
a[1],input,M4,west,1.240
a[2],input,M4,west,1.480
b[0],output,M6,east,2.000
b[1],output,M6,east,2.256
b[2],output,M6,east,3.000
b[3],output,M6,east,3.256
c,input,M5,south,10.000
"""
SMALL_ROWS = [
    ["``a``", "0 to 2", "input", "M4", "3", "1.000", "1.480", "0.240"],
    ["``b``", "0 to 1", "output", "M6", "2", "2.000", "2.256", "0.256"],
    ["``b``", "2 to 3", "output", "M6", "2", "3.000", "3.256", "0.256"],
    ["``c``", "", "input", "M5", "1", "10.000", "", ""],
]


def move_pin(text):
    """Move s_axis_tdata[4] half an M4 track north, which breaks the even run of its bus."""
    return re.sub(r"^(s_axis_tdata\[4\],input,M4,west,)([\d.]+)$",
                  lambda m: m[1] + f"{float(m[2]) + 0.12:.3f}", text, count=1, flags=re.M)


def stack_pins(text):
    """Put scan_en where rst_n is."""
    place = re.search(r"^rst_n,input,(M\d+,south,[\d.]+)$", text, re.M)
    if not place:
        return text
    return re.sub(r"^(scan_en,input,).*$", lambda m: m[1] + place[1], text, count=1, flags=re.M)


def drop_pin(text):
    """Leave ring_in_valid out."""
    return re.sub(r"^ring_in_valid,.*\n", "", text, count=1, flags=re.M)


def bad_offset(text):
    """Write one offset that is no number."""
    return re.sub(r"^(clk,input,M5,south,)[\d.]+$", r"\1north", text, count=1, flags=re.M)


CASES = [
    ("pin moved", move_pin, 1, "s_axis_tdata"),
    ("pin dropped", drop_pin, 1, "ring_in_valid"),
    ("pins stacked", stack_pins, 2, "rst_n and scan_en share one place"),
    ("offset unread", bad_offset, 2, "cannot read"),
]


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rows_of(text):
    """The body rows of every list table, as lists of cell texts."""
    rows = []
    for block in re.split(r"^   \* - ", text, flags=re.M)[1:]:
        cells = [block.split("\n")[0]] + re.findall(r"^     -(?: (.*))?$", block, re.M)
        rows.append([cell.strip() for cell in cells])
    return [row for row in rows if row[0] != "Port"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_pin_table.py PINS_CSV PIN_MAP_RST")
    pins, document = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    work = pathlib.Path("build/checks/pin_table")
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    # The committed document's title, which a derivative's pin map sets for itself
    title = document.read_text().splitlines()[2]

    code, output = run(pins, "--check", document, "--title", title)
    print(f"committed document against the views: exit {code}")
    if code != 0:
        print(output)
        failures += 1

    small = work / "small.csv"
    small.write_text(SMALL)
    code, output = run(small, "--output", work / "small.rst")
    rows = rows_of((work / "small.rst").read_text()) if code == 0 else []
    print(f"small map: exit {code}, {len(rows)} rows")
    if rows != SMALL_ROWS:
        print(output)
        print("rows:", rows)
        failures += 1

    text = pins.read_text()
    for name, damage, expected_code, expected_text in CASES:
        damaged = damage(text)
        if damaged == text:
            print(f"{name}: the damage found nothing to change")
            failures += 1
            continue
        path = work / (name.replace(" ", "_") + ".csv")
        path.write_text(damaged)
        code, output = run(path, "--check", document, "--source", pins, "--title", title)
        seen = expected_text in output
        print(f"{name}: exit {code}, expected {expected_code}, {'found' if seen else 'missing'} '{expected_text}'")
        if code != expected_code or not seen:
            print(output)
            failures += 1

    print("test_pin_table:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
