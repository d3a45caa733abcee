Halt on overflow
================

Release 1.2 adds halt on overflow as a metal-only patch on the routed
database of release 1.1. The stage ``flow/halt_eco.tcl`` wires 20 spare gates
and 3 spare flops of the islands beside the sequencer and the CONFIG registers
(58, 59, 61) and of the grid islands 54 and 49, moves 13 existing pins onto the
new nets, joins the new registers to ungated ``clk`` leaves and to chains 3, 4
and 5, and reroutes the 59 nets that it touched. The mapping and the signals
that it taps are in the eco notes (Halt on overflow, section The layout
patch).

First run
---------

The first layout (commit 015ba9e) passed frozen, structure, lvs, slack,
clocks and routing, and failed equivalence with the patched synthesis and
with the RTL on the same 275 registers of the bitmap port:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 489 s
           fail registers: 275 of 10575 registers' next states differ from the synthesised netlist:
           u_bitmap.prefetch_a_sent, u_bitmap.prefetch_b_sent, u_bitmap.sram_address[0], ...
   FAIL  rtl          5 of 6 items passed, 549 s

A step word with its END bit also set counts as ready, so it would start at
once, and its start kills its own prefetch. Synthesis of the base therefore
kept the prefetch read of the bitmap port out of that case through the END bit
alone (``_46942_/B``). With the patch the start waits while the halt holds, and
the RTL lets the prefetch read go on. The decoder never sets both bits, but the
checks compare next states over every register state. A random simulation of 2,048
register states against the patched synthesis had not shown it.

Fix
---

One more spare NAND2 (``spare_49_nand0``) opens that term with ``hold``. On
the first try it stood in island 58, 17 um from ``_46942_``, and the router's
timing read +47.6 ps at SS on ``u_bitmap.sram_address[2]``; from island 49 it
reads +51.6 ps, and sign-off +65.4 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 015ba9e
     - Commit 7fdad68
   * - equiv, rtl
     - FAIL, 275 registers differ
     - PASS (rtl: 734 lane points on random cycles)
   * - frozen, structure, lvs, routing, clocks
     - PASS
     - PASS
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +65.4, +466.5
     - +65.4, +466.6
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +8.7, +8.7
     - +9.0, +9.0
   * - nets rerouted
     - 55
     - 59

Release 1.1 itself gives +65.4 and +466.5 ps of setup and +11.3 ps of hold in
both modes (``signoff run signoff/vxu.toml --only slack -j 4``). The hold of
the patch is lower on one path only, the new scan link into ``stale_step``.

The project's own proof
-----------------------

``make halt_layout_equivalence`` at first gave the check the stages of the
base's synthesis as hints, like the other equivalence targets. It ended with
no answer (exit 2) after 12 minutes, on both layouts, and paired none of the
new registers:

.. code-block:: text

   diagnosis: registers without partner (none found): golden _4580_[0], golden _4581_[0],
   golden _4865_[0], candidate spare_54_flop0 and 2 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Without hints the fixed layout is proved equal to the patched RTL in 46 s, and
the copy with the base's prefetch wiring is not proved (exit 2 after 9
minutes), so the target now runs without stages.

Later runs
----------

The run record "DRC of the halt patch in the windows with changed wiring"
lists the 21 windows of the block that hold the patch's changed wiring; the
first six draws covered 16 of them, and six more draws the other five, all
with no judged marker. The run record "Chain of release 1.2" builds the
patched views and ``vxu_halt_chain``. The run record "Release 1.2 candidate"
rebuilt all four levels from a clean clone at e543f45, and the run record
"Release 1.2" at the release commit 3f0d4ae: ``vxu_halt`` gave SIGNOFF PASS
(29 checks, ``[frozen]`` and the goals among them, and 30 with the release
bars) with +65.4 ps of setup at SS and +9.0 ps of hold at FF.
