Chain of release 1.2
====================

Release 1.2 patches the routed block of release 1.1 in metal only (eco/).
This record covers the level ``vxu_halt_chain``: the timing views of the
patched block, the two-stage chain built on them, its flat timing against
the views, and a partial sign-off run. The patched block itself, its layout
patch and its own sign-off belong to the level ``vxu_halt``.

How it is built
---------------

The views, the chain and the flat timing use the base's rules in
``flow/chain.mk`` unchanged. ``eco/halt_chain.mk`` runs them in a make of
their own, with the views' folder, database and DEF, the stage's GDS, the
chain's RTL list and the chain's folders pointed at the patch:

.. list-table::
   :header-rows: 1

   * - Command
     - What it builds or checks
   * - ``make halt_views``
     - parasitics, Liberty at SS, TT and FF, LEF, netlist and hand-off SDCs of
       ``build/vxu_halt/final`` in ``build/vxu_halt/views``
   * - ``make halt_chain``
     - the chain's synthesis from the patched RTL list and its layout to
       ``build/vxu_halt_chain/final`` (DEF, netlist, SPEF, and the GDS with
       the patched stage merged), and a comparison of its bumps with
       ``signoff/vxu_chain_bumps.toml``
   * - ``make halt_check_lef``
     - the patched LEF against the base's: outline and every pin's shapes,
       direction and use (``scripts/compare_lef.py``)
   * - ``make halt_check_chain``
     - the chain's synthesized netlist, final netlist, DEF and SPEF against
       the base chain's, byte for byte
   * - ``make halt_flat_timing``, ``make halt_chain_port_budgets``
     - the chain against the patched views, and the port budgets timed flat
   * - ``make halt_check_sram_pads``
     - the M4 shapes inside the SRAMs of the patched GDS
   * - ``make test_halt_check_lef``, ``test_halt_check_chain``,
       ``test_halt_flat_timing``, ``test_halt_chain_port_budgets``,
       ``test_halt_check_sram_pads``
     - each check on damaged input, which it must fail

These targets each start one make of the base's rules, so two of them must not
run side by side. The base's targets build what they built before: the views
and the chain of release 1.1 that we built at 2b94b04 equal those of the
release 1.1 build byte for byte (LEF, the three Liberty files, netlist, pin
table, hand-off SDCs, chain DEF, netlist and SPEF, and the chain GDS apart
from its time stamps), and the stamp of the base chain's synthesis did not
change when its file list became a variable.

The views of the patched block must be written by the views stage of release
1.1, which adds the block's OCV to rising and falling input constraints apart.
The stage as it stood before release 1.1 made ``m_axis_tready``'s falling
constraint 12.7 ps too tight on the layout with spares (run record "Spare
cells"), and the patched block has the same spares. The OCV additions of the
patched block differ from the base's by 0.06 ps at most.

The patched block's final files (``make halt_layout halt_gds``) are those of
the layout patch at 7fdad68, built once and taken by make as up to date.

Abstract and chain
------------------

The patched LEF equals the base's byte for byte, so the outline (241.92 by
142.56 um) and all 599 pins with their 849 shapes are kept:

::

   compare_lef: macro vxu, SIZE 241.92 BY 142.56, 599 pins with 849 shapes
   compare_lef: obstructions equal (13 and 13 shapes)
   compare_lef: PASS, outline and pins equal

The chain is laid out from the stage's LEF and its SS Liberty. With the LEF
unchanged, the chain's synthesized netlist, final netlist, DEF and SPEF came
out equal to release 1.1's, and its bumps too. Only the GDS differs: it is
30,390 bytes longer, exactly the growth of the patched block's GDS, which the
merge copies once and places twice.

Flat timing and budgets
-----------------------

``make halt_flat_timing`` passed in both modes. Largest difference of any
item between the chain timed through the views and timed flat:

.. list-table::
   :header-rows: 1

   * - Corner and check (limit 10 ps)
     - Release 1.1, ``func``
     - Release 1.2, ``func``
     - Release 1.2, ``shift``
   * - SS setup
     - 9.14 ps (``edge:_0042_``)
     - 9.14 ps (``edge:_0042_``, 866 items)
     - 7.48 ps (914 items)
   * - TT setup
     - 6.50 ps
     - 6.50 ps (``ring_in_data[3]``)
     - 6.50 ps
   * - FF hold
     - 5.11 ps
     - 5.10 ps (``ring_in_data[3]``)
     - 5.10 ps

``make test_halt_flat_timing`` failed as it must with the plain FF view,
which leaves the OCV out (151 items over 10 ps, up to 12.71 ps at
``edge:_0194_``).

