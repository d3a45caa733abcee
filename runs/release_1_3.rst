Release 1.3
===========

Release 1.3 adds the 1.2 GHz grade ``vxu_1g2`` and its chain
``vxu_1g2_chain`` beside the four levels of release 1.2.1, which it leaves
byte for byte. The grade's synthesis trial, its one layout attempt and its
figures against the base are in run record "1.2 GHz grade". The release run
was made at e5a97f0, and the tag ``v1.3`` stands on the commit that adds this
record, which differs from e5a97f0 only in documents: the integration notes
(section "Choosing a grade"), ``runs/``, and the README.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt all six levels from the sources, ran the sign-off
command on each with ``--record -j 8`` and ran the project's own checks: 92
steps in 164.5 minutes (05:09 to 07:54) on 15 cores, beside seeded DRC draws
of the grade on six to ten other threads. The six sign-off runs took 131 of
those minutes (1,096 to 1,633 s each); synthesis and layout of the grade took
172 s and its chain 28 s. The release bars then ran on the three blocks, one
whole run at a time, and the three hand-off sets and their timing last.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release-13 build
   SIGNOFF_ARGS="--record -j 8" make signoff
   signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL_release    (vxu_1g2, vxu, vxu_halt)
   make grade_handoff grade_handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu_1g2/report.json
   make pictures handoff handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu/report.json
   make halt_handoff halt_handoff_timing HALT_HANDOFF_SIGNOFF=build/signoff/vxu_halt/report.json

Verdicts
--------

::

   PASS  signoff_vxu               1209 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain         1369 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                           not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff_vxu_halt          1162 s  SIGNOFF PASS vxu_halt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_halt_chain    1394 s  SIGNOFF OPEN vxu_halt_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                           not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff_vxu_1g2           1096 s  SIGNOFF PASS vxu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_1g2_chain     1633 s  SIGNOFF OPEN vxu_1g2_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                           not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  halt_handoff_timing         22 s
   91 passed, 1 failed

With the release bars:

::

   SIGNOFF PASS vxu_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_halt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the record check compared each block's figures with
the ones just written and passed: 23 of 23 items (``vxu_1g2``), 22 of 22
(``vxu``) and 23 of 23 (``vxu_halt``).

The one failed step is the patched hand-off set of release 1.2 timed alone
in the layout tool's timer with the comparison against sign-off, the listed
miss of run record "Hand-off timing of the patched block in two timers"; its
figures are those of release 1.2.1 to the last digit, and ``make
halt_handoff_path``, which times the same path with the gate's inputs one by
one, passed. Every other step passed, the grade's 23 among them.

The three chains are open on their four 'tool:' rows of ``signoff/pending``
and on nothing else, each tried again in this run with the sign-off command
1.6d, and failing as its row says:

.. list-table::
   :header-rows: 1

   * - Row
     - ``vxu_chain`` and ``vxu_halt_chain``
     - ``vxu_1g2_chain``
   * - output setup, counted from the chain's clock port (``func``, SS)
     - -199.5 ps at ``m_axis_tdata[124]``
     - -194.4 ps at ``m_axis_tdata[113]``
   * - input hold, the same (``shift``, SS)
     - -237.6 ps at ``s_axis_tdata[65]``
     - -240.3 ps at ``s_axis_tdata[0]``
   * - loaded nets without parasitics of the chain's own
     - 288 of 1,517, the nets across the abutted edge
     - 288 of 1,518, the same nets
   * - M4.W.3 markers in the default draw, on the via pads of the stages'
       SRAMs
     - 12,494
     - 12,615

Their stand-ins passed in ``make signoff``: ``make chain_port_budgets``,
``make flat_timing`` and ``make check_sram_pads``, their ``halt_`` forms, and
their ``grade_`` forms. The chains were not run with the release bars in this
release: the run of ``vxu_1g2_chain`` was stopped 4 s after it started, with
no verdict, so that its cores could go to the grade's DRC draws. With the
bars, release 1.2.1's chains gave SIGNOFF FAIL on exactly these three checks,
since the bars fail an open item.

The layouts
-----------

The final DEF and GDS of ``vxu``, ``vxu_halt`` and their chains are byte for
byte those of release 1.2.1. The grade's synthesis netlist, DEF and GDS, and
its chain's, are byte for byte those of the grade's sign-off runs in run
record "1.2 GHz grade" and of every DRC draw of the grade:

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
   * - ``vxu_1g2``
     - 234636fd7dc6b7916b4c149a1915a7fc3cadb1bec67eb97ede9e55c21caca9d4
     - 08cb8adaf16a9d521e617e0a75e20e7240e2e321c269d87011468433e9d58440
   * - ``vxu_chain``
     - f040cdc7e646b49a208883d74fe1e0d492450ad1a8adddc89771cea3fe61ef19
     - 964150029f06f726cdc72ed92af368b86020186b4b4ecabe1683e46e5f6d86d1
   * - ``vxu_halt_chain``
     - f040cdc7e646b49a208883d74fe1e0d492450ad1a8adddc89771cea3fe61ef19
     - d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3
   * - ``vxu_1g2_chain``
     - b29dd09e15e032c26e9abfed318835954beddf6855b66284f26cd1ac86f805f1
     - dc6785904341d8e2794898d1345a5e411edd1dbdbe0461102c0fda097a2f06d0

