Release 1.2.1
=============

Release 1.2.1 is the layout of release 1.2 with two questions settled: the
DRC of every window of both blocks and of every window along the chains'
abutted edge, and the cause of the one listed miss of the patched hand-off
set. Neither changed the layout. The release run was made at c6b0af0, and the
tag ``v1.2.1`` stands on the commit that adds this record, which differs from
c6b0af0 only in ``runs/`` and the README.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt all four levels from the sources, ran the sign-off
command on each with ``--record -j 8`` and ran the project's own checks: 65
steps in 99 minutes on 15 cores, beside other work. The release bars then ran
on each of the four levels, one whole run at a time, and the pictures, both
hand-off sets and their timing last.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release-121 build
   SIGNOFF_ARGS="--record -j 8" make signoff
   signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL_release    (vxu, vxu_chain, vxu_halt, vxu_halt_chain)
   make pictures handoff handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu/report.json
   make halt_handoff halt_handoff_timing HALT_HANDOFF_SIGNOFF=build/signoff/vxu_halt/report.json

Verdicts
--------

::

   PASS  signoff_vxu               1018 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain         1111 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                           not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff_vxu_halt          1256 s  SIGNOFF PASS vxu_halt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_halt_chain    1200 s  SIGNOFF OPEN vxu_halt_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                           not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  halt_handoff_timing         24 s
   64 passed, 1 failed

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

The one failed step is the patched hand-off set timed alone in the layout
tool's timer with the comparison against sign-off, which fails as the listed
miss says (section "Hand-off sets"). Every other step passed.

The two chains fail on their four 'tool:' rows of ``signoff/pending`` and on
nothing else, each tried again in this run with the sign-off command 1.6d:
output setup -199.5 ps at ``m_axis_tdata[124]`` (``func``, SS) and input hold
-237.6 ps at ``s_axis_tdata[65]`` (``shift``, SS), counted from the chain's
clock port; 288 loaded nets without parasitics of the chain's own, the nets
across the abutted edge; and 12,494 M4.W.3 markers in the default draw's 167
windows, on the via pads inside the stages' SRAMs. Their stand-ins passed:
``make chain_port_budgets``, ``make halt_chain_port_budgets``, ``make
flat_timing``, ``make halt_flat_timing``, ``make check_sram_pads`` and ``make
halt_check_sram_pads``.

The layouts of release 1.2
--------------------------

The final DEF and GDS of all four levels are byte for byte those of release
1.2's release run and of the DRC draws:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF sha256
     - GDS sha256
   * - ``vxu``
     - 09cdec6e20541a513faaa8ebe3e4dd48cf643faf05d34a3d631793eef5ca6dd0
     - 9157e19cea4675f223fe33d486c2e50b74c77b22ec2cd1439c9c03ff83a21ce7
   * - ``vxu_halt``
     - 195b0de141178384f77ef92d3d991a1b2c4e952e1baca70e3467cd75e96b16b4
     - 28316fbff7f6038df65ab2ff1ceac057ea50c965ccbfd5c0d9ec967e74793139
   * - ``vxu_chain``
     - f040cdc7e646b49a208883d74fe1e0d492450ad1a8adddc89771cea3fe61ef19
     - 964150029f06f726cdc72ed92af368b86020186b4b4ecabe1683e46e5f6d86d1
   * - ``vxu_halt_chain``
     - f040cdc7e646b49a208883d74fe1e0d492450ad1a8adddc89771cea3fe61ef19
     - d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3

``--record`` rewrote ``runs/signoff.csv`` with the same content as release
1.2's, so every figure that it keeps is unchanged: setup at SS +65.4 and +466.5 ps (``vxu``), +65.4 and
+466.6 ps (``vxu_halt``); hold at FF +11.3 ps (``vxu``) and +9.0 ps
(``vxu_halt``); drop 0.250% (block) and 0.467% (chain); coverage 99.7% and
99.6%, mutants 100% and 95% at both blocks.

DRC over every window
---------------------

Run record "DRC over every window" holds the cover: 71 full seeded draws of
``drc`` on these layouts checked all 375 windows of ``vxu_halt`` (53 draws)
and of ``vxu`` (7 draws, and 177 windows counted from ``vxu_halt``'s draws
where both GDS files are equal over the window and its eight neighbours), and
all 64 windows within one window of the abutted edge at ``vxu_halt_chain`` (11
draws), counted at ``vxu_chain`` the same way. No draw judged a marker. Every
chain marker in a seam window is an M4.W.3 marker inside an SRAM outline, the
pending 'tool:' row. The windows of the chains away from the seam were not
part of the cover.

Hand-off sets
-------------

``make handoff_timing`` times the base set alone: setup +64.91 ps (``func``)
and +466.53 ps (``shift``) at SS, hold +11.38 ps in both modes at FF, within
0.54 ps of sign-off. It passed.

``make halt_handoff_timing`` times the patched set alone: setup +58.56 ps
(``func``) and +466.61 ps (``shift``) at SS, hold +8.90 and +8.89 ps at FF.
The ``func`` setup lies 6.86 ps below sign-off's +65.42 ps, so the
comparison fails, as in release 1.2. Run record "Hand-off timing of the
patched block in two timers" found the cause: the layout tool's timer takes
the two inputs A1 and B1 of gate ``_50235_`` (OA331x1), which synthesis left
on one net, as switching together, and adds 5.67 ps there with the derate,
0.43 ps at ``spare_49_nand0`` and about 0.7 ps of slew on the path. Sign-off
and OpenROAD's timer take the inputs one by one. ``make halt_handoff_path``
ran in this run: with the inputs timed one by one the layout tool's timer
reads +65.33 ps, 0.09 ps below sign-off, and the step passed. Loads, slews,
wires and tables agree at every pin, so neither the patch nor the set is
wrong, and the miss stays listed against the layout tool's timer.

Pictures
--------

The pictures in ``runs/`` are unchanged, since the layouts are.

What was not run
----------------

No DRC draw of the chains away from the abutted edge. SRAM timing and power
rest on typical-only views and stated powers. The Verilator bench still does
not vary the ring clock's phase (``tb/README.rst``).
