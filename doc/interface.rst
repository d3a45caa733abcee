Neston-VXU interface
====================

This document defines what can be seen at the ports of one ``vxu`` instance and
through its ring registers. It is the reference for the testbench and the
Python model in ``model/``. Cycle numbers count rising edges of the clock
named. An edge at which a handshake is sampled complete is the edge of the
transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted (from a register)
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - four 64-bit values, value ``i`` in bits ``64*i+63:64*i``
   * - ``s_axis_tuser``
     - in
     - 4
     - west
     - validity of the four values, bit ``i`` for value ``i``
   * - ``s_axis_tdest``
     - in
     - 8
     - west
     - ``[7:4]`` destination stage, ``[3:0]`` slot code
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a column
   * - ``m_axis_*``
     - out/in
     - as above
     - east
     - the same stream leaving the instance, ``m_axis_tready`` is the input
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - 17
     - west
     - ring words from the west neighbour
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 17
     - east
     - ring words to the east neighbour
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south
     - core clock and its synchronous active-low reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - ring clock and its synchronous active-low reset
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - 9
     - south
     - scan shift enable and chain inputs (0 in functional use)
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - chain outputs (held low in the RTL, driven after scan insertion)

The stream ports follow AXI4-Stream. A beat is transferred at an edge of
``clk`` at which TVALID and TREADY are both high. Once TVALID is high it stays
high, and TDATA, TUSER, TDEST and TLAST stay unchanged, until that transfer.
The instance keeps these rules at its east edge and may rely on them at its
west edge. Every output comes from a register. Nothing passes combinationally
from an input to an output.

``rst_n`` and ``s_axis_*``, ``m_axis_*`` are timed to ``clk``. ``ring_*`` and
``ring_rst_n`` are timed to ``ring_clk``. The two clocks are asynchronous.

Data layout
-----------

A column is one 256-row segment of one table column, sent as 64 beats. Beat
``r`` (0 to 63) carries rows ``4r`` to ``4r+3``, row ``4r+i`` in value ``i``.
``tlast`` is high on beat 63 and nowhere else. Every beat of a column carries
the same TDEST.

The slot code ``s_axis_tdest[3:0]`` names where a column is stored:

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Stored as
   * - 0 to 11
     - 64-bit column
     - column slot 0 to 11
   * - 12 to 15
     - boolean column
     - bitmap pair 0 to 3

Column slot ``s`` lives in bank pair ``s/4`` (banks ``2*(s/4)`` and
``2*(s/4)+1``), at word base ``64*(s mod 4)``. Beat ``r`` is word
``base+r``. Rows ``4r`` and ``4r+1`` are in the even bank (row ``4r`` in bits
63:0), and rows ``4r+2`` and ``4r+3`` in the odd bank. The validity of slot
``s`` is word ``s`` of the bitmap SRAM, with row ``n`` in bit ``n``.

