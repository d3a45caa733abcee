#!/usr/bin/env python3
"""Compare one timing path as two timers report it, stage by stage.

Each report is the output of report_checks -format full_clock_expanded with the fields slew, cap,
input_pins and fanout, for the same path in the same design. For every pin the table gives the
load (at a driver), the slew and the delay that the pin adds: the wire's delay at an input pin and
the cell's delay at an output pin. The two reports must name the same pins in the same order, with
the same edges, and end in a slack; otherwise the comparison fails. With --limit, the comparison also
fails where the two slacks differ by more than the limit.
"""

import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
# fanout, load, slew, delay, time, edge, pin and cell (an output pin or a port)
DRIVER = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
# slew, delay, time, edge, pin and cell (an input pin)
LOAD = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
# delay and time of a line without a pin, such as the clock edge or the library setup time
PLAIN = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(\S.*)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
ARRIVAL = re.compile(rf"^\s*({NUMBER})\s+data arrival time\s*$")
SKIP = re.compile(r"^\s*$|^(Startpoint|Endpoint|Path Group|Path Type|Fanout|-{10,})|\(net\)\s*$|"
                  rf"^\s+\S.*\(rise edge\)$|^\s*{NUMBER}\s+data (required|arrival) time\s*$|^\s+\(.*\)\s*$")


def parse(path):
    """Stages of the one path of a report, the data arrival and the slack."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_paths: {error}")
    stages, slack, arrival, part = [], None, None, "launch"
    for number, line in enumerate(lines, 1):
        if match := SLACK.match(line):
            if slack is not None:
                sys.exit(f"compare_paths: {path} holds more than one path")
            slack = float(match.group(1))
        elif match := ARRIVAL.match(line):
            # The first is the end of the launch path; the summary repeats it negated.
            if arrival is None:
                arrival = float(match.group(1))
            part = "capture"
        elif match := DRIVER.match(line):
            stages.append(dict(part=part, pin=match.group(7), cell=match.group(8), edge=match.group(6),
                               kind="cell", load=float(match.group(2)), slew=float(match.group(3)),
                               delay=float(match.group(4)), time=float(match.group(5))))
        elif match := LOAD.match(line):
            stages.append(dict(part=part, pin=match.group(5), cell=match.group(6), edge=match.group(4),
                               kind="wire", load=None, slew=float(match.group(1)),
                               delay=float(match.group(2)), time=float(match.group(3))))
        elif SKIP.match(line):
            continue
        elif match := PLAIN.match(line):
            stages.append(dict(part=part, pin=match.group(3).strip(), cell="", edge="", kind="other",
                               load=None, slew=None, delay=float(match.group(1)), time=float(match.group(2))))
        else:
            sys.exit(f"compare_paths: {path}:{number}: unread line '{line.strip()}'")
    if slack is None or arrival is None or not stages:
        sys.exit(f"compare_paths: {path} holds no whole path")
    return stages, arrival, slack


def show(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="report of the first timer")
    parser.add_argument("second", help="report of the second timer")
    parser.add_argument("--names", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--limit", type=float, help="largest difference of the slacks allowed, in ps")
    args = parser.parse_args()

    first, first_arrival, first_slack = parse(args.first)
    second, second_arrival, second_slack = parse(args.second)
    keys = [(s["part"], s["pin"], s["edge"], s["kind"]) for s in first]
    if keys != [(s["part"], s["pin"], s["edge"], s["kind"]) for s in second]:
        for index, (a, b) in enumerate(zip(first, second)):
            if (a["pin"], a["edge"], a["kind"]) != (b["pin"], b["edge"], b["kind"]):
                sys.exit(f"compare_paths: the paths part at stage {index + 1}: {a['pin']} {a['edge']} and "
                         f"{b['pin']} {b['edge']}")
        sys.exit(f"compare_paths: the paths have {len(first)} and {len(second)} stages")

    one, two = args.names
    rows = []
    for a, b in zip(first, second):
        rows.append([a["part"], a["pin"], a["cell"], a["edge"], a["kind"],
                     show(a["load"]), show(b["load"]), show(a["slew"]), show(b["slew"]),
                     show(a["delay"]), show(b["delay"]), f"{b['delay'] - a['delay']:+.3f}"])
    header = ["part", "pin", "cell", "edge", "adds", f"load_fF_{one}", f"load_fF_{two}", f"slew_ps_{one}",
              f"slew_ps_{two}", f"delay_ps_{one}", f"delay_ps_{two}", "delay_difference_ps"]
    differences = sorted(((b["delay"] - a["delay"], a) for a, b in zip(first, second)),
                         key=lambda item: -abs(item[0]))
    slack_difference = second_slack - first_slack
    with open(args.report, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
        out.write(f"# data arrival {first_arrival:.3f} ({one}) {second_arrival:.3f} ({two}) ps\n")
        out.write(f"# slack {first_slack:.3f} ({one}) {second_slack:.3f} ({two}) ps, difference "
                  f"{slack_difference:+.3f} ps\n")
        for difference, stage in differences[:5]:
            out.write(f"# largest: {difference:+.3f} ps at {stage['pin']} ({stage['cell']}, {stage['kind']})\n")
    print(f"compare_paths: {len(rows)} stages, slack {first_slack:.3f} ({one}) and {second_slack:.3f} ({two}) ps, "
          f"difference {slack_difference:+.3f} ps")
    for difference, stage in differences[:3]:
        print(f"compare_paths: {difference:+.3f} ps at {stage['pin']} ({stage['cell']}, {stage['kind']})")
    if args.limit is not None and abs(slack_difference) > args.limit:
        print(f"compare_paths: FAIL, the slacks differ by more than {args.limit} ps")
        sys.exit(1)
    print("compare_paths: PASS" if args.limit is not None else "compare_paths: compared, no limit given")


if __name__ == "__main__":
    main()
