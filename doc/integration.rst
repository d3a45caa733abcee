Neston-VXU integration notes
============================

``vxu`` is a hard macro of 241.92 x 142.56 um that runs one stage of a
query's column expressions. The chip places 32 instances in eight rows of
four. In a row, the column stream and the register ring enter at the west
edge of the first instance, pass east through every instance by abutment,
and leave at the east edge of the fourth. The ports' behaviour is specified in
"Neston-VXU interface", and the floorplan and budgets in "Neston-VXU plan".

Every measured figure below names the run record that gave it. Run record
"Pass-through beats ahead of a waiting stored beat" was made on the shipped blocks and chains. The
other records were made on earlier layouts of the same design ("Release 1.1"
and "Spare cells" on the layout of releases 1.1 to 1.3), and their figures
were not measured again on the shipped ones.

Rows
----

Instances abut west to east with no gap, four to a row, so a row is
967.68 um long. Every west pin has its east twin at the same offset and on
the same layer, so the 288 nets between neighbours join where the pins
touch, with no wire of the chip's own. The macro is placed in R0 only. A copy
mirrored about the vertical axis would put its west pins on the east edge,
and one mirrored about the horizontal axis would put its south pins on the
north edge.

The height is 33 pitches of the chip's M8 straps (4.32 um) and 264 cell row
pairs, and the width is 42 pitches of its M9 straps (5.76 um), so cell rows
and straps continue from one instance into the next. The clock, reset and
scan pins must be reached from the south, so rows do not abut north to
south. Each row stands on a strip of the chip's own, a whole number of
4.32 um tall, which holds the buffers for those pins. The two-instance chain
of the sign-off uses an 8.64 um strip under the stages and 17.28 um strips
at the west and east ends for the port buffers, on a die of 518.4 x 151.2 um
(78,382 um2 in "Sign-off of the chain"). With that strip the row pitch would
be 151.2 um. No run record fixes the chip's own row pitch.

The column scanners drive the stream into the west end of a row, and the
ring loader drives its ring. At the east end the stream goes to the next
consumer, and the ring returns to the loader or goes on to the next row.

Ports
-----

