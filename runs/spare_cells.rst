Spare cells
===========

Release 1.1 adds spare cells to the block, so that a late logic change can be
made in metal alone. This record gives the island grid, the counts, the
picture, and the figures of release 1.0.1 beside those of the layout with the
spares. The run was commit 6f005e1 (the spare stage, 2915820, with the spare
rules of the project's checks): ``make route gds`` in an empty build folder,
then ``signoff run signoff/vxu.toml`` with every layout, logic and timing check
(``--only`` without the bench, coverage and mutant checks, whose RTL does not
change), ``lvs`` again in a run of its own after the GDS had been rebuilt,
``drc`` in a run of its own, ``make clock_check``, ``make scan_shift``,
``make check_floorplan``, ``make equivalence`` on the stitched netlist, and
the views, the chain and its flat timing. Release 1.1 then rebuilt and signed
off both levels from a clean clone (run record "Release 1.1").

The stage
---------

``flow/spares.tcl`` runs between global placement and scan stitching
(``7a_spares``), so that stitching, the clock tree, timing repair and routing
all see the spares. It puts islands on a square grid over the standard-cell
area, keeping 2 um from the outline and from every macro's halo, and leaving
out the four pin channels between macros from below the longer wall to the
north edge, since the pins of that wall reach down to its end and the
channel holds the banks' port registers and the crossbars' wires. Four more
islands stand beside the mean place of the registers of the sequencer (two),
of the ring crossing's synchronizers and handshakes, and of the CONFIG
registers (``STAGE``, ``run``, ``clear_errors``, ``READBACK``). The islands
in the south band use M1 to M4 for their tie nets only, which leaves the
stream corridor's M4 and M6 tracks to the buses (no overflow in the band, see
below).

Each island holds twelve spare cells in two rows: two SDFHx1 scan flops, two
INVx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1 and a BUFx4,
of the first Vt. INVx2 and BUFx4 drive a wire to the next island; the x1 gates
serve local logic; SDFHx1 is the design's own scan flop. Two TIELOx1 cells
hold the inputs: ``tie_gates`` every input of the gates, ``tie_flops`` the
flops' D, SI, SE and CLK. Every output is open. The gates and tie cells are
set ``dont_touch``; the flops are not, since the tree builder stops on a kept
flop, and timing repair gave them the RVT flavour. Every instance and net
starts with ``spare_``. ``doc/spares.rst`` and ``doc/spares.csv`` list the
islands and every instance with its place (``make spare_table``, checked by
``make check_spare_table``).

Grid and counts
---------------

The plan asks for about 750 cells, 1.5% of the cell count, on a grid of
about 20 um. At 20 um our standard-cell area holds 44 islands (528 cells,
1.2%), so the pitch is 15.5 um:

.. list-table::
   :header-rows: 1

   * - Islands
     - Spare cells
     - Tie cells
   * - 58 on the 15.5 um grid, 2 beside the sequencer, 1 beside the ring
       crossing, 1 beside the CONFIG registers: 62
     - 744 (1.41% of the 52,766 placed cells): 124 SDFHx1, 124 INVx2,
       124 NAND2x1, 124 NOR2x1, 62 AOI21x1, 62 OAI21x1, 62 XOR2x1, 62 BUFx4
     - 124 TIELOx1

.. image:: vxu_spares.png

The final placement with the islands marked, red on the grid and cyan beside
the control logic (``make pictures``).

Repair margin
-------------

The first layout with the spares (15.5 um grid) came out at 31.8 ps of setup
slack at SS in our timing, against 41.8 ps without them: the legalizer moves
the lanes' multiplier cells round the islands, and the worst paths
(``u_lane[3].u_lane.execute_partial[100]`` and others) were past the flow's
repair margin of 10 ps, so nothing repaired them. Sign-off reads about 9 ps
more than our timing, so this would have left about 41 ps against the floor
of 40. The flow now repairs setup to 40 ps at SS after the tree and at global
route (``setup_margin`` in ``flow/settings.tcl``), and the layout came out at
56.7 ps in our timing and 65.4 ps at sign-off.

Congestion after global routing
-------------------------------

