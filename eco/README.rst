Halt on overflow
================

Release 1.2 adds ``CONTROL`` bit 2, ``halt_on_overflow``, which stops a
program at its first arithmetic overflow (Neston-VXU interface, section Halt
on overflow). The frozen RTL and testbench stay as they are, so that make
still rebuilds the database of the base. The change lives here as two patches,
and make applies them to copies in ``build/vxu_halt``:

* ``halt_rtl.patch``, the RTL change described below;
* ``halt_tb.patch``, the testbench change, written from the specification on
  the verification side.

The copy of the testbench takes the bench's pass-through run
(``tests/passthrough_tb.patch``) ahead of ``halt_tb.patch`` (Neston-VXU
testbench, section Pass-through behind stored columns).

The patched design has its own sign-off level, ``vxu_halt``, with the limits
of ``vxu`` (``signoff/vxu_halt.toml`` and ``designs/vxu_halt.json``). Its
chain of two stages is the level ``vxu_halt_chain``, with the limits of
``vxu_chain``, built by the base's rules for views and chain from
``eco/halt_chain.mk`` (run record "Chain of release 1.2").

The change
----------

The bit is written over the crossing with bits 0 and 1. The crossing's core
side loads it into a register of its own at the ``clk`` edge that loads
``run``, and a core reset clears it. The sequencer then does two things while
the bit is 1:

* it holds every instruction while a lane step is issuing or its last beat has
  not reached the bank write, so an instruction starts in the cycle of the
  last write at the earliest;
* once a lane step of the current run has overflowed and no lane step is
  pending, it clears ``running`` in front of the next instruction, which is
  the halt. ``STATUS`` shows that instruction's address, as after an illegal
  word.

With the bit at 0 the hold and the halt are off and nothing else changes. The
two new sequencer registers then still count, but they feed only the hold and
the halt.

New registers, all on ``clk``:

.. list-table::
   :header-rows: 1

   * - Register
     - Set
     - Cleared
   * - ``u_ring.u_cdc.halt_on_overflow``
     - loaded from data bit 2 by a ``CONTROL`` write
     - core reset
   * - ``u_sequencer.run_overflow``
     - an overflow while ``running`` is 1 and ``stale_step`` is 0
     - ``running`` at 0, or ``clear_errors`` (an overflow in the same cycle wins, as for ``STATUS.overflow``)
   * - ``u_sequencer.stale_step``
     - at the start of a run, while a lane step of the previous run is pending
     - ``run`` at 0, or the last beat of that step in the write stage (``write_stage_last``) or at its last write

``run_overflow`` and ``stale_step`` have no reset of their own. A core reset
clears ``running`` and ``run``, and they clear in the following cycle.

New signals between modules:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``halt_on_overflow``
     - ``vxu_cdc`` through ``vxu_ring`` to ``vxu_sequencer``
     - ``CONTROL`` bit 2
   * - ``write_stage_last``
     - ``vxu_bank_sched`` to ``vxu_sequencer``
     - the last beat of a lane step is in the write stage, one cycle before
       ``last_write`` (an existing net, now a port)

Inside the sequencer, with ``L`` the cycle in which a step's last beat issues:

.. list-table::
   :header-rows: 1

   * - Signal
     - Expression
     - High
   * - ``steps_pending``
     - ``step_busy || (write_counting && !last_write)``
     - from the cycle after a lane step starts to ``L+7``
   * - ``overflow_recorded``
     - ``run_overflow && !clear_errors``
     - after an overflow of the run, but not in the cycle of a clear
   * - ``hold``
     - ``halt_on_overflow && (overflow_recorded || steps_pending)``
     - no instruction may start
   * - ``may_start``
     - ``running && !hold``
     - replaces ``running`` in ``start``
   * - ``stop_overflow``
     - ``head_valid && halt_on_overflow && overflow_recorded && !steps_pending``
     - clears ``running``

Cycle relations
---------------

A beat that issues in cycle ``t`` reaches the lanes' output registers in
``t+6``, and its overflow reaches the sequencer in ``t+7``, in the cycle in
which the beat is in the write stage. The bank write follows at the end of
``t+8``, the cycle of ``last_write`` for the last beat. So:

* In halt mode a lane step that starts in cycle ``S`` and issues without a
  wait has its last issue in ``L = S+64``, and the next instruction starts in
  ``L+8``. Independent steps start every 72 cycles (``halt_mode_step_cycles``).
* An overflow of the last beat sets ``run_overflow`` at the end of ``L+7``, so
  in ``L+8`` the hold stays up, ``stop_overflow`` is high, and ``running``
  reads 0 from ``L+9``.
* A ``CONTROL`` write that the core takes at edge ``w`` changes ``run``,
  ``halt_on_overflow`` and the ``clear_errors`` pulse together. From the cycle
  after ``w``, starts follow the new bit, and a clear in the same write masks
  the record in that cycle and clears it at the next edge.
* A step of the previous run that is still issuing when a run starts sets
  ``stale_step``. Its overflows arrive up to ``L+7``, and ``stale_step`` clears
  at the end of ``L+7``. The first beat of a later step issues in ``L+1`` at
  the earliest, so its overflow arrives in ``L+8`` and counts. This needs only
  one step of the previous run in flight, which holds because ``run`` changes
  once per crossing write, and two writes are more than 20 core cycles apart
  (Neston-VXU interface, section Write spacing). Two assertions in the
  sequencer check both timings in simulation.
* ``stop_overflow`` waits for a valid head, so after an END or the start of a
  run, when the queue is empty for up to 3 cycles, ``running`` clears up to 3
  cycles after the rule of the specification would clear it. No instruction
  starts in between, and the program counter is the same.

The layout patch
----------------

The layout of release 1.2 is the routed database of release 1.1 with some of
its spare cells wired in. No cell is added, moved or removed, fill included, so
only metal and via shapes change. The stage ``flow/halt_eco.tcl`` (``make
halt_layout``) reads ``build/vxu/final/vxu.odb`` and the chain report of the
base, lifts the spares' keep mark while it rewires their pins, reroutes the
nets that it touched and writes ``build/vxu_halt/final`` (database, DEF,
netlist and SPEF). ``make halt_gds`` merges the GDS as for the base. The stage
stops if a spare it wants is no longer tied and open, if a pin that it moves is
not on the net it expects, or if any cell differs from release 1.1 in master,
place, orientation or status after routing.

A fresh synthesis of the patched RTL differs from the base almost everywhere,
so the patch is mapped by hand. It reads the signals below, each the net of one
output pin of the 1.1 database. Registers keep their names from synthesis, and
the combinational signals were picked by their function of the registers.

.. list-table::
   :header-rows: 1

   * - Signal in the stage
     - Net
     - Driver
     - Function
   * - ``reset_low``
     - ``net2051``
     - ``rebuffer2051/Y``
     - core reset asserted
   * - ``control_load``
     - ``_44719_``
     - ``_76126_/Y``
     - a ``CONTROL`` write or the core reset, the load of ``run``
   * - ``write_data_2_n``
     - ``_00483_``
     - ``u_ring.u_cdc.write_data[2]`` QN
     - data bit 2 of the crossing, inverted
   * - ``clear_errors_n``
     - ``_10516_``
     - ``u_ring.u_cdc.clear_errors`` QN
     - ``clear_errors`` inverted
   * - ``run``, ``run_rise``
     - ``_13267_``, ``_13268_``
     - ``_46559_/Y``, ``_46560_/Y``
     - ``run`` and ``run && !run_previous``
   * - ``running_n``
     - ``_10435_``
     - ``u_sequencer.running`` QN
     - ``running`` inverted
   * - ``head_valid``
     - ``_12917_``
     - ``_46227_/Y``
     - ``head_valid``
   * - ``start_ready``, ``start_ready_n``
     - ``_12918_``, ``net5348``
     - ``remap5555/Y``, ``rebuffer5348/Y``
     - ``running && head_valid && !head.illegal``, and its inverse
   * - ``stop_illegal``, ``stop_illegal_n``
     - ``_13121_``, ``_13120_``
     - ``_46413_/Y``, ``_46412_/Y``
     - ``stop_illegal``, and its inverse, which the D input of ``running`` reads
   * - ``step_is_end``, ``step_is_end_n``
     - ``_13600_``, ``_13601_``
     - ``_46892_/Y``, ``_46893_/Y``
     - with a lane step at the head, its ``is_end`` bit, and its inverse
   * - ``step_busy_n``
     - ``_10427_``
     - ``u_bank_sched.busy`` QN
     - ``step_busy`` inverted
   * - ``write_counting_n``
     - ``_10464_``
     - ``u_sequencer.write_counting`` QN
     - ``write_counting`` inverted
   * - ``last_write``
     - ``_15670_``
     - ``_48970_/Y``
     - ``last_write``
   * - ``write_stage_last``
     - ``_17818_``
     - ``_51122_/Y``
     - ``write_stage_last``
   * - ``overflow``
     - ``_44781_``
     - ``_76188_/Y``
     - ``overflow`` (``result_overflow`` of the write crossbar)