A bitmap pair ``p`` (0 to 25) is a boolean column held as two bitmap words:
its values in word ``12+2p`` and its validity in word ``13+2p``. A value bit
is 0 wherever its row is NULL. In a boolean column on the stream, each value
is 0 or 1 in bit 0 of its 64-bit field and TUSER gives its validity. Ingress
stores bit 0 of each value ANDed with its TUSER bit and ignores bits 63:1.
Egress sends ``{63'b0, value}`` for each row.

Stream routing
--------------

The first beat of a column decides its route. If ``tdest[7:4]`` equals the
instance's ``STAGE`` register and ``CONTROL.run`` is 1, the column is stored.
Otherwise it passes through, beat for beat and unchanged, whatever its length,
and sets no flag. A stage that is not running passes every column through.
``STAGE`` and ``CONTROL.run`` are compared when the first beat leaves the
ingress buffer, so a column that waits there for its target passes through,
whole, if the stage is stopped or renumbered meanwhile.

A pass-through beat accepted at west edge ``n`` is offered on the east port
from edge ``n+2`` on, and is transferred east at edge ``n+3`` when
``m_axis_tready`` is high (3 cycles). Through two abutted instances this is 6
cycles.

A stored column starts only in an empty slot or pair. While its target is not
empty, the column's first beat waits in the ingress buffer. Because
``s_axis_tready`` comes from a register, the beat behind it is also taken,
and the third beat and everything behind it are held back until the target is
empty. A column that waits for its target holds back every column behind it,
so columns must reach a stage in the order in which its program waits for
them, and a column only once the program can empty its target without waiting
for a later column. Otherwise the stream stops for good.

A beat of a pass-through column that is taken while the only beat ahead of it
in the ingress buffer is the last beat of a stored column leaves for egress in
the next cycle, ahead of that beat, unless that column still waits for its
target. In that case it waits behind it, as every column behind a waiting
column does. So a pass-through beat keeps the latency given above whenever
egress is free, also right behind a stored column whose last beat waits for
its bank pair.

The target becomes filling when the first beat of its column is taken. A
column whose ``tlast`` comes exactly on beat 63 makes the target full, with
its validity (and for a boolean column its values) written to the bitmap SRAM
before the state changes. Any other column is a framing error:

* A column whose ``tlast`` comes before beat 63 is cut short. Its target returns
  to empty at its ``tlast``.
* A column with no ``tlast`` on beat 63 is too long. Beats 64 and on are taken
  from the port and dropped without a write, and the target returns to empty
  at the ``tlast``.
* In both cases the bitmap words are not written and the sticky
  ``STATUS.framing`` bit is set. Words of the banks that the column wrote
  before the error hold its data, but the slot is empty and no step reads it.

The east stream carries whole columns. The output changes source only after a
beat with ``tlast``. When a pass-through column and a SEND are both waiting at
a column boundary, the source that did not send the previous column goes
first.

Slot and pair states
--------------------

Every column slot and bitmap pair has one of four states. All are empty
after a core reset.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - empty
     - reset, FREE, SEND with release after its last bank read, a framing error
     - ingress takes a first beat (filling), a step starts writing it (filling)
   * - filling
     - ingress or a step starts writing it
     - correct ``tlast`` or the step's last write (full), framing error (empty)
   * - full
     - as above, or a SEND without release after its last bank read
     - SEND starts (sending), a step starts writing it (filling), FREE (empty)
   * - sending
     - a SEND starts reading it
     - its last bank read (full, or empty with release)

A slot or pair is sending from the start of its SEND instruction, through the
wait in the egress command queue, until egress has read its last word.

When a column and a step or FREE meet on one empty slot or pair, the order is
free. If the column goes first, a step waits until the slot is full and
overwrites it, and FREE empties it once it is full. If the instruction goes
first, FREE leaves the slot empty for the column, and after a step the column
waits until the slot is empty again.

Program
-------

The program store holds 128 microinstructions of 64 bits. The sequencer starts
at address 0 when ``CONTROL.run`` goes from 0 to 1, and executes in order.
Fetch runs up to four instructions ahead, so the program must be loaded, or
changed, while ``CONTROL.run`` is 0. After END or a start, fetch begins again
at address 0 and the first instruction is considered 3 cycles later.
Each instruction waits until its conditions hold, then starts, and the next
instruction is considered in the following cycle. A step (a lane or bitmap
operation) that has started runs to the end on its own, so steps overlap in
the pipeline. A lane step whose conditions already hold issues its first beat
in the cycle after the previous step's last beat, so a run of independent
steps issues one beat every cycle with no gap between steps. Instructions that
are not steps (SEND, FREE, END) take no issue cycle from the steps around
them when their conditions hold. END returns to address 0 and counts one segment. Clearing
``CONTROL.run`` stops the sequencer before the next instruction starts, and
steps that have started finish.

Instruction format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ``op``
   * - 11:6
     - ``dst``
   * - 17:12
     - ``a``
   * - 23:18
     - ``b``
   * - 27:24
     - ``k`` (SCALE exponent, 0 to 9)
   * - 35:28
     - ``tdest`` (SEND)
   * - 36
     - ``release`` (SEND)
   * - 63:37
     - reserved, 0

.. list-table:: Opcodes
   :header-rows: 1

   * - op
     - Name
     - Operands
     - Result
   * - 0x00
     - END
     -
     - next instruction is 0, ``SEGMENTS`` counts up
   * - 0x01
     - ADD
     - slots dst, a, b
     - ``a + b`` modulo 2^64, signed overflow flagged
   * - 0x02
     - SUB
     - slots dst, a, b
     - ``a - b`` modulo 2^64, signed overflow flagged
   * - 0x03
     - MIN
     - slots dst, a, b
     - signed minimum
   * - 0x04
     - MAX
     - slots dst, a, b
     - signed maximum
   * - 0x05
     - MUL
     - slots dst, a, b
     - ``a[31:0] * b[31:0]``, both signed, 64-bit product
   * - 0x06
     - SCALE
     - slots dst, a
     - ``a[31:0] * 10^k``, ``a[31:0]`` signed, 64-bit product
   * - 0x08 to 0x0D
     - EQ, NE, LT, LE, GT, GE
     - pair dst, slots a, b
     - signed 64-bit compare of ``a`` with ``b``
   * - 0x10
     - AND
     - pairs dst, a, b
     - Kleene AND
   * - 0x11
     - OR
     - pairs dst, a, b
     - Kleene OR
   * - 0x12
     - NOT
     - pairs dst, a
     - Kleene NOT
   * - 0x13
     - ISNULL
     - pair dst, bitmap word a (0 to 63)
     - value ``~word``, all rows valid
   * - 0x18
     - SEND
     - slot a, ``tdest``, ``release``
     - column ``a`` leaves east with TDEST ``tdest``
   * - 0x19
     - SENDB
     - pair a, ``tdest``, ``release``
     - pair ``a`` leaves east as a boolean column
   * - 0x1A
     - FREE
     - slot a
     - slot becomes empty
   * - 0x1B
     - FREEB
     - pair a
     - pair becomes empty

An unused field should be 0 and is ignored. Any other opcode, a slot above 11,
a pair above 25, a ``k`` above 9 in any instruction or a nonzero reserved field
is illegal: the sequencer stops
before it, sets ``STATUS.illegal`` and clears ``STATUS.running``. It starts
again at address 0 when ``CONTROL.run`` is written 0 and then 1.

Results by row, where ``va`` and ``vb`` are the validity of the operands in
that row and the values are two's complement:

.. list-table::
   :header-rows: 1

   * - Operation
     - Value
     - Validity
   * - ADD, SUB, MIN, MAX, MUL
     - as above, computed in every row, NULL or not
     - ``va & vb``
   * - SCALE
     - as above, in every row
     - ``va``
   * - compares
     - ``cmp(a, b) & va & vb``
     - ``va & vb``
   * - AND
     - ``a & b``
     - ``(va & vb) | (va & ~a) | (vb & ~b)``
   * - OR
     - ``a | b``
     - ``(va & vb) | a | b``
   * - NOT
     - ``va & ~a``
     - ``va``
   * - ISNULL
     - ``~word``
     - all ones

In the bitmap rows a value bit is already 0 wherever it is NULL, so AND and
OR above give Kleene logic: false wins an AND and true wins an OR even
against NULL.

ADD and SUB set the sticky ``STATUS.overflow`` bit for a signed overflow only
in a row whose result is valid. An overflow in a NULL row is ignored.

Conditions for an instruction to start:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Waits until
     - Then
   * - lane and bitmap steps
     - every source full, ``dst`` full or empty, and no other step issuing
       (a bitmap step counts as issuing until its writes are done). For
       ISNULL the source is the slot or pair that owns the word
     - ``dst`` filling, full after its last bank or bitmap write
   * - SEND, SENDB
     - source full, not read by the step that is issuing, and room in the
       egress command queue (4 entries besides the SEND that egress is
       reading)
     - source sending
   * - FREE, FREEB
     - the slot or pair is empty or full, and not read by the step that is
       issuing
     - empty
   * - END
     - nothing
     - address 0

A source that is also the destination (``ADD 0 = 0 + 4``) is allowed. Each
word is read before it is written.

Halt on overflow
~~~~~~~~~~~~~~~~

``CONTROL`` bit 2, ``halt_on_overflow``, stops a program at its first
arithmetic overflow instead of running it to END. With bit 2 at 0 the block
behaves exactly as the rest of this document describes, cycle for cycle, and
nothing below applies.

In this section a lane step is one of ADD, SUB, MIN, MAX, MUL, SCALE and the
six compares, and its last write is the cycle 8 cycles after its last issue,
in which a slot result makes its last bank write. A run lasts from the
``CONTROL`` write that sets ``run`` from 0 to 1 to the next write that clears
it.

The sequencer keeps an overflow record for the current run. The record is set
by every overflow that sets ``STATUS.overflow`` (a signed overflow of ADD or
SUB in a valid row) and comes from a lane step that started in the current
run. It is cleared when ``CONTROL`` takes a write that starts a run, or a
write with bit 1 at 1. So an overflow left from an earlier run never counts,
even one raised by a step of the earlier run that is still finishing when the
new run starts, and neither does an overflow that the same write clears. An
overflow raised after a clear counts again, just as it sets
``STATUS.overflow`` again. An END does not clear the record.

While bit 2 is 1, two rules apply:

1. An instruction starts only once every lane step that started before it
   has made its last write. It can start in the cycle of that write at the
   earliest. The overflows of all earlier steps are then known.
2. Once the record is set and every lane step that has started has made its
   last write, the sequencer halts. It starts no further instruction, whether
   or not the conditions of the next one hold, and ``STATUS.running`` clears.
   The program counter in ``STATUS`` shows the instruction that did not
   start.

Steps that have started run to the end, SENDs that have started leave the east
port, and ``STATUS.overflow`` is set as with bit 2 at 0. Ingress goes on
storing columns, since ``CONTROL.run`` is still 1. The slots and pairs keep
what they hold, so before a restart the loader empties them, by a core reset
or by a program of FREE and FREEB. An overflow in a NULL row sets neither
``STATUS.overflow`` nor the record, and never halts.

The halt therefore falls at the instruction after the step that overflowed,
the same instruction as in the instruction-level model. For example, take
``ADD 2 = 4 + 8``, ``SEND 9``, ``ADD 3 = 5 + 10``, ``SEND 3``, END with all
sources full. With an overflow in any valid row of the first ADD, the
sequencer halts with program counter 1, slot 9 is not sent and the second ADD
never starts. With bit 2 at 0 the same program sends both slots.

An illegal word stops the sequencer as soon as it is the next instruction,
with bit 2 at 1 as at 0, and rule 1 does not hold it back.

A halted sequencer stays halted, whatever is then written to bits 1 and 2,
until ``CONTROL.run`` is written 0 and then 1. It then starts again at address
0 with a clear record, so the new run halts only on an overflow of its own,
even while ``STATUS.overflow`` is still 1.

Bit 2 can be written while a program runs. ``CONTROL`` takes a write at one
``clk`` edge for all of its bits. If that is edge ``w``, every instruction
that starts at edge ``w+1`` or later follows the new value of bit 2, and an
instruction that started at edge ``w`` or earlier is not affected. When bit 2
goes from 0 to 1, the next instruction waits for every earlier lane step,
including steps started with bit 2 at 0, and the sequencer halts if the
record is set. An overflow that the current run raised while bit 2 was 0
therefore halts the program once bit 2 is written 1. A write with bits 1 and
2 both at 1 clears the record at the same edge, so it does not halt for an
overflow raised before it. When bit 2 goes from 1 to 0 before a halt, the
rules end for every instruction that starts after edge ``w``.

Bit 2 is not readable. A core reset clears it, the record and a halt, as it
stops the sequencer and clears ``STATUS``. A ring reset leaves all three as
they are.

Step timing
-----------

A lane step issues one beat a cycle, so a step over a segment takes 64 cycles
when its two sources and its result sit in three different bank pairs. Each
beat is read from the banks in the cycle after issue and written in the
eighth cycle after issue, for every operation. The issue of a beat waits while
its read would meet a reserved write on the same pair. So:

* result in the pair of one source: beats issue in bursts, one read per write
  slot, and the step takes at most 128 cycles;
* both sources in one pair: the first source of each beat is read one cycle
  ahead, one beat issues every other cycle, and the step takes 128 cycles;
* sources and result all in one pair: at most 192 cycles.

``STEP_CYCLES`` counts from the first to the last issue, so it reads 64 for
three pairs and 127 for two sources in one pair, whose first source read
comes one cycle ahead of the first issue.

A pair wanted in one cycle by a step's read, ingress and egress goes to them
in turn. A reserved lane write always wins. The figures above hold while no
ingress or egress traffic uses the step's pairs.

With ``LANES`` = 2 every beat takes two cycles, so a step over three different
pairs takes 128 cycles. ``STEP_CYCLES`` then reads 127, since the last beat
issues in the first of its two cycles, and with ``CONTROL`` bit 2 at 1
independent steps over three pairs start every 135 cycles. Issue to bank write
stays 8 cycles.

A bitmap step (AND, OR, NOT, ISNULL) reads its words from the bitmap SRAM and
writes its pair, taking fewer than 10 cycles from its start to the cycle in
which the next step can start. The exception is the result write of a compare
step, which goes ahead of a bitmap step's reads and writes at the bitmap SRAM.
A bitmap step that starts 1 to 7 cycles after the last issue of a compare step
can take one cycle more, and an AND or OR then takes 10.

With ``CONTROL`` bit 2 at 1, a lane step cannot start before the last write of
the lane step ahead of it (section Halt on overflow), so steps no longer
overlap. A run of independent lane steps over three pairs then issues one step
every 72 cycles, the 64 cycles of issue plus the 8 from the last issue to the
last write. The testbench prints this as ``halt_mode_step_cycles``, measured
from the ports as ``step_cycles`` is, and it must read 72. ``STEP_CYCLES`` and
``WRITE_DELAY`` of each step are the same as with bit 2 at 0.

Bitmap SRAM and bank pair conflicts
-----------------------------------

Only one user reaches the bitmap SRAM in a cycle. A step's result writes go
first, then a step's reads, then ingress writes, then egress reads. A waiting
request is served as soon as nothing ahead of it asks. Because the slot and
pair states never let two users work on one word, the order changes timing
only, never data.

Status and measurement counters
-------------------------------

The sequencer keeps two counters for the most recent lane step:
``STEP_CYCLES``, the cycles from its first to its last beat issue plus one,
and ``WRITE_DELAY``, the cycles from the issue of its last beat to the bank
write of that beat. They can be read over the ring. ``STEP_CYCLES`` is loaded
at the step's last issue and ``WRITE_DELAY`` at its last bank write, so a READ
between the two shows the new ``STEP_CYCLES`` with the ``WRITE_DELAY`` of the
step before.

Ring
----

The ring is a chain of registers on ``ring_clk``, two in each instance. A
word sampled at ``ring_in`` at edge n is on ``ring_out`` from edge n+1, and
the next instance samples it at edge n+2, so each instance delays a word by
two ring cycles, and a row of four by eight. A word with ``valid`` low is
idle. A frame is a run of valid words, a header and its payload, and frames
are separated by at least one idle word.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:11
     - ``hop``
   * - 10:8
     - ``cmd``
   * - 7:2
     - 0
   * - 1:0
     - ``resp``, sent as 0

A stage forwards every frame that it saw from its first word, with ``hop``
one lower (modulo 32). The stage that receives ``hop`` = 0 is the target. The
target writes ``resp`` into the header that it forwards and, for a read, the
data into the last word.

.. list-table:: Commands
   :header-rows: 1

   * - cmd
     - Name
     - Words after the header
     - Action at the target
   * - 0
     - PROG
     - address (6:0), then instruction bits 15:0, 31:16, 47:32, 63:48
     - write one program word
   * - 1
     - CONFIG
     - register (2:0), data
     - write a configuration register
   * - 2
     - READ
     - register (2:0), any word
     - the last word is replaced by the register's value
   * - 3
     - CLEAR
     - none
     - clear the ring's sticky bits ``ring_framing`` and ``overrun``

``resp``: 1 accepted, 2 not ready (the core is in reset, or has left it while
``core_ready`` is still 0: a write is not done, and a READ of registers 1 to 7
returns 0), 3 dropped because the crossing is busy (``overrun`` is set). The
target decides ``resp`` from its state when the header arrives, before it knows
the register or the frame's length. Not ready takes priority over busy, and
``overrun`` is set only with ``resp`` 3, even if the frame then turns out to
have the wrong length. CLEAR always answers 1 and an unknown command 0. A READ
that is too long still has its third word replaced. Bits 15:3 of a register
word and bits 15:7 of a PROG address word are ignored. A CONFIG write to
registers 3 to 7 is answered 1 and has no effect, but it uses the crossing like
any write, so the write spacing applies to it.

A frame is executed only if its length is exactly the command's (6, 3, 3 or 1
words). A frame that is shorter or longer, or has an unknown ``cmd``, is not
executed and sets the sticky ``ring_framing`` bit at its target. The stage
still forwards it. A write (PROG, CONFIG) takes effect after its last word,
when the idle word behind it arrives.

