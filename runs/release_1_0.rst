Release 1.0
===========

Release 1.0 is commit dd51193 (tag ``v1.0``). It was cloned into an empty
folder with an empty build folder, and ``make signoff`` rebuilt both levels
from the RTL to GDS, ran the sign-off command on each with ``--record``, and
ran the project's own checks of the targets that sign-off does not measure.
The release bars (``--release``) then ran on each level from the same build.
``make signoff`` took 56 minutes on 15 cores, of which the block's sign-off
took 21 and the chain's 28, and the two release runs 22 and 29 minutes.

::

   git clone ... && cd ... && ln -s /var/cache/vxu-release build
   SIGNOFF_ARGS=--record make signoff
   signoff run signoff/vxu.toml --release --out build/signoff/vxu_release
   signoff run signoff/vxu_chain.toml --release --out build/signoff/vxu_chain_release
   make pictures handoff

Verdicts
--------

::

   PASS  signoff_vxu        1243 s  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff_vxu_chain  1685 s  SIGNOFF OPEN vxu_chain (not signed off): 26 passed; open: drc, parasitics, slack;
                                    not applicable: frozen, antenna, rebuilt, faults, record
   25 passed, 0 failed

The release bars, where an open item fails, gave:

::

   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vxu_chain (not signed off): 27 passed; failed: drc, parasitics, slack;
       not applicable: frozen, antenna, rebuilt, faults

Under the release bars the record check compared each level's figures with
the ones just written, and passed (22 of 22 items at the block). The chain's
three failed checks are the same items that are open without the bars.

The block is signed off. The chain is not: three checks fail, and every item
under them is a row of ``signoff/pending`` whose reason starts with 'tool:'.

.. list-table::
   :header-rows: 1

   * - Open item of the chain
     - Figure
     - Own check that stands in, in this run
   * - slack, output setup (``func`` at SS and TT)
     - -188.8 ps at ``m_axis_tdata[109]``, counted from the chain's clock
       port
     - ``make chain_port_budgets``: worst setup +70.7 ps (SS, ``func``),
       counted from the mean arrival at the stages' registers
   * - slack, input hold (both modes, every corner)
     - -252.9 ps at ``s_axis_tdata[65]`` (``shift``, SS)
     - ``make chain_port_budgets``: worst hold +12.1 ps (FF, ``shift``)
   * - parasitics of the 288 abutted nets
     - 288 of 1,519 loaded nets with no wire of the chain's own
     - ``make flat_timing``, largest difference 8.62 ps
   * - drc, rule M4.W.3
     - 12,494 markers, every one on a via pad inside an SRAM
     - ``make check_sram_pads``: 20,329 M4 shapes in 8 SRAMs, all on their
       pins

Figures of the block
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup at SS, 5% OCV, both modes
     - 0 at 937.5 ps
     - +50.8 ps (``func``)
   * - hold at FF
     - 0
     - +11.7 ps (``func`` and ``shift``)
   * - placed cells
     - about 50,000
     - 52,466 (42,043 synthesized)
   * - utilization
     - 53%
     - 53.7%
   * - die area, outline
     - at most 34,500 um2
     - 34,488 um2, 241.92 x 142.56 um
   * - clock latency and skew at the registers (sign-off)
     - 
     - 234.7 ps (``shift``, SS), 50.9 ps
   * - insertion and skew at every register and SRAM pin (``make clock_check``)
     - 350 ps, 80 ps
     - 278.3 ps, 58.9 ps
   * - SLVT share (``make slvt_share``)
     - at most 35%
     - 6.8% (3,565 of 52,466 cells)
   * - static drop, block share
     - 0.5%
     - 0.250% (1.75 mV)
   * - power, workload (estimate, SRAM power as stated)
     - 
     - 86.4 mW
   * - step, shared-pair step, pass-through, issue to write
     - 64, 128, 3, at most 9 cycles
     - 64, 128, 3, 8
   * - coverage of lines and branches
     - 90%
     - 99.7%, 99.6%
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 95%
   * - DRC, default draw of 75 windows
     - no marker
     - 0 judged (61,375 in the 12 stock rules)

Figures of the chain
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - static drop, fed at the bumps
     - 1.5%
     - 0.490% (3.43 mV) at 172.9 mW (estimate)
   * - block and chip drop together (``make ir_share``)
     - 2%
     - 0.740%
   * - pass-through of two stages
     - 6 cycles
     - 6
   * - mutants caught, all and control
     - 85%, 70%
     - 90%, 90%
   * - coverage of lines and branches
     - 90%
     - 98.9%, 98.7%
   * - port budgets timed flat, worst setup (SS) and hold (FF)
     - 0
     - +70.7 ps, +12.1 ps (``shift``), +12.6 ps (``func``)
   * - hold across the abutted edge at FF, timed flat
     - 0
     - +84.0 ps (``_0274_``)
   * - scan links from stage 0 into stage 1, hold at FF
     - 0
     - +185.4 ps

Timing views against flat timing
--------------------------------

``make flat_timing`` timed the chain through the three Liberty models and
flat, with both stages as their routed netlists and parasitics. Largest
difference of any port, abutted net or scan link, limit 10 ps:

.. list-table::
   :header-rows: 1

   * - Model
     - ``func``
     - ``shift``
   * - ``vxu_ss.lib``, setup
     - 8.62 ps (``ring_in_data[11]``)
     - 8.62 ps
   * - ``vxu_tt.lib``, setup
     - 5.47 ps
     - 5.47 ps
   * - ``vxu_ff.lib``, hold
     - 4.81 ps (abutted net ``_0226_``)
     - 4.81 ps

Hand-off set
------------

``make handoff`` built the set into ``build/handoff`` with its
``MANIFEST.txt`` (file sizes and sha256). The LEF check passed (288 twin
pairs, 42 VDD and 42 VSS straps on M7, obstructions over M1 to M7), and the
pin map document matched the views. A few checksums:

::

   80902184 c7fb281d...  vxu.gds
     106624 3d5f3ad8...  vxu.lef
    1613967 79f9ceb6...  vxu_ss.lib
    1638989 0b7efb8a...  vxu_tt.lib
    1634045 a2fd78a4...  vxu_ff.lib

The manifest says "with local changes", since the sign-off run had just
written ``runs/signoff.csv``, which is committed after the release commit.

What was not run
----------------

The DRC deck ran on 75 of the block's 375 windows in this run and on 167 of
the chain's 832. The block's other draws are in run record "Block DRC over
six window draws". SRAM timing and power rest on typical-only views and
stated powers, so power and drop are estimates. The equivalence and RTL
checks compare with ``scan_en`` at 0 and leave the scan outputs out, and 732
of the 33,177 compare points rest on 20,000 random cycles. Gate-level
simulation of the routed netlist runs the bench without cell delays.