The spares come from the two islands beside the sequencer (58, 59), the one
beside the CONFIG registers (61) and the grid islands 54 and 49 to their south
west. Every flop of the kit's scan library has only QN, so each new register
holds its RTL value and hands out the inverse, as the base's registers do.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output net
   * - ``spare_61_flop0``
     - register ``u_ring.u_cdc.halt_on_overflow``
     - D ``halt_mode_next``
     - ``halt_mode_n``
   * - ``spare_61_nor0``
     - ``reset_n && write_data[2]``
     - ``reset_low``, ``write_data_2_n``
     - ``halt_load_value``
   * - ``spare_61_nand0``
     - NAND2
     - ``control_load``, ``halt_load_value``
     - ``halt_load_value_n``
   * - ``spare_61_oai0``
     - next state of ``halt_on_overflow``: load or keep
     - ``control_load``, ``halt_mode_n``, ``halt_load_value_n``
     - ``halt_mode_next``
   * - ``spare_58_oai0``
     - ``steps_pending``
     - ``write_counting_n``, ``last_write``, ``step_busy_n``
     - ``halt_steps_pending``
   * - ``spare_59_inv0``
     - ``clear_errors``
     - ``clear_errors_n``
     - ``halt_clear_errors``
   * - ``spare_59_nor0``
     - ``overflow_recorded``
     - ``halt_run_overflow_n``, ``halt_clear_errors``
     - ``halt_overflow_recorded``
   * - ``spare_61_aoi0`` (A1 and A2 joined, a NOR2)
     - ``!(overflow_recorded || steps_pending)``
     - ``halt_overflow_recorded``, ``halt_steps_pending``
     - ``halt_settled``
   * - ``spare_61_nor1``
     - ``hold``
     - ``halt_mode_n``, ``halt_settled``
     - ``halt_hold``
   * - ``spare_58_inv0``
     - ``!hold``
     - ``halt_hold``
     - ``halt_hold_n``
   * - ``spare_58_nor0``
     - ``start_ready && !hold``, the start term of ``may_start``
     - ``start_ready_n``, ``halt_hold``
     - ``halt_may_start``
   * - ``spare_58_nand0``
     - its inverse
     - ``start_ready``, ``halt_hold_n``
     - ``halt_may_start_n``
   * - ``spare_58_nor1``
     - ``hold && !steps_pending``
     - ``halt_hold_n``, ``halt_steps_pending``
     - ``halt_stop_ready``
   * - ``spare_58_aoi0``
     - ``!stop_illegal && !stop_overflow``
     - ``head_valid``, ``halt_stop_ready``, ``stop_illegal``
     - ``halt_keep_running``
   * - ``spare_49_nand0``
     - ``!step_is_end || hold``
     - ``step_is_end``, ``halt_hold_n``
     - ``halt_prefetch_open``
   * - ``spare_59_flop0``
     - register ``u_sequencer.run_overflow``
     - D ``halt_run_overflow_next``
     - ``halt_run_overflow_n``
   * - ``spare_59_aoi0``
     - ``!((overflow && !stale_step) || overflow_recorded)``
     - ``overflow``, ``halt_stale_step_n``, ``halt_overflow_recorded``
     - ``halt_run_overflow_drop``
   * - ``spare_59_nor1``
     - next state of ``run_overflow``
     - ``running_n``, ``halt_run_overflow_drop``
     - ``halt_run_overflow_next``
   * - ``spare_54_flop0``
     - register ``u_sequencer.stale_step``
     - D ``halt_stale_step_next``
     - ``halt_stale_step_n``
   * - ``spare_54_nor0``
     - ``!tail_done``
     - ``write_stage_last``, ``last_write``
     - ``halt_tail_open``
   * - ``spare_54_nand0``
     - ``!run || tail_done``
     - ``run``, ``halt_tail_open``
     - ``halt_stale_clear``
   * - ``spare_54_nand1``
     - ``!(run_rise && steps_pending)``
     - ``run_rise``, ``halt_steps_pending``
     - ``halt_stale_set_n``
   * - ``spare_54_aoi0``
     - next state of ``stale_step``
     - ``halt_stale_set_n``, ``halt_stale_step_n``, ``halt_stale_clear``
     - ``halt_stale_step_next``

