Scan ports of the chain
=======================

The block's timing views were written from the functional constraints, which
hold ``scan_en`` at 0. At 0 the AND gate at the end of each scan chain holds
``scan_out`` low, so the views carried no arc to ``scan_out``. At the chain the
eight scan outputs and the eight scan links from ``u_stage0`` to ``u_stage1``
were then untimed, and each stage's ``scan_out`` read as an unlisted crossing.
The chain's sign-off at 02c17db failed on both:

::

   constrained endpoints/func: 16 endpoints are unconstrained: scan_out[0], scan_out[1],
       scan_out[2], scan_out[3], scan_out[4] and 11 more
   crossings unlisted/func: 16 crossings with no [[crossing]] entry: u_stage0.scan_out[6]
       (asynchronous) to u_stage1.scan_in[6] (clk), u_stage0.scan_out[7] (asynchronous) to
       u_stage1.scan_in[7] (ring_clk), ...

The same two items failed in ``shift``.

Fix
---

The views' SDC is now the functional one without its ``set_driving_cell``
lines and without the case analysis on ``scan_en`` (``flow/chain.mk``). With
``scan_en`` free the model holds the scan arcs beside the functional ones:
``clk`` to ``scan_out[0..6]``, ``ring_clk`` to ``scan_out[7]``, and setup and
hold from ``scan_in`` and ``scan_en``. The chain's own modes hold ``scan_en``
at 0 or 1, as before. The make rule stops if the functional SDC ever loses the
line that it removes.

``make flat_timing`` compared the chain's timing through the views with flat
timing in the functional mode only. It now runs both modes at SS, TT and FF.
In the shift mode it adds every scan port and every net of the scan links
between the stages, 48 items more than in the functional mode.

Runs
----

All on the block routed at commit f136350 (the mirrored SRAM straps of the
run record "Block DRC over six window draws"), views and chain built by
``make views chain`` at 21195f0.

::

   make flat_timing chain_port_budgets test_flat_timing
   signoff run signoff/vxu_chain.toml --only constrained,crossings,slack,sdc,electrical,parasitics -j 4 --out build/signoff/chain_scan

Sign-off of the chain, excerpts:

::

   PASS  electrical   13 of 13 items passed
   FAIL  crossings    4 of 5 items passed
           fail pending/unlisted/*: nothing fails under the pending row vxu_chain:crossings:unlisted/*: remove the row
   FAIL  constrained  19 of 20 items passed
           fail pending/endpoints/*: nothing fails under the pending row vxu_chain:constrained:endpoints/*: remove the row
   PASS  sdc          23 of 23 items passed

Both rows were removed from ``signoff/pending``.

Flat timing against the views, largest difference of any item:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - ``func``, before (9f82076)
     - ``func``, after
     - ``shift``, after
   * - SS setup
     - 8.99 ps
     - 8.62 ps (866 items)
     - 8.62 ps (914 items)
   * - TT setup
     - 7.75 ps
     - 5.47 ps
     - 5.47 ps
   * - FF hold
     - 5.74 ps
     - 4.81 ps
     - 4.81 ps

The limit is 10 ps. The largest SS difference is at ``ring_in_data[11]``, and
the largest FF one at the abutted net ``_0226_``. ``make test_flat_timing``
failed as it must on the views without the block's OCV (151 faults, the worst
``edge:_0226_`` at +14.48 ps).

Port budgets timed flat (``make chain_port_budgets``), worst of every port,
abutted net and scan link:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, TT
     - Hold, FF
   * - ``func``
     - +70.7 ps
     - +25.5 ps
     - +18.6 ps
     - +12.6 ps (``s_axis_tdata[65]``)
   * - ``shift``
     - +6,304.5 ps
     - +24.3 ps
     - +16.5 ps
     - +12.1 ps (``s_axis_tdata[65]``)

The nets across the abutted edge hold +84.0 ps at FF at the least (``_0274_``),
and the scan links from ``u_stage0`` into ``u_stage1`` +185.4 ps at FF. The
worst hold is the chain's input buffer into ``u_stage0``, not the abutted edge.

What stays open
---------------

The slack rows of the chain stay 'tool:' rows. In this run the output budget
at SS missed by 188.8 ps at ``m_axis_tdata[109]``, and the report shows the
cause, since the required edge carries no clock network delay:

::

   0.9375    0.9375   clock clk (rise edge)
   0.0000    0.9375   clock network delay (propagated)
  -0.4650    0.4444   output external delay

The budget counts from the chain's clock port, while the register that
launches the data sees the edge 106 ps later at the stage's pin plus the
stage's own insertion of about 218 ps at SS. ``make chain_port_budgets``
above stands in for these rows and for the parasitics row of the abutted
nets.
