Release 1.1
===========

Release 1.1 is commit 15886f8 (tag ``v1.1``). It adds 744 spare cells in 62
islands to the block for a metal-only change (run record "Spare cells"),
repairs setup to 40 ps at SS, and takes the views' OCV addition for rising
and falling inputs apart. The RTL is that of release 1.0. Its database is the
base of the metal-only change of release 1.2, and it rebuilt here from the
commit alone: the block's sign-off figures equal, to the last digit, those of
the layout that run record "Spare cells" measured in another build folder.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt both levels, ran the sign-off command on each with
``--record`` and ran the project's own checks, 31 steps in 46 minutes on 15
cores. The release bars then ran on each level from the same build, and the
pictures, the hand-off set and the hand-off timing last.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release-11 build
   SIGNOFF_ARGS=--record make signoff
   signoff run signoff/vxu.toml --release --out build/signoff/vxu_release
   signoff run signoff/vxu_chain.toml --release --out build/signoff/vxu_chain_release
   make pictures handoff handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu/report.json

Verdicts
--------

::

   PASS  signoff_vxu        1087 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain  1045 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                    not applicable: frozen, antenna, rebuilt, faults, record
   31 passed, 0 failed

With the release bars:

::

   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu_chain (not signed off): 27 passed; failed: drc, parasitics, slack;
       not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compared the block's figures with
the ones just written and passed (22 of 22 items).

The chain's open items are its four 'tool:' rows of ``signoff/pending`` and
nothing else: output setup -199.5 ps at ``m_axis_tdata[124]`` (``func``, SS)
and input hold counted from the chain's clock port, 288 of 1,517 loaded nets
without parasitics of the chain's own, and 12,494 M4.W.3 markers on the via
pads inside the stages' SRAMs. Their stand-ins pass in this run.

Figures against release 1.0.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0.1
     - Release 1.1
   * - setup at SS, ``func`` and ``shift``
     - at least +40 ps
     - +50.8, +468.6 ps
     - +65.4, +466.5 ps
   * - hold at FF, ``func`` and ``shift``
     - at least +8 ps
     - +11.7, +11.7 ps
     - +11.3, +11.3 ps
   * - placed cells (744 spares and 124 tie cells among them)
     - about 50,000
     - 52,466
     - 52,766
   * - utilization
     - 53%
     - 53.7%
     - 53.7%
   * - die area, outline
     - at most 34,500 um2, aspect 1.7
     - 34,488 um2, 241.92 x 142.56 um
     - unchanged
   * - insertion and skew at every register and SRAM pin (``make
       clock_check``)
     - 350 ps, 80 ps
     - 278.3, 58.9 ps
     - 263.6, 46.6 ps
   * - SLVT share
     - at most 35%
     - 6.8%
     - 4.9%
   * - static drop, block share
     - 0.5%
     - 0.250% at 86.4 mW
     - 0.250% at 86.0 mW
   * - static drop of the chain, and with the block's share
     - 1.5%, 2%
     - 0.496%, 0.746%
     - 0.467% at 172.2 mW, 0.698%
   * - views against flat timing, SS, TT, FF
     - within 10 ps
     - 8.49, 5.49, 4.70 ps (both modes)
     - 9.14, 6.50, 5.11 ps (``func``), 7.48, 6.49, 5.11 ps (``shift``)
   * - chain port budgets timed flat, setup at SS, hold at FF
     - 0
     - +63.5, +14.6 ps
     - +96.2, +16.4 ps (``shift``; +16.9 in ``func``)
   * - hold across the abutted edge at FF, timed flat
     - positive
     - +84.3 ps
     - +76.3 ps (``_0217_``)
   * - scan links from stage 0 into stage 1, hold at FF
     - 0
     - +185.0 ps
     - +182.3 ps
   * - hand-off set timed alone, setup at SS and hold at FF against sign-off
     - within 1 ps
     - within 0.52 ps
     - within 0.54 ps
   * - coverage, block and chain; mutants, block and chain
     - 90%; 85% and 70%
     - 99.7/99.6%, 98.9/98.7%; 100/95%, 90/90%
     - the same

Setup rose with the repair margin; hold at FF fell by 0.3 ps and stays above
the floor of 8 ps; the tree was rebuilt over the new placement, with less
insertion and skew; the views moved with the OCV change and the new
placement, and stay within 10 ps. Run record "Spare cells" gives the causes.

The block's DRC
---------------

The default draw ran on 75 of the 375 windows and judged no marker (62,294
markers in the 13 rules that stock blocks break too). The six draws of run
record "Block DRC over six window draws" covered 187 windows, but of the
layout of release 1.0; on this layout only the default draw has run. The 188
windows that no draw has reached stay open, as the README lists.

Pictures and hand-off set
-------------------------

``runs/vxu_routed.png``, ``runs/vxu_clock_tree.png`` and ``runs/vxu_spares.png``
are this run's pictures (``make pictures``). ``make handoff_timing`` after the
release bars gave setup +64.91 ps (``func``) and +466.53 ps (``shift``) at SS
and hold +11.38 ps in both modes at FF, within 0.54 ps of sign-off.

What was not run
----------------

No seeded DRC draw of the block; the chain's deck ran on 167 of its 832
windows. SRAM timing and power rest on typical-only views and stated powers.
The bench, coverage and mutants ran on the RTL of release 1.0, which this
release does not change.
