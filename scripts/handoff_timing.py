#!/usr/bin/env python3
"""Summarize the timing of the hand-off set (scripts/handoff_timing.tcl), one table a mode and corner.

Fails on a missing or unreadable table and on any port without a setup or hold budget. Given the
report of a sign-off run of the same layout, it also fails where the worst setup slack at SS or the
worst hold slack at FF of a mode differs from sign-off's by more than 1 ps.
"""

import argparse
import csv
import json
import os
import re
import sys

TOLERANCE_PS = 1.0
HEAD = ["mode", "corner", "setup_ps", "hold_ps", "missing_budgets"]


def read_table(path, mode, corner):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if len(rows) < 2 or rows[0] != HEAD or len(rows[1]) != len(HEAD):
        raise ValueError(f"{path}: not a table of scripts/handoff_timing.tcl")
    if rows[1][:2] != [mode, corner]:
        raise ValueError(f"{path}: holds {rows[1][:2]}, not {mode} {corner}")
    setup, hold = float(rows[1][2]), float(rows[1][3])
    missing = []
    for row in rows[2:]:
        if len(row) != 3 or row[0] != "missing" or row[2] not in ("setup", "hold"):
            raise ValueError(f"{path}: unreadable line {row}")
        missing.append((row[1], row[2]))
    if len(missing) != int(rows[1][4]):
        raise ValueError(f"{path}: {rows[1][4]} budgets missing, {len(missing)} listed")
    return setup, hold, missing


def signoff_slacks(path):
    """Worst setup and hold slack of each mode and corner in a sign-off report, in ps."""
    with open(path) as stream:
        report = json.load(stream)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get("slack"), dict):
        raise ValueError(f"{path}: no slack check")
    found = {}
    for item in checks["slack"].get("items", []):
        # Register paths and port paths are separate items; the worst of both is the figure.
        match = re.fullmatch(r"(?:output_)?(setup|hold)/(\w+)/(\w+)", item.get("name", ""))
        if not match:
            continue
        number = re.match(r"\s*([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns", item.get("text", ""))
        if not number:
            raise ValueError(f"{path}: unreadable slack item {item}")
        key = (match[2], match[3], match[1])
        found[key] = min(found.get(key, float("inf")), float(number[1]) * 1000.0)
    if not found:
        raise ValueError(f"{path}: the slack check lists no setup or hold item")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the tables MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--signoff", help="report.json of a sign-off run of the same layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, faults = [], []
    tables = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.folder, f"{mode}_{corner}.tsv")
            try:
                tables[(mode, corner)] = read_table(path, mode, corner)
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: {error}")

    reference = None
    if args.signoff:
        try:
            reference = signoff_slacks(args.signoff)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            faults.append(f"sign-off report: {error}")

    lines.append(f"{'mode':<6} {'corner':<6} {'setup_ps':>10} {'hold_ps':>10}  missing budgets")
    for (mode, corner), (setup, hold, missing) in sorted(tables.items()):
        lines.append(f"{mode:<6} {corner:<6} {setup:10.3f} {hold:10.3f}  {len(missing)}")
        for port, kind in missing:
            faults.append(f"{mode} {corner}: {port} has no {kind} budget")

    # Every figure beside sign-off's, for the record; only the ones below are judged
    if reference is not None:
        for (mode, corner), (setup, hold, _) in sorted(tables.items()):
            for kind, own in (("setup", setup), ("hold", hold)):
                if (mode, corner, kind) in reference:
                    theirs = reference[(mode, corner, kind)]
                    lines.append(f"beside sign-off: {mode} {corner} {kind} {own:.3f} ps, sign-off {theirs:.3f} ps, "
                                 f"difference {own - theirs:+.3f}")

    # The figures that the release compares: setup at SS and hold at FF of each mode
    for mode in args.modes:
        for corner, kind, column in (("SS", "setup", 0), ("FF", "hold", 1)):
            if (mode, corner) not in tables:
                continue
            own = tables[(mode, corner)][column]
            text = f"FIGURE handoff_{kind}_{mode}_{corner}_ps {own:.3f}"
            if reference is not None:
                if (mode, corner, kind) not in reference:
                    faults.append(f"sign-off report has no {kind} slack for {mode} {corner}")
                else:
                    theirs = reference[(mode, corner, kind)]
                    text += f" (sign-off {theirs:.3f}, difference {own - theirs:+.3f})"
                    if abs(own - theirs) > TOLERANCE_PS:
                        faults.append(f"{mode} {corner}: {kind} {own:.3f} ps differs from sign-off's "
                                      f"{theirs:.3f} ps by more than {TOLERANCE_PS} ps")
            lines.append(text)

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("handoff_timing: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
