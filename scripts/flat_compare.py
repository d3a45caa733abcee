#!/usr/bin/env python3
"""Compare the chain's slacks through the stages' timing views with flat timing, by corner, mode and check."""

import argparse
import sys

LIMIT_PS = 10.0
HEADER = ["item", "check", "slack_ps", "startpoint", "endpoint"]
KINDS = {"max": "setup", "min": "hold"}


def read(path):
    """Slack of each item and check, None where nothing was timed; raises ValueError on a bad table."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path} can't be read ({error.strerror})")
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path} does not begin with the header {' '.join(HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in KINDS:
            raise ValueError(f"{path} line {number} is not an item row: {line!r}")
        item, check, slack = fields[:3]
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                raise ValueError(f"{path} line {number} has no slack: {line!r}")
        if (item, check) in table:
            raise ValueError(f"{path} line {number} repeats {item} {check}")
        table[item, check] = value
    if not table:
        raise ValueError(f"{path} holds no items")
    for check, kind in KINDS.items():
        items = {item for item, other in table if other == check}
        if not items:
            raise ValueError(f"{path} holds no {kind} rows")
        for other_check in KINDS:
            lacking = sorted(items - {item for item, other in table if other == other_check})
            if lacking:
                raise ValueError(f"{path} times {lacking[0]} for {kind} but not for {KINDS[other_check]} "
                                 f"({len(lacking)} such items)")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="CORNER:MODE:VIEWS:FLAT",
                        help="corner, mode, the table timed through the views, the table timed flat")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    worst = {}
    for pair in args.pairs:
        fields = pair.split(":")
        if len(fields) != 4:
            sys.exit(f"flat_compare: {pair} is not CORNER:MODE:VIEWS:FLAT")
        corner, mode, views_path, flat_path = fields
        if any((corner, mode) == key[:2] for key in worst):
            sys.exit(f"flat_compare: {corner} {mode} is given twice")
        try:
            views, flat = read(views_path), read(flat_path)
        except ValueError as error:
            faults.append(f"{corner} {mode}: {error}")
            continue
        if views.keys() != flat.keys():
            only_views = sorted(f"{item} {KINDS[check]}" for item, check in views.keys() - flat.keys())
            only_flat = sorted(f"{item} {KINDS[check]}" for item, check in flat.keys() - views.keys())
            if only_views:
                faults.append(f"{corner} {mode}: {len(only_views)} checks only through the views, such as {only_views[0]}")
            if only_flat:
                faults.append(f"{corner} {mode}: {len(only_flat)} checks only in flat timing, such as {only_flat[0]}")
            continue

        for check, kind in KINDS.items():
            rows = []
            for item in sorted(item for item, other in views if other == check):
                view_slack, flat_slack = views[item, check], flat[item, check]
                if view_slack is None and flat_slack is None:
                    faults.append(f"{corner} {mode} {kind}: {item} has no timed path")
                    continue
                if view_slack is None or flat_slack is None:
                    faults.append(f"{corner} {mode} {kind}: {item} is timed in one of the two only")
                    continue
                difference = view_slack - flat_slack
                rows.append((abs(difference), item, view_slack, flat_slack, difference))
            if not rows:
                faults.append(f"{corner} {mode} {kind}: no item is timed in both")
                continue
            rows.sort(key=lambda row: (-row[0], row[1]))
            largest = rows[0]
            worst[corner, mode, kind] = (largest[0], largest[1], largest[4])
            over = [row for row in rows if row[0] > LIMIT_PS]
            lines.append(f"{corner} {mode} {kind}: {len(rows)} items, largest difference {largest[4]:+.2f} ps "
                         f"at {largest[1]}, {len(over)} over {LIMIT_PS:g} ps")
            lines.append(f"  {'item':<28} {'views_ps':>10} {'flat_ps':>10} {'difference':>10}")
            for _, item, view_slack, flat_slack, difference in rows[:10]:
                lines.append(f"  {item:<28} {view_slack:10.2f} {flat_slack:10.2f} {difference:+10.2f}")
            faults += [f"{corner} {mode} {kind}: {item} differs by {difference:+.2f} ps"
                       for _, item, _, _, difference in over]

    figures = [f"FIGURE flat_timing_difference_{corner.lower()}_{mode}_{kind}_ps {value[0]:.2f}"
               for (corner, mode, kind), value in worst.items()]
    if worst:
        key, value = max(worst.items(), key=lambda entry: entry[1][0])
        lines.append(f"overall: largest difference {value[2]:+.2f} ps, {' '.join(key)} at {value[1]}")
        figures.append(f"FIGURE flat_timing_difference_ps {value[0]:.2f}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + figures) + "\n")
        for fault in faults:
            stream.write(f"FAIL {fault}\n")
    print("\n".join(lines + figures))
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults[:20]))
        sys.exit(f"flat_compare: {len(faults)} faults")
    print(f"flat_compare: every item within {LIMIT_PS:g} ps")


if __name__ == "__main__":
    main()