Offsets are those of the pin centre, from the south edge for west and east
pins and from the west edge for south pins. "Neston-VXU pin map" lists every
pin. Each budget counts from the mean clock arrival at the block's
registers, not from its clock pin ("Neston-VXU plan", section Timing
budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Offset (um)
     - Clock
     - Budget
   * - ``s_axis_tdata``, ``tuser``, ``tdest``, ``tvalid``, ``tlast`` in,
       ``s_axis_tready`` out
     - west
     - M4, M6
     - 6.012 to 44.176
     - ``clk``
     - 465 ps
   * - ``m_axis_*``, the same with ``m_axis_tready`` in
     - east
     - M4, M6
     - the same as west
     - ``clk``
     - 465 ps
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - west
     - M4, M6
     - 38.652 to 46.992
     - ``ring_clk``
     - 2.0 ns
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - east
     - M4, M6
     - the same as west
     - ``ring_clk``
     - 2.0 ns
   * - ``clk``, ``ring_clk``
     - south
     - M5
     - 121.356, 121.836
     -
     -
   * - ``rst_n``
     - south
     - M5
     - 120.876
     - ``clk``
     - 465 ps
   * - ``ring_rst_n``
     - south
     - M5
     - 122.316
     - ``ring_clk``
     - 2.0 ns
   * - ``scan_en``, ``scan_in[7:0]``
     - south
     - M5
     - 116.172 to 120.396
     - ``clk``, chain 7 ``ring_clk``
     - 3.0 ns in shift
   * - ``scan_out[7:0]``
     - south
     - M5
     - 122.796 to 126.156
     - ``clk``, chain 7 ``ring_clk``
     - 3.0 ns in shift
   * - ``VDD``, ``VSS``
     - full height
     - M7
     - straps, see Power
     -
     -

Clocks
------

``clk`` (937.5 ps) and ``ring_clk`` (5 ns, asynchronous to ``clk``) enter on
M5 near the centre of the south edge. Inside the block, the ``clk`` tree
reaches the registers at a mean of 215 ps at SS in the functional mode and
233 ps in shift, with 39.4 ps of skew ("Release 1.1"). At every register and
SRAM clock pin the insertion is at most 261.2 ps and the skew 56.0 ps,
within the specification's 350 ps and 80 ps ("Pass-through beats ahead of a waiting stored beat"). The timing views are written with this tree propagated, so
their clock-to-output arcs already hold it.

The stream crosses each abutted edge in one cycle with 465 ps on each side,
so the chip must bring ``clk`` to the four clock pins of a row with one
latency. The chain does this with a root buffer midway between the two clock
pins and one leaf buffer straight below each pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run record
   * - mean ``clk`` arrival at the stages' registers, from the chain's clock
       port
     - 282.7 ps at SS, 209.3 ps at TT, 168.3 ps at FF (functional mode)
     - "Pass-through beats ahead of a waiting stored beat"

A timing run of the chip through the views must place the budgets at the
mean register arrival. Counted from the chip's clock port, every budget loses
the instances' insertion delay, which is how the chain's sign-off misses its
port budgets (-168.4 ps of output setup at SS, "Pass-through beats ahead of a waiting stored beat").
Timed flat from the mean arrival, every port of the chain meets its budget,
with +58.8 ps of setup at SS and +10.6 ps of hold at FF (the same record).

Resets
------

Both resets are synchronous and active low. The chip drives ``rst_n`` from a
flop on ``clk`` within the 465 ps budget and ``ring_rst_n`` from a flop on
``ring_clk`` within 2.0 ns. Each reset clears its own domain only
("Neston-VXU interface", section Resets). Edge 0 is the first edge at which
the reset pin is sampled high.

.. list-table::
   :header-rows: 1

   * -
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Clears
     - the sequencer, lanes, skid buffer and egress queue, every slot and
       pair (empty), ``STAGE``, ``CONTROL``, ``READBACK``, the ``STATUS``
       bits and the counters
     - the frame parser, ``ring_framing`` and ``overrun``, the ring side of
       the crossing
   * - Keeps
     - the SRAM contents, the program among them, and the ring, which goes
       on forwarding
     - the core, which keeps running, and a write far enough along to
       complete ("Neston-VXU interface", section Resets)
   * - Ports in reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` low from the first edge that
       samples ``rst_n`` low
     - ``ring_out_valid`` low from the second edge that samples
       ``ring_rst_n`` low. The word sampled at ``ring_in`` before the reset
       leaves after the first
   * - After reset
     - ``s_axis_tready`` high from edge 1, so the first beat is taken at
       edge 2. ``core_ready`` rises within 64 core cycles and 3 ring cycles
     - nothing is forwarded or parsed until one idle word has been seen at
       ``ring_in``, so a header sampled at edge 2 is accepted

A column that an upstream core reset cuts arrives too short or too long and
is dropped by the instance that stores it, which sets its ``STATUS.framing``.
A ring frame that an upstream ring reset cuts arrives with the wrong length
and is not executed.

Across the abutted edge
-----------------------

Each of the 288 nets between neighbours runs from an output register through
a port buffer, sized for the input wire of its twin ("Chain port budgets
timed flat"), to the touching pins and the neighbour's input wire. On the chain, where one
root buffer feeds a leaf buffer under each stage's clock pin, these nets
keep:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Run record
   * - setup at SS
     - +345.6 ps
     - "Pass-through beats ahead of a waiting stored beat"
   * - hold at FF
     - +83.1 ps
     - "Pass-through beats ahead of a waiting stored beat"

The chip must add nothing to these nets: no buffer, wire or gap between
neighbours. Any lateness of the east neighbour's ``clk`` pin against the west
neighbour's comes off the hold margin one for one, and the chip has no place
to add a hold buffer, so the row's clock must hold its pins close together,
as the chain does.

SRAMs at the abutted edge
-------------------------

Bank 0 stands flush with the west edge and bank 1 with the east edge, both
84 um tall and flush with the north edge ("First placement of the full
netlist"). In a row, bank 1 of one instance therefore meets bank 0 of the
next across the seam with no gap:

.. list-table::
   :header-rows: 1

   * -
     - West of the seam
     - East of the seam
   * - SRAM
     - bank 1 of the west instance
     - bank 0 of the east instance
   * - orientation
     - R0
     - MY
   * - x in its instance (um)
     - 225.200 to 241.920
     - 0.000 to 16.720
   * - y (um)
     - 58.560 to 142.560
     - 58.560 to 142.560
   * - pin edge
     - west, facing its channel
     - east, facing its channel

The two banks meet on their sides without pins, over their whole height, and
each is the mirror image of the other. In the kit's abstract the M4 supply
bars stop 48 nm short of either side, so across the seam they end 96 nm
apart. Inside the block, banks 2 and 4 and banks 5 and 3 meet in the same
way, and the bitmap SRAM and the program store also touch on their sides
without pins.

The kit gives the SRAMs an abstract and no layout, so neither the block's nor
the chain's DRC sees a real SRAM shape (the block's draws each SRAM as its
LEF pins, and the chain's does not draw them), and the spacing between two
SRAMs is checked at no level. The DRC of a 20 um stripe across the abutted edge
("Views and chain on the first routed block") saw them as empty cells and
says nothing about them. The chip team must confirm from the memory vendor's
layout that the bank macro's own boundary (its outermost shapes, its well and
implant extensions, and any keep-out that the vendor's abstract asks for)
allows it to abut another instance of the same macro, mirrored as placed
here, and that the bitmap SRAM and the program store may abut each other.
If the banks may not abut, a halo is needed between them and the west and
east edges, which the blocks of releases 1.1 and 1.2 do not have, and the
pairs inside the block need a gap as well. The 1.2 GHz grade of release 1.3
has that halo, 1.08 um at each edge, but its inner pairs still touch
("Choosing a grade").

Loading programs and reading status
-----------------------------------

The ring runs west to east on ``ring_clk``. It has two registers in each
instance, so each instance delays a word by two ring cycles, and a row of four
by eight. A frame is a header and its payload on consecutive cycles with
``ring_in_valid`` high, and frames are separated by at least one idle word.
The header's ``hop`` field (bits 15:11) names the target by its distance from
the loader. Every instance forwards a frame with ``hop`` one lower, and the
one that receives 0 executes it, so the first instance of a row is hop 0.
Since ``hop`` counts modulo 32, one ring through all eight rows reaches every
instance.

PROG and CONFIG cross into the core through a handshake. The header of the
next write to the same instance must come at least 5 ring cycles after the
last word of the previous write, and a write that comes sooner is answered
with ``resp`` 3 and dropped. A loader that interleaves instances can keep the
ring busy every cycle. READ and CLEAR never wait. The program can be written
only while ``CONTROL.run`` is 0, and it stays across resets. After any core
reset the loader reads ``RING`` until ``core_ready`` is 1 and writes
``STAGE`` and ``CONTROL`` again. A PROG or CONFIG answered 1 is still lost if
a core reset comes before the core has taken it, so the loader also checks
through ``READBACK``, or writes again, the program words that it wrote while
the reset may have been under way.

As an example, the loader makes the third instance of a row stage 2 and reads
it back. The frames leave the east end of the row after four instances with
``hop`` 2 - 4 = 30 (modulo 32) and the target's ``resp`` in bits 1:0. We
worked these words through the reference model in ``model/``:

.. list-table::
   :header-rows: 1

   * - Frame
     - Words sent
     - Words at the east end
   * - CONFIG ``STAGE`` = 2, hop 2
     - 0x1100 0x0000 0x0002
     - 0xF101 0x0000 0x0002
   * - READ ``STATUS``, hop 2
     - 0x1200 0x0001 0x0000
     - 0xF201 0x0001 0x0020
   * - READ ``RING``, hop 2
     - 0x1200 0x0000 0x0000
     - 0xF201 0x0000 0x0001

``STATUS`` reads 0x0020, which is ``STAGE`` 2 in bits 7:4 with the sequencer
stopped, and ``RING`` reads ``core_ready``. A program word is a PROG frame
(``cmd`` 0) with the address and then the instruction in four words from bits
15:0 up. Writing 1 to ``CONTROL`` starts the sequencer.

Power
-----

The supply pins are the block's M7 straps, 0.544 um wide over the full
height, 42 of each net at the 5.76 um pitch, with VSS centred 1.12 um and VDD
4.00 um from the west edge. These figures are read from the LEF abstract, and
no run record gives them. Nothing of the macro is drawn on M8 or M9, which
belong to the chip. The drop analysis of the chain assumed this chip grid
("Chip grid drop estimate at the chain"):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Lands on
   * - M8
     - horizontal
     - 1.152
     - 4.32
     - every M7 strap of its net that it crosses
   * - M9
     - vertical
     - 1.6
     - 5.76
     - M8, each strap right above an M7 strap of its own net

Each rail's bumps are 16 um pads on a square grid 34.56 um apart, with the
other rail's bumps at the centres of the squares, so that no point is more
than 24.4 um from a bump of each rail. A bump feeds every M9 strap of its net
under it. The sign-off of the chain fed the grid at 225 VDD and 180 VSS
points, one on each M9 strap under each bump.

The drop limit of 2% per rail is shared as 0.5% in the block, counted from
its M7 pins, and 1.5% in the chip grid, because the two drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop
     - Run record
   * - block at 86.3 mW
     - 0.5%
     - 0.249% of VDD (1.75 mV)
     - "Pass-through beats ahead of a waiting stored beat"
   * - chip grid alone, 103 mW per instance spread evenly
     - 1.5%
     - 0.26% (1.78 mV on VSS)
     - "Chip grid drop estimate at the chain"
   * - chain of two instances fed at the bumps, 172.8 mW
     - 1.5%
     - 0.463% (3.24 mV)
     - "Pass-through beats ahead of a waiting stored beat"

With the block's own share the drop is 0.70% of the supply (``make
ir_share``, "Pass-through beats ahead of a waiting stored beat"). Every power figure rests on the SRAMs' stated
powers (67.9 mW of the block's 86.3 mW at TT on the workload), so all are
estimates. The chip must keep its own drop,
from the bumps to the M7 pins, within 1.5% per rail.

Scan
----

Each instance has eight chains from ``scan_in[i]`` to ``scan_out[i]``. Shift
runs both clocks at 100 MHz with ``scan_en`` high. Each scan flop passes its
inverted output on, and each chain ends on an AND2 with ``scan_en``, so
``scan_out`` reads 0 in functional use.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per instance
     - Flops per row of four
   * - 0 to 6
     - ``clk``
     - 1,477 in three chains, 1,476 in four
     - 5,908 or 5,904
   * - 7
     - ``ring_clk``
     - 237
     - 948

The lengths come from "Scan chain ends". Across a row, chain ``i`` runs west
to east as at the chain level. The chip drives the west instance's
``scan_in[i]``, each ``scan_out[i]`` drives the east neighbour's
``scan_in[i]``, and the east instance's ``scan_out[i]`` leaves the row. These
links run on the chip from one south edge to the next, 232 to 239 um, within
the 3.0 ns shift budget at each pin. A chain of one instance inverts when it
holds an odd number of flops, so a chain of four instances does not invert.

The timing views are written with ``scan_en`` free, so they carry the arcs
to ``scan_out`` and from ``scan_in`` beside the functional ones, and a chip
times its scan links in the shift mode through them ("Scan ports of the
chain"). The block times its own shift paths with +9.0 ps of hold at FF
("Pass-through beats ahead of a waiting stored beat"). Timed flat, the chain meets every budget in shift, with
+10.6 ps of hold at FF at the worst port, ``scan_in[6]`` (the same record),
and the scan links from one stage into the next hold +182.3 ps at FF
("Release 1.1").

Spare cells
-----------

From release 1.1 the block carries 744 spare cells in 62 islands for a
metal-only change: 58 on a 15.5 um grid over the standard-cell area and four
beside the sequencer, the ring crossing and the CONFIG registers ("Neston-VXU
spare cells", ``doc/spares.rst``, with every instance and its place in
``doc/spares.csv``). Each island holds two SDFHx1 scan flops, two INVx2, two
NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1 and a BUFx4, with every
input on one of two TIELOx1 cells and every output open. Every spare instance
and net starts with ``spare_``. The spare flops are on no scan chain and no
clock, so they add nothing to the scan patterns or the clock tree. A patch
that uses a spare flop joins its clock pin to a leaf of the ``clk`` tree and
its scan pins to a chain.

What the views leave out
------------------------

The timing views are written with one corner loaded each, from the
functional constraints without their driving cells and without the case
analysis on ``scan_en``, with the clock tree
propagated and the extracted parasitics. They hold no derate. The chip's 5%
derate applies to their clock-to-output arcs like any cell's, but cannot reach
the setup and hold checks of the inputs, so those checks already include the
block's own OCV at that corner. It ranged from 3.6 to 17.4 ps over 298 inputs
and the three corners ("Views and chain on the first routed block"), and ``vxu_<corner>.ocv.rpt``
lists it per input for the views handed off. The chip should derate the
macro's arcs and not its checks.

* The SRAMs have a typical view only, which the views use at every corner.
  Paths through the SRAMs are therefore estimates, and so is every power
  figure.
* The views hold no power. The block drew 86.3 mW at TT on the workload
  ("Pass-through beats ahead of a waiting stored beat"), an estimate.
* Both SDC files of the hand-off set stand alone. Each port budget counts
  from one register clock pin named with ``-reference_pin``: the register
  whose arrival lies nearest the mean arrival of its clock at SS, TT and FF
  at once, picked at the final layout when the set is built
  (``scripts/handoff_sdc.tcl``). The block's own constraints in
  ``constraints/`` pick it when they are read, at each corner, which gives
  pins whose arrivals lie within a picosecond of these.
* ``make handoff_timing`` times the hand-off set alone (its netlist, SPEF
  and SDC, with the kit's Liberty), each mode at each corner, and fails on
  a port without a budget. In "Release 1.0.1" its worst setup at SS and
  worst hold at FF lie within 1 ps of sign-off's in both modes. Our timer
  reads the output budgets tighter than sign-off's report does (64.9 against
  96.8 ps at ``m_axis_tdata[41]``, ``func``, SS), so they set the worst
  setup at TT and FF in ``func``; the run record gives every figure.
* In the shift mode ``scan_en`` holds every clock gate's SE at 1. With the
  kit's Liberty, OpenSTA then passes no clock edge through the gate, and the
  registers behind it go untimed in that mode. A chip team that times the
  shift mode with OpenSTA alone should check that its session clocks them.
* The kit gives the SRAMs no layout, so the GDS holds them as empty cells
  ("First routed layout of the full netlist"). The grid's via pads on their
  M4 supply bars (0.408 x 0.096 um) then stand alone in the GDS, and a DRC
  run that does not draw the SRAMs reads them as M4 of a forbidden width
  (M4.W.3, 12,494 markers at the chain, "Release 1.1"). Each pad lies on a
  supply pin of its SRAM (``make check_sram_pads``, "M4 pads at the chain's
  SRAMs") and merges with the SRAM's own metal once that is merged in.
* The M1 and M2 rails on the north and south edges, and their vias, reach up
  to 23 nm past the outline in the layout, which the LEF does not show ("First
  routed layout of the full netlist").

Checks on the views
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run record
   * - Liberty views against flat timing of the chain, setup and hold in
       both modes at SS, TT and FF, every port and every net across the
       abutted edge (874 items in the functional mode and 914 in shift)
     - within 9.79 ps at SS, 8.19 ps at TT and 5.79 ps at FF for ``vxu``,
       8.44, 7.09 and 6.08 ps for ``vxu_halt``, 8.76, 7.64 and 6.41 ps for
       ``vxu_1g2`` and 7.75, 6.70 and 5.49 ps for ``vxu_compact``, against a
       limit of 10 ps. The base's views without the OCV addition fail it at
       FF (210 faults, up to 14.24 ps)
     - "Pass-through beats ahead of a waiting stored beat"
   * - sign-off of the chain on the LEF, Liberty and GDS of the released
       block
     - SIGNOFF OPEN. What fails is the port budgets counted from the chain's
       clock port, the abutted nets read as unrouted, and M4.W.3 on the
       SRAM pads, each a pending row with an own check standing in
     - "Release 1.1"
   * - routing of the chain over the abstract
     - the routing check passes and finds no open across the abutted edge
     - "Release 1.1"
   * - DRC of a 20 um stripe across the abutted edge
     - no marker crosses the edge
     - "Views and chain on the first routed block"
   * - ``make check_lef_pins``: the pin rules of the floorplan check,
       supply straps at the M9 pitch, and obstructions over the whole outline
       on M1 to M7 and on no higher layer
     - passes on the views of the released block (288 twin pairs, 42 VDD and
       42 VSS straps, M1 to M7 closed)
     - "Release 1.1"

Not run: a row of four or more instances (no run builds more than two), clock
skew between neighbours beyond the chain's, DRC of the whole chain (its deck
saw 167 of 832 windows in "Release 1.1"), and antenna checks, since the kit
has no antenna rules.

Hand-off set
------------

``make handoff`` builds the views and the GDS from the routed database,
regenerates the pin map document, runs ``make check_lef_pins``, and copies
the set into ``build/handoff``. Its ``MANIFEST.txt`` gives the commit, the
sha256 of the routed database, and the size and sha256 of every file. None
of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``vxu.gds``
     - the layout, with the SRAMs as empty cells
   * - ``vxu.lef``
     - the outline, signal pins, VDD and VSS on M7, obstructions over the
       whole outline on M1 to M7
   * - ``vxu_ss.lib``, ``vxu_tt.lib``, ``vxu_ff.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF
   * - ``vxu_ss.ocv.rpt``, ``vxu_tt.ocv.rpt``, ``vxu_ff.ocv.rpt``
     - the OCV addition to each input's setup and hold check
   * - ``vxu_ss.spef``, ``vxu_tt.spef``, ``vxu_ff.spef``
     - parasitics, extracted from the final DEF with the kit's rules and via
       resistances (``flow/parasitics.tcl``). The kit has one set of
       extraction rules, so the three files are the same
   * - ``vxu.v``
     - the routed netlist without taps and fill
   * - ``vxu_func.sdc``, ``vxu_shift.sdc``
     - the block's constraints by mode, generated from those of the flow
       with the budgets' reference pins written in (``scripts/handoff_sdc.py``)
       and the clocks propagated
   * - ``vxu_pins.csv``
     - pin, direction, layer, edge and offset of the pin centre in um
   * - ``pin_map.rst``
     - the same map as one table per edge ("Neston-VXU pin map"), with the
       bits of a bus folded into rows of even pitch. ``make pin_map``
       regenerates it, and ``make check_pin_map`` fails when the committed
       copy differs from the views
   * - ``spares.rst``, ``spares.csv``
     - the spare islands and every spare instance with its master and place
       ("Neston-VXU spare cells"). ``make spare_table`` regenerates them, and
       ``make check_spare_table`` fails when the committed copies differ from
       the final layout

The halt-on-overflow block
--------------------------

``vxu_halt`` adds halt on overflow, ``CONTROL`` bit 2 (interface
specification, section Halt on overflow). It is laid out from its own
synthesis with the base's constraints and outline, so it drops into the same
place of a chip as ``vxu`` without any change there.
``make halt_handoff`` copies its hand-off set into ``build/handoff_halt``,
with the same files and manifest as the set above.

* The LEF and the pin map equal the base's (``make halt_check_lef``, ``make
  halt_check_lef_pins``). Every mask layer is the block's own.
* Its spare cells, by the same rule and stage as the base's, are all free
  ("Neston-VXU spare cells, halt on overflow", ``doc/spares_halt.rst`` and
  ``doc/spares_halt.csv``).
* Its chain ``vxu_halt_chain`` has the base chain's floorplan, grid and
  bumps. Its repair buffers differ from the base chain's, since they follow
  the stage's own views.

Choosing a grade
----------------

Release 1.3 adds a second speed grade, ``vxu_1g2``, for chips whose column
scanners' controller runs at 1.8 GHz and the block at two thirds of it,
1.2 GHz (833.3 ps). It is a full layout of its own and drops into the same
place of a row as ``vxu`` and ``vxu_halt``.

.. list-table::
   :header-rows: 1

   * -
     - ``vxu_halt`` (release 1.2)
     - ``vxu_1g2`` (release 1.3)
   * - ``clk`` period timed at sign-off
     - 937.5 ps (1.0667 GHz)
     - 833.3 ps (1.2 GHz)
   * - function
     - halt on overflow, ``CONTROL`` bit 2
     - the same RTL, with the same cycle counts: write 8 cycles after issue,
       steps of 64 and 128 cycles, pass-through 3 cycles, halt-mode step 72
   * - stream budget at each port, neighbour's share of the period
     - 465 ps
     - 413.3 ps
   * - ring and scan clocks
     - 200 MHz and 100 MHz
     - the same
   * - outline, pins, supplies, LEF
     - 241.92 x 142.56 um
     - equal to release 1.1's LEF and pin map (``make grade_check_lef``)
   * - gap between an outer SRAM and the west or east edge
     - none: bank 1 of one instance meets bank 0 of the next
     - 1.08 um, so abutted instances keep 2.16 um between those banks
   * - spare cells
     - 744 in 62 islands, all free ("Neston-VXU spare cells, halt on
       overflow")
     - 768 in 64 islands, all free, by the same rule and stage
       ("Neston-VXU spare cells, 1.2 GHz grade")
   * - hand-off set
     - ``make halt_handoff`` (``build/handoff_halt``)
     - ``make grade_handoff`` (``build/vxu_1g2/handoff``), the same files,
       with the grade's spare tables and its constraints at 833.3 ps

The figures of both grades side by side, with the runs that made them, are
in the README's target table and in run record "1.2 GHz grade".

* A row holds one grade. Each grade's port budgets assume a neighbour of the
  same grade, and the chains that sign-off times, ``vxu_halt_chain`` and
  ``vxu_1g2_chain``, pair two instances of one grade. No chain of a base and
  a grade instance was built or timed.
* The grade is signed off at 833.3 ps only. A slower clock adds setup margin
  to its register paths and leaves hold as it is, but its budgets and views
  were made for 833.3 ps, so a chip that runs it at 937.5 ps should time it
  with the grade's views and its own constraints at that period.
* The power of the grade is higher: 97.2 mW at 1.2 GHz against 86.3 mW for
  the base at 1.0667 GHz, and the static drop of the chain fed at the bumps
  0.521% against 0.463%, all estimates with the SRAM powers as stated (run
  record "Pass-through beats ahead of a waiting stored beat").
* The kit's abstracts ask for no gap between SRAMs, and no DRC here sees the
  SRAMs' own shapes ("SRAMs at the abutted edge"), so whether the 2.16 um
  between the outer banks of two instances meets the memory vendor's
  keep-out is for the chip team to confirm. The pairs of SRAMs inside the
  block still touch, as in the base.
* A later metal-only change of the grade uses the grade's own spare table.
  The grade's worst setup at SS is +54.0 ps (run record "Pass-through beats
  ahead of a waiting stored beat"), so such a change has room.

Choosing an outline
-------------------

Release 1.4 adds ``vxu_compact``, the block in a narrower outline for chips
whose floorplan needs the area back. It runs the RTL of ``vxu_halt`` at the
same clock and drops into the same place of a row, 34.56 um narrower.

.. list-table::
   :header-rows: 1

   * -
     - ``vxu_halt`` (release 1.2)
     - ``vxu_compact`` (release 1.4)
   * - outline
     - 241.92 x 142.56 um, 34,488 um2
     - 207.36 x 142.56 um, 29,561 um2; a row of four is 829.44 um, 138.24 um
       shorter
   * - function, clock, budgets
     - halt on overflow, 937.5 ps, 465 ps at each stream port
     - the same RTL, constraints and cycle counts
   * - pins
     - 288 west, 288 east, 21 south
     - the same names, layers and offsets from the south edge on the west and
       east edges, and the same offsets from the centre of the south edge
       (``make compact_check_lef``)
   * - supply pins
     - 42 M7 straps of each net at 5.76 um
     - 36 of each net, at the same pitch and offset from the west edge
   * - macro row
     - eight SRAMs along the north edge, outer banks flush with the edges
     - program store stacked under the bitmap SRAM, outer banks 1.08 um from
       the edges, so abutted instances keep 2.16 um between their SRAMs
   * - power (estimate)
     - 86.3 mW, 2.5 W/mm2
     - 86.4 mW, 2.9 W/mm2
   * - static drop, block; chain fed at the bumps
     - 0.249%; 0.463%
     - 0.454%; 0.502%, 0.773% together
   * - bumps of the chain's grid
     - ``signoff/vxu_chain_bumps.toml``
     - the same 34.56 um grid over the narrower die,
       ``signoff/vxu_compact_chain_bumps.toml``
   * - spare cells
     - 744 in 62 islands, all free
     - 828 in 69 islands, all free, 13.5 um apart ("Neston-VXU spare cells,
       compact outline")
   * - hand-off set
     - ``make halt_handoff`` (``build/handoff_halt``)
     - ``make compact_handoff`` (``build/vxu_compact/handoff``), the same
       files with the derivative's spare tables

The figures come from run record "Pass-through beats ahead of a waiting
stored beat" and the README's target table.

* A row holds one kind. A compact instance abuts a base instance pin for
  pin, but the chains that sign-off times pair two instances of one kind,
  and no mixed row was built or timed.
* The power density is about 17% higher, so the chip's grid carries more
  current per area under a compact row. The drops above were computed with
  the bumps of this document's section "Power" and the SRAM powers as
  stated.
* Each compact instance has its own spare table. The worst setup at SS is
  +66.2 ps, so a later metal-only change has room.
* As in the 1.2 GHz grade, the pairs of SRAMs inside the block touch, and no
  DRC sees the SRAMs' own shapes ("SRAMs at the abutted edge").