That is 20 gates and 3 flops. The new nets then replace existing ones at
these pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - From
     - To
     - Why
   * - ``_46912_/B``, ``_46964_/B``, ``_47254_/A2``, ``_75251_/B``, ``remap5600/B``
     - ``start_ready``
     - ``halt_may_start``
     - every load of ``start_ready`` that leads to ``start``; the prefetch request (``_46941_/A``) keeps ``running`` alone, as in the RTL
   * - ``_46895_/B``, ``_47174_/A``, ``_51063_/C``, ``_75250_/A1``, ``_75250_/A2``, ``_75328_/B``
     - ``start_ready_n``
     - ``halt_may_start_n``
     - the same for the inverse
   * - ``_76145_/A3``
     - ``stop_illegal_n``
     - ``halt_keep_running``
     - the stop term of ``running``, which now also stops on the overflow
   * - ``_46942_/B``
     - ``step_is_end_n``
     - ``halt_prefetch_open``
     - see below

The decoder never sets both ``is_step`` and ``is_end`` in a queue entry, but
the equivalence checks compare next states over every register state. Such a word is ready at once, so
its start would kill its own prefetch, and synthesis of the base kept the
prefetch read of the bitmap port out of that case through the END bit alone.
While the halt holds the start, the RTL lets that read go on, so the patch
opens the term with ``hold``. The first equivalence run of sign-off found this,
on 275 registers of the bitmap port.

Each new register joins the clock leaf of the nearest register whose clock
comes from ``clk`` through buffers only, and goes into a chain of its own among
the shortest three, between the two neighbours that lengthen it least, so the
chains on ``clk`` stay within one flop. It takes the scan input and enable of
the flop after it, and that flop takes its QN.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock leaf
     - Chain, position
     - Between
   * - ``u_ring.u_cdc.halt_on_overflow``
     - ``clknet_leaf_71_clk``
     - 4, 962
     - ``u_sequencer.readback_data[27]`` and ``readback_data[9]``
   * - ``u_sequencer.run_overflow``
     - ``clknet_leaf_78_clk``
     - 5, 558
     - ``u_sequencer.issue_span[2]`` and ``step_cycles[0]``
   * - ``u_sequencer.stale_step``
     - ``clknet_leaf_64_clk``
     - 3, 1041
     - ``u_egress.boolean_value[246]`` and ``validity[98]``

The stage writes its chain report in the form of the stitch stage's, with the
new order and one ``in_service`` line for each spare that it took. The scan
trace and the clock check read those lines and hold the spares in service to
the rule of ordinary cells, and every other spare to the spare rule.

The stage touched 59 nets, which lost their wires and were routed again: the
23 new nets, the 8 tie nets of the five islands, the 3 clock leaves, the 19
nets of the signals above that gained or lost a pin, and the 3 scan links and 3
scan enable nets of the insertions. The stage's report
(``build/vxu_halt/layout/reports/halt_eco.rpt``) lists them by name.

