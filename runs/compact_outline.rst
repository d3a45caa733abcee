Compact outline
===============

``vxu_compact`` is a full layout of the halt-on-overflow RTL of release 1.2 at
937.5 ps in an outline of 207.36 x 142.56 um, twelve units of 17.28 um where
the base has fourteen (plan, section "Compact outline"). Its chain is
``vxu_compact_chain``. This record compares its placement and global route
with the base's, and holds the layout attempt, the sign-off runs of both
levels and the figures against ``vxu_halt``.

Files of the derivative
-----------------------

Every change for the derivative sits in files of its own, and the base's
rules build it in a make of their own (``compact/compact.mk``):

- ``compact/settings.tcl``: the outline, its targets (aspect 1.455,
  utilization 62.6%), the macro row with the program store stacked under the
  bitmap SRAM, the 1.08 um gaps at the west and east edges and the spare
  pitch, sourced last by ``flow/settings.tcl``;
- the RTL is the halt patch applied to a copy of ``rtl/``
  (``build/vxu_compact/rtl``), with no change of its own; the constraints are
  the base's;
- ``designs/vxu_compact*.json``, ``signoff/vxu_compact*.toml``, the chain's
  bumps in ``signoff/vxu_compact_chain_bumps.toml`` (written by ``make
  compact_chain_bumps``), and ``doc/spares_compact.rst`` and ``.csv``.

The base's flow gained a rule for a macro stacked under one of the north row
(``macro_stacked``, empty in the base), walls of a channel that reach down
to such a macro, and a floorplan check that holds each outline to the
targets of its own section and every width to whole sites. The scan stitch
stage now compares names without the escapes of bus indices (see below).
With these in, the base's placed database and global route database came out
equal to release 1.3's byte for byte (sha256 fdaec2ce... and db23476f...),
and its final DEF too (09cdec6e...).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - bank 0
     - MY
     - 1.080 to 17.800
     - 58.560 to 142.560
   * - banks 2, 4
     - R0, MY
     - 35.674 to 69.114
     - 58.560 to 142.560
   * - bitmap SRAM
     - R0
     - 86.988 to 120.238
     - 95.760 to 142.560
   * - program store, under the bitmap SRAM
     - MY
     - 103.518 to 120.238
     - 72.000 to 93.600
   * - banks 5, 3
     - R0, MY
     - 138.112 to 171.552
     - 58.560 to 142.560
   * - bank 1
     - R0
     - 189.560 to 206.280
     - 58.560 to 142.560

The channels are 17.874 um, and the last 18.008 um. The floorplan stage
plans 61.6% from the synthesized netlist (6,360 um2 of cells, 10,575 flops)
and the floorplan check measures 63.1% with the allowance on the placed
design, against 62.6% +/- 1.5 points; the aspect is 1.4545. ``make
compact_test_check_floorplan`` fails the layout held to the base's targets
(``--outline base``), a width of 213.12 um (whole M9 pitches, 3,946.67 sites)
and the program store moved 0.48 um off the bitmap SRAM's east side, and the
base's test fails the same width.

The first placement stopped in the floorplan check: chain 7 ended on
``u_ring.u_cdc.copy_status[13]``, whose D comes from the core clock's
snapshot register. The stitch stage is meant to move such a register off
the end, but it looked up the timer's names, which carry no escapes, among
the database's escaped names, so it found only the synchronizers, whose
names have no bus index. It now compares both without the escapes. In the
base the chain ends were no such registers either way.

At a spare pitch of 15.5 um the outline holds 50 islands (about 1.2% of the
final cells). 13.0 um gave 70 islands and 1.84% at placement, 14.5 um 58
islands and 1.53% at placement (about 1.3% of the final cells), and 13.5 um
69 islands and 828 spares, 1.53% of the 54,076 final cells, which we kept.

Placement and global route against the base
--------------------------------------------

