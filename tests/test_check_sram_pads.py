#!/usr/bin/env python3
"""The SRAM pad check passes the block's GDS and fails a copy with M4 off an SRAM's pins."""

import pathlib
import re
import subprocess
import sys

import klayout.db as db

CHECK = "scripts/check_sram_pads.py"


def main():
    gds, def_file, work = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    lefs = sys.argv[4:]
    work.mkdir(parents=True, exist_ok=True)
    arguments = [def_file, "--top", "vxu"] + [word for lef in lefs for word in ("--lef", lef)]

    good = subprocess.run([sys.executable, CHECK, gds] + arguments, capture_output=True, text=True)
    if good.returncode:
        sys.exit(f"test_check_sram_pads: the routed GDS fails the check\n{good.stdout}{good.stderr}")

    # A pad between two supply bars of the first SRAM, where no pin lies
    place = re.search(r"- u_bank_port\\\[0\\\]\S* fakeram_256x128 \+ FIXED \( (-?\d+) (-?\d+) \)", open(def_file).read())
    if not place:
        sys.exit("test_check_sram_pads: bank 0's SRAM is not in the DEF")
    x, y = int(place.group(1)) / 1000.0, int(place.group(2)) / 1000.0
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell("vxu")
    top.shapes(layout.layer(40, 0)).insert(db.DBox(x + 8.0, y + 10.15, x + 8.408, y + 10.246))
    bad = work / "pad_off_bar.gds"
    layout.write(str(bad))

    result = subprocess.run([sys.executable, CHECK, str(bad)] + arguments, capture_output=True, text=True)
    if result.returncode == 0 or "off the pins" not in result.stdout:
        sys.exit(f"test_check_sram_pads: a pad off the bars passed\n{result.stdout}{result.stderr}")
    print("test_check_sram_pads: the routed GDS passes, and a pad off the bars fails, as it must")


if __name__ == "__main__":
    main()