Building and checking
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make halt_rtl``
     - copies ``rtl/`` and ``tb/`` to ``build/vxu_halt`` and applies the patches, the pass-through run's ahead of ``halt_tb.patch`` on the testbench; a patch that needs fuzz, lands at an offset or is rejected fails
   * - ``make halt_synth``
     - synthesizes the patched RTL with the script and constraints of ``make synth``
   * - ``make halt_equivalence``
     - proves the patched netlist equal to the patched RTL, as ``make equivalence`` does for the base
   * - ``make halt_size``
     - compares the two synthesized netlists (``scripts/cone_diff.py``) and fails if any register changes function with bit 2 at 0
   * - ``make test_apply_patch``, ``make test_cone_diff``
     - feed the patch step and the size script bad inputs, which they must refuse
   * - ``make halt_layout``, ``make halt_gds``
     - the layout patch on the final database of the base (``make route``), and its GDS
   * - ``make halt_picture``
     - the picture of the patch, the rerouted nets and the spare cells in service, from the patched DEF and the patch stage's report (``flow/halt_picture.tcl``; ``runs/vxu_halt_patch.png``)
   * - ``make halt_layout_equivalence``
     - proves the patched layout's netlist equal to the patched RTL, without the stages of a synthesis
   * - ``make test_halt_layout_equivalence``
     - the same proof on a copy with the base's prefetch wiring, which must not pass
   * - ``make halt_scan_shift``, ``make halt_scan_shift_bad``
     - the scan shift check of the patched netlist in the new chain order, and on a copy with a spare in service off its chain and a report without the spares in service, which must fail
   * - ``make halt_clock_check``, ``make test_halt_clock_check``
     - insertion delay and skew of ``clk`` with the new registers among the sinks, and the same check with a spare in service off the clock and without the list of spares in service, which must fail
   * - ``make halt_changed_windows``
     - lists the DRC windows (the 25 x 15 grid of the sign-off draws) that hold a wire or via of a net whose wiring differs from the base, with those nets (``scripts/changed_windows.py``)
   * - ``make halt_drc_cover``
     - names the seeded DRC draw (``build/signoff/halt_drc_seedN``) that covered each of those windows, and the windows that none covered
   * - ``make halt_gds_windows``
     - XORs every layer of the patched GDS with the base's and fails on a difference outside the listed windows (``scripts/gds_diff_windows.py``)
   * - ``make test_changed_windows``, ``make test_drc_window_cover``, ``make test_gds_diff_windows``
     - the three scripts on small DEFs, window files and GDS files made for the test, and on bad inputs, which they must refuse

Each step is redone only when the content of its inputs changes.

Results
-------

All figures below come from commit 7d1e3ea, whose RTL patch is that of
be7a9cc, except the sign-off bench, which ran after the halt runs joined the
bench of ``vxu_halt``. Timing figures are synthesis estimates before layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/vxu_halt.toml --only lock,design,bench -j 4``
     - lock 2 of 2, design 14 of 14 and bench 16 of 16 items passed: the nine runs of the base bench and the three halt runs pass on the patched RTL with the patched testbench, ``bench_halt_mode_step_cycles`` 72
   * - ``signoff run signoff/vxu_halt.toml --only lock,design,bench,coverage,mutants -j 4``
     - lines 99.7% (1121 of 1124), branches 99.6% (531 of 533), mutants 30 of 30 and control 19 of 20 caught; no mutant of this draw lies in the lines that the patch adds, and the survivor is the ring-side status copy listed in the testbench notes
   * - ``make halt_equivalence``
     - equivalent, in 17 s
   * - ``make halt_equivalence`` with the base netlist (``HALT_EQUIV_NETLIST=build/vxu/synth/vxu.v``)
     - not proved, exit 2 after 11 minutes, so the check does not pass a netlist without the change
   * - ``make xcheck VXU_FILES=build/vxu_halt/rtl/vxu.f``
     - XCHECK PASS on the patched RTL
   * - ``make test_apply_patch``, ``make test_cone_diff``
     - every bad input refused
   * - the patched testbench in Verilator with assertions on (``--assert``), its twelve ``vxu_tb`` runs, the twelve ``vxu_chain_tb`` runs and the ``lanes2`` run, built by hand from ``build/vxu_halt``
     - BENCH PASS in all 25, no assertion failed
   * - port traces of the nine base ``vxu_tb`` runs, base RTL against patched RTL with the unpatched testbench, every ``clk`` edge, in Verilator with a trace bench kept out of the repository
     - identical in all nine

