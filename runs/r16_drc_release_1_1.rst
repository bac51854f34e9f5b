DRC draws of the layouts of release 1.1
=======================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on windows of about
10 um that it draws, 36 of the tile's 64 and 168 of the top's 840 in a
default run; ``signoff run ... --only drc --seed N`` draws others, each run
in its own output folder. ``scripts/drc_windows.py`` maps the windows drawn
from the clipped window layouts in the runs' ``drc/`` folders, counts the
map of an earlier record with ``--drawn-map``, and with the layout's DEF and
the macros' LEF says for each window never drawn whether it lies wholly
inside a tile, overlaps an SRAM of the spine, or touches a channel, the
logic column between the SRAM columns or the die's margin. A window wholly
inside a tile holds the tile's layout, whose own draws are listed below,
and the top's M7 taps and M8 and M9 mesh above it, which only the top's
draws check. Every draw on this page passed with no violation; the markers
in rules that stock blocks break too are counted by sign-off apart and not
judged.

The grade's draws ran on the working build's streams. Their DEFs equal the
release build's (tile ``854d7be9...``, top ``4098894b...``,
``r15_release_1_1``), and ``scripts/gds_same.py`` found their GDS streams
equal to the release build's apart from the dates in the stream headers
(3,409,610 and 10,848,600 records). The top's seeds ran two to four at a
time on three threads each, the tile's one or two at a time on one thread,
beside the release build, the clean-clone CI run or each other.

1.25 GHz grade: tile
--------------------

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers in stock rules
     - time (s)
   * - default (``r15_release_1_1``)
     - 36
     - 0
     - 46,724
     - 940
   * - seed 1
     - 36
     - 0
     - 46,875
     - 1,482
   * - seed 2
     - 36
     - 0
     - 46,000
     - 1,367
   * - seed 3
     - 36
     - 0
     - 47,310
     - 1,397
   * - seed 4
     - 36
     - 0
     - 46,651
     - 1,296
   * - seed 5
     - 36
     - 0
     - 46,581
     - 1,305
   * - seed 6
     - 36
     - 0
     - 46,877
     - 1,246
   * - seed 7
     - 36
     - 0
     - 47,298
     - 1,256

::

  windows: die 78.147 x 78.147 um, 8 x 8 = 64 windows
  windows: row   7 ########
  windows: row   6 ########
  windows: row   5 ########
  windows: row   4 ########
  windows: row   3 ########
  windows: row   2 ########
  windows: row   1 ########
  windows: row   0 ########
  windows: 64 of 64 drawn at least once

1.25 GHz grade: top
-------------------

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers in stock rules
     - time (s)
   * - default (``r15_release_1_1``)
     - 168
     - 0
     - 179,412
     - 2,646
   * - seed 1
     - 168
     - 0
     - 177,253
     - 2,905
   * - seed 2
     - 168
     - 0
     - 170,589
     - 2,837
   * - seed 3
     - 168
     - 0
     - 166,524
     - 2,614
   * - seed 4
     - 168
     - 0
     - 169,332
     - 2,575
   * - seed 5
     - 168
     - 0
     - 175,153
     - 2,459
   * - seed 6
     - 168
     - 0
     - 169,973
     - 2,429
   * - seed 7
     - 168
     - 0
     - 165,410
     - 2,353
   * - seed 8
     - 168
     - 0
     - 170,181
     - 2,365
   * - seed 9
     - 168
     - 0
     - 170,654
     - 2,230
   * - seed 10
     - 168
     - 0
     - 172,627
     - 2,251
   * - seed 11
     - 168
     - 0
     - 172,889
     - 2,234
   * - seed 12
     - 168
     - 0
     - 167,138
     - 2,232

