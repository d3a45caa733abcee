Neston-VXU plan
===============

Neston-VXU evaluates the column expressions of an analytics query, one
256-row segment at a time. It is hardened as a macro in ASAP7 and clocked at
1.0667 GHz (937.5 ps), two thirds of the 1.6 GHz controller clock of the
DDR5-6400 channels that feed the column scanners. The chip abuts 32 instances
in eight rows of four, and the four instances of a row are four stages of one
pipeline. Columns enter at the west edge on a 256-bit AXI4-Stream, are stored
in local banks, are combined by four 64-bit lanes under a microprogram, and
leave at the east edge together with the columns that a stage only passes on.

What is seen at the ports and registers is specified in the document
"Neston-VXU interface". This plan covers the structure, the clocking, the
floorplan and the budgets, and derives the main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Purpose
   * - ``vxu``
     - ``vxu``
     - the hard macro, signed off on its own
   * - ``vxu_chain``
     - ``vxu_chain``
     - two abutted instances, ``u_stage0`` and ``u_stage1``, under the chip's
       M8 and M9 grid. It shows that west and east pins meet by abutment,
       gives the flat timing that the Liberty views are compared with, and
       carries the upper share of the IR-drop budget

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - lanes
     - ``vxu_lane`` (x4)
     - operand registers, add and subtract with overflow, six-way compare,
       min, max, signed 32x32 multiply, ``10^k`` table (k from 0 to 9)
   * - read crossbar
     - ``vxu_read_xbar``
     - 3-to-1 selection per operand register, 768 bits from six banks to eight
       64-bit registers
   * - write crossbar and bank ports
     - ``vxu_write_xbar``, ``vxu_bank_port`` (x6)
     - lane results or ingress data to each bank, address and write registers
       beside each bank
   * - ingress and egress
     - ``vxu_ingress``, ``vxu_egress``
     - skid buffer, validity accumulation, pass-through path, egress queue,
       ``tlast`` framing
   * - sequencer
     - ``vxu_sequencer``, ``vxu_bank_sched``
     - program counter, decode, slot and pair states, bank-conflict scheduler
       and reservation table
   * - bitmap unit
     - ``vxu_bitmap``
     - Kleene AND, OR, NOT, IS NULL on 256-bit words, compare-result
       collection, result validity
   * - ring and crossing
     - ``vxu_ring``, ``vxu_cdc``
     - ring stage, frame decode by hop count, program, configuration and
       status transfer
   * - wrappers
     - ``vxu_sram_256x128``, ``vxu_sram_128x64``, ``vxu_sram_64x256``,
       ``vxu_clock_gate``, ``vxu_sync``
     - ``fakeram_256x128`` (x6), ``fakeram7_128x64``, ``fakeram7_64x256``,
       the ICG cell and a two-flop synchronizer

The kit's simulation model of ``fakeram_256x128`` ORs each write into the old
word, and the two smaller memories ship without a model. The project has its
own models of all three in ``sim/``, with the kit's pin names. A write
replaces the word, and a read returns the old word.

Data placement
--------------

Bank ``b`` (0 to 5) belongs to pair ``b/2``. Slot ``s`` lives in pair ``s/4``
at word base ``64*(s mod 4)`` of both banks of the pair, so each pair holds
four slots. Beat ``r`` of a column is stored at word ``base+r``, rows ``4r``
and ``4r+1`` in the even bank and rows ``4r+2`` and ``4r+3`` in the odd bank.
Lane ``l`` always handles row ``4r+l``, so lanes 0 and 1 only read and write
even banks, and lanes 2 and 3 only odd banks. The read and write crossbars
split into an even and an odd half that never meet.

Bitmap words 0 to 11 hold the validity of slots 0 to 11. Words 12 to 63 form
26 bitmap pairs (value word, validity word), each with its own state like a
slot, so a predicate waiting to leave is never overwritten by the next
segment's compare.

