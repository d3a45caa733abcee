DRC of the halt patch in the windows with changed wiring
========================================================

The metal-only patch of release 1.2 (run record "Halt on overflow") reroutes 59 nets around the sequencer and the crossing. The
sign-off command runs the DRC deck on 75 of the block's 375 windows of about
10 um, and the draw follows the top name, the seed and the wiring. So the
default draw of the patched block is nearly that of release 1.1, and a window
with new wires that release 1.1 left out would be left out again. The windows
that hold changed wiring were listed, and seeded draws of ``drc`` added. The
first six draws checked 16 of the 21 windows. Four more seeded draws (seeds 6
to 9) and two seeds picked for the windows still open (17 and 18) checked the
other five. All 21 windows have now been checked, and no draw judged a marker.

The layout is that of commit 7fdad68 (``flow/halt_eco.tcl`` has not changed
since) as ``make halt_layout halt_gds`` builds it, and the draws read
``signoff/vxu_halt.toml`` as it stands at 2bacc7e (unchanged up to the
release commit 3f0d4ae). The window list and the cover of the first six
draws come from ``make halt_changed_windows`` and ``make halt_drc_cover`` at
ff7409a. The draws of seeds 6 to 9, 17 and 18 ran on the build of 3f0d4ae,
whose patched DEF is byte for byte that of the release run (run record
"Release 1.2"). The cover of all twelve draws and ``make halt_gds_windows``
ran at 1699d06 on that build; ``scripts/gds_diff_windows.py`` gave the same
result on the two GDS files of the release run.

Windows with changed wiring
---------------------------

``scripts/changed_windows.py`` reads the final DEF of release 1.1 and the
patched DEF, and compares the wiring of every net, as shapes, with widths
from the non-default rules and the technology LEF and vias from both. A net
differs if its shapes differ. Each shape of a differing net in the patched DEF
is then placed on the 25 x 15 grid of the draws (windows of 9.677 x 9.504
um), and a window holds the net if the shape overlaps its area::

   make halt_changed_windows
   changed_windows: 59 nets differ in wiring: 23 new, 0 gone, 36 rerouted; 0 more written otherwise with the same shapes
   changed_windows: 21 windows hold wiring of changed nets (0 of them only wiring as it was), 0 more only lost wiring

These are the 59 nets of the stage's report. The 21 windows span columns 13
to 16 and rows 5 to 11 (x from 125.8 to 164.5 um, y from 47.5 to 114.0 um).
Every one holds shapes that release 1.1 did not have, and no window only lost
wiring. The shapes of the 59 nets were compared once with the patched GDS by
a short script kept out of the repository: every shape lies on metal or via
of its layer in the GDS, and every wire shape that the GDS labels with one of
these nets is among them.

The nets are named as in the database. The eco notes ("Halt on overflow",
section The layout patch) give the function of each tapped net. Besides them,
``_01011_``, ``_01050_`` and ``_05765_`` are the scan links into the three new
flops, and ``net482``, ``net445`` and ``net570`` their scan enable nets.

