#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist for the shift simulation."""

import argparse
import collections
import pathlib
import re
import sys

CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
END_GATE = re.compile(r"^AND2")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
ENABLE = "scan_en"
SPARE_PREFIX = "spare_"


def read_connections(text):
    """Pin to net of one instance, from the text between its parentheses."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 1
        index = open_paren + 1
        while depth:
            char = text[index]
            if char == "\\":
                # escaped names run to the next white space
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[pin] = "".join(text[open_paren + 1:index - 1].split())
        position = index


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("endmodule") != 1:
        sys.exit(f"scan_chains: {path} is not one flat module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    for statement in split_statements(body):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        cells[name.lstrip("\\")] = (master, read_connections(connections))
    if not cells:
        sys.exit(f"scan_chains: no cells in {path}")
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"scan_chains: {path} has assign statements, which the trace does not follow")
    return cells


def read_ports(path):
    """Port names of the netlist's module."""
    ports = set()
    for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", path.read_text(), re.M):
        ports.update(name.strip().lstrip("\\") for name in names.split(","))
    return ports


def read_directions(path):
    """Input and output pins of every cell model."""
    directions = {}
    for master, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", path.read_text(),
                                   re.S | re.M):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for name in names.split(","):
                pins[name.strip()] = direction
        directions[master] = pins
    if not directions:
        sys.exit(f"scan_chains: no cell models in {path}")
    return directions


def spare_faults(cells, directions, ports, in_service=frozenset()):
    """Every input of a spare is driven by a tie cell, every output is left open, and the tie cells
    feed spares only. A write of the netlist leaves an open pin out of the instance. A spare that a
    metal-only change has taken into service is an ordinary cell and is not held to this."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if master not in directions:
            if name.startswith(SPARE_PREFIX):
                yield f"spare {name} is a {master}, which has no cell model"
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net_name(net)] = name
            else:
                loads[net_name(net)].append((name, pin))
    for name, (master, pins) in sorted(cells.items()):
        if not name.startswith(SPARE_PREFIX) or name in in_service or master not in directions:
            continue
        if TIE_CELL.match(master):
            for pin, net in pins.items():
                net = net_name(net)
                if not net:
                    continue
                for load, load_pin in loads.get(net, []):
                    if not load.startswith(SPARE_PREFIX):
                        yield f"tie cell {name} feeds {load}/{load_pin}, which is no spare"
                if net in ports:
                    yield f"tie cell {name} reaches port {net}"
            continue
        for pin, direction in directions[master].items():
            net = net_name(pins.get(pin, ""))
            if direction == "output" and net:
                yield f"spare {name}/{pin} drives net {net} instead of being left open"
            elif direction == "input" and not net:
                yield f"spare {name}/{pin} is on no net, not on a tie cell"
            elif direction == "input" and not TIE_CELL.match(cells.get(drivers.get(net), ("",))[0]):
                yield f"spare {name}/{pin} is on net {net}, which no tie cell drives"


def split_statements(body):
    """Split at semicolons outside escaped names."""
    statement = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)
        index += 1


def net_name(net):
    return net.lstrip("\\")


def chain_loads(cells):
    """Scan inputs, repeater inputs and AND2 inputs on each net."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads[net_name(pins["SI"])].append((name, "SI"))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            loads[net_name(pins["A"])].append((name, "A"))
        elif END_GATE.match(master):
            for pin in ("A", "B"):
                if pin in pins:
                    loads[net_name(pins[pin])].append((name, pin))
    return loads


def enable_nets(cells, loads):
    """Nets that carry scan_en itself, through buffers and pairs of inverters from the port."""
    polarity = {ENABLE: 0}
    pending = [ENABLE]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin != "A" or "Y" not in pins or not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            output = net_name(pins["Y"])
            if output not in polarity:
                polarity[output] = polarity[net] ^ bool(INVERTER.match(master))
                pending.append(output)
    return {net for net, inverted in polarity.items() if not inverted}


def trace(cells, loads, enables, chain):
    """Follow scan_in through SI and QN to a scan_out port.

    An AND2 passes the chain only when its other input carries scan_en, as the gate at a chain's end
    does, so that the port reads 0 in functional use."""
    flops = []
    seen = set()
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        # Repeaters on the way to the next SI or port
        targets = []
        blocked = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current.startswith("scan_out["):
                targets.append((current, None, inverted))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SI":
                    targets.append((current, name, inverted))
                elif END_GATE.match(master):
                    other = net_name(pins.get("B" if pin == "A" else "A", ""))
                    if other in enables:
                        pending.append((net_name(pins.get("Y", "")), inverted))
                    else:
                        blocked.append(f"{name} has its other input on {other or 'nothing'}, not on {ENABLE}")
                elif "Y" in pins:
                    pending.append((net_name(pins["Y"]), inverted ^ bool(INVERTER.match(master))))
        if len(targets) != 1:
            ends = ", ".join(port if flop is None else flop for port, flop, _ in targets) or "nothing"
            fault = f"net {net} after {len(flops)} flops leads to {ends}"
            return flops, inversions, "; ".join([fault] + blocked)
        port, flop, inverted = targets[0]
        inversions += inverted
        if flop is None:
            if port != f"scan_out[{chain}]":
                return flops, inversions, f"ends on {port}"
            return flops, inversions, None
        if flop in seen:
            return flops, inversions, f"reaches {flop} a second time"
        seen.add(flop)
        flops.append(flop)
        inversions += 1
        net = net_name(cells[flop][1].get("QN", ""))
        if not net:
            return flops, inversions, f"{flop} has no QN net"


