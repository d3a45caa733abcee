#!/usr/bin/env python3
"""The floorplan check passes a placed DEF, or the block's LEF abstract, and fails each damaged copy."""

import argparse
import pathlib
import re
import subprocess
import sys

CHECK = "scripts/check_floorplan.py"


def move_pin(text):
    """Move one east pin of the stream a track north, away from its west twin."""
    pattern = r"(- m_axis_tdata\[5\] .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)"
    return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 48), text, count=1, flags=re.S)


def turn_bank(text):
    """Turn bank 0 so that its pins face the west edge."""
    return re.sub(r"(- u_bank_port\\\[0\\\]\S* fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)


def move_bank_west(text):
    """Move bank 0 1.08 um west: flush with the west edge where the settings ask for that gap, and
    past the edge where they ask for none."""
    pattern = r"(- u_bank_port\\\[0\\\]\S* fakeram_256x128 \+ FIXED \( )(-?\d+)"
    return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) - 1080), text, count=1)


def move_port_flop(text):
    """Move a write-data flop of bank 4 out of its channel to the middle of the die."""
    pattern = r"(- u_bank_port\\\[4\\\]\.u_port\.sram_write_data\\\[0\\\]\S* \S+ \+ PLACED \( )-?\d+"
    return re.sub(pattern, lambda m: m.group(1) + "150000", text, count=1)


def drop_blockage(text):
    """Remove the soft blockage over the first channel mouth."""
    text = re.sub(r"    - PLACEMENT \+ SOFT RECT [^;]*;\n", "", text, count=1)
    return re.sub(r"BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", text, count=1)


def open_chain(text):
    """Take scan_in[3] off its chain."""
    return re.sub(r"(- scan_in\[3\] )\( PIN scan_in\[3\] \)", r"\1", text, count=1)


def tie_end_gate(text):
    """Take the scan enable off the end gate of chain 5, as if its input were tied off."""
    return re.sub(r" \( scan_end_gate_5 B \)", "", text, count=1)


def truncate(text):
    """Cut the file in the middle of its components."""
    return text[: text.index("COMPONENTS") + 2000]


# Damage to the nets
# A DEF net is one entry of the NETS section, from its "- name" line to its ";", and names each pin
# it joins as "( instance pin )".
def split_nets(text):
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    header, *lines = text[start:end].split("\n")
    entries = []
    for line in lines:
        if line.startswith("    - ") or not entries:
            entries.append(line)
        else:
            entries[-1] += "\n" + line
    return text[:start], header, entries, text[end:]


def join_nets(head, header, entries, tail):
    return "\n".join([head.rstrip("\n"), header] + entries) + tail


def scan_flops(text):
    """Ordinary and spare scan flops, in the order of the components."""
    names = re.findall(r"^    - (\S+) SDF\S+ ", text, re.M)
    return [name for name in names if not name.startswith("spare_")], \
        [name for name in names if name.startswith("spare_")]


def entry_of(entries, instance, pin):
    token = f"( {instance} {pin} )"
    return next((index for index, entry in enumerate(entries) if token in entry), None)


def move_connection(entries, instance, pin, target):
    """Take a pin off its net and put it on entry target, or leave it on no net when target is None."""
    token = f"( {instance} {pin} )"
    source = entry_of(entries, instance, pin)
    if source is not None:
        entries[source] = entries[source].replace(" " + token, "", 1)
    if target is not None:
        name = entries[target].split()[1]
        entries[target] = entries[target].replace(f"- {name} ", f"- {name} {token} ", 1)


def flop_off_chain(text):
    """Take an ordinary flop off its chain, which closes behind it: the flop after it takes its SI net."""
    head, header, entries, tail = split_nets(text)
    ordinary, _ = scan_flops(text)
    flops = set(ordinary)
    for flop in ordinary[1000:]:
        output = entry_of(entries, flop, "QN")
        follower = next((name for name in re.findall(r"\( (\S+) SI \)", entries[output] if output is not None else "")
                         if name in flops), None)
        feed = entry_of(entries, flop, "SI")
        if follower and feed is not None:
            move_connection(entries, flop, "SI", None)
            move_connection(entries, follower, "SI", feed)
            return join_nets(head, header, entries, tail), f"scan flop {flop} is on no chain"
    return text, ""


