#!/usr/bin/env python3
"""Write a netlist copy with one scan fault, for the shift check to catch."""

import argparse
import pathlib
import re
import sys

from scan_chains import BUFFER, END_GATE, INVERTER, SCAN_FLOP, SPARE_PREFIX, chain_loads, enable_nets, net_name, \
    read_netlist


def pin_span(text, instance, pin):
    """Start and end of the net inside .PIN( ) of one instance."""
    head = re.search(r"\s" + re.escape("\\" + instance) + r"\s+\(|\s" + re.escape(instance) + r"\s+\(", text)
    if not head:
        sys.exit(f"damage_netlist: no instance {instance}")
    end = text.index(";", head.end())
    match = re.compile(r"\." + pin + r"\s*\(\s*(\S+?)\s*\)").search(text, head.end(), end)
    if not match:
        sys.exit(f"damage_netlist: {instance} has no pin {pin}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("report", type=pathlib.Path, help="the stitch stage's chain report")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--fault", choices=("swap", "enable", "gate", "unchain", "clock", "spare_output",
                                            "spare_clock", "service_unchain"), required=True,
                        help="swap: the SI nets of flop 100 of chain 0 and flop 200 of chain 1 trade places;"
                             " enable: flop 500 of chain 3 gets its scan enable tied low;"
                             " gate: the AND2 at the end of chain 5 gets its scan_en input tied high;"
                             " unchain: flop 300 of chain 2 leaves its chain, which closes behind it;"
                             " clock: flop 700 of chain 4 gets its clock tied low;"
                             " spare_output: the first spare flop drives a new net from QN;"
                             " spare_clock: the first spare flop takes the clock of flop 0 of chain 0;"
                             " service_unchain: the first spare flop in service leaves its chain, which closes"
                             " behind it")
    args = parser.parse_args()

    chains = {}
    in_service = []
    for line in args.report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
        elif len(fields) == 2 and fields[0] == "in_service":
            in_service.append(fields[1].replace("\\", ""))
    text = args.netlist.read_text()

    if args.fault == "swap":
        first = pin_span(text, chains[0][100], "SI")
        second = pin_span(text, chains[1][200], "SI")
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        spans = sorted([(first, second_net), (second, first_net)], reverse=True)
        for (start, end), net in spans:
            text = text[:start] + net + text[end:]
        print(f"damage_netlist: SI of {chains[0][100]} and {chains[1][200]} swapped")
    elif args.fault == "enable":
        start, end = pin_span(text, chains[3][500], "SE")
        text = text[:start] + "1'b0" + text[end:]
        print(f"damage_netlist: SE of {chains[3][500]} tied low")
    elif args.fault in ("unchain", "service_unchain"):
        flop, follower = chains[2][300], chains[2][301]
        if args.fault == "service_unchain":
            places = [(chain, order.index(name)) for name in in_service for chain, order in chains.items()
                      if name in order]
            if not places:
                sys.exit("damage_netlist: the report has no spare flop in service on a chain")
            chain, index = places[0]
            flop, follower = chains[chain][index], chains[chain][index + 1]
        start, end = pin_span(text, flop, "SI")
        feed = text[start:end]
        text = text[:start] + "1'b0" + text[end:]
        start, end = pin_span(text, follower, "SI")
        text = text[:start] + feed + text[end:]
        print(f"damage_netlist: {flop} taken off its chain, its SI tied low and {follower} fed from {feed}")
    elif args.fault == "clock":
        start, end = pin_span(text, chains[4][700], "CLK")
        text = text[:start] + "1'b0" + text[end:]
        print(f"damage_netlist: CLK of {chains[4][700]} tied low")
    elif args.fault in ("spare_output", "spare_clock"):
        spares = sorted(name for name, (master, _) in read_netlist(args.netlist).items()
                        if name.startswith(SPARE_PREFIX) and SCAN_FLOP.match(master))
        if not spares:
            sys.exit("damage_netlist: no spare flop in the netlist")
        if args.fault == "spare_output":
            head = re.search(r"\s" + re.escape(spares[0]) + r"\s+\(", text)
            text = text[:head.end()] + ".QN(damage_spare_qn),\n    " + text[head.end():]
            wires = text.index("\n wire ")
            text = text[:wires] + "\n wire damage_spare_qn;" + text[wires:]
            print(f"damage_netlist: QN of {spares[0]} drives the new net damage_spare_qn")
        else:
            start, end = pin_span(text, chains[0][0], "CLK")
            clock = text[start:end]
            start, end = pin_span(text, spares[0], "CLK")
            text = text[:start] + clock + text[end:]
            print(f"damage_netlist: CLK of {spares[0]} on {clock}, the clock of {chains[0][0]}")
    else:
        # The end gate is the AND2 with scan_en that the last flop's QN reaches through any buffers and
        # inverters.
        cells = read_netlist(args.netlist)
        enables = enable_nets(cells, chain_loads(cells))
        last = chains[5][-1]
        pending = [net_name(cells[last][1]["QN"])]
        gate = None
        while pending and gate is None:
            net = pending.pop()
            for name, (master, pins) in cells.items():
                inputs = (net_name(pins.get("A", "")), net_name(pins.get("B", "")))
                if net not in inputs:
                    continue
                if END_GATE.match(master) and (set(inputs) - {net}) <= enables:
                    gate = (name, "B" if inputs[0] == net else "A")
                elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    pending.append(net_name(pins["Y"]))
        if gate is None:
            sys.exit(f"damage_netlist: no AND2 after {last}")
        start, end = pin_span(text, gate[0], gate[1])
        text = text[:start] + "1'b1" + text[end:]
        print(f"damage_netlist: {gate[1]} of {gate[0]}, the end gate of chain 5, tied high")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
