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
``vxu_chain``.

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

Layout
------

The patched block is laid out from its own synthesis with the base's
constraints and outline, and with the base's layout settings but for the
placement density, which ``eco/halt_settings.tcl`` keeps at 0.62. The base's rules build it in a make
of their own (``eco/halt.mk``), so every base target ``X`` runs for it as
``make halt_X``. Its LEF and pin map must equal the base's, so that it takes
the base's place in a row and the chain keeps the base chain's floorplan and
bumps.

Releases 1.2 and 1.3 shipped the change as a metal-only patch on the routed
database of release 1.1, wired from its spare cells (run record "Halt on
overflow"). That patch names nets of the 1.1 database, which a new layout of
the base does not keep. Its stage ``flow/halt_eco.tcl``, its picture script
``flow/halt_picture.tcl`` and its make rules in ``eco/halt_metal.mk``, which no
make file includes, stay in the tree, and they run at commit 16e90e0, whose
``eco/README.rst`` describes the patch and its results.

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
   * - ``make halt_route``, ``make halt_gds``, ``make halt_views``, ``make halt_chain``
     - the layout of the patched block, its GDS and views, and its chain, by the base's rules
   * - ``make halt_check_lef``, ``make test_halt_check_lef``
     - the patched LEF and pin map against the base's, and the comparison on damaged copies of the LEF, which must fail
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
patch of releases 1.2 and 1.3 therefore could not be taken from the patched
netlist. It was mapped by hand onto the spares of the release 1.1 database,
and sign-off proved the result equal to the patched RTL. Counted from the expressions above, with the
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

Open
----

* ``stale_step`` relies on the spacing of crossing writes, which an assertion
  checks only in the runs that the bench makes. No proof covers it.
