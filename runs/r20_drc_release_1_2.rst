DRC draws of the layouts of release 1.2
=======================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on windows of about
10 um that it draws, 36 of the tile's 64 and 175 of the top's 875 in a
default run; ``signoff run ... --only drc --seed N`` draws others, each run
in its own output folder (``build/drc12/NAME_sN``). ``scripts/drc_windows.py``
maps the windows drawn, classes each window never drawn as in
``r16_drc_release_1_1``, and with ``--wires`` counts the windows that hold no
signal wire of the level, which sign-off's draw, weighted by the signal
wires in a window, seldom reaches. Every draw on this page passed with no
violation; the markers in rules that stock blocks break too are counted by
sign-off apart and not judged.

The seeds ran on the working build's streams, whose DEFs equal the release
build's (``r19_release_1_2``), from 04:50 UTC beside the release build, the
ECO sign-off runs and a CI run: the tiles' one at a time on one thread, the
product top's one at a time on three threads.

.. list-table::
   :header-rows: 1

   * - layout
     - draw
     - windows
     - violations
     - markers in stock rules
     - time (s)
   * - product tile
     - default (``r19_release_1_2``)
     - 36
     - 0
     - 47,945
     -
   * - product tile
     - seeds 1, 2, 3
     - 36 each
     - 0
     - 47,902, 46,733, 48,159
     - 2,017, 2,030, 1,983
   * - product top
     - default (``r19_release_1_2``)
     - 175
     - 0
     - 191,123
     -
   * - product top
     - seed 1
     - 175
     - 0
     - 187,127
     - 4,157
   * - grade tile
     - default (``r19_release_1_2``)
     - 36
     - 0
     - 47,899
     -
   * - grade tile
     - seed 1
     - 36
     - 0
     - 47,856
     - 1,995
   * - grade top
     - default (``r19_release_1_2``)
     - 175
     - 0
     - 192,247
     -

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

Product top, two draws::

  windows: die 240.408 x 346.680 um, 25 x 35 = 875 windows
  windows: row  34 ........#....##..........
  windows: row  33 ...##..#......#..........
  windows: row  32 ....#.................#..
  windows: row  31 #.......#..##.#......#...
  windows: row  30 .........######.#.......#
  windows: row  29 .#......#..###.##........
  windows: row  28 ...##...#.####.###.......
  windows: row  27 ........#######.#.#......
  windows: row  26 .......###.#####.........
  windows: row  25 ....###...####.##..#.....
  windows: row  24 ....#...#..###.##.#.....#
  windows: row  23 ....#.#.#..####.#..##....
  windows: row  22 ...#.#..#.####.##........
  windows: row  21 ........#..###..#........
  windows: row  20 ..#.....##.######........
  windows: row  19 #.....#.#.#####.#.#......
  windows: row  18 ..#.#...##.####.##..##...
  windows: row  17 ....###...#####.#.......#
  windows: row  16 ...........###.##........
  windows: row  15 ..#.....#.#.##.##........
  windows: row  14 ...........###..#.#....#.
  windows: row  13 ...#.......###...........
  windows: row  12 .........#####...........
  windows: row  11 ..#........###.#....##...
  windows: row  10 ...#.......###......#....
  windows: row   9 ........#..###...#....#..
  windows: row   8 #...#...########..#......
  windows: row   7 .##.....###.#####...#..#.
  windows: row   6 .....#..###.##.##.....#..
  windows: row   5 .##.#..####..#.##........
  windows: row   4 ..#.....##.....##........
  windows: row   3 ..#.....##.#.#.##.###....
  windows: row   2 ..#...........#..........
  windows: row   1 .........#..##.#..#......
  windows: row   0 #.....#..#..............#
  windows: 254 of 875 drawn at least once

.. list-table::
   :header-rows: 1

   * - layout
     - windows
     - drawn
     - without a signal wire of the level
     - not drawn, wholly inside a tile
     - not drawn, over an SRAM
     - not drawn, touching a channel, the logic column or a margin
   * - product tile
     - 64
     - 61
     - 0
     -
     -
     -
   * - product top
     - 875
     - 254
     - 529
     - 325 (none with a top signal wire)
     - 54 (none without one)
     - 242 (134 without one)
   * - grade tile
     - 64
     - 51
     - 0
     -
     -
     -
   * - grade top
     - 875
     - 175
     - 491
     - 348 (322 without a top signal wire)
     - 65 (none without one)
     - 287 (132 without one)

Seeds that were still running when this record was written (the product
tile's seed 4, the grade tile's seed 2, the product top's seed 2) are not
counted. The windows not drawn were not checked.
