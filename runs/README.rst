Runs
====

Each row is one run of the flow. The commit is the one whose files the run
used. Synthesis times no hold and routes nothing, so those columns stay empty
until a layout stage fills them. WNS and TNS of a synthesis run are at SS with
ideal clocks and wires estimated by fan-out, before any repair. Area counts
standard cells and the eight SRAM macros (10,344 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - `synth_first <synth_first.rst>`_, RVT and LVT
     - 1dea0fa
     - synthesis
     - -153.5
     - -43,882
     - not timed
     - not run
     - not run
     - 16,538
   * - `synth_first <synth_first.rst>`_, LVT and RVT
     - 1dea0fa
     - synthesis
     - -266.6
     - -74,497
     - not timed
     - not run
     - not run
     - 16,427
   * - `synth_first <synth_first.rst>`_, RVT, LVT and SLVT
     - 1dea0fa
     - synthesis
     - -29.9
     - -532
     - not timed
     - not run
     - not run
     - 16,179
   * - `synth_first <synth_first.rst>`_, LVT, RVT and SLVT, ``LANES`` = 2
     - 1dea0fa
     - synthesis
     - -19.2
     - -39
     - not timed
     - not run
     - not run
     - 15,313
   * - `synth_first <synth_first.rst>`_, LVT, RVT and SLVT, ``LANES`` = 4 (kept)
     - 1dea0fa
     - synthesis and equivalence checking
     - -12.9
     - -94
     - not timed
     - not run
     - not run
     - 16,214
   * - `views_chain_provisional <views_chain_provisional.rst>`_, ``vxu_chain`` on a provisional block
     - 737bf27
     - chain GDS, flat timing, sign-off slack, electrical, routing, placement and grid
     - -200.2 (SS, chain ports)
     - -33,780
     - -337.2 (SS, chain ports)
     - 0
     - 0
     - 69,032 (two stage outlines and 55 of chain cells)
   * - `views_chain_routed <views_chain_routed.rst>`_, ``vxu_chain`` on the first routed block
     - 8f65e51
     - chain GDS, flat timing, sign-off slack, electrical, routing, placement, grid and macros
     - -219.5 (SS, chain ports)
     - -30,310
     - -241.2 (SS, chain ports)
     - 0
     - 0
     - 69,032 (two stage outlines and 55 of chain cells)
   * - `chain_port_budgets <chain_port_budgets.rst>`_, ``vxu_chain`` on the rebuilt block
     - e0a2060
     - chain GDS, flat timing, flat port budgets, sign-off slack, electrical, routing, placement, grid and macros
     - -161.1 (SS, chain ports by the views), -32.9 flat at ``rst_n``
     - -22,610
     - -236.2 (SS, chain ports by the views), +10.6 flat
     - 0
     - 0
     - 69,031 (two stage outlines and 55 of chain cells)
   * - `route_first <route_first.rst>`_, first layout, without the port buffer
     - eeb4074, less its port buffer step
     - routed, sign-off slack, electrical and clocks
     - +23.8 (SS, sign-off)
     - 0
     - +7.2 (FF, shift, sign-off)
     - 0 edges short of tracks
     - 0
     - not measured
   * - `route_first <route_first.rst>`_, hold margin 5 ps
     - eeb4074, hold margin 5 ps
     - detailed routing
     - +27.8 (SS, flow)
     - 0
     - +3.8 (FF, flow)
     - 0 edges short of tracks
     - 0
     - not measured
   * - `route_first <route_first.rst>`_, hold margin 15 ps (kept)
     - fb3709d
     - routed, ECO, GDS, sign-off slack, electrical, clocks, placement, grid, routing, DRC and LVS
     - +44.3 (SS, sign-off)
     - 0
     - +6.3 (FF, shift, sign-off)
     - 0 edges short of tracks
     - 0
     - 18,151
   * - `scan_end <scan_end.rst>`_, chains ended on an AND2 with ``scan_en``
     - 8cab63d
     - routed and ECO, reset and scan checks, equivalence checking
     - +26.6 (SS, flow)
     - 0
     - +10.3 (FF, flow)
     - 0 edges short of tracks
     - 0
     - 18,490
   * - `signoff_first <signoff_first.rst>`_, whole sign-off of the first layout
     - 6e619dd
     - whole sign-off run, SIGNOFF FAIL (netlist reader, bench)
     - +44.3 (SS, sign-off)
     - 0
     - +6.3 (FF, shift, sign-off)
     - 0 edges short of tracks
     - 0
     - 18,151
   * - `signoff_vxu_final <signoff_vxu_final.rst>`_, before the small SRAMs' grid
     - 54b8cbe
     - whole sign-off run, SIGNOFF FAIL (crossings, drop 0.525%)
     - +34.3 (SS, sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0 edges short of tracks
     - 0
     - 18,376
   * - `signoff_vxu_final <signoff_vxu_final.rst>`_, frozen RTL, small SRAMs' grid
     - 9f82076
     - whole sign-off run, SIGNOFF PASS
     - +40.7 (SS, sign-off)
     - 0
     - +8.1 (FF, shift, sign-off)
     - 0 edges short of tracks
     - 0
     - 18,229
   * - `block_drc_draws <block_drc_draws.rst>`_, mirrored SRAM straps, five DRC draws
     - f136350
     - routed and ECO, partial sign-off (timing, placement, DRC)
     - +50.8 (SS, sign-off)
     - 0
     - +11.7 (FF, sign-off)
     - 0 edges short of tracks
     - 0 judged in 5 draws (178 of 375 windows)
     - 18,391
   * - `chain_scan_ports <chain_scan_ports.rst>`_, views with the scan arcs, ``vxu_chain``
     - 21195f0
     - chain to GDS, flat timing in both modes, partial sign-off of the chain
     - +70.7 (SS, flat port budgets)
     - 0 (flat)
     - +12.1 (FF, flat port budgets)
     - not reported
     - not run
     - 78,382 (die)
   * - `chain_sram_pads <chain_sram_pads.rst>`_, M4 markers of the chain
     - 8533db6
     - DRC of the chain, stopped after 90 of 167 windows
     - not timed
     - not timed
     - not timed
     - not reported
     - M4.W.3 only (4,868 in the marker files)
     - 78,382 (die)
   * - `chain_mutants <chain_mutants.rst>`_, chain bench computing in both stages
     - 779274b
     - bench, coverage and mutants of both levels
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - `release_1_0 <release_1_0.rst>`_, release 1.0 from a clean clone
     - dd51193
     - both levels to GDS, whole sign-off of each with ``--record`` and with ``--release``, own checks; ``vxu`` SIGNOFF PASS, ``vxu_chain`` SIGNOFF OPEN (FAIL under the release bars)
     - +50.8 (SS, sign-off)
     - 0
     - +11.7 (FF, sign-off)
     - 0 edges short of tracks
     - 0 judged at the block; M4.W.3 only at the chain (12,494, a pending row)
     - 18,391
   * - `release_1_0_1 <release_1_0_1.rst>`_, release 1.0.1 from a clean clone: hand-off SDCs that stand alone, views from OpenROAD's extraction
     - ae16b48
     - both levels to GDS, whole sign-off of each with ``--record`` and with ``--release``, own checks, hand-off timing; ``vxu`` SIGNOFF PASS, ``vxu_chain`` SIGNOFF OPEN (FAIL under the release bars)
     - +50.8 (SS, sign-off); hand-off set alone +50.3
     - 0
     - +11.7 (FF, sign-off); hand-off set alone +12.0
     - 0 edges short of tracks
     - 0 judged at the block; M4.W.3 only at the chain (12,494, a pending row)
     - 18,391
   * - `spare_cells <spare_cells.rst>`_, spare stage with the spare rules of the checks
     - 6f005e1
     - routed and ECO, sign-off without the bench (separate LVS and DRC runs), own checks, views and chain
     - +65.4 (SS, sign-off)
     - 0
     - +11.3 (FF, sign-off)
     - 0 edges short of tracks
     - 0 judged in the default draw
     - 18,392
   * - `release_1_1 <release_1_1.rst>`_, release 1.1 from a clean clone: spare cells
     - 15886f8
     - both levels to GDS, whole sign-off of each with ``--record`` and with ``--release``, own checks, hand-off timing; ``vxu`` SIGNOFF PASS, ``vxu_chain`` SIGNOFF OPEN
     - +65.4 (SS, sign-off); hand-off set alone +64.9
     - 0
     - +11.3 (FF, sign-off); hand-off set alone +11.4
     - 0 edges short of tracks
     - 0 judged at the block; M4.W.3 only at the chain (12,494, a pending row)
     - 18,392
   * - `halt_eco <halt_eco.rst>`_, release 1.2 on the spare cells of release 1.1
     - 7fdad68
     - metal-only patch to GDS, sign-off of ``vxu_halt`` with frozen, equiv, rtl, structure, slack, clocks, routing, lvs, placement, bench and goals
     - +65.4 (SS, sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - not reported
     - not run; router 0
     - 34,488 (die)
   * - `halt_chain <halt_chain.rst>`_, ``vxu_halt_chain`` on the patched block of release 1.2
     - 37c2da2
     - patched views, chain to GDS, flat timing in both modes, flat port budgets, partial sign-off of the chain
     - +82.5 (SS, flat port budgets)
     - 0 (flat)
     - +16.4 (FF, flat port budgets)
     - not reported
     - M4.W.3 only (12,494, a pending row)
     - 78,382 (die)
   * - `halt_drc_windows <halt_drc_windows.rst>`_, release 1.2, DRC draws over the windows with changed wiring
     - 7fdad68 (layout), ff7409a (window list), 1699d06 (cover and XOR)
     - twelve ``drc`` draws of ``vxu_halt``, default and seeds 1 to 9, 17 and 18 (seeds 6 to 18 on the build of 3f0d4ae); GDS XOR against release 1.1 at 1699d06
     - not timed
     - not timed
     - not timed
     - not reported
     - 0 judged in 12 draws (232 of 375 windows); all 21 windows with changed wiring checked; the GDS differs from release 1.1's in 20 of them only
     - 34,488 (die)
   * - `release_1_2_candidate <release_1_2_candidate.rst>`_, all four levels from a clean clone with the halt patch
     - e543f45
     - four levels to GDS, whole sign-off of each with ``--record``, own checks (56 steps), release bars on ``vxu_halt`` and ``vxu_halt_chain``; ``vxu`` and ``vxu_halt`` SIGNOFF PASS, the chains SIGNOFF OPEN
     - +65.4 (SS, sign-off, both blocks)
     - 0
     - +9.0 (FF, ``vxu_halt``, a path of the patch); +11.3 (``vxu``)
     - 0 edges short of tracks
     - 0 judged at the blocks; M4.W.3 only at the chains (12,494 each, a pending row)
     - 18,392
   * - `release_1_2 <release_1_2.rst>`_, release 1.2 from a clean clone, tag ``v1.2``
     - 3f0d4ae
     - four levels to GDS, whole sign-off of each with ``--record``, own checks (60 steps), release bars on all four levels, both hand-off sets; ``vxu`` and ``vxu_halt`` SIGNOFF PASS (and with the bars), the chains SIGNOFF OPEN on their 'tool:' rows (FAIL with the bars)
     - +65.4 (SS, sign-off, both blocks)
     - 0
     - +9.0 (FF, ``vxu_halt``, a path of the patch); +11.3 (``vxu``)
     - 0 edges short of tracks
     - 0 judged at the blocks; M4.W.3 only at the chains (12,494 each, a pending row)
     - 18,392
   * - `halt_handoff_path <halt_handoff_path.rst>`_, the patched hand-off set's worst path in two timers
     - 21d8c46
     - ``make halt_handoff_path`` on the hand-off set of the build of 3f0d4ae: OpenROAD's timer, the layout tool's timer, and the layout tool's timer with a gate's inputs timed one by one
     - +58.56 (SS, layout tool's timer); +65.33 (inputs one by one); +65.42 (OpenROAD's timer and sign-off)
     - not timed
     - not timed
     - not run
     - not run
     - 34,488 (die)
   * - `drc_cover <drc_cover.rst>`_, DRC over every window
     - 7ddcf99 (layout), 33c69fd and 1ba9050 (tables)
     - 71 full seeded ``drc`` draws: 53 of ``vxu_halt``, 7 of ``vxu``, 11 of ``vxu_halt_chain``; 400 seeds of ``vxu_halt`` and 39 of the chain read
     - not timed
     - not timed
     - not timed
     - not reported
     - 0 judged; all 375 windows of both blocks checked; all 64 of the chains' seam windows, M4.W.3 only, every marker inside an SRAM
     - 34,488 (die)
   * - `release_1_2_1 <release_1_2_1.rst>`_, release 1.2.1 from a clean clone, tag ``v1.2.1``
     - c6b0af0
     - four levels to GDS, whole sign-off of each with ``--record -j 8``, own checks (64 of 65 steps, the patched hand-off set against sign-off failing as listed), release bars on all four levels, both hand-off sets; layouts of release 1.2 byte for byte
     - +65.4 (SS, sign-off, both blocks)
     - 0
     - +9.0 (FF, ``vxu_halt``, a path of the patch); +11.3 (``vxu``)
     - 0 edges short of tracks
     - 0 judged at the blocks (and in all their windows, run record "DRC over every window"); M4.W.3 only at the chains (12,494 each, a pending row)
     - 18,392
   * - `grade_1g2 <grade_1g2.rst>`_, the 1.2 GHz grade: synthesis trial, first layout, sign-off of both levels
     - f3fb977
     - synthesis at 833.3 ps (-130.6 ps, lane multiply -70.5 ps), layout to GDS, whole sign-off of both levels, again with ``--record`` at ccf1495: ``vxu_1g2`` SIGNOFF PASS, ``vxu_1g2_chain`` SIGNOFF OPEN on its 'tool:' rows
     - +54.3 (SS, sign-off)
     - 0
     - +11.1 (FF, ``shift``)
     - 42 at placement; 0 router violations
     - 0 judged in the default draw and in 21 seeded draws (304 of 375 windows); the cover is under way
     - 18,511
   * - `release_1_3 <release_1_3.rst>`_, release 1.3 from a clean clone, tag ``v1.3``
     - e5a97f0
     - six levels to GDS, whole sign-off of each with ``--record -j 8``, own checks (91 of 92 steps, the patched hand-off set against sign-off failing as listed), release bars on the three blocks, three hand-off sets; layouts of release 1.2.1 and of the grade's sign-off byte for byte
     - +54.3 (SS, sign-off, ``vxu_1g2``); +65.4 (``vxu``, ``vxu_halt``)
     - 0
     - +11.1 (FF, ``vxu_1g2``); +9.0 (``vxu_halt``); +11.3 (``vxu``)
     - sign-off's routing check passes at the three blocks
     - 0 judged at the blocks; all 375 windows of ``vxu_1g2`` and its chain's 64 seam windows checked by 59 and 8 seeded draws; M4.W.3 only at the chains (12,494, 12,494 and 12,615, a pending row)
     - 18,511 (``vxu_1g2``)
   * - `compact_outline <compact_outline.rst>`_, the compact outline: placement and global route against the base
     - 711448a
     - placement and global route of ``vxu_compact`` beside the base's, at 8 threads; timing at SS with scan, clock gates, OCV and uncertainty in
     - -20.8 (placed, ideal clocks); +48.8 after global route
     - 0 after global route
     - +15.0 (FF, after global route)
     - 482 tracks of the adjusted capacity (M3, M5, M6, M7), at three channel mouths; 0 edges short of real tracks
     - not run
     - 18,543
   * - `compact_outline <compact_outline.rst>`_, attempt 1: routing and sign-off of both levels
     - 711448a
     - routed with 0 violations, GDS, views; ``vxu_compact`` SIGNOFF PASS with ``--record``; the chain open on its 'tool:' rows, and its port budgets timed flat 23.6 ps short at ``rst_n``
     - +57.9 (SS, sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 0 router violations
     - 0 judged in the default draw; M4.W.3 only at the chain (13,085)
     - 18,543
   * - `compact_outline <compact_outline.rst>`_, attempt 2: the reset's port buffer taken out by the ECO stage
     - 0a52e21
     - routed layout after the ECO stage, GDS, views, hand-off set; whole sign-off of both levels with ``--record``: ``vxu_compact`` SIGNOFF PASS, ``vxu_compact_chain`` SIGNOFF OPEN on its four 'tool:' rows; own checks of the derivative
     - +57.9 (SS, sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 0 router violations
     - 0 judged in 20 seeded draws of the block (252 of 315 windows); M4.W.3 only at the chain (13,085, a pending row)
     - 18,543
   * - `ingress_bypass <ingress_bypass.rst>`_, the four blocks laid out again after the change in ingress, first layouts at placement density 0.62
     - eb50ac2
     - routed layouts, GDS and views of all four blocks and their chains; the base's placement fails the band's congestion gate in CI
     - +57.2 (SS, ``vxu``, layout report)
     - 0
     - +11.2 (FF, ``vxu``, layout report)
     - M6 in the south band 1 track over in one gcell (``vxu``); 0 router violations
     - 0 judged in the default draw of ``vxu`` (a run not counted)
     - 18,606 (``vxu``)
   * - `ingress_bypass <ingress_bypass.rst>`_, the base at placement density 0.60, the others as before; whole sign-off of all eight levels with ``--record``
     - 115aba2
     - whole sign-off of eight levels: the four blocks SIGNOFF PASS, the four chains SIGNOFF OPEN on their 'tool:' rows; own checks of every block
     - +62.3 (SS, ``vxu``, sign-off); +54.0 (``vxu_1g2``)
     - 0
     - +9.0 (FF, ``vxu``, sign-off)
     - 0 in the band; 0 router violations
     - 0 judged in each block's default draw; M4.W.3 only at the chains (pending rows)
     - 18,542 (``vxu``)

Release history
---------------

Release 1.3 is tag ``v1.3``, whose release run was made at e5a97f0 (run
record "Release 1.3"). The tag adds only documents to that commit: the run's
record, the integration notes' section "Choosing a grade", ``runs/`` and the
README. From a clean clone, ``make signoff`` rebuilt all six levels from the
sources to GDS, ran the sign-off command on each and ran the project's own
checks, 91 of 92 steps passing in 164.5 minutes. The one that fails is the
patched hand-off set's timing against sign-off, the listed miss of run record
"Hand-off timing of the patched block in two timers". The three blocks gave
SIGNOFF PASS, also with the release bars, and the three chains SIGNOFF OPEN
on their four 'tool:' rows each. The four levels of release 1.2.1 were
rebuilt byte for byte with every figure unchanged.

Release 1.3 adds the 1.2 GHz grade ``vxu_1g2`` and its chain
``vxu_1g2_chain``. The grade is a layout of its own of release 1.2's RTL,
unchanged, at 833.3 ps, with the outline, pins, spare rule and flow of
release 1.1. Its outer SRAMs keep 1.08 um from the west and east edges, so
the SRAMs of abutted instances stand 2.16 um apart instead of meeting. The
one layout attempt met the period with +54.3 ps of setup at SS and +11.1 ps
of hold at FF (run record "1.2 GHz grade"), and the release run rebuilt it
byte for byte. Its stream port budgets of 413.3 ps are met within the setup
slack (run record "Release 1.3"). Everything of the grade sits in its own
files (``grade/``, ``constraints/vxu_1g2_*.sdc``, ``signoff/vxu_1g2*.toml``,
``doc/spares_1g2.*``), and ``make grade_handoff`` gives its hand-off set in
``build/vxu_1g2/handoff``. Its DRC cover is complete, with 59 seeded draws
over all 375 windows of the block and 8 draws over all 64 seam windows of
the chain, and no judged marker (run record "Release 1.3").

.. image:: vxu_1g2_routed.png
   :alt: routed vxu_1g2

Release 1.2.1 is tag ``v1.2.1``, whose release run was made at c6b0af0 (run
record "Release 1.2.1"). It rebuilt the layouts of release 1.2 byte for byte
and measured each of release 1.2's figures again, unchanged. It adds the DRC
of every window of both blocks and of every window along the chains' abutted
edge (run record "DRC over every window"). At ``vxu_halt`` 53 seeded draws
checked all 375 windows. At ``vxu`` 7 seeded draws checked 198 windows, and
the other 177 count from the draws of ``vxu_halt``, where both GDS agree.
Eleven full draws of ``vxu_halt_chain`` checked the 64 windows within one
window of the abutted edge, which count at ``vxu_chain`` by GDS comparison.
No draw judged a marker. The release also found the cause of the patched
hand-off set's timing miss in the layout tool's timer (run record "Hand-off
timing of the patched block in two timers").

Release 1.2 is commit 3f0d4ae (tag ``v1.2``). From a clean clone at that
commit, ``make signoff`` rebuilt all four levels from the sources to GDS, ran
the sign-off command on each and ran the project's own checks, 60 of 60 steps
(run record "Release 1.2"). It adds halt on overflow, ``CONTROL`` bit 2, which
stops a program at its first overflow (interface specification, section Halt
on overflow). The change is metal-only, on the spare cells of release 1.1, so
the patched block ``vxu_halt`` and its chain ``vxu_halt_chain`` stand beside
the unchanged block ``vxu`` and chain ``vxu_chain``. The RTL and testbench
change is a patch in ``eco/``. The layout patch wires in 20 spare gates and 3
spare flops and adds, moves or removes no cell (``[frozen]``: placement, base
layers, pins and outline unchanged). Its GDS differs from release 1.1's only
on V1 to M7, in 20 of the 21 DRC windows with changed wiring (run records
"Halt on overflow", "DRC of the halt patch in the windows with changed
wiring" and "Release 1.2"), and ``make halt_layout_equivalence`` proves its
netlist against the patched RTL. Hold at FF is +9.0 ps on the new scan link
into ``spare_54_flop0``, a path of the patch, and +11.3 ps elsewhere. With
the release bars ``vxu_halt`` gives SIGNOFF PASS and ``vxu_halt_chain``
SIGNOFF FAIL on the same three checks as ``vxu_chain``.

.. image:: vxu_halt_patch.png
   :alt: patch of release 1.2

The picture shows the patch, with the 59 rerouted nets in green and the 23
spare cells in service in orange, over the cells around the sequencer and the
ring crossing. ``make halt_picture`` draws it from the patched DEF, and the
committed copy is reduced to 800 pixels across (run record "Release 1.2").

Release 1.1 is commit 15886f8 (tag ``v1.1``, run record "Release 1.1"). It
adds 744 spare cells in 62 islands for a metal-only change (run record "Spare
cells", and "Neston-VXU spare cells" in ``doc/``). Its figures of ``vxu``
come from the release run at 15886f8, and the release run of 1.2 measured
each of them again, to the last digit. At ``vxu`` the stream port budgets
are met within the setup slack (run records "Release 1.1" and "Release
1.3"), the outline of 241.92 x 142.56 um gives an aspect of 1.697, and a
pass-through column takes 3 cycles in one stage and 6 in two.

Release 1.0.1 is commit ae16b48 (tag ``v1.0.1``, run record "Release 1.0.1"),
whose hand-off SDCs stand alone. Release 1.0 is commit dd51193 (tag ``v1.0``,
run record "Release 1.0"). Its RTL froze at commit 2d87956 and took two
later changes that the flat timing of the chain called for (run record "RTL
freeze").