.. list-table::
   :header-rows: 1

   * - Window
     - Area (um)
     - Nets
     - Draws that checked it
   * - 13,5
     - 125.798 47.520 135.475 57.024
     - ``_10427_ _13600_ halt_hold_n halt_prefetch_open spare_49_low_gates``
     - seed 0, 5, 8, 9, 17, 18
   * - 13,6
     - 125.798 57.024 135.475 66.528
     - ``_13268_ _13600_ _17818_ clknet_leaf_64_clk halt_hold_n net570``
     - seed 0, 1, 2, 3, 4, 5, 7, 8, 18
   * - 13,7
     - 125.798 66.528 135.475 76.032
     - ``_05765_ _13267_ _13268_ _15670_ _17818_ clknet_leaf_64_clk halt_hold_n halt_stale_clear halt_stale_set_n halt_stale_step_n halt_stale_step_next halt_steps_pending halt_tail_open net570 spare_54_low_flops spare_54_low_gates``
     - seed 1, 3, 4, 5, 6, 9, 18
   * - 13,8
     - 125.798 76.032 135.475 85.536
     - ``_13267_``
     - seed 2, 4, 5, 6, 18
   * - 13,11
     - 125.798 104.544 135.475 114.048
     - ``_00483_``
     - seed 0, 6
   * - 14,5
     - 135.475 47.520 145.152 57.024
     - ``_10427_ halt_prefetch_open``
     - seed 3, 4, 5, 7, 8, 9, 17, 18
   * - 14,6
     - 135.475 57.024 145.152 66.528
     - ``_10427_ _12918_ _13600_ _13601_ clknet_leaf_64_clk halt_may_start halt_may_start_n halt_prefetch_open net5348``
     - seed 6, 7, 17
   * - 14,7
     - 135.475 66.528 145.152 76.032
     - ``_12917_ _12918_ _13268_ _15670_ clknet_leaf_64_clk halt_hold halt_hold_n halt_keep_running halt_may_start halt_may_start_n halt_stale_step_n halt_steps_pending net5348 spare_58_low_gates``
     - seed 1, 5, 8, 17
   * - 14,8
     - 135.475 76.032 145.152 85.536
     - ``_10435_ _12917_ _12918_ _13120_ _13267_ _13268_ _44719_ _44781_ halt_hold halt_keep_running halt_steps_pending``
     - seed 3, 7, 18
   * - 14,9
     - 135.475 85.536 145.152 95.040
     - ``_00483_ _01011_ _44719_ clknet_leaf_71_clk halt_hold halt_load_value halt_load_value_n halt_mode_n halt_mode_next halt_overflow_recorded halt_settled halt_steps_pending net2051 net482 spare_61_low_flops spare_61_low_gates``
     - seed 17
   * - 14,10
     - 135.475 95.040 145.152 104.544
     - ``_00483_ net2051``
     - seed 3, 4, 6, 17
   * - 14,11
     - 135.475 104.544 145.152 114.048
     - ``_00483_``
     - seed 3, 4
   * - 15,6
     - 145.152 57.024 154.829 66.528
     - ``_10427_``
     - seed 5, 7
   * - 15,7
     - 145.152 66.528 154.829 76.032
     - ``_10427_ _10464_ _12917_ _13121_ _15670_ clknet_leaf_78_clk halt_keep_running halt_stale_step_n halt_steps_pending halt_stop_ready net2051 spare_58_low_gates``
     - seed 2, 3, 4, 5, 6, 8, 18
   * - 15,8
     - 145.152 76.032 154.829 85.536
     - ``_01050_ _10435_ _10516_ _13120_ _13121_ _15670_ _44781_ clknet_leaf_78_clk halt_clear_errors halt_overflow_recorded halt_run_overflow_drop halt_run_overflow_n halt_run_overflow_next halt_stale_step_n net445 spare_59_low_flops spare_59_low_gates``
     - seed 0, 2, 5, 8, 9, 17, 18
   * - 15,9
     - 145.152 85.536 154.829 95.040
     - ``_01011_ _44719_ clknet_leaf_71_clk halt_hold halt_load_value_n halt_mode_n halt_mode_next halt_overflow_recorded net482 spare_61_low_gates``
     - seed 0, 2, 4, 5, 6, 8, 9, 18
   * - 15,10
     - 145.152 95.040 154.829 104.544
     - ``net2051``
     - seed 2, 3, 4, 5, 9, 17
   * - 16,7
     - 154.829 66.528 164.506 76.032
     - ``_10464_ clknet_leaf_78_clk net2051 net445``
     - seed 7
   * - 16,8
     - 154.829 76.032 164.506 85.536
     - ``_01050_ clknet_leaf_78_clk halt_run_overflow_n net2051 net445``
     - seed 17
   * - 16,9
     - 154.829 85.536 164.506 95.040
     - ``net2051``
     - seed 4, 6, 9, 18
   * - 16,10
     - 154.829 95.040 164.506 104.544
     - ``net2051``
     - seed 18

Windows are named by column and row, counted from 0 at the south-west corner.

Draws
-----

The first six draws ran two at a time, three cores each, in the order of
their seeds; seeds 6 to 9 four at a time with three cores each, and seeds 17
and 18 two at a time with seven cores each::

   signoff run signoff/vxu_halt.toml --only drc -j 3 --out build/signoff/halt_drc_seed0
   signoff run signoff/vxu_halt.toml --only drc --seed N -j 3 --out build/signoff/halt_drc_seedN    (N = 1 to 9)
   signoff run signoff/vxu_halt.toml --only drc --seed N -j 7 --out build/signoff/halt_drc_seedN    (N = 17, 18)
   make halt_drc_cover

