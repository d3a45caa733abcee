Release 1.2
===========

Release 1.2 is commit 3f0d4ae (tag ``v1.2``). It adds halt on overflow,
``CONTROL`` bit 2 (interface specification, section Halt on overflow), as a
metal-only change on the spare cells of release 1.1: 20 spare gates and 3 spare
flops wired in, no cell added, moved or removed (run records "Halt on
overflow" and "Chain of release 1.2"). The block of release 1.1 stays in the
release beside the patched block, unchanged.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt all four levels from the sources, the RTL and layout
patches included, ran the sign-off command on each with ``--record`` and ran
the project's own checks: 60 steps in 72 minutes on 15 cores. The release bars
then ran on each of the four levels, one whole run at a time, and the
pictures, both hand-off sets and their timing last.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release-12f build
   SIGNOFF_ARGS=--record make signoff
   signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL_release    (vxu, vxu_chain, vxu_halt, vxu_halt_chain)
   make pictures handoff handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu/report.json
   make halt_handoff halt_handoff_timing HALT_HANDOFF_SIGNOFF=build/signoff/vxu_halt/report.json

Verdicts
--------

::

   PASS  signoff_vxu              845 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain        772 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                         not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff_vxu_halt         849 s  SIGNOFF PASS vxu_halt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_halt_chain   779 s  SIGNOFF OPEN vxu_halt_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                         not applicable: frozen, antenna, rebuilt, faults, record
   60 passed, 0 failed

With the release bars:

::

   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu_chain (not signed off): 27 passed; failed: drc, parasitics, slack;
       not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_halt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu_halt_chain (not signed off): 27 passed; failed: drc, parasitics, slack;
       not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compared each level's figures with
the ones just written and passed: 22 of 22 items (``vxu``), 23 of 23
(``vxu_halt``) and 18 of 18 at each chain.

The two chains fail on their four 'tool:' rows of ``signoff/pending`` and on
nothing else. This run tried each of them again with the sign-off command
1.6d, and each fails as its row says: output setup -199.5 ps at
``m_axis_tdata[124]`` (``func``, SS) and input hold -237.6 ps at
``s_axis_tdata[65]`` (``shift``, SS), both counted from the chain's clock
port, since the chain has no register of its own for the mean arrival; 288
of 1,517 loaded nets without parasitics of the chain's own, the nets across
the abutted edge; and 12,494 M4.W.3 markers in 167 of 832 windows, on the via
pads inside the stages' SRAMs. Their stand-ins passed in this run: ``make
chain_port_budgets`` and ``make halt_chain_port_budgets``, ``make
flat_timing`` and ``make halt_flat_timing``, ``make check_sram_pads`` and
``make halt_check_sram_pads``.

``vxu_halt_chain`` has no ``[frozen]`` table: the command refuses one whose
start is the final layout itself, and the chain's DEF is release 1.1's byte
for byte. ``make halt_check_chain`` stands in and passed (4 files equal the
base chain's).

The run repeats the candidate
-----------------------------

Every figure of the four sign-off reports equals that of the candidate run at
e543f45 (run record "Release 1.2 candidate") except the simulators' run
times, and the final DEFs of all four levels are byte for byte the
candidate's. ``--record`` left ``runs/signoff.csv`` unchanged. The commits
between the candidate and the release add the patched hand-off set, the DRC
window list, its cover script and tests, and the bench script's run
selection, and move the spare rule of the scan stitch stage and the clock
check into one shared procedure (``flow/spare_rule.tcl``), after which the
layout rebuilt byte for byte. None changes the RTL, a constraint or a layout
setting.

Figures of the patched block against release 1.1
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``vxu``, this run (release 1.1's layout)
     - ``vxu_halt``, this run
   * - setup at SS, ``func`` and ``shift``
     - at least +40 ps
     - +65.4, +466.5 ps
     - +65.4, +466.6 ps
   * - hold at FF, ``func`` and ``shift``
     - at least +8 ps
     - +11.3, +11.3 ps
     - +9.0, +9.0 ps, on the new scan link from
       ``u_egress.boolean_value[246]`` into ``spare_54_flop0/SI``, a path that
       the patch made; the other paths keep +11.3 ps
   * - cells added, moved, removed (``[frozen]`` and goals)
     - 0
     -
     - 0, 0, 0; placement, base layers, pins and outline unchanged
   * - layers that differ from release 1.1 (``scripts/gds_diff_windows.py``
       of 1699d06 on this run's two GDS files)
     - metal and via only
     -
     - V1 to M7, in 20 of the 21 DRC windows listed for the patch
   * - equivalence (``equiv`` and ``rtl``)
     - proved
     - pass
     - pass
   * - placed cells, utilization, die
     - about 50,000; 53%; at most 34,500 um2
     - 52,766; 53.7%; 34,488 um2
     - unchanged
   * - insertion and skew at every register and SRAM pin (``make
       clock_check``, ``make halt_clock_check``)
     - 350 ps, 80 ps
     - 263.6, 46.6 ps
     - 263.6, 46.6 ps, with the three new sinks
   * - static drop, block; chain; with the block's share
     - 0.5%; 1.5%; 2%
     - 0.250%; 0.467%; 0.698%
     - 0.250%; 0.467%; 0.698%
   * - views against flat timing of the chain, SS, TT, FF
     - within 10 ps
     - 9.14, 6.50, 5.11 ps (``func``)
     - 9.14, 6.50, 5.10 ps (``func``)
   * - chain port budgets timed flat, setup at SS, hold at FF
     - 0
     - +96.2, +16.4 ps
     - +82.5, +16.4 ps
   * - halt-mode step
     - stated, 72 cycles
     -
     - 72 (``bench_halt_mode_step_cycles``)
   * - coverage of lines and branches, and mutants caught (control draw), block
     - 90%; 85%
     - 99.7/99.6%; 100% (95%)
     - 99.7/99.6%; 100% (95%), on the patched RTL
   * - DRC of the block
     - no judged marker
     - 0 in the default draw
     - 0 in the default draw; 0 in twelve draws, which checked all 21
       windows with changed wiring and 232 of 375 in all (run record "DRC of
       the halt patch in the windows with changed wiring")

The chain's flat setup is lower with the patched stages because the register
that the constraints pick for the mean arrival moved from ``u_stage1`` to
``u_stage0`` (run record "Chain of release 1.2"); no path of the patch is
involved.

Timing views, one corner a session
----------------------------------

Each Liberty view of both blocks is written in a session that has loaded only
its own corner's libraries (``flow/views.tcl``). With several corners loaded,
a fast view would take the slow clock-to-output and hide hold misses at the
top. In the patched hand-off set the clock-to-output of ``m_axis_tvalid`` at
the smallest load and slew is 332.5 ps in the SS view, 236.9 ps in TT and
183.9 ps in FF.

Hand-off sets
-------------

``make handoff_timing`` times the base set alone: setup +64.91 ps
(``func``) and +466.53 ps (``shift``) at SS, and hold +11.38 ps in both modes
at FF, within 0.54 ps of sign-off. It passed.

``make halt_handoff_timing`` times the patched set alone: setup +58.56 ps
(``func``) and +466.61 ps (``shift``) at SS, and hold +8.90 and +8.89 ps at
FF, all ports budgeted. Three of the four figures lie within 0.08 ps of
sign-off. The ``func`` setup lies 6.86 ps below sign-off's +65.42, so the
comparison against sign-off fails (it allows 1 ps), and the step exits
non-zero. This is a listed miss of the release, not fixed: the worst path of
the layout tool's timer is ``u_bitmap.sram_address[2]`` through the spare NAND2 of island
49, which OpenROAD's timer reads at +65.42 ps in the same session (run record
"Release 1.2 candidate"), so the gap lies between the two timers on that path
and its figure is the lower one. ``make signoff`` runs the patched set's
timing without the comparison.

The patched set holds the patched GDS, LEF, netlist, Liberty views, SPEF,
SDCs, pin table and spare table; its LEF, pin table and spare places equal
release 1.1's (``make halt_check_lef``, ``make halt_check_lef_pins``).

Pictures
--------

``runs/vxu_halt_patch.png`` shows the patch: the 59 rerouted nets in green
and the 23 spare cells in service in orange, over the cells of the region
around the sequencer and the crossing. ``make halt_picture`` (added at
ec78a0e) drew it from the patched DEF of a build of 3f0d4ae, byte for byte
this run's; the committed picture is reduced to 800 pixels across. The base block's pictures in ``runs/`` are
those of release 1.1, whose layout this run rebuilt unchanged.

What was not run
----------------

No seeded DRC draw of ``vxu``, ``vxu_chain`` or ``vxu_halt_chain`` in this
run; the twelve draws of the patched block are in their own run record. SRAM
timing and power rest on typical-only views and stated powers. The bench,
coverage and mutants of the patched RTL ran in this run as part of
``vxu_halt``'s sign-off; the Verilator bench still does not vary the ring
clock's phase (``tb/README.rst``).