def flop_off_clock(text):
    """Take an ordinary flop's clock pin off its net."""
    head, header, entries, tail = split_nets(text)
    ordinary, _ = scan_flops(text)
    flop = ordinary[len(ordinary) // 2]
    move_connection(entries, flop, "CLK", None)
    return join_nets(head, header, entries, tail), f"holds {flop}, clocked from no port"


def spare_output(text):
    """Let the first spare flop drive a new net from its output."""
    head, header, entries, tail = split_nets(text)
    _, spares = scan_flops(text)
    if not spares:
        return text, ""
    entries.insert(0, f"    - damage_spare_qn ( {spares[0]} QN ) + USE SIGNAL ;")
    header = re.sub(r"\d+", lambda m: str(int(m[0]) + 1), header)
    return join_nets(head, header, entries, tail), f"spare {spares[0]}/QN drives net damage_spare_qn"


def spare_clock(text):
    """Join the first spare flop's clock pin to the clock of an ordinary flop."""
    head, header, entries, tail = split_nets(text)
    ordinary, spares = scan_flops(text)
    clock = entry_of(entries, ordinary[0], "CLK")
    if not spares or clock is None:
        return text, ""
    move_connection(entries, spares[0], "CLK", clock)
    return join_nets(head, header, entries, tail), \
        f"spare {spares[0]}/CLK is on net {entries[clock].split()[1]}, which no tie cell drives"


CASES = [
    ("pin moved", move_pin, 1, "twin differ in layer or offset"),
    ("bank turned", turn_bank, 1, "bank0 is turned"),
    ("bank moved west", move_bank_west, 1, "from the west edge, not"),
    ("port flop moved", move_port_flop, 1, "lies outside its channel"),
    ("blockage dropped", drop_blockage, 1, "no soft blockage at its mouth"),
    ("chain opened", open_chain, 1, "chain 3"),
    ("end gate tied", tie_end_gate, 1, "chain 5 does not end on scan_out[5]"),
    ("flop off its chain", flop_off_chain, 1, None),
    ("flop off the clock", flop_off_clock, 1, None),
    ("spare drives a net", spare_output, 1, None),
    ("spare on the clock", spare_clock, 1, None),
    ("file cut short", truncate, 2, "cannot read"),
]


# Outlines
# The derivative's layout must fail on the base's targets, and any layout on a width that is a whole
# number of M9 pitches but not of sites (213.12 um, 37 pitches and 3,946.67 sites), where the wells of
# two abutted instances would stand too close.
OFF_SITE_WIDTH = 213.12


def off_site_width(text):
    """Widen the die to 213.12 um; the settings given with it say the same."""
    pattern = r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;"
    return re.sub(pattern, lambda m: f"DIEAREA ( 0 0 ) ( {round(OFF_SITE_WIDTH * 1000)} {m.group(2)} ) ;",
                  text, count=1, flags=re.M)


def move_stacked_west(text):
    """Move the program store 0.48 um west, off the east side of the bitmap SRAM that it stands under."""
    pattern = r"(- u_sequencer\.u_program_store\.u_macro fakeram7_128x64 \+ FIXED \( )(-?\d+)"
    return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) - 480), text, count=1)


def outline_cases(settings, outline):
    """Each case: name, DEF damage or None, extra arguments of the check, expected text."""
    off_site = pathlib.Path(settings).with_name("off_site_settings.tcl")
    cases = [("width off the sites", off_site_width, off_site, [], "no whole number of sites")]
    if outline != "base":
        cases.append(("base targets", None, None, ["--outline", "base"], "of the base outline"))
        cases.append(("stacked macro moved", move_stacked_west, None, [], "is not flush with the east side of bitmap"))
    return cases


# Damage to the LEF abstract
def lef_pin(text, name):
    """The span of one PIN section, or none."""
    start = text.find(f"  PIN {name}\n")
    if start < 0:
        return None
    return start, text.index(f"  END {name}\n", start)


def replace_in_pin(text, name, old, new):
    span = lef_pin(text, name)
    if span is None:
        return text
    start, end = span
    return text[:start] + text[start:end].replace(old, new, 1) + text[end:]


def move_lef_twin(text):
    """Move the east twin of s_axis_tdata[5] a track north."""
    span = lef_pin(text, "m_axis_tdata[5]")
    if span is None:
        return text
    start, end = span
    body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                  lambda m: f"RECT  {m[1]} {float(m[2]) + 0.064:g} {m[3]} {float(m[4]) + 0.064:g} ;",
                  text[start:end], count=1)
    return text[:start] + body + text[end:]


def supply_on_m6(text):
    """Draw VDD on M6 in place of M7."""
    return replace_in_pin(text, "VDD", "LAYER M7 ;", "LAYER M6 ;")


def clock_to_west(text):
    """Put clk on the west edge, at the height of a south pin."""
    span = lef_pin(text, "clk")
    if span is None:
        return text
    start, end = span
    body = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", "RECT  0 50 0.24 50.024 ;", text[start:end], count=1)
    return text[:start] + body + text[end:]


def stack_pins(text):
    """Put scan_en on top of rst_n."""
    span = lef_pin(text, "rst_n")
    if span is None:
        return text
    rectangle = re.search(r"RECT\s+[^;]*;", text[span[0]:span[1]])[0]
    start, end = lef_pin(text, "scan_en") or (0, 0)
    body = re.sub(r"RECT\s+[^;]*;", rectangle, text[start:end], count=1)
    return text[:start] + body + text[end:]


def drop_obstruction(text):
    """Remove the M3 obstruction."""
    return re.sub(r"(\n  OBS\n(?:.*\n)*?)    LAYER M3 ;\n\s+RECT [^;]*;\n", r"\1", text, count=1)


def shorten_obstruction(text):
    """Leave the east tenth of the outline open on M5."""
    return re.sub(r"(\n  OBS\n(?:.*\n)*?    LAYER M5 ;\n\s+RECT\s+\S+ \S+ )(\S+)",
                  lambda m: m[1] + f"{float(m[2]) * 0.9:g}", text, count=1)