After its own ring reset a stage forwards nothing and parses nothing until it
has seen one idle word at ``ring_in``. The first word that counts is the one
sampled at ring edge 1, counting from edge 0 at which ``ring_rst_n`` is first
sampled high. If that word is idle, a frame whose header is sampled at edge 2
is accepted.

Write spacing
~~~~~~~~~~~~~

A PROG or CONFIG write crosses to ``clk`` through a four-phase handshake. The
request and the acknowledge each pass a two-flop synchronizer. Counting from
ring edge L, at which the last word of a write is sampled, the request rises
at L+2, the acknowledge has passed its two synchronizer stages at L+4, the
request falls at L+5, and the falling acknowledge is seen at L+7. A new
request can rise from L+8. The crossing counts as busy while the request is
up, so the header of the next write to the same instance must come at least 5
ring cycles after the last word of the previous one (four idle words between
them). Counted between last words that is 7 ring cycles before a CONFIG and 10
before a PROG. The figures hold at every phase between the clocks, with both
crossing paths at their 0.9375 ns bound. A write whose header arrives while
the crossing is busy is answered with ``resp`` 3, has no effect, and sets
``overrun``. A READ or CLEAR never uses the crossing and may come at any time.

Registers
~~~~~~~~~

CONFIG registers (written over the crossing, cleared by a core reset):

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Bits
   * - 0
     - ``STAGE``
     - 3:0 stage number matched against ``tdest[7:4]``
   * - 1
     - ``CONTROL``
     - 0 ``run``; writing 1 to bit 1 clears ``overflow``, ``framing`` and
       ``illegal``; 2 ``halt_on_overflow`` (section Halt on overflow)
   * - 2
     - ``READBACK``
     - 6:0 program address; the core copies that program word into
       ``PROGRAM0`` to ``PROGRAM3``

