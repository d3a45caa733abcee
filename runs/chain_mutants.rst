Chain bench computing in both stages
====================================

The chain's whole sign-off at commit 02c17db caught 14 of 30 mutants (46.7%,
at least 85) and 13 of 20 in control logic (65%, at least 70), with only the
workload and backpressure runs on the chain. The block's operation, conflict,
bitmap, framing and core reset runs then went onto the chain too, and the
function checks at commit 7372acc gave 60% (18 of 30) and 70% (14 of 20).

Cause
-----

The chain's mutants are drawn over both stages, but every run except the
workload loaded its program into stage 0, and stage 1 only passed columns
through. Seven of the twelve survivors of the draw over all modules, and two
of the six in control logic, sat in stage 1: lane operands and products, a
bank's write data, the scheduler's reservation table and early read, the
STEP_CYCLES count, the bitmap prefetch and the first-beat wait of ingress.
Five of the survivors in stage 0 showed what the block's cases never did: no
step read a source from pair 2, no run read the PROGRAM registers before the
first READBACK write after a core reset, no compare's pair was written again
behind its SENDB, and no Kleene step had a read held back by a compare's
result write.

::

   note: survivor 3 (all): rtl/vxu_lane.sv:127: u_stage1.u_lane[3].u_lane.operand_b[36] inverted in '~operand_b'
   note: survivor 8 (all): rtl/vxu_read_xbar.sv:45: bit 0 of a constant inverted in '2'd2: word_b[half] = bank_read_data[4 + half];'
   note: survivor 99 (control): rtl/vxu_bitmap.sv:400: u_stage0.u_bitmap.kleene_arrived[0] inverted

Fix
---

The bench takes ``+stage=N``. The phase's program, configuration and register
checks then go to stage N, and the stages ahead of it stay stopped, pass
every column and must keep a clear STATUS. The chain's ``bench.plusargs`` gained
the five runs with ``+stage=1``, which reuse the block's cases unchanged.

Then the cases grew where the stage-0 survivors pointed, for the block and
both chain stages alike: ``cf_third_pair`` reads A, B and both sources from
pair 2 while ingress fills and egress sends other slots of that pair,
``bm_compare_reuse`` writes a compare's pair again right after its SENDB
starts, and ``bm_meet`` starts 12 Kleene ANDs behind a compare with 10%
source gaps, so that most of them read within the four cycles before the
compare's result write. The ``core_reset`` run now reads PROGRAM0 to PROGRAM3
after a reset, which must read 0 or program word 0. ``chb_both`` in the
chain's backpressure run computes in both stages at once.

Each new case was seen to fail on the mutant that it was written for, in the
sign-off's mutant runs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First error
   * - round robin of pair 2 (``vxu_bank_sched.sv:161``)
     - ``conflicts``
     - ``cf_third_pair``, column of 64 beats differs from the head of stream 1
   * - B operand from pair 2 (``vxu_read_xbar.sv:45``)
     - ``conflicts``
     - ``cf_third_pair``, column of 64 beats differs from the head of stream 1
   * - reset value of the readback word (``vxu_sequencer.sv:227``)
     - ``core_reset``
     - PROGRAM3 after the core reset reads 2000, expected 0 or 0000
   * - Kleene word count (``vxu_bitmap.sv:400``)
     - ``bitmap``
     - ``bm_meet``, 8 columns differ from the model
   * - last-write flag of a lane step (``vxu_bank_sched.sv:393``)
     - ``bitmap``
     - ``bm_compare_reuse``, column of 64 beats differs from the head of stream 1

Results
-------

The first row is the chain's whole sign-off and the second its function
checks (run record "Sign-off of the chain"). The last two rows were
``signoff run signoff/vxu_chain.toml --only bench,coverage,mutants -j 4 --out
build/NAME``, and bench and coverage passed in both. The last column is the
sign-off's ``rtl_simulation_s``, the chain runs' simulation time together.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Chain runs
     - Mutants, all
     - Mutants, control
     - Simulation time of the runs
   * - whole sign-off
     - 02c17db
     - 2
     - 46.7% (14 of 30)
     - 65% (13 of 20)
     - 0.29 s
   * - function checks
     - 7372acc
     - 7
     - 60% (18 of 30)
     - 70% (14 of 20)
     - 2.87 s
   * - ``so_stage1``, runs with ``+stage=1``
     - 08635d3
     - 12
     - 80% (24 of 30)
     - 80% (16 of 20)
     - 5.56 s
   * - ``so_cases``, the new cases
     - 779274b
     - 12
     - 90% (27 of 30)
     - 90% (18 of 20)
     - 6.82 s

::

   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 86 s
           lines: 98.915 % (at least 90), 1094 of 1106 covered
           branches: 98.664 % (at least 90), 517 of 524 covered
   FAIL  mutants      2 of 3 items passed, 552 s
           fail pending/all: nothing fails under the pending row vxu_chain:mutants:all: remove the row

The twelve chain runs take 6.8 s of simulation together, against the 40 s
that the design gives the bench. Both mutant bars now pass. The mutant check
fails only because the row ``vxu_chain:mutants:all`` is still listed in
``signoff/pending``, and that row must be removed.

The block's own function checks, ``signoff run signoff/vxu.toml --only
bench,coverage,mutants -j 4 --out build/so_vxu`` on the same commit, still
pass with every block run and the new cases: 30 of 30 mutants caught (100%)
and 19 of 20 in control logic (95%), as at the block's sign-off, with 99.7%
of lines and 99.6% of branches covered.

Five survivors are left: three in the draw over all modules
(``vxu_bitmap.sv:283`` in stage 1, ``vxu_sync.sv:14`` and
``vxu_sequencer.sv:389`` in stage 0) and two in control logic
(``vxu_bank_sched.sv:200`` and ``vxu_sequencer.sv:484``, both in stage 0). Two
of them change no output, and three move an access or a step by a cycle or
two, which the interface does not fix. The testbench's documentation gives
the reason for each. The sign-off's proofs gave no answer on any of them
within their time limit, so none is counted as equivalent.