``make compact_place`` and ``make compact_file
FILE=build/vxu_compact/layout/12_global_route.odb`` at 8 threads, beside
``make place`` and the base's global route rebuilt from the same commit.
Placement timing is at SS with scan, clock gates, OCV and uncertainty in and
ideal clocks; global-route timing is after the tree, its repair and the
global route's repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vxu`` (base)
     - ``vxu_compact``
   * - setup at SS, placed (ideal clocks)
     - +28.2 ps
     - -20.8 ps, 2 endpoints
   * - setup at SS after the tree's repair
     - +12.7 ps
     - +31.7 ps
   * - setup at SS, hold at FF after global route
     - +54.2, +15.0 ps
     - +48.8, +15.0 ps
   * - global route overflow of the adjusted capacity, M3 / M5 / M6 / M7
     - 44 / 9 / 12 / 11 tracks (82 in all)
     - 250 / 78 / 28 / 125 tracks (482 in all)
   * - gcell edges short of real tracks
     - 0
     - 0
   * - tightest area
     - (35.3, 62.7), 106% of what detailed routing can fill
     - (182.4, 61.6), 110%; 0.4% of the die above 100%
   * - wire length after global route
     - 596,192 um
     - 603,434 um
   * - cell density, south band / whole die (``make density_report``)
     - 0.352 / 0.326
     - 0.535 / 0.418
   * - cell density in the channels' register regions / mouths
     - 0.07 to 0.17 / 0.09 to 0.16
     - 0.06 to 0.10 / 0.11 to 0.17

The two failing endpoints at placement start at the bank scheduler's
``shared`` register and end at bank 3's address register and bank 1's
address gate, in the east channels, 857 ps after the edge with the last
inverter driving 16.8 fF of unbuffered wire (186 ps of slew). Those are the
long wires that the tree's repair buffers, and after it they met with
+31.7 ps, more than the base at the same stage. At global route the worst
paths are the sequencer's ``state`` register (+48.8 ps) and the lanes'
multiply stage (``execute_partial``, +50 to +56 ps), as in the base.

.. image:: vxu_congestion.png

.. image:: vxu_compact_congestion.png

The pictures (``make congestion_pictures`` and ``make
compact_congestion_pictures``) show each gcell's usage over its capacity on
all layers, red where a layer is over the adjusted capacity. The overflow of
the derivative sits in a row of gcells at the top of three channel mouths:
channels 1 and 4 (banks 0 and 2, banks 3 and 1) at y = 62 to 64.5 um, and
channel 2 (bank 4 and the bitmap SRAM) at y = 100 to 101 um, all on the
vertical layers M3, M5 and M7. It is not cell density: the mouths hold 0.11
to 0.17 of their rows, as in the base. It is the wire count. Each two-bank
channel sends about 530 signals (read and write data, address and controls
of both banks) through its mouth, and the mouth is 17.9 um wide against the
base's 22.9 um, with M1 to M4 blocked over the banks on both sides. The
router found every one of these gcell edges within its real tracks, since
the overflow is counted against the capacity less the 25% reserve. The cause
is the outline's channel width, which the plan fixes, so no change was made
before routing, and the detailed router was left to show whether the
reserve was needed there.

Routing and attempt 1
---------------------

``make compact_route compact_gds compact_views`` at 8 threads. The detailed
router reached 0 violations in 13 iterations (the base in 9), with
492,862 um of wire and 564,369 vias. Routed timing in our flow was +48.7 ps
at SS and +9.6 ps at FF, and the ECO stage found nothing to repair.

``signoff run signoff/vxu_compact.toml -j 8`` on that layout passed 28
checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
the level (1,116 s), and the run with ``--record`` gave SIGNOFF PASS
(1,241 s): setup +57.9 ps at SS, hold +11.0 ps at FF. The first whole run of
the chain (``--record``, folder ``vxu_compact_chain_try``, 1,319 s) failed
slack, parasitics and drc, each on the items of the other chains' 'tool:'
rows and as those rows say: output setup -192.9 ps at ``m_axis_tdata[37]``
(``func``, SS) and input hold -214.8 ps at ``scan_in[6]`` (``shift``, SS),
both counted from the chain's clock port, 288 of 1,517 nets without
parasitics, and 13,085 M4.W.3 markers. Every other check passed.

