DRC of the halt patch in the windows with changed wiring
========================================================

The metal-only patch of release 1.2 (run record "Halt on overflow from the
spare cells") reroutes 59 nets around the sequencer and the crossing. The
sign-off command runs the DRC deck on 75 of the block's 375 windows of about
10 um, and the draw follows the top name, the seed and the wiring. So the
default draw of the patched block is nearly that of release 1.1, and a window
with new wires that release 1.1 left out would be left out again. We listed
the windows that hold changed wiring and added seeded draws of ``drc`` until
each was checked or six draws had run. After six draws, 16 of the 21 windows
were checked and 5 were not. No draw judged a marker.

The layout is that of commit 7fdad68 (``flow/halt_eco.tcl`` has not changed
since) as ``make halt_layout halt_gds`` builds it, and the draws read
``signoff/vxu_halt.toml`` as it stands at 2bacc7e. The window list and the
cover below come from ``make halt_changed_windows`` and ``make
halt_drc_cover`` at ff7409a.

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
     - Draws that covered it
   * - 13,5
     - 125.798 47.520 135.475 57.024
     - ``_10427_ _13600_ halt_hold_n halt_prefetch_open spare_49_low_gates``
     - seed 0, 5
   * - 13,6
     - 125.798 57.024 135.475 66.528
     - ``_13268_ _13600_ _17818_ clknet_leaf_64_clk halt_hold_n net570``
     - seed 0, 1, 2, 3, 4, 5
   * - 13,7
     - 125.798 66.528 135.475 76.032
     - ``_05765_ _13267_ _13268_ _15670_ _17818_ clknet_leaf_64_clk halt_hold_n halt_stale_clear halt_stale_set_n halt_stale_step_n halt_stale_step_next halt_steps_pending halt_tail_open net570 spare_54_low_flops spare_54_low_gates``
     - seed 1, 3, 4, 5
   * - 13,8
     - 125.798 76.032 135.475 85.536
     - ``_13267_``
     - seed 2, 4, 5
   * - 13,11
     - 125.798 104.544 135.475 114.048
     - ``_00483_``
     - seed 0
   * - 14,5
     - 135.475 47.520 145.152 57.024
     - ``_10427_ halt_prefetch_open``
     - seed 3, 4, 5
   * - 14,6
     - 135.475 57.024 145.152 66.528
     - ``_10427_ _12918_ _13600_ _13601_ clknet_leaf_64_clk halt_may_start halt_may_start_n halt_prefetch_open net5348``
     - none
   * - 14,7
     - 135.475 66.528 145.152 76.032
     - ``_12917_ _12918_ _13268_ _15670_ clknet_leaf_64_clk halt_hold halt_hold_n halt_keep_running halt_may_start halt_may_start_n halt_stale_step_n halt_steps_pending net5348 spare_58_low_gates``
     - seed 1, 5
   * - 14,8
     - 135.475 76.032 145.152 85.536
     - ``_10435_ _12917_ _12918_ _13120_ _13267_ _13268_ _44719_ _44781_ halt_hold halt_keep_running halt_steps_pending``
     - seed 3
   * - 14,9
     - 135.475 85.536 145.152 95.040
     - ``_00483_ _01011_ _44719_ clknet_leaf_71_clk halt_hold halt_load_value halt_load_value_n halt_mode_n halt_mode_next halt_overflow_recorded halt_settled halt_steps_pending net2051 net482 spare_61_low_flops spare_61_low_gates``
     - none
   * - 14,10
     - 135.475 95.040 145.152 104.544
     - ``_00483_ net2051``
     - seed 3, 4
   * - 14,11
     - 135.475 104.544 145.152 114.048
     - ``_00483_``
     - seed 3, 4
   * - 15,6
     - 145.152 57.024 154.829 66.528
     - ``_10427_``
     - seed 5
   * - 15,7
     - 145.152 66.528 154.829 76.032
     - ``_10427_ _10464_ _12917_ _13121_ _15670_ clknet_leaf_78_clk halt_keep_running halt_stale_step_n halt_steps_pending halt_stop_ready net2051 spare_58_low_gates``
     - seed 2, 3, 4, 5
   * - 15,8
     - 145.152 76.032 154.829 85.536
     - ``_01050_ _10435_ _10516_ _13120_ _13121_ _15670_ _44781_ clknet_leaf_78_clk halt_clear_errors halt_overflow_recorded halt_run_overflow_drop halt_run_overflow_n halt_run_overflow_next halt_stale_step_n net445 spare_59_low_flops spare_59_low_gates``
     - seed 0, 2, 5
   * - 15,9
     - 145.152 85.536 154.829 95.040
     - ``_01011_ _44719_ clknet_leaf_71_clk halt_hold halt_load_value_n halt_mode_n halt_mode_next halt_overflow_recorded net482 spare_61_low_gates``
     - seed 0, 2, 4, 5
   * - 15,10
     - 145.152 95.040 154.829 104.544
     - ``net2051``
     - seed 2, 3, 4, 5
   * - 16,7
     - 154.829 66.528 164.506 76.032
     - ``_10464_ clknet_leaf_78_clk net2051 net445``
     - none
   * - 16,8
     - 154.829 76.032 164.506 85.536
     - ``_01050_ clknet_leaf_78_clk halt_run_overflow_n net2051 net445``
     - none
   * - 16,9
     - 154.829 85.536 164.506 95.040
     - ``net2051``
     - seed 4
   * - 16,10
     - 154.829 95.040 164.506 104.544
     - ``net2051``
     - none

Windows are named by column and row, counted from 0 at the south-west corner.

Draws
-----

Two draws ran at a time, three cores each, in the order of their seeds::

   signoff run signoff/vxu_halt.toml --only drc -j 3 --out build/signoff/halt_drc_seed0
   signoff run signoff/vxu_halt.toml --only drc --seed N -j 3 --out build/signoff/halt_drc_seedN    (N = 1 to 5)
   make halt_drc_cover

``make halt_drc_cover`` runs ``scripts/drc_window_cover.py`` over the six
folders. It places each window file of a draw on the grid by the centre of its
small shapes, as in run record "Block DRC over six window draws", and names
the first draw that covered each listed window.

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

Each draw's three items passed: no wire, via or pin of the database missing
from the GDS, no cell that differs, and the deck's 258 rules with no judged
marker. The stock rules are the 13 of release 1.1's default draw, and the
windows of seed 3 hold no GATE.S.1 marker. The draws favour some windows: 13,6 was in all six, while
14,6 and 14,9, which hold most of the new gates and nets, were in none.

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

Unchecked
---------

Five windows with changed wiring were in none of the six draws, and the
work stopped there at its limit of six draws:

* 14,6, with the gated start nets ``halt_may_start`` and ``halt_may_start_n``
  and the loads moved onto them, ``halt_prefetch_open``, and the changed
  routes of ``_10427_``, ``_12918_``, ``_13600_``, ``_13601_``, ``net5348`` and
  clock leaf 64;
* 14,9, with island 61 (the ``halt_on_overflow`` register and its load
  gates), clock leaf 71 and the scan link and enable of that flop;
* 16,7 and 16,8, with clock leaf 78, the scan enable ``net445``, the scan
  link ``_01050_``, ``_10464_`` and ``halt_run_overflow_n``;
* 16,10, with part of the reset net ``net2051``.

Only the router's check covers them. The draw is not uniform, and 14,6 and
14,9 lie in the sequencer's densest wiring, so further seeds may miss them
again. The release's review asks for them to be checked, so they stay open.

What was not run
----------------

No whole sign-off run of ``vxu_halt``, whose default draw would be that of
``halt_drc_seed0``. The chain ``vxu_halt_chain`` holds the patched block twice,
and its own draw (run record "Chain of release 1.2") may reach some of the
five windows, but its windows were not mapped to the block's grid here. Of
the block's 375 windows, 186 were in no draw of the patched block: the five
above and 181 that hold no changed wiring.
