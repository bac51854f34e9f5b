DRC beyond the default draw
===========================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on windows of 10 um
and, on a die of more than 36 windows, draws 36 of them or a fifth,
whichever is more. The tile's die holds 64 windows, of which a full run
draws 36, and the top's holds 840, of which it draws 168. Further draws were
run with ``signoff run ... --only drc --seed N``, each in its own output
folder, and ``scripts/drc_windows.py`` maps the windows that the runs drew
from the clipped window layouts in their ``drc/`` folders.

Tile
----

The default draw and six seeds covered all 64 windows of the tile. Every
draw passed with no violation. The markers in rules that stock blocks break
too, which sign-off counts apart and does not judge, were between 45,971 and
47,079 a draw, in the rules V4.M5.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2, M1.S.2,
LIG.S.4-5, M4.S.5, M5.S.5, M4.S.3, V0.S.1, M4.S.4 and LIG.LISD.S.7.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - time (s)
   * - default (full sign-off run of ``r09_top_buffers``)
     - 36
     - 0
     - 907
   * - seed 1
     - 36
     - 0
     - 448
   * - seed 2
     - 36
     - 0
     - 434
   * - seed 3
     - 36
     - 0
     - 422
   * - seed 4
     - 36
     - 0
     - 412
   * - seed 5
     - 36
     - 0
     - 404
   * - seed 6
     - 36
     - 0
     - 404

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

The six seeds were drawn on GDS streams of the tile's final DEF before the
ECO stage was added, and the default draw on the stream after it. The DEF
(sha256 ``b02a9a9c...``) is the same file in both, because the tile's ECO
changed nothing, and an XOR of the older stream against the newer one left
no shape.

Top
---

The top's windows were drawn by the release run's sign-off
(``r11_release_1_0``, the default draw) and by seeds 1 to 21 on the same
layout in the working build, whose DEF (sha256 ``5ab9197c...``) the clean
rebuilds of ``r11_release_1_0`` and ``r12_head_rebuild`` reproduced byte for
byte. Seeds 1 to 3 ran one at a time beside other work, and seeds 4 and up
two to four at a time on three threads each. Every draw passed with no
violation. 22 draws of 168 windows covered 645 of the 840, fewer than
independent draws would reach, because the draws fall more often on the
middle of the die than on the tiles. A draw took 38 to 55 minutes.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers in stock rules
     - time (s)
   * - default (``r11_release_1_0``)
     - 168
     - 0
     - 178,246
     - 2,347
   * - seed 1
     - 168
     - 0
     - 172,310
     - 2,274
   * - seed 2
     - 168
     - 0
     - 171,961
     - 2,546
   * - seed 3
     - 168
     - 0
     - 165,887
     - 2,700
   * - seed 4
     - 168
     - 0
     - 168,603
     - 3,122
   * - seed 5
     - 168
     - 0
     - 176,897
     - 3,263
   * - seed 6
     - 168
     - 0
     - 168,368
     - 3,229
   * - seed 7
     - 168
     - 0
     - 164,395
     - 3,094
   * - seed 8
     - 168
     - 0
     - 169,084
     - 3,007
   * - seed 9
     - 168
     - 0
     - 169,154
     - 3,019
   * - seed 10
     - 168
     - 0
     - 173,112
     - 2,778
   * - seed 11
     - 168
     - 0
     - 172,439
     - 2,777
   * - seed 12
     - 168
     - 0
     - 165,975
     - 2,703
   * - seed 13
     - 168
     - 0
     - 169,294
     - 2,682
   * - seed 14
     - 168
     - 0
     - 164,275
     - 2,595
   * - seed 15
     - 168
     - 0
     - 172,023
     - 2,674
   * - seed 16
     - 168
     - 0
     - 171,987
     - 2,674
   * - seed 17
     - 168
     - 0
     - 173,730
     - 2,722
   * - seed 18
     - 168
     - 0
     - 177,177
     - 2,698
   * - seed 19
     - 168
     - 0
     - 162,536
     - 2,580
   * - seed 20
     - 168
     - 0
     - 175,248
     - 2,650
   * - seed 21
     - 168
     - 0
     - 168,384
     - 2,684

The stock rules at the top are those of the tile and V7.M8.AUX.2,
V6.M7.AUX.2 and GATE.S.1. The map puts the window with column 0 at the west
edge and row 0 at the south edge; ``#`` marks a window drawn at least
once::

  windows: die 239.436 x 344.520 um, 24 x 35 = 840 windows
  windows: row  34 .....##.##.#.########.##
  windows: row  33 .#..#####.##..#######.#.
  windows: row  32 #...#..###.##.##########
  windows: row  31 #####.##########...#.##.
  windows: row  30 #...###.##########.#.###
  windows: row  29 .#####..#########.#....#
  windows: row  28 .################.####.#
  windows: row  27 ..#####.########..###..#
  windows: row  26 ###...################.#
  windows: row  25 .#####################.#
  windows: row  24 #########.######..##.##.
  windows: row  23 #.#####.######.##.####..
  windows: row  22 ######.#######.#####.###
  windows: row  21 .#.##...############.#.#
  windows: row  20 #####...########..#...##
  windows: row  19 ##.####################.
  windows: row  18 .##.##################.#
  windows: row  17 ###################.####
  windows: row  16 ..####.##.####.#.#######
  windows: row  15 ##.###.#######.##.######
  windows: row  14 #..###.#######.######..#
  windows: row  13 .#.###.##########....#..
  windows: row  12 #####...######.#.#.####.
  windows: row  11 ###.##.###########.#.###
  windows: row  10 .######.######.###..#.##
  windows: row   9 #.#.##.#######.####.#.##
  windows: row   8 #..#############.###.###
  windows: row   7 .###..#.##########..##.#
  windows: row   6 #.#..############..#####
  windows: row   5 #####.##########.#.#..##
  windows: row   4 .##################.###.
  windows: row   3 .##.##.###.######.######
  windows: row   2 ..#..#..####..#####...#.
  windows: row   1 ##.#.######.####.##.##..
  windows: row   0 #####.####.#######.##.##
  windows: 645 of 840 drawn at least once

The other 195 windows of the top were not checked: 173 of them lie in
the columns over the tiles (x below 80 um or above 160 um), whose own layout
passed DRC on all of its windows, and 22 in the middle columns over the
SRAMs and the top's logic. In both, the top's own metal there (the channels'
wiring and the straps above the tiles) was checked only in the windows drawn.