The stand-ins of those rows then found a real miss. ``make
compact_chain_port_budgets`` timed ``rst_n`` 23.6 ps short of its setup
budget at SS, from the chain's port into ``u_stage1``'s
``m_axis_tlast`` register, where the base's chain keeps +95.7 ps on the same
check. Inside the stage the path ran through ``hold10218``, a BUFx4 that the
hold repair of the global route stage had put on ``rst_n``'s own net, ahead
of all four reset branches (65 ps at SS with the slew that the chain's
buffers deliver), and through a hold buffer at the register's D. On the
routed block the reset's hold at FF was +33.2 ps with ``hold10218``, of
which it gave 16 ps, against the flow's margin of 15 ps.

Attempt 2
---------

The ECO stage now takes such a buffer out again for the input ports that
the settings name (``eco_unbuffer_ports``, ``rst_n`` for this level and
none for the base), letting go of the port buffer's keep for the move, and
its hold repair without margin puts a buffer back only where routed timing
misses. On the derivative it took out ``hold10218``; the hold repair found
no miss and padded ten narrow endpoints with three buffers and six
resizes; the router reached 0 violations. ``make route gds`` and ``make
grade_route grade_gds`` at this commit gave the base's and the grade's DEF
and GDS byte for byte (09cdec6e..., 9157e19c...; 234636fd..., 08cb8ada...,
netlist 1223e99e...).

- Routed timing in our flow: +48.7 ps at SS, +11.7 ps at FF.
- Chain budgets timed flat: worst setup +38.0 ps (``rst_n``, ``func``, SS),
  worst hold +22.1 ps (``scan_in[1]``, ``shift``, FF).
- Views against flat timing: within 5.18, 5.61 and 5.17 ps at SS, TT, FF.
- Hold across the abutted edge at FF, flat: +71.5 ps.

Whole runs of attempt 2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vxu_compact.toml --record -j 8`` on the layout after
the ECO stage (DEF sha256 035e1b7e..., GDS 6dcc8280...) gave SIGNOFF PASS
with the figures of attempt 1, but for two last digits that it wrote into
``runs/signoff.csv`` (cell area 8,198.71 against 8,198.51 um2, power
86.4788 against 86.4782 mW): setup +57.9 ps at SS (``func``) and +693.5 ps
(``shift``), hold +11.0 ps at FF in both modes, 54,078 placed cells (two
more than attempt 1: the ECO stage took out one buffer and added three),
63.1% utilization, 86.5 mW, 0.256% of static drop, sign-off's clock skew
53.2 ps, 0 DRC violations in the default draw.

The build folder was then emptied, and at 0a52e21 ``make compact_chain``
rebuilt the derivative from the sources in 7 minutes at 8 threads, with its
DEF and GDS byte for byte as before; ``make route gds views``
rebuilt the base's DEF and GDS byte for byte as release 1.3's (09cdec6e...,
9157e19c...). On that build the block's whole run with ``--record`` gave
SIGNOFF PASS again (28 checks passed, in 44 minutes beside DRC draws on 7
to 11 threads) with every figure as above, and ``runs/signoff.csv`` unchanged.
The chain's whole run with ``--record`` (55 minutes) gave SIGNOFF OPEN: 26
checks passed, and slack, parasitics and drc failed only on the items of its
four 'tool:' rows, each as the row says: output setup -193.5 ps at
``m_axis_tdata[37]`` (``func``, SS) and input hold -205.5 ps at
``scan_in[1]`` (``shift``, SS), both counted from the chain's clock port;
288 of 1,517 nets without parasitics, the abutted ones; and 13,085 M4.W.3
markers in the default draw. Those rows, written after the first whole run
of the chain, carry this run's figures. Coverage of the chain was 98.8% of
lines and 98.5% of branches, mutants 90% and 90%, power 173.1 mW and static
drop 0.502%. A chain run started before the block's TT and FF views and the
block's report stood stopped on those missing files in 17 checks, and is
not counted.

