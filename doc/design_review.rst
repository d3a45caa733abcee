Neston-VXU design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone. The review worked concrete cases through it and reported only faults
that it could show, and a second review added S1 to S4. Every row of the
first table was fixed in the plan or the interface document before the RTL
that it concerns was written. The last column names the test or run that
shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ADD slot 0 + slot 4 into slot 1, so the result shares pair 0 with A.
       With reads at t+1 and writes at t+7, both fall on odd cycles when
       issuing every other cycle, 61 of 64 writes meet a read, and the step
       takes 148 cycles or more against 128.
     - high
     - Bank write at t+8 for every operation, so read and write are an odd
       distance apart. Issue to write is 8 against the limit of 9. With A
       and B in one pair, A is read one cycle ahead into a holding register.
     - Bench run ``test=conflicts``: ADD 0+4 into 1 and ADD 0+1 into 8
       against the model, ``shared_pair_step_cycles`` at most 128, RTL
       assertion of one access per bank per cycle,
       ``issue_to_write_cycles`` of 8.
   * - R2
     - The east sink drops TREADY for one cycle while beat 20 is shown.
       With TREADY registered first, egress loads beat 21 and beat 20 is
       lost.
     - high
     - ``m_axis_tready`` enables the output register's clock gate in the
       same cycle. ``s_axis_tready`` is registered, with a two-entry skid
       buffer.
     - AXI4-Stream assertions on both edges of ``vxu`` and ``vxu_chain``,
       random TVALID and TREADY with a scoreboard (``test=backpressure``),
       sign-off timing of ``m_axis_tready`` at 465 ps.
   * - R3
     - Stage 0 computes p = slot 0 > slot 4 and stage 1 needs p AND q. The
       compare bits reach only the bitmap SRAM, so p can never leave the
       instance.
     - high
     - Boolean columns on the stream (slot codes 12 to 15, values 0 or 1,
       validity in TUSER), sent by SENDB and stored as a bitmap pair.
     - ``vxu_chain`` bench: p in stage 0, p AND (slot 5 IS NULL) in
       stage 1, result with NULL rows against the model.
   * - R4
     - Loading 128 program words at full ring rate into one instance. A word
       arrives every 5 ring cycles, one crossing takes up to 8, and words are
       lost without notice.
     - medium
     - Writes to one instance spaced by 8 ring cycles, derived from the
       synchronizer depths. A write into a busy crossing is dropped with
       ``resp`` 3 and sets ``overrun``. Status answered from a ring-side copy.
     - Bench run ``test=ring``: 128 words at the minimum spacing at several
       clock phases, read back against the model, one early write sets
       ``overrun`` and keeps the old word.
   * - R5
     - ``LANES`` = 2 with ADD 0+4 into 8 leaves rows 4r+2 and 4r+3 without a
       lane. ``LANES`` = 3 gives no whole-cycle step time.
     - medium
     - With 2 lanes, lane 0 serves the even banks and lane 1 the odd banks,
       two rows over two cycles. The parameter takes 2 or 4.
     - Short simulation at ``LANES`` = 2 in CI, ``step_cycles`` of 128 and
       results against the model.
   * - R6
     - A core reset of stage 0 alone at beat 30 of a column for stage 1.
       Stage 1 receives 59 beats with ``tlast`` and stores them by its own
       count, so rows shift and stale words remain.
     - high
     - A column is stored only if ``tlast`` comes exactly on beat 63. Short
       and long columns are dropped, never written past 64 words, and set a
       sticky framing bit. The interface gives the exact first cycle in which
       each port accepts after its reset.
     - Bench run ``test=framing``: columns cut at beat 30 and beat 62 and
       one too long. Each reset alone in mid-traffic with a transfer offered
       in the first cycle (``test=core_reset``, ``test=ring_reset``).
   * - R7
     - A ring reset of stage 0 in the middle of a program write to stage 1.
       Stage 0 decodes a data word as a header and stage 1 completes the
       write with words of the next frame.
     - high
     - Frames separated by idle words, parsed only when seen from their
       first word, dropped when their length is wrong, and after a ring
       reset nothing is parsed until an idle word.
     - Bench run ``test=ring``: frames cut at each word position, a good
       write in the first ring cycle after the ring reset, program and status
       read back.
   * - R8
     - East TREADY held low for 10,000 cycles from beat 20 of result slot 8
       while the next segment arrives. The next step rewrites slot 8 before
       it has left.
     - high
     - Slot states (empty, filling, full, sending). A step issues only when
       its sources are full and its destination is neither filling nor
       sending.
     - Bench run ``test=backpressure``: TREADY low for 10,000 cycles, and
       west TVALID one beat in eight, output against the model.
   * - R9
     - 43 mW of SRAM and about 60 mW of logic over 0.031 mm2 is 3.3 W/mm2.
       A chip grid with bumps 40 um apart drops about 3.5% against its share.
     - high
     - 0.5% of drop in the block and 1.5% in the chip grid. Bumps per rail
       about 35 um apart or closer, stated in the integration notes.
     - Sign-off IR drop at ``vxu`` (0.5%) and at ``vxu_chain`` (1.5%) with
       the bump positions as sources.
   * - R10
     - Liberty views leave the SDC's derates out, and at the chain a derate
       on the macro cannot reach its inputs' setup and hold constraints.
       ``s_axis_tdata`` at SS is about 20 ps optimistic against a 10 ps
       match.
     - high
     - The view script adds the block's own OCV to each input's setup and
       hold constraint, corner by corner.
     - Flat timing of each chain against its timing through the stages'
       Liberty views, setup and hold in both modes at SS, TT and FF, every
       port and every net across the abutted edge within 10 ps (``make
       flat_timing``): at worst 9.79 ps for ``vxu``, 8.44 ps for
       ``vxu_halt``, 8.76 ps for ``vxu_1g2`` and 7.75 ps for ``vxu_compact``,
       each at SS (run record "Pass-through beats ahead of a waiting stored
       beat").
   * - R11
     - About 530 crossing bits on M6 in a 51 um band with about 500 usable
       tracks, before any local wiring.
     - medium
     - Crossing buses on M6 over the banks, and on M4 and M6 in the band,
       with the tracks counted in the plan.
     - Global-route congestion report of the placed ``vxu``, no overflow on
       M4 or M6 in the band.
   * - S1
     - Compare results go to bitmap words that had no state. A predicate
       waiting behind a low TREADY is overwritten by the next segment's
       compare, and an AND issued right after a compare can read the old
       word.
     - high
     - Bitmap words 12 to 63 form 26 pairs with the same four states as the
       slots, checked by steps, ingress, egress and FREEB.
     - Bench run ``test=bitmap``: predicate held by TREADY while the next
       segment's compare waits, AND right after a compare, against the
       model.
   * - S2
     - Slot 3 is full with column A and column B for slot 3 is cut at beat
       30. The slot stays full with 120 rows of B and 136 of A, and the next
       step reads it.
     - high
     - Ingress starts a column only in an empty slot, marks it filling at the
       first beat, and returns it to empty after a framing error.
     - Bench run ``test=framing``: a column for a full slot waits until FREE,
       then is cut short, and no step reads the slot.
   * - S3
     - A NULL row holding 0x7FFF_FFFF_FFFF_FFFF plus a valid 1 raises the
       overflow flag, and a correct query is reported as failed.
     - medium
     - Overflow counts only in rows whose result is valid. Each beat carries
       its row validity into the lanes.
     - Bench run ``test=ops``: overflow in a NULL row leaves ``overflow``
       clear, the same overflow in a valid row sets it.
   * - S4
     - A two-cycle core reset while the status request is high lets the
       ring side copy a snapshot that the core is reloading. A core reset
       between the core's acknowledge and the ring side seeing it makes the
       core take the same ring word twice.
     - medium
     - After a core reset the snapshot register is frozen and its request
       held low for a full handshake round trip, and a ring request that is
       already high is acknowledged without being acted on.
     - Bench run ``test=core_reset``: short core resets during status reads
       and during a PROG write, every answer consistent and no write applied
       twice.

Closure of the two levels
-------------------------

Sign-off of the block and of the two-instance chain found the faults below
after the RTL froze. Each changed the flow or its checks, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - On the four mirrored SRAMs the last M5 strap of the SRAM grid fell on
       the ends of the M4 supply bars, beside the signal pins, and its via
       pad stood 24 nm from the router's wire into the next pin (M4.S.2, 74
       markers at the chain).
     - medium
     - Each SRAM orientation has a grid of its own, and a mirrored SRAM
       gets the strap pattern mirrored, 0.66 um from the pin edge.
     - Run records "Block DRC over six window draws" and "M4 pads at the
       chain's SRAMs".
   * - C2
     - The grid's via pads on the SRAMs' M4 supply bars stand alone in the
       GDS, since the SRAMs have no layout, and read as 96 nm wide M4 where
       the SRAMs are not drawn.
     - low
     - None in the layout. ``make check_sram_pads`` shows that every M4
       shape inside an SRAM lies on one of its pins.
     - Run record "M4 pads at the chain's SRAMs".
   * - C3
     - The timing views were written with ``scan_en`` held at 0, so they
       had no arc to ``scan_out``, and the chain's scan outputs and scan
       links were untimed.
     - medium
     - The views are written with ``scan_en`` free, and flat timing of the
       chain is compared in both modes, with the scan ports and links in
       ``shift``.
     - Run record "Scan ports of the chain", ``make flat_timing``.
   * - C4
     - The chain's bench computed in stage 1 only in its workload, so
       mutants of stage 1's lanes, scheduler, bitmap and framing survived
       (60% of 30 mutants caught, against at least 85%).
     - medium
     - Every operation, conflict, bitmap, framing and core reset run also
       runs with stage 1 computing and stage 0 passing its columns through,
       and the backpressure run computes in both stages at once.
     - Run record "Chain bench computing in both stages", 90% of 30.
   * - C5
     - The views' parasitics came from the router's own extraction, which
       read 8% more capacitance than sign-off's extraction of the same DEF,
       so the views and the hand-off SPEF were about 9 ps slower at SS than
       the layout that sign-off signs.
     - low
     - The views and the hand-off set take OpenROAD's extraction of the
       final DEF with the kit's via resistances, which equals sign-off's.
     - Run record "Release 1.0.1", ``make handoff_timing``.
   * - C6
     - The views added one OCV figure to both the rising and the falling
       constraints of an input. Where the two transitions reach registers
       over paths of different length, the shorter took the longer one's
       addition, 12.7 ps too tight against flat timing at one abutted net
       once the spare cells had moved the placement.
     - medium
     - The addition is taken for a rising and a falling input apart.
     - Run record "Spare cells", ``make flat_timing``.

