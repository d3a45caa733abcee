DRC over every window
=====================

The sign-off command runs the DRC deck on a draw of the die's windows of
about 10 um: 75 of the block's 375, and 167 of the chain's 832. The draw is
weighted by wiring and follows the seed. A window that no draw has checked is
not known to be clean, so the cover of release 1.2.1 is built from full
seeded draws of ``drc`` on the final layouts, one ``--out`` folder each, and
counted by ``make drc_cover``. Every window of ``vxu_halt`` must be checked by
a draw of that layout, and every window of ``vxu`` by a draw of ``vxu`` or by
a draw of ``vxu_halt`` where both GDS files are equal over the window and its
eight neighbours. At the chains the same holds for the 64 windows within one
window of the abutted edge (columns 24 to 27 of 52), and a chain window counts
only where every M4.W.3 marker in it lies inside an SRAM outline, as the
'tool:' row of that rule states.

Layouts
-------

The layouts are those of release 1.2, whose final DEF files the release run
of 1.2 built byte for byte. From 7ddcf99 on, the GDS is written without
timestamps, so the same DEF gives the same GDS and each draw names its layout
by the sha256 of the GDS that it read. The draws below read these files, built
at 7ddcf99 from a build of 3f0d4ae's databases:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF sha256
     - GDS sha256
   * - ``vxu``
     - 09cdec6e20541a513faaa8ebe3e4dd48cf643faf05d34a3d631793eef5ca6dd0
     - 9157e19cea4675f223fe33d486c2e50b74c77b22ec2cd1439c9c03ff83a21ce7
   * - ``vxu_halt``
     - 195b0de141178384f77ef92d3d991a1b2c4e952e1baca70e3467cd75e96b16b4
     - 28316fbff7f6038df65ab2ff1ceac057ea50c965ccbfd5c0d9ec967e74793139
   * - ``vxu_chain``
     - f040cdc7e646b49a208883d74fe1e0d492450ad1a8adddc89771cea3fe61ef19
     - 964150029f06f726cdc72ed92af368b86020186b4b4ecabe1683e46e5f6d86d1
   * - ``vxu_halt_chain``
     - f040cdc7e646b49a208883d74fe1e0d492450ad1a8adddc89771cea3fe61ef19
     - d9539565b622d57773d24a6a6d227f54bf18cd1b8d86dd96644801266e25e4d3

The DEF files are those of the release run of 1.2. The chain GDS of
``vxu_chain`` made by the make rule equals, byte for byte, the one that the
draws read. The earlier draws of run record "DRC of the halt patch in the
windows with changed wiring" read a GDS of the same DEF with timestamps
(sha256 f54d66c8...), so they are not counted here.

Reading seeds
-------------

A draw writes all of its window files about a minute after it starts, before
the deck runs. Each seed was read by starting ``signoff run ... --only drc
--seed N -j 1`` in a folder of its own, stopping it once its 75 (or 167)
window files stood, and placing the files on the grid with
``scripts/drc_window_cover.py``. Nothing else of such a run was used. The
windows of every seed read are in ``runs/drc_cover/seeds_*.txt``: seeds 0 to
399 of ``vxu_halt`` (about 90 s each at one core, up to 13 side by side), 39
seeds from 0 to 43 of ``vxu_halt_chain`` (about 8 minutes each) and seeds 34
and 83 of ``vxu``, which drew exactly the windows of the same seeds at
``vxu_halt``. So the draws of ``vxu`` were picked from the lists of
``vxu_halt``.

Placing a window file by the extent of all its small shapes failed on windows
inside an SRAM: a file holds whole cells near its window, and there the cells
of a far row pulled the extent onto a neighbour (seed 31 put two files on one
window). From acae362 a file is placed by the extent of its small V4 to V6
shapes, which end at the window's margin. The twelve draws of the earlier
record give the same windows either way. Seeds 0 to 148 of ``vxu_halt`` were
read again this way; 6 of them (0, 24, 41, 69, 73 and 87) then drew another
window on the edge of the bitmap SRAM than the first reading said. Seeds 0
and 1 of the chain were read only the first way.

Every window of ``vxu_halt`` was drawn by at least one of the 400 seeds, and
every seam window of the chain by at least one of the 39, so no window is left
for want of a seed. Many windows lie in or beside an SRAM, or along the
block's edges, and carry little wiring: 51 of the block's windows were drawn
by five or fewer of the 400 seeds, and 8 by only one or two, so most of the
later draws add one to three windows each.

Draws
-----