Excerpts of the two reports (``build/signoff/vxu_compact/report.json`` and
``build/signoff/vxu_compact_chain/report.json``, items shortened)::

   vxu_compact
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed        (drc_violations 0, default draw: 63 of 315 windows)
   PASS  ir           2 of 2 items passed        (ir_drop_pct 0.256)
   PASS  mutants      2 of 2 items passed        (100%, control 95%)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vxu_compact_chain
   OPEN  parasitics   0 of 3 items passed
         fail SS: 288 of 1517 loaded nets have no or partial parasitics (unrouted or open?) [open: tool: ...]
   OPEN  slack        28 of 36 items passed
         fail output_setup/func/SS: -0.19353 ns (at least 0), u_stage1/m_axis_tdata[37] to m_axis_tdata[37] [open: tool: ...]
         fail hold/shift/SS: -0.20552 ns (at least 0), scan_in[1] to u_stage0/scan_in[1] [open: tool: ...]
   OPEN  drc          3 of 4 items passed
         fail rule/M4.W.3: 13085 of 'M4 vertical width may not be an even integer multiple of its minimum width' [open: tool: ...]
   PASS  levels       1 of 1 items passed
   PASS  ir           2 of 2 items passed        (ir_drop_pct 0.502)
   SIGNOFF OPEN vxu_compact_chain (not signed off): 26 passed; open: drc, parasitics, slack;
         not applicable: frozen, antenna, rebuilt, faults, record

The derivative's own checks of ``make signoff`` (its section "The same
targets for the compact outline") passed on this build: floorplan targets,
the LEF against the base's, pins, pin map, clock insertion and skew (270.4
and 75.1 ps), SRAM pads, SLVT share (4.0%), reset unknowns on the RTL and
the netlist, scan shift, spare table (69 islands), flat timing (views within
5.18, 5.61 and 5.17 ps) and port budgets (+38.0 ps at SS, +22.1 ps at FF);
so did the tests that show the floorplan, LEF, pin map, clock, SRAM pad,
scan, spare table, flat timing and budget checks failing on damaged inputs,
and the hand-off set timed with the inputs one by one
(within 0.033 ps of sign-off at SS and FF in both modes). ``make
compact_handoff_timing`` failed as listed: the default timer reads setup in
``shift`` at SS 7.27 ps below sign-off, and ``func`` within 0.58 ps.
``make compact_ir_share`` on the two reports gives 0.256% of drop in the
block, 0.502% in the chip's grid fed at the chain's bumps, and 0.744%
together (VSS; VDD 0.575%), against 0.5%, 1.5% and 2%.

Figures against the base
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``vxu_halt`` (release 1.2.1)
     - ``vxu_compact``
   * - setup at SS, ``func`` and ``shift``
     - at least 0, aim +40 ps
     - +65.4, +466.6 ps
     - +57.9, +693.5 ps
   * - worst setup path
     -
     - lanes' multiply stage
     - lane 2, ``factor_b[2]`` to ``execute_partial[39]``
   * - hold at FF, ``func`` and ``shift``
     - at least +8 ps
     - +9.0, +9.0 ps
     - +11.0, +11.0 ps
   * - insertion and skew at every register and SRAM pin (``make
       compact_clock_check``)
     - 350, 80 ps
     - 263.6, 46.6 ps
     - 270.4, 75.1 ps
   * - SLVT share (``make compact_slvt_share``)
     - at most 35%
     - 4.9%
     - 4.0%
   * - die area; placed cells; utilization
     - 29,600 um2 for the derivative
     - 34,488 um2; 52,766; 53.7%
     - 29,561 um2; 54,078; 63.1%
   * - spare cells
     - about 1.5%
     - 744 in 62 islands (1.41%)
     - 828 in 69 islands (1.53%), 13.5 um pitch
   * - power at the stated SRAM powers (estimate)
     - stated
     - 86.0 mW
     - 86.5 mW
   * - static drop, block; chain; both
     - 0.5%; 1.5%; 2%
     - 0.250%; 0.467%; 0.698%
     - 0.256%; 0.502%; 0.744%
   * - coverage of lines and branches; mutants, main and control
     - 90%; 85%, 70%
     - 99.7%, 99.6%; 100%, 95%
     - 99.7%, 99.6%; 100%, 95%
   * - bench, gate simulation, equivalence
     - pass
     - pass
     - pass: step 64 and 128 cycles, pass-through 3, issue to write 8,
       halt-mode step 72
   * - pins against the base's LEF, edge by edge (``make compact_check_lef``)
     - equal offsets and layers
     -
     - equal: 288 west, 288 east, 21 south pins, both supplies
   * - DRC of the block
     - no judged marker
     - 0 in all 375 windows
     - 0 in the default draw (63 of 315 windows); the cover is open
   * - chain port budgets timed flat, setup at SS, hold at FF
     - at least 0
     - +82.5, +16.4 ps
     - +38.0 ps (``rst_n``), +22.1 ps
   * - hold across the abutted edge at FF, flat
     - positive
     - +76.3 ps (``vxu``)
     - +71.5 ps
   * - views against flat timing of the chain, SS, TT, FF
     - within 10 ps
     - 9.14, 6.50, 5.11 ps
     - 5.18, 5.61, 5.17 ps
   * - hand-off set timed alone against sign-off
     - within 1 ps
     - 6.86 ps off (listed miss)
     - 7.27 ps off in ``shift`` at SS in the layout tool's default timer (listed
       miss); within 0.03 ps with the inputs timed one by one

