Release 1.0.1
=============

Release 1.0.1 is commit ae16b48 (tag ``v1.0.1``). It changes the hand-off set
only: its SDCs now stand alone, and ``make handoff_timing`` times the set with
nothing but the kit beside it. The block's layout is that of release 1.0.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt both levels from the RTL to GDS, ran the sign-off
command on each with ``--record`` and ran the project's own checks, 27 steps
in 50 minutes on 15 cores. The release bars then ran on each level from the
same build, and ``make handoff handoff_timing`` last.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release-101 build
   SIGNOFF_ARGS=--record make signoff
   signoff run signoff/vxu.toml --release --out build/signoff/vxu_release
   signoff run signoff/vxu_chain.toml --release --out build/signoff/vxu_chain_release
   make handoff handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu/report.json

Verdicts
--------

::

   PASS  signoff_vxu        1214 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain  1177 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                    not applicable: frozen, antenna, rebuilt, faults, record
   27 passed, 0 failed

With the release bars:

::

   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu_chain (not signed off): 27 passed; failed: drc, parasitics, slack;
       not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compared the block's figures with
the ones just written and passed (22 of 22 items).

The chain's open items are the four 'tool:' rows of ``signoff/pending``, under
the same three checks as in release 1.0; each was tried again with this
version of the command (1.6d) and still fails for the reason its row gives:
output setup -202.9 ps at ``m_axis_tdata[41]`` (``func``, SS) and input hold
-250.7 ps, counted from the chain's clock port; 288 of 1,519 loaded nets
without parasitics of the chain's own; 12,494 M4.W.3 markers on the via pads
inside the stages' SRAMs. Their stand-ins pass in this run: ``make
chain_port_budgets``, ``make flat_timing`` and ``make check_sram_pads``.

Hand-off constraints
--------------------

The SDCs in ``constraints/`` find the register clock pin that each port
budget counts from when they are read, through an SDC procedure of the sign-off
installation. The hand-off SDCs are generated from them
(``scripts/handoff_sdc.py``) with the pins written in: for each mode, a
session with the final netlist, its parasitics and the SS, TT and FF
libraries (``scripts/handoff_sdc.tcl``) reads the mode's constraints with the
tree marked as built, and that procedure picks the register whose arrival lies
nearest the mean arrival of its clock at all three corners at once. In this
run both modes picked ``u_sequencer.fetch_address[1]$_DFFE_PP_/CLK`` for
``clk`` and ``u_ring.u_cdc.copy_status[3]$_DFFE_PP_/CLK`` for ``ring_clk``.
Sign-off reads the constraints one corner at a time and so picks a pin per
corner (for ``clk`` at SS ``u_bank_sched.writes_bank$_DFFE_PP_/CLK``); the
arrivals of these pins lie within a picosecond of each other.

Parasitics of the hand-off set
------------------------------

Until this release the views took the router's own extraction of the routed
database. On the same layout it gave 8% more capacitance in all than
sign-off's extraction of the final DEF (85.0 against 78.7 pF over 55,739
nets, 0.11 fF more on each net on average), and timed with it the block
showed 41.8 ps of setup slack at SS where sign-off shows 50.8. The views and the hand-off SPEF now come from
OpenROAD's extraction of the final DEF with the kit's rules and the kit's via
resistances (``flow/parasitics.tcl``), which gives sign-off's parasitics to
the last digit on every net. The comments and a commit message of the release
commit call the difference "a fifth"; that held for single nets, and the
total is the 8% given here. The block's layout does not change, but its
views do, and with them the chain's figures below.

Hand-off timing
---------------