With ``LANES`` = 2, lane 0 serves the even banks and lane 1 the odd banks.
Each takes the two rows of its bank word over two cycles. ``LANES`` = 3 would
leave the fourth row of every beat without a lane and give no whole-cycle
step time, so elaboration rejects it.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - the sequencer issues one beat; conflicts are resolved here only
   * - t+1
     - bank address registers drive the SRAMs
   * - t+2
     - read data crosses the read crossbar into the operand registers
   * - t+3 to t+5
     - lane execution; the multiply spans t+3 and t+4, every operation leaves
       at t+5
   * - t+6
     - write crossbar into the result registers
   * - t+7
     - result carried to the bank write registers beside the banks
   * - t+8
     - bank write

Issue to bank write is 8 cycles for every operation, against the
compiler's fixed limit of 9. The distance from a beat's read (t+1) to its
write (t+8) is odd on purpose. When the result shares a pair with a source,
reads and writes then fall on alternate cycles and the step takes 128 cycles
instead of the 148 that an even distance gave. When both sources share a
pair, source A is read one cycle ahead into a holding register.

Conflicts are resolved only at issue. A beat that issues reserves its read
slot and its write slot at t+8 in a reservation table per pair, so nothing
after issue ever stalls. Each lane stage register is enabled by the
registered valid bit of the stage before it through one clock gate per stage
and lane. The bank-conflict stall therefore reaches the lane enables as
registered valid bits, and no combinational stall net fans out across the
lanes.

Pass-through beats are registered at ingress, in the middle of the corridor
and at the egress output, which is 3 cycles when egress is free. A row of
four instances therefore adds 12 cycles and no combinational depth.

Step time with ``LANES`` lanes is 256 divided by ``LANES`` cycles, 64 with the
planned four.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 937.5 ps
     - 10 ns
     - setup uncertainty 3% of the period (28.1 ps), hold 8 ps
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - asynchronous to ``clk``, setup uncertainty 150 ps, hold 8 ps

Both resets are synchronous and active low, and each pin goes straight to one
flip-flop of its own domain. The two domains meet only in ``vxu_cdc``. A
program or configuration word is assembled on the ring side into a holding
register without reset and crosses as held data with a four-phase request and
acknowledge, each through a two-flop synchronizer. Status crosses back the
same way as a snapshot that the core refreshes continuously. Every crossing
path is bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(937.5 ps) with ``set_false_path -hold``.

``shift`` mode runs both clocks at 100 MHz with ``scan_en`` high. There are
eight chains. The ``ring_clk`` flops form chain 7, and chains 0 to 6 hold the
``clk`` flops, balanced within one flop. Every pipeline register group has its
own clock gate, whose test enable is ``scan_en``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - stream ports, input and output delay
     - 465 ps each, from the mean clock arrival at the registers
   * - ``rst_n`` input delay
     - 465 ps
   * - ring ports and ``ring_rst_n``
     - 2.0 ns
   * - all ports in ``shift``
     - 3.0 ns
   * - minimum input and output delay
     - 0 ps
   * - crossing bound
     - 0.9375 ns
   * - corners
     - SS 0.63 V 100 C for setup, FF for hold, 5% OCV, 10% on the SRAMs'
       typical-only views
   * - SLVT share
     - at most 35% of cells
   * - core clock insertion delay and skew
     - at most 350 ps and 80 ps

The neighbour across an abutted edge is a twin, so each side of the boundary
gets 465 ps of the 937.5 ps period. After 28.1 ps of uncertainty an output
must leave within 444 ps of the mean clock arrival and an input must reach
its flop within 444 ps. ``m_axis_tready`` is the one input that is not
registered first. It enables the clock gate of the egress output register in
the same cycle, because a beat may only change after the edge of its transfer.
That path has the same 444 ps for its buffer, the OR with the inverted TVALID
and the gate's setup, and takes about 710 ps of the period with the input
delay.

``rst_n`` goes to the core's reset flop and also, through one gate each, to
the ``s_axis_tready`` flop and to the ``m_axis_tvalid`` and ``m_axis_tlast``
flops, which for that reason run on the free clock beside the gated output
register. Both handshake
outputs then fall at the first edge that samples the reset, one edge ahead of
the registered core reset, so no beat is transferred into logic that is
already in reset. That path has the stream budget of 465 ps like the other
inputs.

