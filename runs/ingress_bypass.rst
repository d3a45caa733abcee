Pass-through beats ahead of a waiting stored beat
=================================================

Ingress kept stored and pass-through beats in one in-order queue: the input
register and the two-entry skid buffer, with only the head going on. Since
``s_axis_tready`` is a register, a beat is taken before it is known whether
the stored beat ahead of it gets its bank pair in the next cycle. When the
last beat of a stored column waited at the head for its pair, because a step
read held the round-robin turn or a lane write had reserved the pair, a
pass-through beat taken behind it waited too and crossed in 4 cycles, 7
through two instances, against the specification's 3 and 6.

Commit 8f69e08 lets the beat in the input register go straight to egress when
the only beat ahead of it is the last beat of a stored column that does not
wait for its target. A pass-through column begun that way keeps going ahead
until the stored beat has gone, and the column state then follows it. A
column behind one that waits for its target still waits, as the interface
specification says. The arbitration and every cycle figure of the bench stay
as they were.

The test
--------

The bench run ``passthrough_order`` (``tests/passthrough_tb.patch`` on a copy
of the testbench, "Neston-VXU testbench", section Pass-through behind stored
columns) was written from the specification and run on the RTL before the
change (16e90e0) and after it (4026348, the same change on the test's
branch), at commit 2a33e29. The first figure of each pair is
``passthrough_cycles``, the second ``passthrough_write_cycles``, or their
``chain_`` forms.

.. list-table::
   :header-rows: 1

   * - Command
     - Before
     - After
   * - ``tests/run_bench.sh``
     - 22 runs pass, ``passthrough_order`` fails in all three tops: 4 and 61
       in ``vxu_tb``, 4 and 4 in ``vxu_lanes2_tb``, 7 and 64 in
       ``vxu_chain_tb``
     - 25 runs pass: 3 and 3, 3 and 3, 6 and 6
   * - ``tests/run_bench.sh --halt``
     - 12 runs pass, ``passthrough_order`` fails with 4 and 61
     - 13 runs pass, 3 and 3
   * - ``tests/run_bench.sh --simulator --only`` with the three
       ``passthrough_order`` runs
     - all three fail with the figures above
     - all three pass with the figures above
   * - ``signoff run signoff/LEVEL.toml --only lock,design,bench -j 4`` at
       each of the eight levels
     - lock and design pass and bench fails at every level, on
       ``passthrough_order`` alone: 4 and 61 at the blocks, 7 and 64 at the
       chains
     - lock, design and bench pass at every level, 3 and 3 at the blocks, 6
       and 6 at the chains, with the figures of the workload runs as before

In ``po_burst`` before the change, the first pass-through beat behind slot
10 waited 61 cycles behind the gap of 79 beats and 9 behind that of 78 (64
and 12 through the chain). With two lanes the results come every other cycle
and gave 4 in the segments with gaps of 79 to 85. A first form of the run
with ``+stage=1``, which the run now refuses, gave 12 cycles through the chain
before the change and 11 after, and a probe on the link between the stages
saw the first pass-through beat take 8 cycles in stage 0 and 3 in stage 1
after it. There the TREADY of the storing stage 1 holds back stage 0, whose
east port is then not free.

A probe in a scratch copy of ``vxu_tb`` saw the ingress request of slot 11's
last beat refused while a step read pairs 1 and 2 (``po_read``) and while a
lane write reserved pair 2 (``po_write``). In scratch cases, one to three
pass-through beats ahead of the stored columns of ``po_read`` and
``po_write``, which move the stream by one cycle each, gave the figures of the
two phases, before and after. So did a case with one- and two-beat
pass-through columns between the stored columns.

Hand faults in the lines that the change adds to ingress, put one at a time
into scratch copies of the RTL of commit 4026348 and run with
``passthrough_order``, ``workload``, ``conflicts``, ``ops``,
``backpressure``, ``bitmap``, ``framing`` and ``core_reset`` of ``vxu_tb``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - no bypass, the RTL before the change
     - ``passthrough_order``, 4 and 61
   * - ``pass_last`` always from the head beat
     - ``passthrough_order``, a column of one beat out
   * - the column route not kept at pass while ``pass_open`` is set
     - ``passthrough_order``, columns of 67 to 93 beats out
   * - ``pass_open`` never set
     - none
   * - ``in_column`` cleared when the bypass and the stored beat go together
     - none
   * - the bypass taken with two beats in the skid buffer, not one
     - none, also with east TREADY high in 60% of cycles in all three phases

In the two faults on the column state, the pass-through beat after the bypass
takes its route afresh from its own TDEST, which gives the same route unless
``STAGE`` or ``CONTROL.run`` changes inside that column, and no run writes
them there. The last fault needs a stored last beat that waits with the skid
buffer full, which needs the east port to stop at that moment, and the random
TREADY did not bring it about. These three survivors are open: no run of the
bench catches them.

