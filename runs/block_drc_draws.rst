Block DRC over six window draws
===============================

The sign-off command runs the kit's DRC deck on 75 of the block's 375
windows of about 10 um, a fifth of the die, and ``--seed`` draws others. The
block's sign-off at 9f82076 found nothing in its draw, but the chain's run
found 74 M4.S.2 markers inside the stages, in windows that the block's draw
had left out. They were our own grid's via pads beside the signal pins of the
mirrored SRAMs (run record "M4 pads at the chain's SRAMs"). The fix, commit
f136350, mirrors the SRAM strap pattern on mirrored SRAMs. The block was
then laid out again from the power grid stage on, and five more draws were
run on it, side by side, three cores each.

Layout after the fix
--------------------

``make route gds`` at f136350, then
``signoff run signoff/vxu.toml --only slack,clocks,constrained,electrical,placement -j 4 --out build/signoff/vxu_timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9f82076 (whole sign-off)
     - f136350
   * - setup at SS, both modes
     - +40.7 ps
     - +50.8 ps
   * - hold at FF, both modes
     - +8.1 ps (shift)
     - +11.7 ps
   * - placed cells
     - 51,226
     - 52,466
   * - cell area
     - 7,884.5 um2
     - 8,046.8 um2
   * - utilization
     - 53.2%
     - 53.7%
   * - mean clock arrival at the registers, SS
     - 207 ps (func), 221 ps (shift)
     - 218 ps (func), 235 ps (shift)
   * - clock skew (sign-off)
     - 46.6 ps
     - 50.9 ps
   * - insertion and skew at every register and SRAM pin (``make clock_check``)
     - 261.8 ps, 63.4 ps
     - 278.3 ps, 58.9 ps
   * - SLVT share (``make slvt_share``)
     - 4.4%
     - 6.8%

The SRAM pad check (``make check_sram_pads``) passed on the new GDS with
20,329 M4 shapes inside the eight SRAMs, all on their pins.

Draws
-----

::

   signoff run signoff/vxu.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN    (N = 1 to 5)
   python scripts/drc_window_cover.py build/signoff/drc_seed1 ... build/signoff/drc_seed5

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers judged
     - Markers in rules that stock blocks break too
     - Windows covered so far
   * - seed 1
     - PASS
     - 0
     - 59,038 in 12 rules
     - 75
   * - seed 2
     - PASS
     - 0
     - 63,108 in 12 rules
     - 123
   * - seed 3
     - PASS
     - 0
     - 59,594 in 11 rules
     - 147
   * - seed 4
     - PASS
     - 0
     - 61,645 in 12 rules
     - 167
   * - seed 5
     - PASS
     - 0
     - 59,513 in 12 rules
     - 178

Together the five draws covered 178 of the 375 windows (47.5%), and 187 with
the windows of the default draw of the release run at dd51193, which found
no marker either (run record "Release 1.0"). The
windows were counted by ``scripts/drc_window_cover.py``, which places each
window's GDS on the 25 x 15 grid by the centre of its small shapes, and which
stops if two windows of one draw fall on the same grid cell. The draws
overlap more than independent draws would (252 windows expected), so the
command does not seem to draw uniformly. No rule other than the twelve stock
ones appeared in any draw, and each draw took 27 to 37 minutes.

What was not run
----------------

197 windows of the new layout were in no draw of the block. Both stages of
the chain hold the whole block, so the chain's own draw adds windows to this
count, but those were not mapped to block windows here.