``make halt_drc_cover`` runs ``scripts/drc_window_cover.py`` over the
folders. It places each window file of a draw on the grid by the centre of its
small shapes, as in run record "Block DRC over six window draws", and names
the first draw that covered each listed window. The six folders of seeds 0 to
5 were in a build folder that no longer exists; their window files were made
again as described under Picking seeds below, and gave the same windows as the
table above names for them.

.. list-table::
   :header-rows: 1

   * - Draw
     - drc
     - Markers judged
     - Markers in rules that stock blocks break too
     - Listed windows newly covered
     - Listed windows covered so far
     - Windows covered so far
     - Time
   * - default (``halt_drc_seed0``)
     - PASS, 3 of 3 items
     - 0
     - 62,297 in 13 rules
     - 13,5 13,6 13,11 15,8 15,9
     - 5 of 21
     - 75
     - 906 s
   * - seed 1
     - PASS, 3 of 3 items
     - 0
     - 60,326 in 13 rules
     - 13,7 14,7
     - 7
     - 116
     - 935 s
   * - seed 2
     - PASS, 3 of 3 items
     - 0
     - 63,602 in 13 rules
     - 13,8 15,7 15,10
     - 10
     - 147
     - 800 s
   * - seed 3
     - PASS, 3 of 3 items
     - 0
     - 60,636 in 12 rules
     - 14,5 14,8 14,10 14,11
     - 14
     - 166
     - 851 s
   * - seed 4
     - PASS, 3 of 3 items
     - 0
     - 63,371 in 13 rules
     - 16,9
     - 15
     - 181
     - 820 s
   * - seed 5
     - PASS, 3 of 3 items
     - 0
     - 60,885 in 13 rules
     - 15,6
     - 16
     - 189
     - 837 s
   * - seed 6
     - PASS, 3 of 3 items
     - 0
     - 63,627 in 13 rules
     - 14,6
     - 17
     - 204
     - 835 s
   * - seed 7
     - PASS, 3 of 3 items
     - 0
     - 61,726 in 13 rules
     - 16,7
     - 18
     - 209
     - 872 s
   * - seed 8
     - PASS, 3 of 3 items
     - 0
     - 62,266 in 13 rules
     - none
     - 18
     - 216
     - 849 s
   * - seed 9
     - PASS, 3 of 3 items
     - 0
     - 60,051 in 13 rules
     - none
     - 18
     - 219
     - 874 s
   * - seed 17
     - PASS, 3 of 3 items
     - 0
     - 61,900 in 13 rules
     - 14,9 16,8
     - 20
     - 227
     - 468 s
   * - seed 18
     - PASS, 3 of 3 items
     - 0
     - 59,401 in 13 rules
     - 16,10
     - 21
     - 232
     - 497 s

Each draw's three items passed: no wire, via or pin of the database missing
from the GDS, no cell that differs, and the deck's 258 rules with no judged
marker. The stock rules are the 13 of release 1.1's default draw, and the
windows of seed 3 hold no GATE.S.1 marker. The draws favour some windows: 13,6 was in nine of the twelve, while 14,9,
which holds island 61 and most of the new nets, was in one. Each new draw added
fewer windows: the twelve covered 232 of the 375.

Picking seeds
-------------

A draw writes all of its window files before the deck runs on them, so the
windows of a seed can be read a minute after its start. After seeds 6 to 9,
three windows (14,9, 16,8 and 16,10) were still unchecked. Seeds 10 to 21 were
each started with one core, stopped once their 75 window files stood, and read
with ``scripts/drc_window_cover.py``; none of these twelve runs judged
anything. Seed 17 holds 14,9 and 16,8, and seed 18 holds 16,10 and 16,8, so
these two ran in full. Seeds 0 to 5 were started and stopped the same way to
make their window files again for the cover of all twelve draws::

   signoff run signoff/vxu_halt.toml --only drc --seed N -j 1 --out build/signoff/halt_drc_scanN    (stopped at 75 files)
   python scripts/drc_window_cover.py build/signoff/halt_drc_scanN --windows build/vxu_halt/drc/changed_windows.txt

