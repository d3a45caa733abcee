Neston-VXU make targets
=======================

Every target writes to ``build/``, and each stage is redone only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make ci``
     - the checks of every landing: the bench with coverage and mutants, the
       two-lane simulation, synthesis, placement with its floorplan check,
       equivalence of the placed netlist, and the early constraint checks of
       every level, on its placed design where CI places it and otherwise on
       its synthesized netlist
   * - ``make bench``, ``make bench_tb``
     - every bench run in Verilator, on the copy of the testbench in
       ``build/vxu/tb`` that ``make bench_tb`` patches with the pass-through
       run
   * - ``make synth``
     - synthesis of ``vxu``
   * - ``make place``, ``make route``, ``make gds``, ``make views``
     - the block's layout to detailed placement, to the routed database, its
       GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist,
       SPEF, SDC, pin map)
   * - ``make chain``
     - the two-instance level ``vxu_chain`` to GDS
   * - ``make signoff``
     - every level from the sources to GDS, ``signoff run`` on each, and the
       project's own checks of the targets that sign-off does not measure
       (``SIGNOFF_ARGS=--record`` passes options to every run)
   * - ``make handoff``
     - the hand-off set in ``build/handoff``: GDS, LEF, Liberty at SS, TT and
       FF, netlist, SPEF at each corner, the SDC of each mode and the pin map,
       with a manifest of sizes and checksums
   * - ``make handoff_timing``
     - the hand-off set timed alone with the kit's Liberty, giving the worst
       setup and hold of each mode at each corner and failing on a port
       without a budget (``HANDOFF_SIGNOFF=build/signoff/vxu/report.json``
       also compares setup at SS and hold at FF with sign-off's, within 1 ps)
   * - ``make handoff_timing_one_by_one``
     - the same with each gate's inputs timed one by one in the layout tool's
       timer, in ``build/handoff_timing_one_by_one``; its ``halt_``,
       ``grade_`` and ``compact_`` forms time the other blocks' sets
   * - ``make spare_table``, ``make check_spare_table``
     - the tables of the spare islands and instances in ``doc/``, regenerated
       from the final layout, and their check
   * - ``make flat_timing``, ``make chain_port_budgets``
     - the chain timed through the views against flat timing, setup and hold
       in both modes at SS, TT and FF, and its port budgets timed flat
   * - ``make check_sram_pads``, ``make check_lef_pins``, ``make
       check_pin_map``
     - the SRAM pad check, the pin rules on the LEF, and the pin map document
       against the views
   * - ``make halt_rtl``, ``make halt_synth``, ``make halt_equivalence``,
       ``make halt_size``
     - the patched copies of the halt-on-overflow change, their synthesis and
       equivalence check, and the change's size against the base netlist
       (``eco/README.rst``)
   * - ``make halt_route``, ``make halt_gds``, ``make halt_views``, ``make
       halt_chain``
     - the halt-on-overflow block laid out from the patched RTL in the base's
       outline, its views and its chain ``vxu_halt_chain``; any base target
       X runs for the patched block as ``make halt_X`` (``eco/README.rst``)
   * - ``make halt_check_lef``
     - the check that the patched block's LEF and pin map equal the base's
   * - ``make grade_synth``, ``make grade_route``, ``make grade_gds``, ``make
       grade_views``, ``make grade_chain``
     - the 1.2 GHz grade and its chain, and any base target X runs for the
       grade as ``make grade_X`` (run record "1.2 GHz grade")
   * - ``make grade_handoff``, ``make grade_handoff_timing``, ``make
       grade_check_lef``
     - the grade's hand-off set in ``build/vxu_1g2/handoff`` with its timing
       alone, and the check that its LEF and pin table equal the base's
   * - ``make compact_chain``, ``make compact_check_lef``
     - the compact outline's chain ``vxu_compact_chain`` with its bumps held
       to the committed table, and the check that the compact LEF keeps the
       base's pin edges, layers and offsets in the narrower outline. Any base
       target X runs for the compact outline as ``make compact_X``, such as
       ``make compact_handoff`` (its hand-off set in
       ``build/vxu_compact/handoff``) and ``make compact_handoff_timing``
   * - ``make congestion_pictures``, ``make density_report``, ``make
       compact_record_pictures``
     - the global route's usage over capacity drawn over the die, the cell
       density of each pin channel, its mouth and the south band, and the
       pictures of run record "Compact outline"
   * - ``make drc_cover``, ``make grade_drc_cover``, ``make
       compact_drc_cover``
     - the tables of the seeded DRC draws that checked each window of the
       blocks and each chain window along the abutted edge, from the draw
       folders ``build/signoff/cover_LEVEL_sSEED`` and, for the compact
       outline, from committed tables of earlier draws on the same GDS
       (``COMPACT_BLOCK_EARLIER``, ``COMPACT_CHAIN_EARLIER``; run records
       "DRC over every window", "Release 1.3" and "Compact outline")
