DRC draws of the layouts of release 1.3
=======================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on windows of about
10 um that it draws, 36 of the tile's 64 and 175 of the top's 875 in a
default run; ``signoff run ... --only drc --seed N`` draws others, each run
in its own output folder (``build/drc13/NAME_sN``). The default draws ran
inside the release runs of ``r24_release_1_3``, and the seeds on the
working build's streams, whose DEFs equal the release's. ``scripts/drc_windows.py``
maps the windows drawn, classes each window never drawn, and with
``--wires`` counts the windows that hold no signal wire of the level. Every
draw on this page passed with no violation; the markers in rules that stock
blocks break too are counted by sign-off apart and not judged.

The tiles' seeds ran on one thread each, the tops' seed 1 on five threads
each, seed 2 on seven, seeds 3 to 5 on five and seeds 6 to 8 on four, the
two tops side by side; seeds 3 to 5 ran beside the ECO sign-off runs of
``r26_eco_merge``, and seeds 6 to 8 at a lower priority beside a CI run. Seeds 2 and 3 of the
tiles and seed 1 of the tops ran a first time beside the release build and stopped when the disk filled
up; they ran again from the start once old build folders had been deleted,
and only the second runs count.

.. list-table::
   :header-rows: 1

   * - layout
     - draw
     - windows
     - violations
     - markers in stock rules
     - time (s)
   * - product tile
     - default (``r24_release_1_3``)
     - 36
     - 0
     - 47,945
     - 
   * - grade tile
     - default (``r24_release_1_3``)
     - 36
     - 0
     - 47,899
     - 
   * - product top
     - default (``r24_release_1_3``)
     - 175
     - 0
     - 194,052
     - 
   * - grade top
     - default (``r24_release_1_3``)
     - 175
     - 0
     - 194,217
     - 
   * - product tile
     - seed 1
     - 36
     - 0
     - 47,902
     - 4,464
   * - product tile
     - seed 2
     - 36
     - 0
     - 46,733
     - 1,489
   * - product tile
     - seed 3
     - 36
     - 0
     - 48,159
     - 1,564
   * - grade tile
     - seed 1
     - 36
     - 0
     - 47,856
     - 4,470
   * - grade tile
     - seed 2
     - 36
     - 0
     - 46,356
     - 1,511
   * - grade tile
     - seed 3
     - 36
     - 0
     - 48,508
     - 1,570
   * - product top
     - seed 1
     - 175
     - 0
     - 186,127
     - 1,987
   * - product top
     - seed 2
     - 175
     - 0
     - 181,664
     - 1,323
   * - product top
     - seed 3
     - 175
     - 0
     - 178,311
     - 1,976
   * - product top
     - seed 4
     - 175
     - 0
     - 178,533
     - 1,986
   * - product top
     - seed 5
     - 175
     - 0
     - 192,233
     - 1,918
   * - product top
     - seed 6
     - 175
     - 0
     - 182,889
     - 2,336
   * - product top
     - seed 7
     - 175
     - 0
     - 176,510
     - 2,456
   * - product top
     - seed 8
     - 175
     - 0
     - 181,941
     - 2,459
   * - grade top
     - seed 1
     - 175
     - 0
     - 189,333
     - 1,986
   * - grade top
     - seed 2
     - 175
     - 0
     - 182,101
     - 1,339
   * - grade top
     - seed 3
     - 175
     - 0
     - 182,570
     - 2,001
   * - grade top
     - seed 4
     - 175
     - 0
     - 180,540
     - 1,981
   * - grade top
     - seed 5
     - 175
     - 0
     - 193,600
     - 1,967
   * - grade top
     - seed 6
     - 175
     - 0
     - 185,601
     - 2,383
   * - grade top
     - seed 7
     - 175
     - 0
     - 181,473
     - 2,535
   * - grade top
     - seed 8
     - 175
     - 0
     - 184,074
     - 2,546

Product tile, four draws::

  windows: die 78.620 x 78.620 um, 8 x 8 = 64 windows
  windows: row   7 #.#####.
  windows: row   6 ########
  windows: row   5 ########
  windows: row   4 ########
  windows: row   3 ########
  windows: row   2 #######.
  windows: row   1 ########
  windows: row   0 ########
  windows: 61 of 64 drawn at least once

Product top::

  windows: die 240.408 x 346.680 um, 25 x 35 = 875 windows
  windows: row  34 .#......#....###......#.#
  windows: row  33 .#.##..#......#######....
  windows: row  32 #...#...##.##....#....###
  windows: row  31 #...#....########....##..
  windows: row  30 ........##########......#
  windows: row  29 .##.#...#########......#.
  windows: row  28 .#.##.#.##.#######...#..#
  windows: row  27 ...#..#.#########.###..#.
  windows: row  26 ##....############.#...#.
  windows: row  25 ..#.###.#########.###...#
  windows: row  24 ##..#...#########.##....#
  windows: row  23 #.###.#.#########..##....
  windows: row  22 .#####.#######.###...#...
  windows: row  21 ..#.....#######.#.......#
  windows: row  20 ..###...######.##.....##.
  windows: row  19 #....###############.#...
  windows: row  18 ..#.##################.#.
  windows: row  17 #######.###########.###.#
  windows: row  16 .....#..#.#######..###..#
  windows: row  15 ..#.##..######.##..#.....
  windows: row  14 ...#...###.###.#####.....
  windows: row  13 #..#...##..####.#....#...
  windows: row  12 #.......########.........
  windows: row  11 ..#..#...########...###..
  windows: row  10 ...##.#.######.###..#..##
  windows: row   9 .#..#..##.########..#.###
  windows: row   8 #..####.#########.##...#.
  windows: row   7 .##...#.#########...##.#.
  windows: row   6 #.#..##.##########..#.###
  windows: row   5 .##.#.#.##########.#.#...
  windows: row   4 ..#.##..##...######.#...#
  windows: row   3 ###.....##..#####.###..##
  windows: row   2 ..#..#...#.########......
  windows: row   1 .#.#...#.#..##.#..#.....#
  windows: row   0 ##..#.####..#.#.##..#..##
  windows: 484 of 875 drawn at least once

.. list-table::
   :header-rows: 1

   * - released layout
     - windows
     - without a signal wire of the level
     - draws
     - drawn at least once
     - not drawn, wholly inside a tile
     - not drawn, over an SRAM
     - not drawn, touching a channel, the logic column or a margin
   * - product tile
     - 64
     - 0
     - 4
     - 61
     -
     -
     -
   * - product top
     - 875
     - 535
     - 9
     - 484
     - 241 (0 with a top signal wire)
     - 13 (13 with one)
     - 137 (42 with one)
   * - grade tile
     - 64
     - 0
     - 4
     - 61
     -
     -
     -
   * - grade top
     - 875
     - 489
     - 9
     - 486
     - 237 (9 with a top signal wire)
     - 11 (11 with one)
     - 141 (60 with one)

Each top was drawn nine times: the default draw, seeds 1 and 2 after the
release build, and seeds 3 to 8 in a later session on the same layouts
(their DEFs checked equal to the release's before the runs). Of the product
top's windows not drawn, none inside a tile holds a signal wire of the top,
and 55 outside the tiles do (13 over the SRAMs and 42 in the channels, the
logic column or the margins); in the grade's top, 9 inside the tiles and 71
outside them do. Those windows were not checked.