READ registers:

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Bits
   * - 0
     - ``RING``
     - 0 ``core_ready``, 1 ``ring_framing``, 2 ``overrun`` (ring side, read at once)
   * - 1
     - ``STATUS``
     - 0 ``running``, 1 ``overflow``, 2 ``framing``, 3 ``illegal``,
       7:4 ``STAGE``, 14:8 program counter (the address of the instruction
       waiting to start, or of the last one started while none is waiting,
       and 0 after a core reset and when a run starts)
   * - 2
     - ``SEGMENTS``
     - 15:0 END count since the core reset, modulo 2^16
   * - 3
     - ``CYCLES``
     - 7:0 ``STEP_CYCLES`` minus 1 (saturating at 255), 11:8 ``WRITE_DELAY``
   * - 4 to 7
     - ``PROGRAM0`` to ``PROGRAM3``
     - bits 15:0 to 63:48 of a copy of the program word named by
       ``READBACK``, taken when ``READBACK`` is written, and 0 after a core
       reset

Registers 1 to 7 are a snapshot that the core refreshes continuously through
the crossing, so a value is at most 9 ring cycles plus 8 core cycles old.
``core_ready`` rises only once the first snapshot taken after the core reset
has reached the ring side, and a READ is answered not ready until then, so a
READ never returns values from before the reset.

