#!/usr/bin/env python3
"""The clock check passes the routed layout and fails each damaged copy of its DEF."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

from test_check_floorplan import entry_of, join_nets, move_connection, scan_flops, spare_clock, spare_output, \
    split_nets

CHECK = "scripts/clock_check.tcl"


def flop_tied_like_spare(text):
    """Move an ordinary flop's clock, scan enable, scan input and data onto the tie cell of a spare flop,
    as if it were a spare, without giving it the spare name."""
    head, header, entries, tail = split_nets(text)
    ordinary, spares = scan_flops(text)
    if not spares:
        return text, ""
    tie = entry_of(entries, spares[0], "CLK")
    flop = ordinary[len(ordinary) // 3]
    for pin in ("CLK", "SE", "SI", "D"):
        move_connection(entries, flop, pin, tie)
    return join_nets(head, header, entries, tail), f"on neither clk nor ring_clk ({flop})"


def flop_off_clock(text):
    """Take an ordinary flop's clock pin off its net."""
    head, header, entries, tail = split_nets(text)
    ordinary, _ = scan_flops(text)
    flop = ordinary[len(ordinary) // 2]
    move_connection(entries, flop, "CLK", None)
    return join_nets(head, header, entries, tail), f"on neither clk nor ring_clk ({flop})"


def spare_on_clock(text):
    damaged, _ = spare_clock(text)
    _, spares = scan_flops(text)
    return damaged, f"{spares[0]} is clocked by clk" if spares else ""


def spare_drives_net(text):
    damaged, expected = spare_output(text)
    return damaged, expected.removeprefix("spare ")


def service_off_clock(text, in_service):
    """Take the clock pin of the first spare flop that a metal-only change put in service off its net."""
    head, header, entries, tail = split_nets(text)
    _, spares = scan_flops(text)
    flop = next((name for name in spares if name in in_service), None)
    if flop is None:
        return text, ""
    move_connection(entries, flop, "CLK", None)
    return join_nets(head, header, entries, tail), f"on neither clk nor ring_clk ({flop})"


CASES = [
    ("flop tied like a spare", flop_tied_like_spare),
    ("flop off the clock", flop_off_clock),
    ("spare drives a net", spare_drives_net),
    ("spare on the clock", spare_on_clock),
]


def run(design, spef, sdc, report, in_service=None):
    environment = dict(os.environ, CHECK_DEF=str(design), CHECK_SPEF=str(spef), LAYOUT_SDC=sdc,
                       CHECK_REPORT=str(report))
    environment.pop("CHECK_IN_SERVICE", None)
    if in_service is not None:
        environment["CHECK_IN_SERVICE"] = str(in_service)
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", CHECK], env=environment, capture_output=True,
                            text=True)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if "clock_check" in line]
    return result.returncode, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="the routed DEF")
    parser.add_argument("spef", type=pathlib.Path, help="its parasitics")
    parser.add_argument("sdc")
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("--in-service", type=pathlib.Path,
                        help="the chain report of a metal-only change, which names the spares in service")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    text = args.design.read_text()
    failures = 0

    # Damaged copies
    # After a metal-only change the spares in service must be listed, and one of them off the clock
    # fails like any other flop.
    cases = list(CASES)
    jobs = [("routed design", args.design, 0, "clock_check: PASS", args.in_service)]
    if args.in_service:
        in_service = set(re.findall(r"^in_service (\S+)$", args.in_service.read_text(), re.M))
        cases.append(("spare in service off the clock", lambda text: service_off_clock(text, in_service)))
        jobs.append(("spares in service not listed", args.design, 1, "spare cells break their rule", None))
    for name, damage in cases:
        damaged, expected_text = damage(text)
        if damaged == text or not expected_text:
            print(f"{name}: the damage found nothing to change")
            failures += 1
            continue
        path = args.work / (name.replace(" ", "_") + ".def")
        path.write_text(damaged)
        jobs.append((name, path, 1, expected_text, args.in_service))

    # Four checks at a time, each on one thread
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = pool.map(lambda job: run(job[1], args.spef, args.sdc, args.work / (job[0].replace(" ", "_") + ".rpt"),
                                           job[4]), jobs)
        for (name, _, expected_code, expected_text, _), (code, output) in zip(jobs, results):
            seen = expected_text in output
            print(f"{name}: exit {code}, expected {expected_code}, {'found' if seen else 'missing'} '{expected_text}'")
            if code != expected_code or not seen:
                print(output)
                failures += 1

    print("test_clock_check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