Overflow (and overfull gcells) per layer, over the die; the south band has
none on any layer in either:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0.1
     - With the spares
   * - M2
     - 0 (0), 68.4% used
     - 0 (0), 68.5% used
   * - M3
     - 52 (41), 70.8%
     - 44 (35), 70.8%
   * - M4
     - 0 (0), 67.7%
     - 2 (2), 67.7%
   * - M5
     - 7 (7), 65.3%
     - 9 (9), 65.3%
   * - M6
     - 23 (23), 60.3%
     - 12 (12), 60.2%
   * - M7
     - 9 (9), 61.2%
     - 11 (11), 61.0%

Detailed routing ended with no violation in both.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0.1
     - With the spares
   * - setup at SS, ``func`` and ``shift`` (sign-off)
     - at least +40 ps
     - +50.8, +468.6 ps
     - +65.4, +466.5 ps
   * - hold at FF, ``func`` and ``shift`` (sign-off)
     - at least +8 ps
     - +11.7, +11.7 ps
     - +11.3, +11.3 ps
   * - placed cells (sign-off)
     - about 50,000
     - 52,466
     - 52,766
   * - utilization (sign-off)
     - 53%
     - 53.7%
     - 53.7% (53.66)
   * - die area and outline
     - at most 34,500 um2, aspect 1.7
     - 34,488 um2, 241.92 x 142.56 um
     - unchanged
   * - insertion and skew at every register and SRAM pin (``make clock_check``)
     - 350 ps, 80 ps
     - 278.3, 58.9 ps
     - 263.6, 46.6 ps
   * - clock latency and skew at the registers (sign-off)
     -
     - 234.7, 50.9 ps
     - 232.6, 39.4 ps
   * - SLVT share (``make slvt_share``)
     - at most 35%
     - 6.8%
     - 4.9%
   * - static drop, block share (sign-off)
     - 0.5%
     - 0.250% at 86.4 mW
     - 0.250% at 86.0 mW
   * - equivalence of the stitched netlist, sign-off ``equiv`` and ``rtl``
     - pass
     - pass
     - pass, with no entry for the spares
   * - views against flat timing, SS, TT, FF, both modes
     - within 10 ps
     - 8.49, 5.49, 4.70 ps
     - 9.14, 6.50, 5.11 ps (``func``), 7.48, 6.50, 5.11 ps (``shift``),
       after the change below
   * - hold across the abutted edge at FF, timed flat
     - positive
     - +84.3 ps
     - +76.3 ps (``_0217_``)

The chain's port budgets timed flat came out at +96.2 ps of setup at SS and
+16.4 ps of hold at FF (+63.5 and +14.6 in release 1.0.1), and the scan links
from stage 0 into stage 1 at +182.3 ps of hold at FF.

Setup moved up by the repair margin above; clock insertion and skew moved
down, since the tree was rebuilt over a slightly different placement. The
sign-off checks passed on the layout with the spares: placement, structure,
crossings, equivalence, RTL, gate-level simulation, routing, LVS, power, drop,
slack, clocks, electrical, constraints and exceptions. No check needed an
entry for the spares.

Views against flat timing
-------------------------

With the spares, the first comparison of the views with flat timing failed
at SS: the abutted net ``_0001_`` (``s_axis_tready`` of stage 1 into
``m_axis_tready`` of stage 0) read 367.31 ps through the views and 380.02 ps
flat, 12.71 ps apart. The views add to each input's setup and hold tables
the block's OCV, the difference between its worst slack without and with the
derates. For ``m_axis_tready`` that was 19.75 ps, the loss of a falling
input (whose worst path, flat, ends at ``u_egress.m_axis_tlast``); a rising
input loses only 8.43 ps to the derates, and the chain's worst path through
the views was a rising one, which took the falling input's addition. The views now take the addition for a
rising and a falling input apart and add each to its own constraint tables
(``flow/views.tcl``); the net then read 373.14 ps, 6.88 ps from flat, and
the largest difference of any item was 9.14 ps (``_0042_``, SS).

The project's checks
--------------------

The scan stitch stage, ``make clock_check``, ``make scan_shift`` and ``make
check_floorplan`` hold cells with the prefix to their own rule (every input
on a tie cell, every output open, on no chain and no clock) and every other
flop to the old one. Each still fails on damaged copies: an ordinary flop off
its chain or off the clock, a spare whose output drives a net, a spare on the
clock (``make test_scan_stitch``, ``make test_clock_check``, ``make
scan_shift_bad``, ``make test_check_floorplan``; ``tests/scan/README.rst``
gives what each printed). The constraint gap check of every layout stage lets
only the tied clock pins of spare flops stand unclocked.
