Sign-off of the chain
=====================

``signoff run signoff/vxu_chain.toml -j 8 --record`` ran on the chain that
``make chain`` built around the signed-off block (run record "Sign-off of the
block at the frozen RTL"), at commit 02c17db with the bump sources of
``signoff/vxu_chain_bumps.toml``. The block's passing report stood under
``build/signoff/vxu``. The run took about 43 minutes, most of it in the DRC deck on 167 of the chain's 832 windows.

::

   PASS  lock         2 of 2 items passed, 0 s
   ERROR size         0 of 1 items passed, 0 s
   FAIL  parasitics   0 of 3 items passed, 28 s
   PASS  placement    4 of 4 items passed, 28 s
   OPEN  slack        28 of 36 items passed, 28 s
   PASS  electrical   13 of 13 items passed, 29 s
   PASS  corners      11 of 11 items passed, 34 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  clocks       2 of 2 items passed, 52 s
   PASS  equiv        3 of 3 items passed, 52 s
   PASS  exceptions   3 of 3 items passed, 52 s
   FAIL  constrained  17 of 19 items passed, 53 s
   PASS  rtl          3 of 3 items passed, 54 s
   PASS  sdc          23 of 23 items passed, 60 s
   FAIL  crossings    2 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 68 s
   FAIL  coverage     2 of 3 items passed, 96 s
   PASS  macros       7 of 7 items passed, 109 s
   PASS  bench        6 of 6 items passed, 135 s
   PASS  gatesim      4 of 4 items passed, 136 s
   PASS  power        4 of 4 items passed, 150 s
   PASS  routing      6 of 6 items passed, 155 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  lvs          7 of 7 items passed, 1169 s
   FAIL  mutants      0 of 2 items passed, 1270 s
   FAIL  drc          3 of 5 items passed, 2508 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL vxu_chain (not signed off): 21 passed; failed: coverage, mutants, size, crossings, drc, parasitic

Causes
------

Every slack miss starts or ends at a port of the chain. The chain has no
registers of its own, and its stages are timed through their Liberty views,
whose arcs hold the stages' clock insertion. The SDC procedure that places port
budgets at the mean clock arrival leaves macros out, so at the chain it falls
back to the clock port, and each budget loses the stages' insertion delay.
The paths across the abutted edge pass. ``make chain_port_budgets`` times the
same budgets flat, on both stages' routed netlists with their parasitics, from
the mean arrival at the stages' registers, and every port meets them at SS,
TT and FF in both modes: setup +76.8 ps at ``rst_n`` (SS), hold +11.2 ps at
``scan_in[4]`` (FF). These rows stand in ``signoff/pending`` with a reason
that starts with ``tool:``.

The 288 nets across the abutted edge join by abutment of their pins, with no
wire of the chain's own, so the chain's extraction reads them as unrouted.
The routing check finds no open on them.

The stages' timing views are written in the functional mode, where
``scan_en`` holds each chain's end gate at 0. The views therefore carry no
arc to ``scan_out``, and the chain's scan ports and the scan nets between the
stages are untimed, which the constrained and crossings checks report. A view
set for the shift mode is the next step.

The DRC deck found 12,627 markers of M4.W.3 at the SRAMs inside both stages,
where the SRAMs' 96 nm M4 supply bars break the rule against even multiples
of the minimum width. Inside the block the SRAMs are black boxes whose shapes
the deck leaves out. It also found 74 markers of M4.S.2 in stage 1 near its
north edge, which were not yet traced to their cause at this run. Run record
"M4 pads at the chain's SRAMs" traces both rules.

The static drop of the chain, with both stages fed from the bump array
(225 VDD and 180 VSS points), is 0.463% (3.24 mV) at 172 mW, against the
chain's share of 1.5%. Added to the block's own 0.255%, the drop stays under
the 2% per rail.

The locked limits of the chain gave no planned cell count at this run, so the
size check had nothing to judge against. The limits now plan four cells, and
the size check passes (run record "Release 1.0").

The chain's bench first held only the workload and backpressure runs, which
covered 88.6% of branches. The operation, conflict, bitmap, framing and core
reset runs now also run on the chain, and a second run of the function checks
(``--only bench,coverage,mutants``, commit 7372acc) passed bench and coverage:

::

   PASS  bench        11 of 11 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 53 s
   FAIL  mutants      1 of 2 items passed, 532 s
           fail all: 60 % (at least 85), 18 of 30 caught

The chain's mutants fall in both stages, and only the workload computes in
stage 1, so the chain bench needs runs that compute in stage 1 too.