Size, from ``make halt_size``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Patched
   * - cells
     - 42,051
     - 41,955
   * - registers, macros and clock gates
     - 10,635
     - 10,638
   * - registers added
     -
     - 3: ``u_ring.u_cdc.halt_on_overflow``, ``u_sequencer.run_overflow``, ``u_sequencer.stale_step``
   * - registers that the added registers reach through logic
     -
     - 522
   * - registers whose inputs differ in function, 8,192 random patterns
     -
     - 467
   * - the same with ``halt_on_overflow`` held at 0
     -
     - 0
   * - registers whose cone differs in structure (cell functions, buffers seen through)
     -
     - 6,837
   * - differing cells in the cones of the added and reached registers
     - 1,864
     - 1,893

The reached registers are the sequencer's queue, slot states, command queue,
fetch and segment counter, the bank scheduler's step registers, the bitmap
unit's step, prefetch and SRAM port registers, and a few registers of ingress
and egress that wait for the bitmap SRAM, all through ``start``. Random patterns rarely make
``start`` true, so 467 is a lower bound and 522 an upper one.

The structural comparison mostly measures synthesis, not the change. A fresh
synthesis maps the logic differently across about two thirds of the design,
including cones that the change cannot reach, and even around ``start`` it
gives some 1,900 differing cells for a change of a few gates. The metal-only
patch therefore cannot be taken from the patched netlist. It is mapped by hand
onto the spares of the release 1.1 database, and sign-off proves the result
equal to the patched RTL. Counted from the expressions above, with the
``CONTROL`` decode, ``running``, ``run_rise`` and the flops' inverted outputs
taken from the base netlist, the logic is about 22 two-input gates plus a few
inverters:

.. list-table::
   :header-rows: 1

   * - Logic
     - Gates
   * - ``halt_on_overflow`` next state: a 2:1 mux and the reset
     - 4
   * - ``steps_pending``, ``overflow_recorded``, ``hold``
     - 5
   * - ``may_start``
     - 1
   * - ``stop_overflow`` and its term in ``running``
     - 4
   * - ``tail_done`` and ``stale_step`` next state
     - 5
   * - ``run_overflow`` next state
     - 3

The worst slack by unit in the synthesis estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base (ps)
     - Patched (ps)
   * - ``u_sequencer``
     - +30.8
     - +47.6
   * - ``u_bank_sched``
     - +71.9
     - +133.6
   * - ``u_ring``
     - +349.6
     - +331.2
   * - lanes
     - −40.3
     - −12.6

An earlier form that put the hold into ``start`` beside the late conditions
synthesized with the slot state registers at −30.8 ps at worst, against
+30.8 ps in the base. ``may_start`` joins the hold to ``running`` instead, a
register, and the worst of them then reads +47.6 ps. The three new registers
have 403 ps or more of slack.

Results of the layout patch
---------------------------

The layout is that of commit 7fdad68, on the database of release 1.1 as
``make route gds`` rebuilds it from its own sources. Sign-off ran at commit
5a46b44 and the other checks at commit 1128eec. ``make halt_layout`` takes
18 s on 4 threads, and the router ends with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/vxu_halt.toml --only frozen,equiv,rtl,structure,slack,clocks,routing,lvs,goals -j 4 --out build/signoff/halt_eco_try2``
     - frozen, equiv, rtl, structure, slack, clocks, routing and lvs pass. ``cells_added``, ``cells_moved``, ``cells_removed`` and ``cells_resized`` are 0, ``nets_rerouted`` 59. In rtl, 734 of 33,183 points in the lanes' multiply and combine registers rest on random cycles, as the note says. Goals: the three of the change pass, and the five of the locked limits have no figure in this selection (see the next row)
   * - ``signoff run signoff/vxu_halt.toml --only frozen,placement,bench,goals -j 4 --out build/signoff/halt_eco_goals``
     - frozen, placement, bench and goals pass: all eight goals, ``cells_added``, ``cells_moved`` and ``cells_removed`` at 0 and those of the locked limits (step 64, shared-pair step 128, pass-through 3 and issue to write 8 cycles, die 34,488 um2); the bench runs on the patched RTL with ``bench_halt_mode_step_cycles`` 72
   * - ``signoff run signoff/vxu_halt.toml --only electrical,antenna,crossings -j 4 --out build/signoff/halt_eco_extra``
     - electrical and crossings pass; antenna is not applicable, since the kit has no antenna rules
   * - the same selection at the layout of commit 015ba9e, without ``spare_49_nand0`` (``build/signoff/halt_eco_try``)
     - equiv and rtl failed on 275 registers of the bitmap port (``u_bitmap.sram_*``, ``prefetch_*_sent``, ``tag_access``, the ingress and egress words that wait for the port), the fault described above; the rest passed
   * - ``make halt_layout_equivalence``
     - equivalent, in 46 s on 4 threads
   * - the same check with the base's synthesis stages as hints, as ``make halt_equivalence`` has
     - no answer (exit 2) after 12 minutes, on this layout and on the one before the fix
   * - ``make test_halt_layout_equivalence``
     - not proved (exit 2, after 9 minutes), as it must be
   * - ``make halt_scan_shift``
     - trace and simulation pass on all 8 chains: 1477 flops on chains 0 to 5, 1476 on chain 6 and 237 on chain 7, 23 spares in service and 845 still tied and open
   * - ``make halt_scan_shift_bad``
     - the spare in service taken off chain 4 fails chain 4 in trace and simulation, and the report without the spares in service fails the spare rule
   * - ``make halt_clock_check``
     - PASS: 10,346 clock pins (10,343 in release 1.1), insertion 263.6 ps and skew 46.6 ps, both as in release 1.1
   * - ``make test_halt_clock_check``
     - every damaged copy fails as it must, the two new cases included
   * - ``make xcheck_netlist XCHECK_NETLIST=build/vxu_halt/final/vxu.v CHECKS_DIR=build/checks/halt``
     - XCHECK PASS: no control output unknown after reset
   * - ``make scan_shift`` and ``make test_clock_check`` on release 1.1, with the changed checks
     - both pass as before: the spare rule and the chains of release 1.1 are unchanged

