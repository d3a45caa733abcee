M4 pads at the chain's SRAMs
============================

The chain's sign-off at 02c17db failed DRC on two M4 rules that the block's
own sign-off never showed:

::

   rule/M4.W.3: 12627 of 'M4 vertical width may not be an even integer multiple of its
       minimum width' at (89.60, 73.78) in vxu_chain, (89.19, 73.78) in vxu_chain, ...
   rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm' at (275.90, 136.38) in
       vxu_chain, (275.87, 136.38) in vxu_chain, ...

We mapped every marker of both rules into block coordinates (the stages sit
at x = 17.28 and 259.2 um, y = 8.64 um). All of them lie inside SRAM
outlines: the M4.W.3 markers in all eight SRAMs of both stages, the M4.S.2
markers only at the pin edge of the four mirrored SRAMs (banks 0, 3 and 4 and
the program store).

.. list-table::
   :header-rows: 1

   * - Rule
     - Stage 0
     - Stage 1
   * - M4.S.2
     - bank 0: 12, bank 3: 8
     - bank 0: 16, bank 3: 8, bank 4: 16, program store: 14
   * - M4.W.3
     - 7,306 over all eight SRAMs
     - 5,321 over all eight SRAMs

Where the shapes come from
--------------------------

The block streams its SRAMs as empty cells, and the chain's GDS merge keeps
them empty. The flagged shapes are the block's own: the via pads
(``VIA_VIA45_1_7_58_58``, 0.408 x 0.096 um of M4) that the SRAM grid puts
where its M5 straps cross the SRAMs' M4 supply bars, in
``build/vxu/final/vxu.gds``. Near the first M4.W.3 marker, at block
coordinates (72.32, 65.14):

::

   40/0 (71.912,65.088;72.32,65.184)  w=0.408 h=0.096  VIA_VIA45_1_7_58_58
   50/0 (71.912,58.944;72.32,142.56)  w=0.408          vxu (M5 strap)

At the block the sign-off command takes each SRAM as its LEF pins (its drc
note: "black boxes with no layout, taken as their LEF pins: fakeram7_128x64,
fakeram7_64x256, fakeram_256x128"). The pads then merge with the 16.62 um
supply bars, and no M4.W.3 appears. A window over bank 4 in the block's
sign-off at 9f82076 holds both:

::

   40/0 (56.384,71.232;73.008,71.328)  w=16.624 h=0.096   (the SRAM's supply bar)
   40/0 (57.512,71.232;57.92,71.328)   w=0.408  h=0.096   (our pad on it)

At the chain the SRAMs sit inside the hardened stage, and the command does
not place or draw them (its macros check notes "fakeram_256x128 is not
placed at this level, so its views were not compared"). The pads stand
alone and read as 96 nm wide.

M4.S.2 was a fault of our own grid. The straps over a macro are laid from its
west side in any orientation, so on a mirrored SRAM, whose pins are on the
east, the last strap (16.296 to 16.704 um over bank 0) fell on the ends of
the supply bars, and its pad ended 24 nm from the router's wire into the
next signal pin (``wd_in[96]`` of bank 0 at 16.696 um). Fix, commit f136350:
each SRAM orientation gets a grid of its own, and a mirrored SRAM gets the
pattern mirrored, so the pad nearest the pins now ends at 16.264 um, 0.43 um
from them.

M4.W.3 is left as it is. A pad smaller than the bar would mean fewer or
narrower cuts into the SRAM's supply, and the pads are right once the
SRAM's own layout is in. It stays in ``signoff/pending`` as a 'tool:' row,
and ``make check_sram_pads`` stands in: every M4 shape inside each SRAM must
lie on one of that SRAM's LEF pins. On the routed block it passed
(20,329 shapes in 8 SRAMs, none off the pins), and ``make
test_check_sram_pads`` failed as it must on a copy with one pad placed
between two bars.

Runs
----

::

   signoff run signoff/vxu_chain.toml --only size,drc -j 4 --out build/signoff/chain_drc

The run was stopped after 90 of its 167 windows, to free the cores for the
block's draws, and its report was not written. The windows' own marker files
give, at commit 8533db6 (the block routed with the mirrored straps):

.. list-table::
   :header-rows: 1

   * - Rule
     - 02c17db, 167 windows
     - 8533db6, first 90 windows
   * - M4.S.2, at the pins of mirrored SRAMs
     - 74 markers (sign-off count)
     - none in the marker files
   * - M4.W.3
     - 12,627 markers (sign-off count)
     - 4,868 in 18 windows (marker files)

The 90 windows include the pin edges of bank 3 in stage 0 and of banks 0 and
4 in stage 1, where the old markers stood, and the new pads at 0.43 um from
those pins show there only as M4.W.3. The marker files of the windows also
hold markers that lie in a window's margin, which sign-off leaves out of its
count (130 M4.S.2 in the files of the 02c17db run against its 74), so the
right-hand column is an upper bound. The whole sign-off of the chain gives
the full draw.
