#!/usr/bin/env python3
"""Write a timing view copy with the setup or hold tables of one input raised, for the flat comparison to catch."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--shift-ps", type=float, required=True)
    args = parser.parse_args()

    text = args.lib.read_text()
    if not re.search(r'^\s*time_unit : "1ps";', text, re.MULTILINE):
        sys.exit(f"shift_lib_table: {args.lib} does not count time in ps")
    lines = text.splitlines(keepends=True)
    pin = None
    kind = None
    shifted = 0
    for index, line in enumerate(lines):
        if re.match(r"\s*(pin|bus|timing)\(", line):
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            pin = found.group(1) if found else pin
            kind = None
        found = re.match(r"\s*timing_type : (setup|hold)_(rising|falling);", line)
        if found:
            kind = found.group(1)
        if pin != args.pin or kind != args.check:
            continue
        found = re.match(r'^(\s*(?:values\()?")([-+0-9.eE,]+)(".*)$', line, re.DOTALL)
        if found:
            numbers = [f"{float(value) + args.shift_ps:.2f}" for value in found.group(2).split(",")]
            lines[index] = found.group(1) + ",".join(numbers) + found.group(3)
            shifted += 1
    if not shifted:
        sys.exit(f"shift_lib_table: {args.lib} has no {args.check} table of {args.pin}")
    args.output.write_text("".join(lines))
    print(f"shift_lib_table: {shifted} rows of the {args.check} tables of {args.pin} raised by {args.shift_ps:g} ps")


if __name__ == "__main__":
    main()