The seeds were picked greedily: at each step the seed whose windows add the
most that no started draw holds. Each draw ran in full in its own folder,
two to six side by side on 15 cores, with the thread count written below::

   signoff run signoff/LEVEL.toml --only drc --seed N -j J --out build/signoff/cover_LEVEL_sN
   make drc_cover COVER_COMMIT=7ddcf99

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Threads
     - Time (s)
     - drc
     - Items that failed
   * - ``vxu_halt``
     - 0
     - 3
     - 1200
     - pass
     - none
   * - ``vxu_halt``
     - 4
     - 3
     - 997
     - pass
     - none
   * - ``vxu_halt``
     - 8
     - 2
     - 1226
     - pass
     - none
   * - ``vxu_halt``
     - 15
     - 3
     - 1011
     - pass
     - none
   * - ``vxu_halt``
     - 16
     - 3
     - 965
     - pass
     - none
   * - ``vxu_halt``
     - 22
     - 2
     - 1300
     - pass
     - none
   * - ``vxu_halt``
     - 24
     - 3
     - 1220
     - pass
     - none
   * - ``vxu_halt``
     - 25
     - 3
     - 918
     - pass
     - none
   * - ``vxu_halt``
     - 31
     - 3
     - 868
     - pass
     - none
   * - ``vxu_halt``
     - 34
     - 3
     - 1180
     - pass
     - none
   * - ``vxu_halt``
     - 35
     - 3
     - 1930
     - pass
     - none
   * - ``vxu_halt``
     - 41
     - 3
     - 1105
     - pass
     - none
   * - ``vxu_halt``
     - 42
     - 3
     - 875
     - pass
     - none
   * - ``vxu_halt``
     - 44
     - 3
     - 1923
     - pass
     - none
   * - ``vxu_halt``
     - 47
     - 3
     - 1383
     - pass
     - none
   * - ``vxu_halt``
     - 50
     - 3
     - 1212
     - pass
     - none
   * - ``vxu_halt``
     - 59
     - 3
     - 2012
     - pass
     - none
   * - ``vxu_halt``
     - 64
     - 3
     - 908
     - pass
     - none
   * - ``vxu_halt``
     - 69
     - 3
     - 967
     - pass
     - none
   * - ``vxu_halt``
     - 74
     - 2
     - 1280
     - pass
     - none
   * - ``vxu_halt``
     - 75
     - 2
     - 1266
     - pass
     - none
   * - ``vxu_halt``
     - 76
     - 3
     - 1774
     - pass
     - none
   * - ``vxu_halt``
     - 81
     - 3
     - 1011
     - pass
     - none
   * - ``vxu_halt``
     - 83
     - 3
     - 1628
     - pass
     - none
   * - ``vxu_halt``
     - 84
     - 3
     - 1016
     - pass
     - none
   * - ``vxu_halt``
     - 85
     - 2
     - 1231
     - pass
     - none
   * - ``vxu_halt``
     - 87
     - 2
     - 1261
     - pass
     - none
   * - ``vxu_halt``
     - 105
     - 3
     - 859
     - pass
     - none
   * - ``vxu_halt``
     - 120
     - 3
     - 894
     - pass
     - none
   * - ``vxu_halt``
     - 124
     - 2
     - 1219
     - pass
     - none
   * - ``vxu_halt``
     - 125
     - 3
     - 1806
     - pass
     - none
   * - ``vxu_halt``
     - 134
     - 2
     - 1263
     - pass
     - none
   * - ``vxu_halt``
     - 145
     - 2
     - 1165
     - pass
     - none
   * - ``vxu_halt``
     - 150
     - 3
     - 906
     - pass
     - none
   * - ``vxu_halt``
     - 151
     - 3
     - 1657
     - pass
     - none
   * - ``vxu_halt``
     - 160
     - 3
     - 1054
     - pass
     - none
   * - ``vxu_halt``
     - 167
     - 3
     - 833
     - pass
     - none
   * - ``vxu_halt``
     - 173
     - 3
     - 851
     - pass
     - none
   * - ``vxu_halt``
     - 191
     - 3
     - 947
     - pass
     - none
   * - ``vxu_halt``
     - 229
     - 3
     - 915
     - pass
     - none
   * - ``vxu_halt``
     - 238
     - 3
     - 967
     - pass
     - none
   * - ``vxu_halt``
     - 245
     - 3
     - 1943
     - pass
     - none
   * - ``vxu_halt``
     - 247
     - 3
     - 971
     - pass
     - none
   * - ``vxu_halt``
     - 249
     - 2
     - 1205
     - pass
     - none
   * - ``vxu_halt``
     - 258
     - 3
     - 921
     - pass
     - none
   * - ``vxu_halt``
     - 268
     - 3
     - 996
     - pass
     - none
   * - ``vxu_halt``
     - 271
     - 3
     - 1013
     - pass
     - none
   * - ``vxu_halt``
     - 298
     - 2
     - 1159
     - pass
     - none
   * - ``vxu_halt``
     - 301
     - 3
     - 957
     - pass
     - none
   * - ``vxu_halt``
     - 329
     - 2
     - 1174
     - pass
     - none
   * - ``vxu_halt``
     - 330
     - 2
     - 1181
     - pass
     - none
   * - ``vxu_halt``
     - 335
     - 3
     - 970
     - pass
     - none
   * - ``vxu_halt``
     - 399
     - 2
     - 1236
     - pass
     - none
   * - ``vxu``
     - 4
     - 2
     - 1166
     - pass
     - none
   * - ``vxu``
     - 5
     - 2
     - 1507
     - pass
     - none
   * - ``vxu``
     - 18
     - 2
     - 1985
     - pass
     - none
   * - ``vxu``
     - 21
     - 2
     - 1973
     - pass
     - none
   * - ``vxu``
     - 65
     - 2
     - 1217
     - pass
     - none
   * - ``vxu``
     - 72
     - 2
     - 1544
     - pass
     - none
   * - ``vxu``
     - 118
     - 2
     - 1222
     - pass
     - none
   * - ``vxu_halt_chain``
     - 0
     - 6
     - 1181
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 1
     - 3
     - 3649
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 13
     - 3
     - 3667
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 29
     - 2
     - 3106
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 30
     - 3
     - 2295
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 39
     - 2
     - 2553
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 4
     - 2
     - 2826
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 8
     - 2
     - 2916
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 12
     - 2
     - 2882
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 22
     - 2
     - 2875
     - open
     - rule/M4.W.3
   * - ``vxu_halt_chain``
     - 26
     - 2
     - 2768
     - open
     - rule/M4.W.3