def widen_obstruction(text):
    """Let the M5 obstruction reach 17 nm below the south edge, as the unclipped abstract did."""
    return re.sub(r"(\n  OBS\n(?:.*\n)*?    LAYER M5 ;\n\s+RECT\s+\S+ )(\S+)", r"\g<1>-0.017", text, count=1)


def obstruct_m8(text):
    """Close M8 as well, which belongs to the chip's grid."""
    return re.sub(r"(\n  OBS\n(?:.*\n)*?    LAYER M7 ;\n\s+RECT ([^;]*);\n)",
                  r"\1    LAYER M8 ;\n     RECT \2;\n", text, count=1)


def move_strap(text):
    """Move the westmost VDD strap half a micron east, off the M9 pitch."""
    span = lef_pin(text, "VDD")
    if span is None:
        return text
    start, end = span
    body = text[start:end]
    west = min(float(value) for value in re.findall(r"RECT\s+(\S+) ", body))
    body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) ",
                  lambda m: f"RECT  {float(m[1]) + 0.5:g} {m[2]} {float(m[3]) + 0.5:g} " if float(m[1]) == west else m[0],
                  body)
    return text[:start] + body + text[end:]


def turn_twin(text):
    """Make the east twin of s_axis_tdata[5] an input too."""
    return replace_in_pin(text, "m_axis_tdata[5]", "DIRECTION OUTPUT ;", "DIRECTION INPUT ;")


def cut_lef(text):
    """Cut the file in the middle of its pins."""
    return text[: len(text) // 2]


LEF_CASES = [
    ("twin moved", move_lef_twin, 1, "port s_axis_tdata[5] and its twin differ in layer or offset"),
    ("twin turned", turn_twin, 1, "port s_axis_tdata[5] and its twin are both input"),
    ("supply on M6", supply_on_m6, 1, "supply pin VDD has shapes on ['M6']"),
    ("supply strap moved", move_strap, 1, "supply straps of VDD at x 4.500 and 9.760 are not 5.76 um apart"),
    ("clock on the west edge", clock_to_west, 1, "port clk is not on the south edge"),
    ("pins stacked", stack_pins, 1, "ports rst_n and scan_en overlap on M5"),
    ("obstruction dropped", drop_obstruction, 1, "obstructions leave part of the outline open on M3"),
    ("obstruction short", shorten_obstruction, 1, "obstructions leave part of the outline open on M5"),
    ("obstruction past the outline", widen_obstruction, 1, "obstruction on M5 reaches past the outline"),
    ("obstruction on M8", obstruct_m8, 1, "obstruction on M8, a layer of the chip's grid"),
    ("file cut short", cut_lef, 2, "cannot read"),
]


def write_damaged(work, name, text, damaged, suffix):
    """The damaged copy's path, or None where the damage found nothing to change."""
    if damaged == text:
        print(f"{name}: the damage found nothing to change")
        return None
    path = work / (name.replace(" ", "_") + suffix)
    path.write_text(damaged)
    return path


def run(path, lef, extra=()):
    command = [sys.executable, CHECK] + (["--lef", str(path)] if lef else [str(path)]) + list(extra)
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a placed DEF, or with --lef the LEF abstract")
    parser.add_argument("--lef", action="store_true")
    parser.add_argument("--outline", default="base",
                        help="the outline that the layout's settings name; any other than the base's must fail on the base's targets")
    args = parser.parse_args()
    placed = pathlib.Path(args.design)
    work = placed.parent / "damaged"
    work.mkdir(exist_ok=True)
    text = placed.read_text()
    failures = 0

    code, output = run(placed, args.lef)
    print(f"{'abstract' if args.lef else 'placed design'}: exit {code}")
    if code != 0:
        print(output)
        failures += 1

    for name, damage, expected_code, expected_text in LEF_CASES if args.lef else CASES:
        damaged = damage(text)
        if expected_text is None:
            damaged, expected_text = damaged
        path = write_damaged(work, name, text, damaged, placed.suffix)
        if path is None:
            failures += 1
            continue
        code, output = run(path, args.lef)
        seen = expected_text in output
        print(f"{name}: exit {code}, expected {expected_code}, {'found' if seen else 'missing'} '{expected_text}'")
        if code != expected_code or not seen:
            print(output)
            failures += 1

    if not args.lef:
        for name, damage, settings, extra, expected_text in outline_cases(work / "settings.tcl", args.outline):
            path = placed
            arguments = list(extra)
            if damage is not None:
                path = write_damaged(work, name, text, damage(text), placed.suffix)
                if path is None:
                    failures += 1
                    continue
            if settings is not None:
                settings.write_text(f"source flow/settings.tcl\nset die_width {OFF_SITE_WIDTH}\n")
                arguments += ["--settings", str(settings)]
            code, output = run(path, False, arguments)
            seen = expected_text in output
            print(f"{name}: exit {code}, expected 1, {'found' if seen else 'missing'} '{expected_text}'")
            if code != 1 or not seen:
                print(output)
                failures += 1

    print("test_check_floorplan:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