The grade's synthesis netlist has sha256
1223e99e3f3b0511a119dda5fa26a4c44a94d049937d1e3fc356af4bb7a9c58a.
``--record`` rewrote ``runs/signoff.csv`` with the same content as before, so
every figure that it keeps for the six levels is unchanged.

Figures of the grade
--------------------

All from this run, and equal to those of run record "1.2 GHz grade":

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2.1 (``vxu_halt``)
     - ``vxu_1g2``
   * - setup at SS, ``func`` and ``shift``
     - at least 0, aim +10 ps
     - +65.4, +466.6 ps at 937.5 ps
     - +54.3, +579.1 ps at 833.3 ps
   * - hold at FF, ``func`` and ``shift``
     - at least +8 ps
     - +9.0, +9.0 ps
     - +11.8, +11.1 ps
   * - hold across the abutted edge at FF, timed flat
     - positive
     - not recorded
     - +74.0 ps (setup at SS +285.9 ps)
   * - insertion and skew at every register and SRAM pin
     - 350, 80 ps
     - 263.6, 46.6 ps
     - 258.5, 60.8 ps
   * - SLVT share
     - at most 35%
     - 4.9% (``vxu``)
     - 8.6%
   * - placed cells, utilization
     - release 1.1's 52,766, 53.7%
     - 52,766, 53.7%
     - 53,618, 54.0%
   * - spare cells
     - about 1.5%
     - 744 (1.41%), 23 in service
     - 768 in 64 islands (1.43%)
   * - power (estimate, SRAM powers as stated)
     - beside the base's
     - 86.0 mW at 1.0667 GHz
     - 97.2 mW at 1.2 GHz
   * - static drop, block and chain
     - 0.5%, 1.5%
     - 0.250%, 0.467%
     - 0.287%, 0.554%
   * - coverage, block
     - 90%
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - mutants, main and control draws
     - 85%, 70%
     - 100%, 95%
     - 100%, 95%
   * - Liberty views against flat timing of the chain, SS, TT, FF
     - within 10 ps
     - 9.14, 6.50, 5.10 ps
     - 7.97, 7.28, 5.22 ps
   * - chain port budgets timed flat, setup at SS and hold at FF
     - at least 0
     - +82.5, +16.4 ps
     - +64.2, +14.9 ps
   * - hand-off set timed alone against sign-off
     - within 1 ps
     - within 0.08 ps but for the listed 6.86 ps
     - within 0.28 ps
   * - DRC of the block, and of the chain's seam windows
     - every window
     - 375 of 375, and 64 of 64
     - 375 of 375, and 64 of 64

Hand-off sets
-------------

``make grade_handoff`` copies the grade's set into ``build/vxu_1g2/handoff``:
the files of the base's set, with the grade's spare tables
(``spares_1g2.rst``, ``spares_1g2.csv``), its constraints at 833.3 ps, and
its GDS (sha256 08cb8ada..., as above). ``make grade_handoff_timing`` times
it alone: setup +54.05 ps (``func``) and +579.09 ps (``shift``) at SS, hold
+11.86 and +11.09 ps at FF, within 0.28 ps of sign-off. It passed.

``make handoff_timing`` (base set) read setup +64.91 and +466.53 ps, hold
+11.38 and +11.38 ps, within 0.54 ps of sign-off, and passed. ``make
halt_handoff_timing`` read setup +58.56 and +466.61 ps, hold +8.90 and +8.89
ps: the ``func`` setup is again 6.86 ps below sign-off, the listed miss, so
the comparison failed as in releases 1.2 and 1.2.1. All figures equal release
1.2.1's.

DRC over every window of the grade
----------------------------------

Run record "1.2 GHz grade", section "DRC over every window", holds the
cover of the grade: 59 full seeded draws of ``vxu_1g2`` checked all 375
windows of the block, and 8 of ``vxu_1g2_chain`` all 64 windows within one
window of the abutted edge, on the GDS files that this run rebuilt byte for
byte. No draw judged a marker. ``make grade_drc_cover`` made the tables
``runs/drc_cover/grade_block.*`` and ``grade_chain.*``.

The draw folders of run record "DRC over every window" had their window files
compressed with gzip in this release, to make room on the disk for the
grade's draws. ``scripts/drc_cover.py`` at e5a97f0 read them as they now are
and wrote ``runs/drc_cover/blocks.csv`` and ``chains.csv`` again, byte for
byte as committed.

What was not run
----------------

The chains' release-bar runs. No DRC draw of the chains away from the abutted
edge. SRAM timing and power rest on typical-only views and stated powers. The
Verilator bench still does not vary the ring clock's phase
(``tb/README.rst``).