def read_report(path):
    """Chain members in order, from the second part of the stitch report, and the spares in service,
    which the report of a metal-only change lists in a third part."""
    chains = collections.defaultdict(list)
    in_service = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            chains[int(fields[0])].append(fields[1].replace("\\", ""))
        elif len(fields) == 2 and fields[0] == "in_service":
            in_service.add(fields[1].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {path} does not list chains 0 to {CHAINS - 1}")
    return chains, in_service


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("package", type=pathlib.Path, help="SystemVerilog package to write")
    parser.add_argument("--report", type=pathlib.Path, help="the stitch stage's chain report")
    parser.add_argument("--cells", type=pathlib.Path, required=True,
                        help="the cell models, for the pin directions of the spare cells")
    args = parser.parse_args()

    for path in (args.netlist, args.report, args.cells):
        if path is not None and not path.is_file():
            sys.exit(f"scan_chains: {path} is missing")
    cells = read_netlist(args.netlist)
    loads = chain_loads(cells)
    enables = enable_nets(cells, loads)
    report, in_service = read_report(args.report) if args.report else (None, set())
    unknown = sorted(name for name in in_service if name not in cells or not name.startswith(SPARE_PREFIX))
    if unknown:
        sys.exit(f"scan_chains: the report puts {', '.join(unknown[:10])} in service, which the netlist has no spare of")
    scan_flops = {name for name, (master, _) in cells.items()
                  if SCAN_FLOP.match(master) and (not name.startswith(SPARE_PREFIX) or name in in_service)}
    failures = 0

    # Spare cells
    # They stay off the chains, so a spare that has lost its ties or drives a net fails here.
    faults = list(spare_faults(cells, read_directions(args.cells), read_ports(args.netlist), in_service))
    for fault in faults[:50]:
        print(f"scan: spare FAIL, {fault}")
    if len(faults) > 50:
        print(f"scan: spare FAIL, and {len(faults) - 50} more")
    failures += bool(faults)
    spares = sum(1 for name in cells if name.startswith(SPARE_PREFIX) and name not in in_service)
    print(f"scan: {spares} spare cells{', each tied and open' if not faults else ''}")
    if in_service:
        print(f"scan: {len(in_service)} spare cells in service, held to the rule of ordinary cells")

    # Trace and compare
    lengths = []
    inverts = []
    on_chains = set()
    for chain in range(CHAINS):
        flops, inversions, fault = trace(cells, loads, enables, chain)
        on_chains.update(flops)
        length = len(flops)
        spare = next((flop for flop in flops if flop.startswith(SPARE_PREFIX) and flop not in in_service), None)
        if spare:
            fault = "; ".join([f"holds spare {spare}"] + ([fault] if fault else []))
        if report is not None:
            length = len(report[chain])
            if fault is None and flops != report[chain]:
                mismatch = next((index for index, (a, b) in enumerate(zip(flops, report[chain])) if a != b),
                                min(len(flops), len(report[chain])))
                fault = (f"netlist order leaves the report at flop {mismatch}"
                         f" ({len(flops)} flops against {len(report[chain])})")
        lengths.append(length)
        inverts.append(inversions % 2)
        if fault:
            failures += 1
            print(f"scan: chain {chain} trace FAIL, {fault}")
        else:
            kind = "inverting" if inversions % 2 else "not inverting"
            print(f"scan: chain {chain} trace, {len(flops)} flops, {kind}")
    unchained = sorted(scan_flops - on_chains)
    if unchained:
        failures += 1
        print(f"scan: {len(scan_flops) - len(unchained)} of {len(scan_flops)} scan flops are on the traced chains,"
              f" not {', '.join(unchained[:10])}{' and more' if len(unchained) > 10 else ''}")

    # Package for the bench
    args.package.parent.mkdir(parents=True, exist_ok=True)
    args.package.write_text(
        f"// Written by tests/scan/scan_chains.py from {args.netlist}\n"
        "`timescale 1ns/1ps\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {CHAINS};\n"
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n"
        "endpackage\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
