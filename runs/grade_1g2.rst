1.2 GHz grade
=============

The grade ``vxu_1g2`` is a full layout of the halt-on-overflow RTL of release
1.2 at 833.3 ps, with the outline, pins, spare rule and flow of release 1.1,
and a halo between the outer SRAMs and the west and east edges. Its chain is
``vxu_1g2_chain``. This record holds the synthesis trial, the one layout
attempt, the sign-off runs of both levels and the figures against the base
block, and the DRC over every window of the block and along the chain's
abutted edge. Release 1.3 ships the grade (run record "Release 1.3").

Files of the grade
------------------

Every change for the grade sits in files of its own, and the base's rules
build it in a make of their own (``grade/grade.mk``):

- ``constraints/vxu_1g2_*.sdc``: the base's constraints with the period at
  833.3333 ps, the setup uncertainty at 25 ps, the stream and scan budgets at
  413.3 ps and the crossing bound at one period, in both modes, at the block
  and at the chain;
- ``grade/settings.tcl``: the layout settings that differ, sourced last by
  ``flow/settings.tcl`` when the grade's make names it (``LAYOUT_GRADE``);
  today only the gap between the outer macros and the west and east edges;
- the RTL is the halt patch applied to a copy of ``rtl/``
  (``build/vxu_1g2/rtl``); the grade has no RTL change of its own;
- ``designs/vxu_1g2*.json``, ``signoff/vxu_1g2*.toml``,
  ``doc/spares_1g2.rst`` and ``doc/spares_1g2.csv``.

The base's flow files gained variables for this (the edge gap, flush in the
base; the grade settings hook; the constraint prefixes; the spare tables'
names), and the ECO stage now checks and repairs the limits with scan_en
free (section "Attempt 1"). With these commits in, ``make route gds halt_rtl
halt_synth halt_gds`` at f0ac9f8 rebuilt ``vxu`` and ``vxu_halt`` with the
DEF and GDS of release 1.2 byte for byte (sha256 09cdec6e..., 9157e19c...,
195b0de1..., 28316fbf...).

Synthesis trial
---------------

``make grade_synth`` synthesizes the grade's RTL at 833.3 ps with the base's
threshold order (LVT first, which gives the flops and clock buffers, with
RVT and SLVT allowed), and ``make grade_synth_slvt_first`` with SLVT first.
Synthesis times the netlist with a 5% layout margin on top of the OCV.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack
     - Worst endpoint of each unit (ps)
     - SLVT cells
   * - base, 937.5 ps (release 1.2's netlist)
     - -12.6 ps
     - lane ``execute_partial`` -12.6; egress +37.8; sequencer +47.6
     - 3,397 of 41,955 (8.1%)
   * - ``make grade_synth``, 833.3 ps
     - -130.6 ps
     - sequencer ``queue_entries`` -130.6; lane ``execute_partial`` -70.5;
       bitmap ``kleene_value`` -61.7; egress -38.2; ingress -0.2; the rest
       positive
     - 4,490 of 42,109 (10.7%)
   * - ``make grade_synth_slvt_first``, 833.3 ps
     - -63.5 ps
     - bitmap ``kleene_value`` -63.5; lane ``execute_partial`` -56.6;
       sequencer -28.9; the rest positive
     - 14,617 of 42,384 (34.5%)

What binds at synthesis:

- The sequencer's and the bitmap's worst paths end in nets that synthesis
  leaves unbuffered for layout: the queue write enable drives 74, 20 and 54
  loads in three stages (120.9 ps in one BUFx5), and ``kleene_op`` reaches 94
  loads through one AND2 with a 367 ps slew. Layout's repair buffers such
  nets.
- The lane's multiply stage is the real logic depth: from
  ``factor_b[25]`` through the partial-product AND-OR cells and six full
  adders to ``execute_partial[158]``, 856.1 ps against 785.6 ps required,
  with 5% of margin in it.
- SLVT first halves the worst slack at synthesis, but puts 34.5% of the
  cells in SLVT before layout adds buffers, at the limit of 35%.

The trial therefore kept the RTL and the base's threshold order, and left
the lane to sizing and SLVT in layout's repair, with retiming inside the lane
as the next lever if the routed lane paths missed.

Attempt 1
---------

``make grade_route grade_gds`` at f3fb977: the flow of release 1.1 at the
new period, with the base's repair margins (setup 40 ps at SS, hold 15 ps at
FF).