The minimum delays of 0 ps check hold at the abutted boundary on both sides.
With both instances on one clock latency (the row's tree is matched by the
insertion-delay limit), hold across the boundary rests on the output flop's
clock-to-output plus its buffer, against 8 ps of uncertainty and the skew
between the two instances' port registers.

Floorplan
---------

The outline is a rectangle 1.7 times as wide as tall. Its area comes from the
utilization of 53%, counted as standard cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 6 x ``fakeram_256x128`` (16.72 x 84.0 um)
     - 8,427
   * - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1,556
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 361
   * - standard cells, planned (6,800 scan flops at 0.36, 43,000 others at
       0.085)
     - 6,100
   * - total
     - 16,444

At 53% the core is about 31,000 um2, so about 230 um by 135 um at 1.7. The
height is a whole number of row pairs (0.54 um) and of the chip's M8 strap
pitch, and the width a whole number of its M9 strap pitch, so that rows and
straps continue from one instance to the next. We take the M8 pitch as
4.32 um (eight row pairs) and the M9 pitch as 5.76 um, the block's own M7
strap pitch, so that each M9 strap lands on an M7 pin of its own net.

The first synthesis gave 6,097 um2 of cells with 9,952 flops, more flops
than planned. With the growth of the scan swap (726 um2) and 11.5% of the
cells for taps, repair buffers and the clock tree (701 um2), the planned area
is 17,868 um2, which asks for 33,700 um2 of core at 53%. Of the outlines on
the two pitches within 2% of the aspect, 241.92 um by 142.56 um (aspect 1.697)
comes nearest, at 51.8% planned. The routed block measures 53.2%, with the
tree and the hold buffers in (run record "Sign-off of the block at the frozen
RTL"). The outline is fixed in the layout settings so that the chip can plan
on it.

The six banks stand along the north edge, 84 um tall, even banks west of the
centre and odd banks east. Their pins are all on one edge on M4, so banks are
mirrored in pairs with two pin edges facing one channel of at least 15 um,
which holds their address, write-data and read registers. The bitmap SRAM and
the program store sit at the north centre, above the bitmap unit and the
sequencer. Lanes 0 and 1 sit under the even banks and lanes 2 and 3 under the
odd banks. The south band, about 50 um tall, is free of macros and is the
stream corridor, with ingress at its west end and egress at its east end.

About 530 bits cross the die from west to east: the pass-through path
(256 data, 4 validity, 8 destination and ``tlast``) and the read data that
egress takes from the banks. ASAP7's M6 runs horizontally at a 64 nm pitch,
so a 50 um band holds about 780 M6 tracks, and about 500 remain after the
supply straps and the router's adjustment. M4 adds about 1,000 tracks at its
48 nm pitch, but it also carries local wiring. The crossing buses therefore
use M6 over the banks, whose obstructions stop at M4, and M4 and M6 in the
band. The stream and ring pins lie on M4 and M6 inside the band, each west pin
at the same offset and on the same layer as its east twin. The clock, reset
and scan pins are at the centre of the south edge.

Clock tree
----------

The ``clk`` tree starts at the south centre and reaches every register and
SRAM clock pin within 350 ps of insertion delay and 80 ps of skew, so that a
whole row sees one latency. The SRAM clock pins hang on the register tree,
not on a separate macro tree. ``ring_clk`` gets a small tree of its own.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that
are the block's supply pins. Nothing is drawn above M7. At ``vxu_chain`` the
chip's M8 and M9 straps land on those M7 pins and are fed at the bumps.

The SRAMs count 6 mW for each bank, 5 mW for the bitmap SRAM and 2 mW for the
program store, 43 mW in all. The logic is estimated at 60 mW, which gives
about 100 mW at the typical corner over 0.031 mm2, or 3.3 W/mm2. The limit of
2% per rail is shared as 0.5% inside the block and 1.5% in the chip grid,
because the two drops add.

An M8 and M9 grid fed from bumps 50 um apart per rail drops about 1.3% at
1.6 W/mm2 when the source points lie on the straps under each bump. The drop
grows with the power density and with the square of the bump pitch, so at
3.3 W/mm2 the same drop needs a pitch of 50 um x sqrt(1.6/3.3), about 35 um.
The integration notes therefore require each rail's bumps about 35 um apart
or closer. The chain-level run feeds the grid at those positions.

Compact outline
---------------

The chip's floorplan asks each row of four instances for area back, so a
derivative of the block, ``vxu_compact`` (chain ``vxu_compact_chain``), ships
in a narrower outline beside ``vxu``. It carries the function of release 1.2
(halt on overflow, applied to a copy of the RTL as for the speed grade) at the
mission's clock of 937.5 ps, with the base's constraints, budgets, modes and
cycle counts, and meets the testbench as it stands.

The width of an instance must be a whole number of the chip's M9 pitch
(5.76 um), so that the M9 straps land on its M7 pins, and of the placement site
(0.054 um), so that the wells of two abutted instances meet. Both hold for a
multiple of 17.28 um (three M9 pitches, 320 sites). The base is fourteen such
units; the derivative is twelve, 207.36 um wide by the base's 142.56 um:
29,561 um2, 14.3% less than 34,488 um2, and 138.24 um back per row. A width of
213.12 um (37 M9 pitches) would be 3,946.67 sites, and the n-wells of two
instances would stand 36 nm apart at the seam, below the kit's 54 nm.

The chip's outline replaces two of this plan's floorplan targets for this
level only. The aspect is 207.36 / 142.56 = 1.455 instead of 1.7. The
utilization is counted as for the base (standard cells, taps and macros over
the core): the base's routed area, 53.7% of its outline, is about 18,500 um2,
which is 62.6% of the derivative's core, so 62.6% replaces 53%, with the
base's tolerance of 1.5 points. The derivative's settings carry both targets,
and the floorplan check holds the derivative's layout to them and the base's
to 53% and 1.7.

The macro row is redesigned, since the base's row with a 1.08 um gap at the
west and east edges would leave channels of 13.7 um, under the 15 um that a
channel's registers and pin escapes need. The program store (16.72 x 21.6 um)
stands under the bitmap SRAM (33.25 x 46.8 um) in one column at the north
centre, flush with the column's east side, with its origin at y = 72.00 um,
2.16 um (two halos) under the bitmap SRAM, where its M4 pins lie on the M4
tracks. The bitmap SRAM keeps R0 with its pins on the channel to its west, and
the program store MY with its pins on the channel to its east. West to east:
bank 0, channel, banks 2 and 4, channel, the column, channel, banks 5 and 3,
channel, bank 1, with the outer SRAMs 1.08 um from the west and east edges so
that the SRAMs of two instances stand two halos apart. The channels are
17.87 um (the last 18.01 um, which takes the remainder of whole sites). The
column reaches 70.56 um down from the north edge against the banks' 84 um, so
the south band keeps about 58 um. Lanes, bank pairs, channel registers and
the sequencer keep their places relative to their macros.

The west and east stream and ring pins keep the base's offsets from the south
edge and its layers, and the clock, reset and scan pins keep their offsets
from the centre of the south edge, so a compact instance abuts a base one pin
for pin. No mixed row is timed, so one row holds one kind. The grid keeps its
strap pitches. With about the same power over 14.3% less area, the power
density and both drops rise by about 17%.

Spare cells follow the rule of release 1.1 as a share, about 1.5% of the
placed cells. The base's island pitch of 15.5 um would give about 1.1% in this
outline, so the derivative's islands stand 13.5 um apart.

All other targets are those of ``vxu_halt``.

Verification
------------

The reference model in ``model/`` and the self-checking testbench in ``tb/``
are written from the interface document. The testbench runs in Verilator and
in the simulator, and its workload run prints the figures that the goals
check: ``step_cycles`` (at most 64), ``shared_pair_step_cycles`` (at most
128), ``passthrough_cycles`` (at most 3), ``issue_to_write_cycles`` (at most
9) and, at ``vxu_chain``, ``chain_passthrough_cycles`` (at most 6).