Not checked: a stored column cut to one beat for a slot that is still full
waits at the head of ingress, and the pass-through beat taken behind it waits
with it. In a scratch case that beat left 139 cycles after it was taken (142
through the chain), before and after the change. The interface holds the
beat behind a first beat that waits for its target, but does not say whether
a pass-through beat there keeps its 3 cycles, and no run tests it.

The case as first written ended its program with ISNULL 25 = word 11, which
does not wait, since slot 11 fills. The run adds ISNULL 24 = word 12, which
waits for pair 0, so that the sequencer does not run on to words that were
never written.

The layouts
-----------

Every block is built from this RTL, so all four were laid out again, each
once, from an empty build folder, at 8 threads: ``vxu`` in 169 s to its views
(synthesis, placement, tree, routing, ECO, GDS), ``vxu_halt`` in 176 s,
``vxu_1g2`` in 201 s, ``vxu_compact`` in 173 s, and each chain in about 30 s.

``vxu_halt`` had been the routed database of release 1.1 with spare cells
wired in by name. Those names do not survive a new layout of the base, so the
patched block is now a layout of its own, by the base's rules with the base's
constraints and outline (``eco/halt.mk``). The rules and scripts of the
metal-only patch stay in ``eco/halt_metal.mk`` and ``flow/halt_eco.tcl``,
which no make file includes, and they run at commit 16e90e0. Its chain no
longer equals the base chain byte for byte: its repair buffers follow the
stage's own views (88 lines of the final netlist differ), while the LEF, the
floorplan and the bumps stay the base's.

The placement of the base failed the band's congestion gate of design review
row R11 in CI on a clean clone of eb50ac2: one gcell of M6 at (88.35, 31.35)
um held 10 routes against an adjusted capacity of 9. The first layouts had
been run to GDS with ``make route``, which does not make the placed report,
so the gate was first seen there. The placed logic around it was the egress
pass register, lanes 0 and 1 and repair buffers, not the new ingress lines.
At a target density of 0.60 instead of 0.62, the band has no overflow on M4
or M6 and placement setup at SS stays +32.5 ps, so the base takes 0.60
(commit 08fd656). The patched block passed the gate at 0.62. At 0.60 its
views missed flat timing by 11.26 ps at ``s_axis_tdata[218]`` (setup at SS),
where its plain model lies within 2.94 ps of flat timing and the OCV addition
of 14.20 ps over-counts, so it keeps 0.62 in settings of its own
(``eco/halt_settings.tcl``), as the grade and the compact outline do
(commit b1e2707). Its layout is then byte for byte the one of its first
build. The grade and the compact outline, whose settings now name 0.62,
came out byte for byte as before at commit 49aeea7 in a separate build
folder.

Layout reports at the end of the ECO stage (``reports/final_timing.rpt``,
in ps):

.. list-table::
   :header-rows: 1

   * - Block
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Band overflow M4, M6
   * - ``vxu`` (0.60)
     - +56.0
     - +36.4
     - +258.4
     - +11.7
     - 0, 0
   * - ``vxu`` (0.62, not kept)
     - +57.2
     - +33.1
     - +260.2
     - +11.2
     - 0, 1
   * - ``vxu_halt``
     - +72.8
     - +35.8
     - +259.4
     - +10.8
     - 0, 0
   * - ``vxu_1g2``
     - +48.5
     - +31.1
     - +216.5
     - +12.3
     - 0, 0
   * - ``vxu_compact``
     - +59.2
     - +33.2
     - +259.6
     - +12.8
     - 0, 0

Sign-off
--------

Every level was run whole with ``--record -j 8``, one run at a time, from a
checkout of the commit named, on the layouts above: ``vxu``, ``vxu_chain``,
``vxu_halt`` and ``vxu_halt_chain`` at 115aba2, the other four at eb50ac2,
whose layouts of the grade and the compact outline are those of 115aba2 byte
for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Verdict
     - Setup at SS, hold at FF (ps)
   * - ``vxu``
     - 1,059 s
     - SIGNOFF PASS, 28 passed
     - +62.3, +9.0
   * - ``vxu_chain``
     - 1,152 s
     - SIGNOFF OPEN, 26 passed; open: drc, parasitics, slack
     - -168.4 (``m_axis_tdata[127]``), -232.3 (``s_axis_tdata[239]``, ``shift``, SS)
   * - ``vxu_halt``
     - 959 s
     - SIGNOFF PASS, 28 passed
     - +80.6, +8.3
   * - ``vxu_halt_chain``
     - 1,239 s
     - SIGNOFF OPEN, 26 passed; open: drc, parasitics, slack
     - -158.9 (``m_axis_tdata[53]``), -231.2 (``s_axis_tdata[64]``, ``shift``, SS)
   * - ``vxu_1g2``
     - 953 s
     - SIGNOFF PASS, 28 passed
     - +54.0, +12.3
   * - ``vxu_1g2_chain``
     - 1,226 s
     - SIGNOFF OPEN, 26 passed; open: drc, parasitics, slack
     - -214.0 (``scan_out[0]``), -229.5 (``s_axis_tdata[64]``, ``shift``, SS)
   * - ``vxu_compact``
     - 894 s
     - SIGNOFF PASS, 28 passed
     - +66.2, +13.1
   * - ``vxu_compact_chain``
     - 1,117 s
     - SIGNOFF OPEN, 26 passed; open: drc, parasitics, slack
     - -175.0 (``m_axis_tdata[98]``), -192.9 (``scan_in[4]``, ``shift``, SS)