Resets
------

Both resets are synchronous and active low. Each clears its own domain only.

Core reset (``rst_n``). The sequencer stops, the lanes, skid buffer and egress
queue are emptied, every slot and pair becomes empty, the CONFIG registers and
the ``STATUS`` bits and counters clear, and the SRAM contents are kept. This
includes ``CONTROL`` bit 2, the overflow record of the run and a halt.
``s_axis_tready`` and ``m_axis_tvalid`` are low from the first edge at which
``rst_n`` is sampled low, so no beat is transferred at an edge at which the
logic behind the port is already in reset. A beat transferred at that first
edge itself is lost. The ring goes on forwarding, and ``core_ready`` reads 0
at most 2 core cycles plus 3 ring cycles after the first edge that samples
``rst_n`` low. Edge 0 is the ``clk`` edge at which ``rst_n`` is first sampled
high. ``s_axis_tready`` is high from edge 1 on, so the first beat can be
transferred at edge 2. After a core reset the core does not act on a ring
request that was already raised when the reset ended: a write caught by a core
reset is lost. ``core_ready`` reads 1 once the ring side has seen the core out
of reset, at most 64 core cycles plus 3 ring cycles after edge 0. A column cut
at the west edge by this instance's core reset is lost.

Ring reset (``ring_rst_n``). The frame parser, the sticky ring bits and the
ring side of the crossing clear, and the core keeps running.
``ring_out_valid`` is low from the second edge that samples ``ring_rst_n``
low. The word sampled at ``ring_in`` before the reset leaves after the first.
``CONTROL`` bit 2, the overflow record and a halt are kept. A write completes
in the core if ``ring_rst_n`` is first sampled low at L+2 or later (L as under
Write spacing), because the held word has no reset, and is lost if it is
sampled low earlier. Frames resume as described under Ring. ``core_ready``
reads 1 again from ring edge 2, counted as there, so a ring reset alone never
makes a frame answer 2.

Reset of a neighbour. A column that an upstream reset cuts arrives too short
or too long and is a framing error at the instance that stores it, as above. A
ring frame that an upstream ring reset cuts arrives with the wrong length, or
not from its first word, and is not executed.