The map puts column 0 at the west edge and row 0 at the south edge; ``#``
marks a window drawn at least once::

  windows: die 239.436 x 344.520 um, 24 x 35 = 840 windows
  windows: row  34 ........#..#.###.#....##
  windows: row  33 .#..#..#..#...#######...
  windows: row  32 #...#...#..#...####.#.##
  windows: row  31 ##..#.##########...#.##.
  windows: row  30 ....##..##########....#.
  windows: row  29 .##.....#########.#....#
  windows: row  28 .#.##.#.########.....#..
  windows: row  27 ..##..#.########..###..#
  windows: row  26 .##....###########.#...#
  windows: row  25 ..#.############.#####.#
  windows: row  24 ##..#...#.####.#..##....
  windows: row  23 #.#####.########..####..
  windows: row  22 .#####.#######.###...##.
  windows: row  21 ...##...########.#......
  windows: row  20 #####...########......##
  windows: row  19 #..#.#################..
  windows: row  18 ..#.############.#####.#
  windows: row  17 ###################.####
  windows: row  16 ..####.##.####.#.#####..
  windows: row  15 ....##..######.##..#....
  windows: row  14 ...#...#######.#..##...#
  windows: row  13 ...##..##.#######....#..
  windows: row  12 ##..#...######.#.#.#..#.
  windows: row  11 ..#.##....######...#.###
  windows: row  10 ..#.###.######.###..#..#
  windows: row   9 #...#..##.####.###..#.##
  windows: row   8 #..#############.##...##
  windows: row   7 .##.....#########...##.#
  windows: row   6 ..#..##.########...##.##
  windows: row   5 ###.#.##########.#.#...#
  windows: row   4 .#####..##...######.#.#.
  windows: row   3 .##.#..##..##.###.###..#
  windows: row   2 ..#..#..#.....#####.....
  windows: row   1 .#.#..###.######.##.....
  windows: row   0 ###.#.###...#.####.##..#
  windows: 502 of 840 drawn at least once

The windows not drawn, by where they lie (column, row)::

  windows: not drawn, wholly inside a mlse_tile: 177; over an SRAM of the spine: 14; in the channels, the logic column or the margins: 147

wholly inside a tile (177)::

  (2,1) (4,1) (5,1) (19,1) (20,1) (21,1) (22,1) (1,2) (3,2) (4,2) (6,2) (19,2)
  (20,2) (21,2) (22,2) (3,3) (5,3) (6,3) (17,3) (21,3) (22,3) (6,4) (19,4)
  (21,4) (3,5) (5,5) (18,5) (20,5) (21,5) (22,5) (1,6) (3,6) (4,6) (17,6)
  (18,6) (21,6) (3,7) (4,7) (5,7) (6,7) (17,7) (18,7) (19,7) (22,7) (1,10)
  (3,10) (18,10) (19,10) (21,10) (22,10) (1,11) (3,11) (6,11) (17,11) (18,11)
  (20,11) (2,12) (3,12) (5,12) (6,12) (18,12) (20,12) (21,12) (1,13) (2,13)
  (5,13) (6,13) (17,13) (18,13) (19,13) (20,13) (22,13) (1,14) (2,14) (4,14)
  (5,14) (6,14) (17,14) (20,14) (21,14) (22,14) (1,15) (2,15) (3,15) (6,15)
  (17,15) (18,15) (20,15) (21,15) (22,15) (1,18) (3,18) (22,18) (1,19) (2,19)
  (4,19) (22,19) (5,20) (6,20) (17,20) (18,20) (19,20) (20,20) (21,20) (1,21)
  (2,21) (5,21) (6,21) (18,21) (19,21) (20,21) (21,21) (22,21) (6,22) (18,22)
  (19,22) (20,22) (1,23) (17,23) (22,23) (2,24) (3,24) (5,24) (6,24) (17,24)
  (20,24) (21,24) (22,24) (1,27) (4,27) (5,27) (17,27) (21,27) (22,27) (2,28)
  (5,28) (17,28) (18,28) (19,28) (20,28) (22,28) (3,29) (4,29) (5,29) (6,29)
  (17,29) (19,29) (20,29) (21,29) (22,29) (1,30) (2,30) (3,30) (6,30) (18,30)
  (19,30) (20,30) (21,30) (2,31) (3,31) (5,31) (17,31) (18,31) (20,31) (1,32)
  (2,32) (3,32) (5,32) (6,32) (19,32) (21,32) (2,33) (3,33) (5,33) (6,33)
  (21,33) (22,33)

over an SRAM of the spine (14)::

  (9,9) (14,9) (14,10) (8,11) (9,11) (14,12) (9,13) (14,14) (14,15) (9,16)
  (14,16) (14,22) (9,24) (14,24)