``make halt_chain_port_budgets`` passed at SS, TT and FF in both modes, 1,748
checks in ``func`` and 1,828 in ``shift`` at each corner, all timed:

.. list-table::
   :header-rows: 1

   * - Figure, timed flat
     - Release 1.1
     - Release 1.2
   * - worst setup, ``func``, SS
     - +96.2 ps (``rst_n``)
     - +82.5 ps (``m_axis_tdata[124]``)
   * - worst hold, FF
     - +16.4 ps (``shift``, ``scan_in[7]``)
     - +16.4 ps (``shift``, ``scan_in[7]``)
   * - hold across the abutted edge, FF
     - +76.3 ps (``_0217_``)
     - +76.3 ps (``_0217_``)

The setup figure moved for a reason outside the patch. The budgets count from
the register clock pin that the constraints pick at the mean clock arrival
(289.40 ps in release 1.1, 289.41 ps now). Release 1.1's pick was a register
of ``u_stage1`` and the patched chain's is one of ``u_stage0``, whose arrival
differs by 0.55 ps. A budget of a ``u_stage1`` output then shares only the
chain's clock buffer with its reference, and the pessimism removed along the
common clock path falls from 20.78 ps to 5.01 ps. Every stream output of
``u_stage1`` loses 16.3 ps of setup and of hold slack, and the stream inputs
of ``u_stage0`` lose 0.6 ps:

::

   release 1.1   u_stage1/u_lane[3].u_lane.execute_alu_result[54]$_DFF_P_/CLK   20.78   clock reconvergence pessimism
                 98.80   slack (MET)   m_axis_tdata[124], func, SS
   release 1.2   u_stage0/u_bitmap.kleene_value[199]$_DFFE_PP_/CLK            5.01   clock reconvergence pessimism
                 82.48   slack (MET)   m_axis_tdata[124], func, SS

``make test_halt_chain_port_budgets`` failed as it must with 600 ps stream
budgets (54 port checks met 465 ps and missed 600 ps).

Sign-off
--------

::

   signoff run signoff/vxu_halt_chain.toml --only lock,design,bench,levels,slack,parasitics,drc -j 4 --out build/signoff/halt_chain_try

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - PASS, 2 of 2 and 14 of 14 items
   * - bench
     - PASS, 16 of 16 items: the twelve runs of the chain bench on the patched
       RTL with the patched testbench, ``bench_step_cycles`` 64,
       ``bench_chain_passthrough_cycles`` 6
   * - slack
     - 28 of 36 items; the 8 that fail are the output setup and input hold
       budgets that the views make the command count from the chain's clock
       port (-199.5 ps at ``m_axis_tdata[124]``, func, SS; -237.6 ps at
       ``s_axis_tdata[65]``, shift, SS), as at the base chain
   * - parasitics
     - 0 of 3; 288 of 1,517 loaded nets, the nets across the abutted edge
   * - drc
     - 3 of 4; 12,494 markers of M4.W.3 in 167 of 832 windows, the count of
       the base chain's release run
   * - levels
     - ERROR: ``macro.report: there is no file
       build/signoff/vxu_halt/report.json``

The failing slack, parasitics and DRC items are the base chain's three tool
limitations, and ``signoff/pending`` now lists them for this level with the
stand-ins run on the patched chain. A run of lock, design, slack and
parasitics with those rows gave OPEN for slack and parasitics. We mapped the
16,018 M4.W.3 markers of the windows' own files (margins included) into the
stages: every one lies inside one of the eight SRAMs of either stage, as in the
run record "M4 pads at the chain's SRAMs", and ``make halt_check_sram_pads``
passed (20,329 shapes in 8 SRAMs, all on their pins).

What was not run
----------------

* No whole sign-off run of ``vxu_halt`` exists yet, so the check of levels
  cannot pass, and no whole run of ``vxu_halt_chain`` was made. Power, drop,
  LVS, equivalence and the other checks of the chain were not run, and
  ``make halt_ir_share`` needs both whole runs.
* DRC drew 167 of the chain's 832 windows. The changed wires of the patch lie
  inside the stages, whose DRC belongs to the block.
* The plan asks for a [frozen] table at this level. Sign-off stops on it
  (``frozen.start is the final layout itself``), since the chain's DEF equals
  the start, so ``make halt_check_chain`` holds the chain to release 1.1 in
  its place.
* The budget figures depend on which register the constraints pick at the
  mean arrival, by up to about 16 ps for a stage's outputs, as shown above.