Review of the plan after release 1.0
------------------------------------

The releases after 1.0 were reviewed the same way before their work began.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - With run and halt set, a restart finds the sticky ``STATUS.overflow``
       still 1 and halts before address 0; an overflow left from a run with
       bit 2 at 0 halts the next run at once; a write of run, clear and halt
       together halts for one cycle before the clear acts.
     - high
     - The halt follows only an overflow raised by a lane step that started
       in the current run; a flag left from an earlier run, or one that the
       same write clears, does not halt.
     - Bench runs of release 1.2 against the model.
   * - P2
     - The overflow flag reaches the sequencer about 7 cycles after its beat
       issues, while the next instructions may already have started, so the
       halt would fall at a later instruction than in the model.
     - high
     - With bit 2 at 1 an instruction starts only once every earlier lane
       step has made its last bank write, at about 8 cycles a step, in this
       mode only.
     - Bench runs of release 1.2 with the overflow in the first, a middle
       and the last beat of a step.
   * - P3
     - Spare scan flops with tied clocks and no chain: the clock check
       counts every scan flop as a sink, the scan stitch stage stops on flops
       off the clock, and the scan shift check and the floorplan check report
       flops on no chain.
     - high
     - Spare instances share the prefix ``spare_``, and the four checks hold
       them to their own rule (tied inputs, open outputs, on no chain and no
       clock) while every other flop keeps the old one.
     - ``make test_scan_stitch``, ``test_clock_check``, ``scan_shift_bad``
       and ``test_check_floorplan``; run record "Spare cells".
   * - P4
     - The DRC draw depends on the top name, the seed and the wiring, so the
       patched block's default draw is nearly release 1.1's, and a window
       that holds new wires and that 1.1 missed is missed again.
     - medium
     - Seeded draws are added until every window that holds a changed wire
       has been checked, and the seeds are recorded.
     - Run record of release 1.2.