touching a channel, the logic column or a margin (147)::

  (3,0) (5,0) (9,0) (10,0) (11,0) (13,0) (18,0) (21,0) (22,0) (0,1) (9,1)
  (16,1) (23,1) (0,2) (7,2) (9,2) (10,2) (11,2) (12,2) (13,2) (23,2) (0,3)
  (9,3) (10,3) (13,3) (0,4) (7,4) (10,4) (11,4) (12,4) (23,4) (16,5) (0,6)
  (7,6) (16,6) (0,7) (7,7) (1,8) (2,8) (16,8) (19,8) (20,8) (21,8) (1,9) (2,9)
  (3,9) (5,9) (6,9) (18,9) (19,9) (21,9) (0,10) (7,10) (0,11) (7,11) (16,11)
  (7,12) (16,12) (23,12) (0,13) (23,13) (0,14) (16,14) (0,15) (7,15) (23,15)
  (0,16) (1,16) (6,16) (16,16) (22,16) (23,16) (19,17) (0,18) (16,18) (23,19)
  (7,20) (16,20) (0,21) (7,21) (16,21) (23,21) (0,22) (23,22) (7,23) (16,23)
  (23,23) (7,24) (16,24) (23,24) (0,25) (1,25) (3,25) (16,25) (22,25) (0,26)
  (3,26) (4,26) (5,26) (6,26) (18,26) (20,26) (21,26) (22,26) (0,27) (7,27)
  (16,27) (0,28) (7,28) (16,28) (23,28) (0,29) (7,29) (0,30) (7,30) (23,30)
  (16,31) (23,31) (7,32) (9,32) (10,32) (12,32) (13,32) (14,32) (0,33) (8,33)
  (9,33) (11,33) (12,33) (13,33) (23,33) (0,34) (1,34) (2,34) (3,34) (4,34)
  (5,34) (6,34) (7,34) (9,34) (10,34) (12,34) (16,34) (18,34) (19,34) (20,34)
  (21,34)

Product: top
------------

The product's layouts are release 1.0's byte for byte (``r15_release_1_1``),
so the 22 draws of ``r10_drc_windows`` (the default draw of
``r11_release_1_0`` and seeds 1 to 21), which the default draw of
``r15_release_1_1`` repeats, stand for release 1.1. No further draw of the
product was run. ``scripts/drc_windows.py --drawn-map
runs/r10_drc_windows.rst`` with the product's DEF classifies its 195
windows never drawn::

  windows: not drawn, wholly inside a mlse_tile: 104; over an SRAM of the spine: 10; in the channels, the logic column or the margins: 81

wholly inside a tile (104)::

  (2,1) (4,1) (19,1) (22,1) (1,2) (3,2) (4,2) (6,2) (19,2) (20,2) (21,2) (3,3)
  (6,3) (17,3) (19,4) (5,5) (18,5) (20,5) (21,5) (1,6) (3,6) (4,6) (17,6)
  (18,6) (4,7) (5,7) (18,7) (19,7) (22,7) (18,10) (19,10) (21,10) (3,11)
  (6,11) (18,11) (20,11) (5,12) (6,12) (18,12) (2,13) (6,13) (17,13) (18,13)
  (19,13) (20,13) (22,13) (1,14) (2,14) (6,14) (21,14) (22,14) (2,15) (6,15)
  (17,15) (3,18) (22,18) (2,19) (5,20) (6,20) (17,20) (19,20) (20,20) (21,20)
  (2,21) (5,21) (6,21) (20,21) (22,21) (6,22) (20,22) (1,23) (17,23) (22,23)
  (17,24) (20,24) (1,27) (17,27) (21,27) (22,27) (17,28) (22,28) (6,29)
  (17,29) (19,29) (20,29) (21,29) (22,29) (1,30) (2,30) (3,30) (18,30) (20,30)
  (5,31) (17,31) (18,31) (20,31) (1,32) (2,32) (3,32) (5,32) (6,32) (2,33)
  (3,33) (21,33)

over an SRAM of the spine (10)::

  (14,9) (14,10) (14,12) (14,14) (14,15) (9,16) (14,16) (14,22) (14,23) (9,24)

touching a channel, the logic column or a margin (81)::

  (5,0) (10,0) (18,0) (21,0) (11,1) (16,1) (23,1) (0,2) (7,2) (12,2) (13,2)
  (23,2) (0,3) (10,3) (0,4) (23,4) (16,5) (0,7) (7,7) (1,8) (2,8) (16,8)
  (20,8) (1,9) (3,9) (6,9) (19,9) (21,9) (0,10) (7,10) (7,12) (16,12) (23,12)
  (0,13) (23,13) (0,16) (1,16) (6,16) (16,16) (19,17) (0,18) (23,19) (7,20)
  (16,20) (0,21) (7,21) (7,23) (23,23) (16,24) (23,24) (0,25) (22,25) (3,26)
  (4,26) (5,26) (22,26) (0,27) (7,27) (16,27) (0,28) (0,29) (7,29) (7,30)
  (16,31) (23,31) (10,32) (13,32) (0,33) (9,33) (12,33) (13,33) (23,33) (0,34)
  (1,34) (2,34) (3,34) (4,34) (7,34) (10,34) (12,34) (21,34)

The product's tile was drawn on all 64 windows (``r10_drc_windows``).

Not checked
-----------

The windows not drawn above were not checked at the top level. In each
grade the tile's own layout inside them was checked by the tile's draws,
which covered all 64 windows of each grade's tile, but the top's metal over
them was not.