Every block draw passed its three items (no wire, via or pin of the database
missing from the GDS, no cell that differs, and the deck with no judged
marker). Every chain draw failed only rule M4.W.3, the pending 'tool:' row,
and ``make drc_cover`` placed each of its M4.W.3 markers in a seam window
inside an SRAM outline of a stage. No draw judged any other marker.

Cover
-----

``make drc_cover`` (``scripts/drc_cover.py``) places the window files of
every draw on the grid, checks that each draw read the GDS named above, and
writes ``runs/drc_cover/blocks.csv`` and ``runs/drc_cover/chains.csv`` (one
row per window, with the seeds of the draws that checked it, the GDS sha256
and the commit of the layout) and the reports ``blocks.txt`` and
``chains.txt`` beside them. These four files are generated; the copies in
``runs/drc_cover`` were made by ``make drc_cover COVER_COMMIT=7ddcf99``,
the blocks at 33c69fd and the chains at 1ba9050, from the draws listed above::

   drc_cover: vxu_halt: 375 of 375 windows checked by 53 full draws, 0 counted by comparison, 0 unchecked
   drc_cover: vxu: 198 of 375 windows checked by 7 full draws, 177 counted by comparison, 0 unchecked
   drc_cover: vxu_halt_chain: 64 of 64 windows checked by 11 full draws, 0 counted by comparison, 0 unchecked
   drc_cover: vxu_chain: 0 of 64 windows checked by 0 full draws, 64 counted by comparison, 0 unchecked

``vxu`` and ``vxu_halt`` differ in 20 windows (columns 13 to 16, rows 5 to
11), as ``make halt_gds_windows`` found for release 1.2. The 48 windows that
are one of them or touch one were all checked by the seven draws of ``vxu``,
which checked 198 windows in all. Each of the other 177 windows of ``vxu``
counts from a draw of ``vxu_halt``, since both GDS files are equal on every
layer over it and its eight neighbours.
The seam windows of ``vxu_chain`` count the same way from the draws of
``vxu_halt_chain``: the two chains differ only inside the stages' patched
regions, far from the abutted edge.

The last seven seam windows of each chain (24,9, 24,13, 24,14, 26,2, 26,3,
26,10 and 27,13) were checked by five more chain draws, seeds 4, 8, 12, 22
and 26, picked the same way from the 39 chain seeds read. With them every
window that counts is checked at all four levels, and no draw judged a marker.

Machine time
------------

The 71 full draws took 74.5 thread-hours in all: 53 of ``vxu_halt`` (47.5,
about 20 minutes each at two or three threads), 7 of ``vxu`` (5.9) and 11 of
``vxu_halt_chain`` (21.1, about 50 minutes each at two or three threads, and
20 minutes for seed 0 at six on a quiet machine). The last five chain draws
ran side by side at two threads each, from 00:04 to 00:53 of the next day,
beside other work, and took 46 to 49 minutes each. Reading the seeds took 20.6
thread-hours: 550 reads of ``vxu_halt`` (400 seeds and 150 read again), 2 of
``vxu`` and 44 of ``vxu_halt_chain``. The draws ran from 18:45 to 23:56 on
one machine of 15 cores, two to seven side by side, with the seeds read
beside them. At 22:37 the disk filled with the draws' window files. The draws
then running or starting (six of ``vxu_halt`` and one of ``vxu_halt_chain``)
stopped with an error and are not counted; all seven were run again in full.

What was not run
----------------

No draw ran on ``vxu_chain``; its seam windows are counted by comparison.
The windows of the chains away from the seam were not part of this cover.
The twelve draws of run record "DRC of the halt patch in the windows with
changed wiring" read the same layout in a GDS with timestamps and are not
counted. The SRAMs are black boxes at every level, so no draw checks the
spacing between two SRAMs that meet across the seam (integration notes,
"SRAMs at the abutted edge").