- Floorplan: bank 0 at x = 1.08 um and bank 1 ending 1.08 um from the east
  edge, so two abutted instances keep 2.16 um between their SRAMs; channels
  of 22.36 um (the base's 22.90). ``make grade_check_floorplan`` passes, and
  the floorplan test now also moves bank 0 one halo west and must fail.
- Placement with scan, clock gates, OCV and uncertainty in (ideal clocks):
  worst setup -13.4 ps at SS, 5 endpoints, all
  ``u_bank_port[2].sram_write_data``, total -33.9 ps; hold -5.4 ps; SLVT 4.8%.
  Global routing at placement reported an overflow of 42 on M3 to M7 (25 of
  it on M3) and no part of the die above 100%.
- After the tree and repair: setup +31.0 ps at SS; after global routing and
  repair +48.6 ps; routed +48.3 ps, hold at FF +8.8 ps in our timing.

A first sign-off run (``--only slack,electrical,clocks,corners,parasitics``,
folder ``g12_try1``) passed slack and failed electrical: 14 pins of the
scan_en buffer tree had a slew of up to 421 ps against 320 ps at SS, all on
one net where ``rebuffer1`` (BUFx2) drove 13 loads across 125 um. The
functional constraints hold scan_en at 0, and the ECO stage counted limit
misses under that case, where the timer leaves the net out, while sign-off
checks it in both modes. The ECO stage now lifts the case while it checks
and repairs the limits, as the placement stages already did. On the grade
it then inserted one buffer, resized one cell, and added 12 hold buffers;
hold at FF rose to +12.2 ps in our timing. On the base the stage finds no
miss either way, and the base rebuilt byte for byte.

A clean rebuild at f3fb977 in an empty folder, at the default thread counts,
gave the same synthesis netlist (sha256 1223e99e...), final DEF
(234636fd...) and GDS (08cb8ada...) as the runs above, which used 4 threads.

Worst paths at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

At SS in ``func`` the lanes' paths bind, all within 5 ps of each other: from
``operand_operation`` to ``execute_alu_result[11]`` (+54.3 ps, lanes 1 and
2), from ``execute_partial[8]`` to ``combine_result[43]`` (+56.1 ps), and
from ``factor_b[12]`` through the multiplier to ``execute_partial[68]``
(+58.3 ps). These are the paths that repair brought to its 40 ps margin and
that routing then gained on. No second attempt was needed: the first met
833.3 ps with 54.3 ps of margin, more than the 10 ps that a later metal-only
change asks.

Sign-off
--------

The whole run ``signoff run signoff/vxu_1g2.toml -j 4 --out
build/signoff/vxu_1g2_route_try`` on that layout: 28 checks passed, and only
``record`` failed, since ``runs/signoff.csv`` had no row for the level yet.
The whole run of the chain (``vxu_1g2_chain_try``) passed 25 checks and
failed slack, parasitics and drc on the items of the three 'tool:' rows of
the other chains, each tried again here and failing as its row says
(``signoff/pending``), levels (the block's report said FAIL, on ``record``
alone) and record.

Figures against the base
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``vxu``, release 1.2
     - ``vxu_1g2``
   * - setup at SS, ``func`` and ``shift``
     - at least 0, aim 10 ps
     - +65.4, +466.5 ps (at 937.5 ps)
     - +54.3, +579.1 ps (at 833.3 ps)
   * - hold at FF, ``func`` and ``shift``
     - at least +8 ps
     - +11.3, +11.3 ps
     - +11.8, +11.1 ps
   * - insertion and skew at every register and SRAM pin (``make
       grade_clock_check``)
     - 350, 80 ps
     - 263.6, 46.6 ps
     - 258.5, 60.8 ps
   * - SLVT share (``make grade_slvt_share``)
     - at most 35%
     - 4.9%
     - 8.6%
   * - placed cells, utilization, die
     - about 50,000; 53%; 34,488 um2
     - 52,766; 53.7%; 34,488 um2
     - 53,618; 54.0%; 34,488 um2
   * - spare cells
     - about 1.5%
     - 744 in 62 islands (1.41%)
     - 768 in 64 islands (1.43%), by the same rule and stage
   * - power at the stated SRAM powers (estimate)
     - stated
     - 86.0 mW at 1.0667 GHz
     - 97.2 mW at 1.2 GHz
   * - static drop, block; chain; both
     - 0.5%; 1.5%; 2%
     - 0.250%; 0.467%; 0.698%
     - 0.287%; 0.554%; 0.827% (``make grade_ir_share``)
   * - coverage of lines and branches; mutants, main and control draws
     - 90%; 85%, 70%
     - 99.7%, 99.6%; 100%, 95%
     - 99.7%, 99.6%; 100%, 95% (one control survivor in the ring crossing)
   * - bench, gate simulation, equivalence (``bench``, ``gatesim``,
       ``equiv``, ``rtl``)
     - pass
     - pass
     - pass: every run of ``vxu_halt``'s bench, step 64 and 128 cycles,
       pass-through 3, issue to write 8, halt-mode step 72
   * - outline and pins against release 1.1's LEF (``make grade_check_lef``)
     - equal
     -
     - equal: 241.92 x 142.56 um, 599 pins with 849 shapes, pin map equal
   * - DRC of the block
     - no judged marker
     - 0 in all 375 windows
     - 0 in the default draw (75 windows); the cover is open
   * - chain port budgets timed flat, setup at SS, hold at FF
     - 0
     - +96.2, +16.4 ps
     - +64.2 (``func``), +14.9 ps (``shift``) (``make
       grade_chain_port_budgets``)
   * - views against flat timing of the chain, SS, TT, FF
     - within 10 ps
     - 9.14, 6.50, 5.11 ps
     - 7.96, 7.27, 5.22 ps (``func``); 7.97, 7.28, 5.21 ps (``shift``)
   * - hand-off set timed alone, setup at SS and hold at FF, both modes
     - within 1 ps
     - within 0.54 ps
     - within 0.28 ps (``make grade_handoff_timing``)

Runs with ``--record``
~~~~~~~~~~~~~~~~~~~~~~

Once release 1.2.1 had landed, the whole runs were made again with
``--record -j 6`` on the same build, at ccf1495, one at a time:
``signoff run signoff/vxu_1g2.toml --record -j 6`` gave **SIGNOFF PASS
vxu_1g2** (28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record), with every figure equal to ``vxu_1g2_route_try``'s, and
wrote the level's 21 figures to ``runs/signoff.csv``.
Then ``signoff run signoff/vxu_1g2_chain.toml --record -j 6`` gave SIGNOFF
OPEN vxu_1g2_chain (26 passed; open: drc, parasitics, slack), every open item
one of the chain's four 'tool:' rows, with ``levels`` passing on the block's
new report, and wrote the chain's 16 figures.

The base's figures are those of run record "Release 1.2". The grade's block
figures are from ``vxu_1g2_route_try`` and the make targets named, on the
layout of f3fb977; the chain's from ``vxu_1g2_chain_try`` and the make targets
named.

DRC over every window
---------------------

Every window of the grade differs from the base, so none of release 1.2.1's
draws count; the cover was built again on the grade's own layout as in run
record "DRC over every window". The draws read the GDS of f3fb977 (sha256
08cb8ada...) and the chain's (dc678590...), which the release run of 1.3
rebuilt byte for byte (run record "Release 1.3"). Each ran in a folder of its
own, at two or three threads::

   signoff run signoff/vxu_1g2.toml --only drc --seed N -j J --out build/signoff/cover_vxu_1g2_sN
   signoff run signoff/vxu_1g2_chain.toml --only drc --seed N -j 2 --out build/signoff/cover_vxu_1g2_chain_sN

The windows of 269 seeds of ``vxu_1g2`` and 32 of ``vxu_1g2_chain`` were read
first (``runs/drc_cover/seeds_vxu_1g2.txt``, ``seeds_vxu_1g2_chain.txt``),
and the seeds of the draws were picked greedily from them, again each time
more seeds had been read. As at the base, the draw is weighted by wiring:
the windows mostly over SRAMs and at the die's corners were drawn by 0 to 3
of the first 214 seeds, so most of the last draws each added one window,
and two windows were first drawn by seeds 214 to 268.

After a draw had passed, its window files were compressed with gzip in place
(``windowN.gds.gz``), which ``scripts/drc_cover.py`` reads as they are; this
kept a block draw in about 320 MB of disk instead of 530 MB, and a chain
draw in about 330 MB instead of 1.5 GB.

``make grade_drc_cover COVER_COMMIT=f3fb977`` at 3e1871e placed the window
files of every draw on the grid, checked that each draw read the GDS named
above, and wrote ``runs/drc_cover/grade_block.csv``, ``grade_block.txt``,
``grade_chain.csv`` and ``grade_chain.txt`` (generated files; one row per
window with the seeds of the draws that checked it)::

   drc_cover: vxu_1g2: 375 of 375 windows checked by 59 full draws, 0 counted by comparison, 0 unchecked
   drc_cover: vxu_1g2_chain: 64 of 64 windows checked by 8 full draws, 0 counted by comparison, 0 unchecked

Every block draw passed its three items, and no draw judged a marker. Every
marker of the chain draws in a seam window is an M4.W.3 marker inside an
SRAM outline, the pending 'tool:' row (1,113 to 2,833 in each draw's seam
windows). The chain seeds were 3, 13, 14, 22, 5, 28, 2 and 11, picked from
the 32 chain seeds read.

Machine time: the 59 block draws took 47.2 thread-hours (904 to 1,896 s
each at two or three threads, the longer ones beside the release run of 1.3),
the 8 chain draws 14.9 thread-hours (2,843 to 4,507 s each at two threads),
and reading the 301 seeds 9.5 thread-hours at one thread each. The draws ran
in two sessions, on one machine of 15 cores, three to eight side by side.
Three block draws (seeds 16, 25 and 88) that were running when the first
session ended left no report and were run again in full.

What is open
------------

- The one surviving control mutant inverts ``status_acknowledge`` in the
  ring crossing's copy of the program word; the bench is locked for this
  grade, so no test was added.
- The chain's windows away from the abutted edge are outside the cover, as
  at the base.
