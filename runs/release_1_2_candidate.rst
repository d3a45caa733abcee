Release 1.2 candidate
=====================

Release 1.2 adds halt on overflow as a metal-only change on the spare cells
of release 1.1 (run record "Halt on overflow"). This record is the run that
would make it: commit e543f45 cloned into an empty folder with an empty build
folder, and ``make signoff``, which rebuilt all four levels from the sources,
the patch included, ran the sign-off command on each with ``--record`` and
ran the project's own checks, 56 steps in 75 minutes on 15 cores. The release
bars then ran on the two levels of the patch. It is not the release: later
commits add the hand-off set of the patched block, the DRC window list and
the bench script's run selection, and the release bars on ``vxu`` and
``vxu_chain`` and a release run at the final commit did not run in this
session, so no tag was set.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release-12 build
   SIGNOFF_ARGS=--record make signoff
   signoff run signoff/vxu_halt.toml --release --out build/signoff/vxu_halt_release
   signoff run signoff/vxu_halt_chain.toml --release --out build/signoff/vxu_halt_chain_release

Verdicts
--------

::

   PASS  signoff_vxu              1012 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain         874 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                          not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff_vxu_halt          740 s  SIGNOFF PASS vxu_halt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_halt_chain    727 s  SIGNOFF OPEN vxu_halt_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                          not applicable: frozen, antenna, rebuilt, faults, record
   56 passed, 0 failed

With the release bars:

::

   SIGNOFF PASS vxu_halt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu_halt_chain (not signed off): 27 passed; failed: drc, parasitics, slack;
       not applicable: frozen, antenna, rebuilt, faults

Under the release bars ``vxu_halt``'s record check compared its figures with
the ones just written and passed (23 of 23 items), and the chain failed on
the same three checks that are open without the bars.

Both chains are open on their 'tool:' rows only: output setup -199.5 ps at
``m_axis_tdata[124]`` and input hold -233.8 ps, counted from the chain's
clock port; 288 of 1,517 loaded nets without parasitics of the chain's own;
12,494 M4.W.3 markers on the via pads inside the stages' SRAMs.

``vxu_halt_chain`` has no ``[frozen]`` table, although the plan asks for one:
the command refuses it ("frozen.start is the final layout itself"), since the
chain's DEF is byte for byte that of release 1.1. ``make halt_check_chain``
stands in and passed: the chain's netlists, DEF and SPEF equal release 1.1's,
and its GDS differs only by the patched stages'.

Figures of the patched block against release 1.1
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``vxu``, release 1.1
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
   * - equivalence (``equiv`` and ``rtl``)
     - proved
     - pass
     - pass: the final netlist equals the resynthesized patched RTL, and
       the RTL with 734 lane points on random cycles
   * - placed cells, utilization, die
     - about 50,000; 53%; at most 34,500 um2
     - 52,766; 53.7%; 34,488 um2
     - unchanged
   * - insertion and skew at every register and SRAM pin (``make
       halt_clock_check``)
     - 350 ps, 80 ps
     - 263.6, 46.6 ps
     - 263.6, 46.6 ps, 10,346 pins with the three new sinks
   * - static drop, block; chain; with the block's share
     - 0.5%; 1.5%; 2%
     - 0.250%; 0.467%; 0.698%
     - 0.250% at 86.0 mW; 0.467% at 172.2 mW; 0.698%
   * - views against flat timing of the chain, SS, TT, FF
     - within 10 ps
     - 9.14, 6.50, 5.11 ps (``func``)
     - 9.14, 6.50, 5.10 ps (``func``), 7.48, 6.50, 5.10 ps (``shift``)
   * - chain port budgets timed flat, setup at SS, hold at FF
     - 0
     - +96.2, +16.4 ps
     - +82.5, +16.4 ps
   * - hold across the abutted edge at FF
     - positive
     - +76.3 ps
     - +76.3 ps
   * - halt-mode step
     - stated, 72 cycles
     -
     - 72 (``bench_halt_mode_step_cycles``)
   * - coverage and mutants of the patched RTL, block; chain
     - 90%; 85% and 70%
     - 99.7/99.6%, 100/95%; 98.9/98.7%, 90/90%
     - 99.7/99.6%, 100/95%; 98.8/98.5%, 90/90%

The chain's flat setup fell from +96.2 to +82.5 ps because the register that
the constraints pick for the mean arrival moved from ``u_stage1`` to
``u_stage0``, which costs the ``u_stage1`` stream outputs 15.8 ps of clock
reconvergence credit (run record "Chain of release 1.2"); no path of the
patch is involved.

Hand-off set of the patched block
---------------------------------

``make halt_handoff`` and ``make halt_handoff_timing`` came after this
commit and ran on the build of the working copy at 233bf2b, not in this run.
The set holds the patched GDS, views, netlist, SPEF and SDCs; its LEF, pin
table and spare places equal release 1.1's. Timed alone it gave setup
+58.56 ps at SS (``func``) and +466.61 ps (``shift``), and hold +8.90 and
+8.89 ps at FF, all ports budgeted. The setup figure is 6.9 ps below
sign-off's +65.42: the worst path of our timer is
``u_bitmap.sram_address[2]``, through the spare NAND2 of island 49, which
OpenROAD's timer reads at +65.42 ps in the same session, so the gap lies
between the two timers on that path.

What was not run
----------------

The release bars on ``vxu`` and ``vxu_chain`` at this commit (the two levels
are release 1.1's: their synthesized netlist, final DEF, Liberty views and
chain DEF equal those of the release 1.1 run byte for byte, and release 1.1
passed the bars at 15886f8), a release run at the final
commit, and the tag. DRC of five windows of the block that hold changed
wiring: six draws covered 16 of the 21 (run record "DRC of the halt patch in
the windows with changed wiring").