Each chain is open on its four 'tool:' rows of ``signoff/pending`` and on
nothing else, each tried again here and failing as its row says, with the
figures that the rows now give. At every block the bench ran
``passthrough_order`` with the other runs: ``bench_passthrough_cycles`` and
``bench_passthrough_write_cycles`` are 3 at the blocks, and the chains'
figures 6. Coverage at ``vxu`` is 99.7% of lines and 99.6% of branches, and
the mutants 30 of 30 and 19 of 20.

From the reports:

::

   SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vxu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vxu_1g2_chain (not signed off): 26 passed; open: drc, parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vxu_compact_chain (not signed off): 26 passed; open: drc, parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vxu_halt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN vxu_halt_chain (not signed off): 26 passed; open: drc, parasitics, slack; not applicable: frozen, antenna, rebuilt, faults, record
   ir  drop/VDD  0.45357 % (at most 0.5), 3.17 mV at clkbuf_leaf_19_clk (173.232, 63.45)      (vxu_compact)
   drc note      the deck ran on 75 of the die's 375 windows; --seed draws others          (vxu)

The compact outline's drop rose from 0.256% to 0.454%, at a clock leaf
buffer at (173.2, 63.5) um, beside the channel east of the program store. It
stays under the block's 0.5%, and the drops of block and chain add to
0.773%, under 2%.

Views against flat timing
-------------------------

``make flat_timing`` and its forms now compare setup and hold in both modes
at SS, TT and FF, for 874 items in ``func`` and 914 in ``shift``: every
port, every net across the abutted edge and every scan link. The worst
difference at each corner, against a limit of 10 ps:

.. list-table::
   :header-rows: 1

   * - Block
     - SS
     - TT
     - FF
   * - ``vxu``
     - 9.79 (hold, ``ring_in_data[3]``)
     - 8.19
     - 5.79
   * - ``vxu_halt``
     - 8.44 (hold, edge net ``_0204_``)
     - 7.09
     - 6.08
   * - ``vxu_1g2``
     - 8.76 (hold, edge net ``_0209_``)
     - 7.64
     - 6.41
   * - ``vxu_compact``
     - 7.75 (hold, edge net ``_0214_``)
     - 6.70
     - 5.49

Each level's failure test fails as it must: the views without the OCV
addition fail at FF (210 faults at the base, up to 14.24 ps), and a view with
the hold tables of ``s_axis_tdata[5]`` raised by 25 ps at SS, or its setup
tables at FF, fails on that check alone. On the patched block laid out at
0.60 the same test failed too, since the real miss above stood beside the
planted one.

DRC
---

Each whole run's own draw checked 75 of the 375 windows of a block in the
base's outline and 63 of 315 in the compact outline, with no judged marker,
and 144 to 167 windows of each chain, where the only markers are the M4.W.3
pads of its pending row. Seven seeded draws of ``vxu`` beside the sign-off
runs (``signoff run signoff/vxu.toml --only drc --seed N -j 4 --out
build/signoff/cover_vxu_sN``, seeds 44, 167, 246, 317, 338, 339 and 341, 656
to 745 s each) checked 219 of its 375 windows, with no judged marker, and
left 156 unchecked. ``runs/drc_cover/vxu_ingress_bypass.csv`` and ``.txt``
were written from them by ``scripts/drc_cover.py --level vxu --draws
build/signoff/cover_vxu_s* --gds build/vxu/final/vxu.gds --commit 115aba2``
with the SRAM LEFs and ``--seeds-read runs/drc_cover/seeds_vxu.txt``. After
the sign-off runs, three seeded draws of each other block, three at a time
(571 to 746 s each), checked 158 of the 375 windows of ``vxu_halt`` (seeds
1, 79 and 113), 161 of 375 of ``vxu_1g2`` (seeds 1, 225 and 138) and 142 of
315 of ``vxu_compact`` (seeds 1, 10 and 64), with no judged marker; their
tables, ``runs/drc_cover/LEVEL_ingress_bypass.csv`` and ``.txt``, were
written the same way with each level's seeds file (``--die 207.36 142.56
--grid 21 15`` for the compact outline). The full covers of earlier releases
were made on earlier layouts and do not count for these.

