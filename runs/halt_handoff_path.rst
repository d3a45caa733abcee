Hand-off timing of the patched block in two timers
==================================================

Timed alone in the layout tool's timer, the patched hand-off set of release
1.2 reads setup at SS in ``func`` 6.86 ps below sign-off: +58.56 ps against
+65.42 ps (run record "Release 1.2"). The worst path of that timer runs from
``u_sequencer.queue_entries[0].stored[51]`` through the spare NAND2 of island
49 (``spare_49_nand0``) to ``u_bitmap.sram_address[2]``. OpenROAD's timer
reads sign-off's figure on the same set. We compared the two timers on that
path stage by stage to find where the 6.86 ps arise.

``make halt_handoff_path`` reads the hand-off folder three times, each in a
session of its own (``scripts/handoff_timing.tcl``), and reports the worst
setup path through ``spare_49_nand0/Y`` with the load, slew and delay at every
pin: in OpenROAD's timer, in the layout tool's timer as it stands, and in the
layout tool's timer with the inputs of a gate timed one by one
(``tools/timer_inputs_one_by_one.tcl``). ``scripts/compare_paths.py`` lines
the reports up pin by pin. It ran at 21d8c46 on the hand-off set of the build
of 3f0d4ae, whose DEF is byte for byte the release run's::

   compare_paths: 75 stages, slack 65.424 (openroad) and 58.562 (layout) ps, difference -6.862 ps
   compare_paths: +5.669 ps at _50235_/Y (OA331x1_ASAP7_75t_R, cell)
   compare_paths: 75 stages, slack 65.424 (openroad) and 65.332 (layout_one_by_one) ps, difference -0.092 ps
   compare_paths: PASS
   beside sign-off: func SS setup 65.332 ps, sign-off 65.424 ps, difference -0.092

Where the difference lies
-------------------------

Both timers see the same net loads, the same reduced wire models and the same
table values at every stage. The 6.86 ps come from one modelling choice. Gate
``_50235_`` (OA331x1) has net ``_16841_`` on two of its inputs, A1 and B1, as
synthesis left it in release 1.1's netlist. The layout tool's timer times
inputs that carry one signal as switching together, and adds 5.40 ps to the
gate's falling delay (5.67 ps with the 5% late derate), with a slower output
slew that costs the next two gates 0.31 ps more. The same model adds 0.43 ps
at ``spare_49_nand0`` and about 0.1 ps at each of a few other gates. Sign-off and OpenROAD's timer take each input alone.
The delay calculation of both timers on this gate is in
``tools/logs/halt_handoff_path.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (fF)
     - Input slew (ps), OpenROAD, layout tool
     - Delay (ps), OpenROAD, layout tool
     - Difference (ps)
   * - ``spare_49_nand0/Y`` (NAND2x1)
     - 2.758
     - 43.0, 44.6
     - 36.151, 36.580
     - +0.429
   * - ``_50235_/Y`` (OA331x1, A1 and B1 on one net)
     - 0.540
     - 40.9, 40.8
     - 63.623, 69.292
     - +5.669
   * - the other gates of the launch path
     -
     -
     -
     - +0.672 in all
   * - launch clock, port and first wire together
     -
     -
     -
     - -0.008
   * - capture clock, pessimism removal and library setup
     -
     -
     -
     - -0.105
   * - slack
     -
     -
     - 65.424, 58.562
     - -6.862

The input port ``clk`` shows -5.36 ps and the first clock wire +5.35 ps
because the two timers book the driving cell's delay to different stages;
together they agree within 0.01 ps.

With the inputs of a gate timed one by one, the layout tool's timer reads
+65.33 ps, 0.09 ps below sign-off. So the net and its parasitics are well
formed, no load or pin is missing from the hand-off set, and the spare NAND2
drives a 2.76 fF load that a stronger spare would not change by more than its
own 0.43 ps. The difference is the layout tool's own delay calculation, and
neither the patch nor the hand-off set is changed for it.

What stands
-----------

The miss stays listed. ``make signoff`` now runs ``make halt_handoff_timing``
with the comparison against sign-off, which fails while the layout tool's
timer reads 6.86 ps less, and ``make halt_handoff_path`` after it, which shows
the cause and passes within 1 ps with the inputs timed one by one. A chip
team whose timer models inputs switching together should expect the same
6.86 ps on this path, still with +58.56 ps of setup. Only this path, at SS in
``func``, was compared stage by stage; the base set and the other three
figures of the patched set lie within 0.54 ps of sign-off.
