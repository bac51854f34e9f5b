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