``make handoff_timing`` read only ``build/handoff`` (netlist, SPEF, SDC of
each mode) and the kit's LEF and Liberty, in one session for each mode and
corner, and found every port budgeted. Worst slack against sign-off's (the
worse of its register and port items), limit 1 ps on setup at SS and hold at
FF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - ``func``, SS
     - **+50.28 ps**
     - +50.79 ps
     - +35.46 ps
     - +35.46 ps
   * - ``func``, TT
     - +185.30 ps
     - +201.08 ps
     - +22.56 ps
     - +22.56 ps
   * - ``func``, FF
     - +253.62 ps
     - +258.51 ps
     - **+12.03 ps**
     - +11.66 ps
   * - ``shift``, SS
     - **+468.49 ps**
     - +468.61 ps
     - +34.88 ps
     - +35.46 ps
   * - ``shift``, TT
     - +610.89 ps
     - +611.02 ps
     - +22.53 ps
     - +22.56 ps
   * - ``shift``, FF
     - +688.54 ps
     - +688.61 ps
     - **+12.00 ps**
     - +11.66 ps

The four judged figures (bold) lie within 0.52 ps. Two others differ by
more: setup in ``func`` at TT (15.8 ps) and at FF (4.9 ps). At those corners
the worst path of the hand-off session is the output budget of
``m_axis_tdata[41]``, which our timer reads tighter than sign-off's report:
64.9 ps against 96.8 ps at SS, 185.3 against 208.0 at TT. The same session run
in OpenROAD, whose timer sign-off uses, gave 50.79 and 201.32 ps at SS and TT
in ``func``, so the gap lies between the two timers on port paths. OpenROAD
was not kept for the hand-off timing, since with the kit's Liberty it passes
no clock edge through a clock gate whose SE is held at 1, and so left every
register behind a clock gate untimed in the shift mode (1,102 port budgets
without a path). The integration notes say both.

``make test_handoff_timing`` failed, as it must, on a copy of the ``func``
SDC with the ``clk`` reference pin renamed (the SDC stops at the unknown pin)
and on one without the stream inputs' hold budget (272 budgets missing).

Figures against release 1.0
---------------------------

The block's layout and sign-off figures are those of release 1.0: setup
+50.8 ps at SS, hold +11.7 ps at FF, 52,466 placed cells, die 34,488 um2,
insertion 278.3 ps and skew 58.9 ps (``make clock_check``), SLVT 6.8%, drop
0.250% at 86.4 mW. The chain's flat figures moved with the views'
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - views against flat timing, SS, TT, FF (limit 10 ps)
     - 8.62, 5.47, 4.81 ps
     - 8.49, 5.49, 4.70 ps (both modes)
   * - port budgets timed flat, worst setup at SS
     - +70.7 ps
     - +63.5 ps (``func``, ``rst_n``)
   * - port budgets timed flat, worst hold at FF
     - +12.1 ps (``shift``)
     - +14.6 ps (``shift``, ``scan_in[6]``), +15.0 ps (``func``)
   * - hold across the abutted edge at FF
     - +84.0 ps
     - +84.3 ps (``_0274_``)
   * - scan links from stage 0 into stage 1, hold at FF
     - +185.4 ps
     - +185.0 ps
   * - chain drop and with the block's share
     - 0.490%, 0.740%
     - 0.496%, 0.746%

Hand-off set
------------

``make handoff`` built the set with its ``MANIFEST.txt``. The three SPEF
files are one extraction and so share a checksum. A few checksums:

::

     106624 3d5f3ad8...  vxu.lef
    1615629 f341b19a...  vxu_ss.lib
   89805146 a8f84e3d...  vxu_ss.spef, vxu_tt.spef, vxu_ff.spef
       4446 90def45b...  vxu_func.sdc
       3805 f1a086f9...  vxu_shift.sdc

The manifest says "with local changes", since the sign-off run had just
written ``runs/signoff.csv``, which is committed after the release commit.

What was not run
----------------

DRC coverage is not part of this release. The deck ran on the default draw
of 75 of the block's 375 windows and 167 of the chain's 832; with the five
seeded draws of run record "Block DRC over six window draws", 187 of the
block's windows have been checked and 188 have not. SRAM timing and power rest
on typical-only views and stated powers. The hand-off timing was run with our
timer and, as a comparison only, with OpenROAD in ``func``; no other timer
read the set.