Own checks
----------

On these layouts the checks of ``make signoff`` that read no sign-off report
ran and passed for all four blocks: floorplan, LEF pins and pin map, clock
insertion and skew, SRAM pads, SLVT share, reset unknowns on RTL and
netlist, scan shift and stitch, spare tables, flat timing, chain port
budgets, the LEF comparisons of the halt block, the grade and the compact
outline, and every failure test beside them. Then, with the reports:

.. list-table::
   :header-rows: 1

   * - Check
     - ``vxu``
     - ``vxu_halt``
     - ``vxu_1g2``
     - ``vxu_compact``
   * - ``clk`` insertion, skew (ps)
     - 261.2, 56.0
     - 258.7, 45.2
     - 266.9, 69.4
     - 240.8, 45.4
   * - SLVT share
     - 5.0%
     - 5.5%
     - 10.6%
     - 4.6%
   * - chain budgets flat, setup at SS, hold at FF (ps)
     - +58.8, +10.6
     - +100.5, +16.4
     - +19.7, +15.4
     - +87.8, +19.8
   * - hold across the abutted edge at FF, flat (ps)
     - +83.1
     - +81.5
     - +82.7
     - +73.1
   * - drop, block, chain, both (``make ir_share``)
     - 0.249, 0.463, 0.701%
     - 0.250, 0.468, 0.699%
     - 0.287, 0.521, 0.793%
     - 0.454, 0.502, 0.773%
   * - hand-off set against sign-off, default timer
     - -6.19 ps, ``shift`` SS (fails)
     - -7.22 ps, ``shift`` SS (fails)
     - -7.29 ps, ``shift`` SS (fails)
     - -1.00 ps, ``func`` SS (fails)
   * - the same, a gate's inputs one by one
     - within 0.51 ps
     - within 0.72 ps
     - within 0.055 ps
     - within 0.016 ps

The hand-off check judges setup at SS and hold at FF. Setup at TT and FF is
not judged, and at the grade it reads 19.3 and 11.7 ps below sign-off in
``func`` with either timer setting.

The default timer of the layout tool takes two inputs of one gate on one net
as switching together (run record "Hand-off timing of the patched block in
two timers"). On these layouts that puts every hand-off set's worst setup
below sign-off's, so ``make handoff_timing`` and its forms fail, and ``make
handoff_timing_one_by_one`` stands in for each block.

CI
--

``.ci/run`` on a clean clone with an empty HOME: 35 of 35 steps passed in
8 min 13 s at 115aba2, beside the sign-off runs, and in 6 min 54 s at
601b511, with the machine otherwise idle. On a clean clone of eb50ac2 the
placement step failed on the band gate, as above.

Files
-----

sha256 of the files that the sign-off runs read, the first 16 hex digits:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis netlist
     - DEF
     - GDS
   * - ``vxu``
     - 46e06e10f4336623
     - 8e500ac83dc9a2f3
     - 04995d842f9f2d15
   * - ``vxu_halt``
     - 00d34f4ce914a522
     - db21daaee257d3a7
     - 58c308bc29aeadab
   * - ``vxu_1g2``
     - a70133d326c94817
     - 3dfde8cdd26bd996
     - d31762d0a24d0e06
   * - ``vxu_compact``
     - 00d34f4ce914a522
     - 3da41f72b8731f03
     - 9ebd2060ee0b931b
   * - ``vxu_chain``
     - 3c5c82f377a95afe
     - 82e88b79bba909ed
     - 254e407cd9fcaa5e
   * - ``vxu_halt_chain``
     - 3c5c82f377a95afe
     - 3a22a47ea3f98e64
     - f46ce45cad113a6e
   * - ``vxu_1g2_chain``
     - 3c5c82f377a95afe
     - 687350cdb577b461
     - 23c1241c1828bd1a
   * - ``vxu_compact_chain``
     - 3c5c82f377a95afe
     - a3d46b7344a45c90
     - d04896664c59f53e

Not counted: whole runs of ``vxu`` and ``vxu_chain`` on the base at 0.62,
and of ``vxu_halt`` at f265a0d, made before the bench held
``passthrough_order`` (``vxu`` SIGNOFF PASS, +62.7 ps setup at SS, +9.4 ps
hold at FF; ``vxu_halt`` SIGNOFF PASS, +80.6 and +8.3 ps), and one run of
``vxu_halt_chain`` stopped after 264 s when the base's layout changed.
