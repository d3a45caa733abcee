#!/usr/bin/env python3
"""scripts/compare_paths.py on a small made-up path as two timers report it, and on pairs it must refuse."""

import pathlib
import shutil

from script_test import ScriptTest

WORK = pathlib.Path("build/tests/compare_paths")
TEST = ScriptTest("test_compare_paths", "scripts/compare_paths.py")
run, must_fail = TEST.run, TEST.must_fail

HEADER = """Startpoint: a$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Endpoint: b$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout      Cap     Slew    Delay     Time   Description
---------------------------------------------------------------------------------
                            0.000    0.000   clock clk (rise edge)
                            0.000    0.000   clock source latency
"""


def report(name, gate_delay=30.000, gate_pin="g/Y", extra=""):
    """One path: a register, one gate and the capturing register, with the slack that follows."""
    arrival = 100.000 + 0.100 + gate_delay + 0.050
    slack = 900.000 - 20.000 - arrival
    text = HEADER + f"""                   20.000    0.000    0.000 ^ a$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     1    1.000   25.000  100.000  100.000 ^ a$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                   25.010    0.100  100.100 ^ g/A (INVx1_ASAP7_75t_R)
     1    0.800   18.000 {gate_delay:8.3f} {100.100 + gate_delay:8.3f} v {gate_pin} (INVx1_ASAP7_75t_R)
                   18.010    0.050 {arrival:8.3f} v b$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
{extra}                         {arrival:8.3f}   data arrival time

                          900.000  900.000   clock clk (rise edge)
                            0.000  900.000   clock source latency
                   20.000    0.000  900.000 ^ b$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -20.000  880.000   library setup time
                                   880.000   data required time
---------------------------------------------------------------------------------
                                   880.000   data required time
                                 {-arrival:9.3f}   data arrival time
---------------------------------------------------------------------------------
                                 {slack:9.3f}   slack (MET)

"""
    path = WORK / f"{name}.rpt"
    path.write_text(text)
    return path


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    base = report("base")
    near = report("near", gate_delay=30.400)
    slow = report("slow", gate_delay=32.000)
    renamed = report("renamed", gate_pin="h/Y")
    unread = report("unread", extra="   this line is no part of a path\n")
    table = WORK / "table.tsv"

    good = run(base, near, "--report", table, "--limit", 1)
    if good.returncode or "difference -0.400 ps" not in good.stdout or "+0.400 ps at g/Y" not in good.stdout:
        TEST.fail(f"a gate 0.4 ps slower: exit {good.returncode}\n{good.stdout}{good.stderr}")
    elif "+0.400" not in table.read_text():
        TEST.fail("a gate 0.4 ps slower: the table does not show the stage")
    must_fail("a gate 2 ps slower, limit 1 ps", run(base, slow, "--report", table, "--limit", 1),
              "the slacks differ by more than 1.0 ps")
    must_fail("another pin", run(base, renamed, "--report", table), "the paths part at stage")
    must_fail("an unread line", run(base, unread, "--report", table), "unread line")
    must_fail("a missing report", run(base, WORK / "none.rpt", "--report", table), "No such file")
    TEST.finish("a gate 0.4 ps slower passes at a limit of 1 ps; 2 ps slower, another pin, an unread line "
                "and a missing report fail, as they must")


if __name__ == "__main__":
    main()