.. list-table::
   :header-rows: 1

   * - Seed
     - Listed windows among its 75
   * - 10
     - 13,5 13,6 13,11 14,7 15,6 15,10 16,8
   * - 11
     - 13,6 13,7 13,8 14,5 14,6 14,7 14,8 14,11 15,9
   * - 12
     - 13,7 13,8 14,5 14,7 15,7 16,10
   * - 13
     - 13,7 13,8 14,5 15,7 15,8
   * - 14
     - 13,11 14,5 14,7 14,8 15,7 15,9 16,9
   * - 15
     - 13,5 13,6 13,7 13,11 14,5 14,6 14,8 15,6 15,9 15,10
   * - 16
     - 13,6 14,5 14,6 15,6 15,8 16,8
   * - 17
     - 13,5 14,5 14,6 14,7 14,9 14,10 15,8 15,10 16,8
   * - 18
     - 13,5 13,6 13,7 13,8 14,5 14,8 15,7 15,8 15,9 16,9 16,10
   * - 19
     - 13,6 13,7 13,8 14,6 14,8 15,7 15,8 15,10 16,9
   * - 20
     - 13,7 13,8 14,5 14,6 14,8 15,7 15,9 15,10 16,9
   * - 21
     - 13,5 13,8 13,11 14,5 14,6 15,6 15,8 15,9 15,10 16,9

Picking a seed for its windows changes which windows are checked, not how:
each draw that ran in full is a whole ``drc`` run of the sign-off command,
whose three items passed.

The default draw against release 1.1
------------------------------------

The default draw of the patched block holds exactly the 75 windows of the
default draw of release 1.1 (run record "Release 1.1", whose window files were
read for this), and so only 5 of the 21 windows. Its markers differ from
release 1.1's in 11 places, all in the stock rules and all in windows 13,5
and 13,6:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.1
     - Patched
     - Where
   * - M4.S.5
     - 1,629
     - 1,631
     - two new, at 132.87 54.74 and 54.77 um, between ``_13600_`` and ``halt_prefetch_open``
   * - V5.M6.AUX.2
     - 10,179
     - 10,180
     - five new on the V5 vias of ``_13600_``, ``halt_prefetch_open`` and ``halt_hold_n``, and four gone with the old route of ``_10427_``
   * - all 13 rules
     - 62,294
     - 62,297
     -

The router's own check of the patch stage, on the rules of the technology
LEF, ended with no violation (eco notes "Halt on overflow", section Results
of the layout patch).

Where the patched layout differs from release 1.1
-------------------------------------------------

``make halt_gds_windows`` XORs every layer of release 1.1's GDS with the
patched GDS (``scripts/gds_diff_windows.py``, 3 minutes) and places each
polygon of the difference on the grid::

   make halt_gds_windows
   gds_diff_windows: 3607 polygons differ in 20 windows
   gds_diff_windows: listed windows without a difference: 16,10
   gds_diff_windows: every difference lies in 20 of the 21 listed windows

The polygons that differ lie on V1 to M7 (layers 21, 20, 25, 30, 35, 40, 45,
50, 55, 60, 65 and 70 of the kit's map), none on M1 or below. Window 16,10 is
listed because the rerouted reset net ``net2051`` has a new M4 segment there,
which starts 39 nm further west than the old one, in window 15,10; its metal
inside 16,10 is the same as before. Outside the 20 windows the patched block
is release 1.1's layout shape for shape, so each draw of the patched block
checked release 1.1's layout in every window it covered outside them. The
check fails on a difference outside the listed windows and on two equal
layouts (``make test_gds_diff_windows``, with small made-up GDS files).

Not checked
-----------

No window with changed wiring is left unchecked. Of the block's 375 windows,
143 were in none of the twelve draws of the patched block; none of them holds
changed wiring. On this layout only the router's own checks, on the rules of
the technology LEF, cover them; the draws of run record "Block DRC over six
window draws" covered some of them on the layout of release 1.0, before the
spares.

What was not run
----------------

The draw of the chain ``vxu_halt_chain`` (167 of its 832 windows, run record
"Release 1.2") was not mapped onto the block's grid, and counts for none of
the windows above. The whole sign-off run of ``vxu_halt`` in the release run
drew the windows of seed 0.