The clock skew is 4.9 ps inside its limit, where the base has 33 ps. The
earliest pin is the bitmap SRAM's clock at 195.3 ps: the tree stage hangs
each SRAM on the net one buffer above the nearest clock gate, and for the
bitmap SRAM, whose nearest gate is bank 4's write-data gate 42.5 um away,
that net is one level nearer the root than for the banks. The latest pin is
bank 1's address register at 270.4 ps. It meets the target, and we left the
tree stage as it is, since a change there reaches the base's tree too.

DRC cover, first part
---------------------

The cover is made as for the grade (run record "DRC over every window"):
seeds are read by starting ``signoff run signoff/vxu_compact.toml --only drc
--seed N -j 1`` in a folder of its own and stopping it once its 63 window
files stand, and the draws are picked greedily from the seeds read, each the
seed whose windows add the most that no started draw holds, and run in full::

   signoff run signoff/vxu_compact.toml --only drc --seed N -j 4 --out build/signoff/cover_vxu_compact_sN
   make compact_drc_cover_block COVER_COMMIT=0a52e21

Twenty draws ran in full, the first at seed 0 and the others picked
greedily from the seeds read at that time, two or three side by side at 4
threads each beside the sign-off runs and seed reads, in 1,609 to 2,418 s
each (about 2 thread-hours a draw on this loaded machine). Seeds 0, 6, 16,
24, 28, 35, 43, 47, 49, 60, 69, 83, 84, 85, 100, 109, 120, 123, 203 and 209
all read the GDS of sha256 6dcc8280... and every one passed its drc check
with no judged marker. ``make compact_drc_cover_block`` places them:

- 252 of the 315 windows checked, 0 judged, 63 unchecked;
- of the 63, 15 were drawn by none of the 172 seeds read (0 to 159 and 200
  to 211), and most of the rest by one or two; they lie mostly in and beside
  the SRAMs of the north half, where a window carries little wiring and the
  draw weights it low, as at the base and the grade.

Thirteen seeds of the chain (0 to 12) were read at 144 windows each (about
15 minutes a seed); they draw 40 of the chain's 48 seam windows (columns 21
to 23 of its 45 x 16 grid). No seeded draw of the chain has run; its
default draw in the whole run above placed its 13,085 M4.W.3 markers, as
the pending row says.

The tables are ``runs/drc_cover/compact_block.csv`` and ``.txt``, and the
seeds read ``runs/drc_cover/seeds_vxu_compact*.txt``. The draw folders live
in one build folder only, so a later part of the cover counts these draws
through the committed table (``COMPACT_BLOCK_EARLIER``), which
``scripts/drc_cover.py`` accepts only for the same GDS sha256.

Not run or still open
---------------------

- The DRC cover: the block's 63 unchecked windows, for which more seeds are
  to be read and drawn, and the chain's 48 seam windows, with seeded chain
  draws.
- The release run of all eight levels, ``--release`` at ``vxu_compact`` and
  at the chains, and the record "Release 1.4".