Timing from sign-off, with release 1.1 from ``signoff run signoff/vxu.toml
--only slack -j 4`` on its final layout at the same commit:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.1
     - Patched
   * - setup at SS, ``func``
     - +65.4
     - +65.4
   * - setup at SS, ``shift``
     - +466.5
     - +466.6
   * - hold at FF, ``func``
     - +11.3
     - +9.0
   * - hold at FF, ``shift``
     - +11.3
     - +9.0
   * - ``clk`` insertion at SS, skew (``make clock_check``)
     - 263.6, 46.6
     - 263.6, 46.6

The worst hold of the patched layout is on a path that the patch made: the
scan link from ``u_egress.boolean_value[246]`` to the scan input of
``spare_54_flop0`` (``stale_step``), +9.0 ps at FF in both modes, whose launch
sits behind the egress clock gate and arrives 23 ps before the capture leaf.
Every other path keeps the +11.3 ps of release 1.1. The worst setup at SS in
``func`` is shared by a lane's multiply path and the bitmap port's prefetch
read through ``spare_49_nand0``, both +65.4 ps.

The router's own timing of the stage, on the layout tool's extraction, read
+51.6 ps of setup at SS and +9.6 ps of hold at FF, against +56.7 and +11.5 on
release 1.1.

Open
----

* ``stale_step`` relies on the spacing of crossing writes, which an assertion
  checks only in the runs that the bench makes. No proof covers it.
* The 59 rerouted nets lie in 21 DRC windows (``make halt_changed_windows``).
  Six draws of ``drc``, the default and seeds 1 to 5, judged no marker and
  covered 16 of them. Windows 14,6, 14,9, 16,7, 16,8 and 16,10 were in no
  draw, and only the router's check covers them (run record "DRC of the halt
  patch in the windows with changed wiring").
* The Liberty views and the chain ``vxu_halt_chain`` are built from the
  patched block, but the chain's sign-off ran only the selection in the run
  record "Chain of release 1.2", and its check of levels needs a whole run of
  ``vxu_halt``.
* Sign-off ran only the selections above, not a whole run.
* ``make check_floorplan`` reads the placed DEF of the base, which the patch
  does not change, and was not run on the patched DEF. It knows no spares in
  service, and on a final DEF it counts the fill into the utilization.
* The taps and the pins that move are named by their net and instance names
  in the 1.1 database, which come from its synthesis and repair. A rebuild of
  release 1.1 that renamed them would stop the stage, which checks each one.
* The scan link into ``stale_step`` has +9.0 ps of hold at FF, less than the
  +11.3 ps of the rest of the block.
