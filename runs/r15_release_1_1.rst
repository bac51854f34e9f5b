Release 1.1: clean rebuild of both grades and hand-off
======================================================

Commit ``c8d54919ef93aa225ebe6d92aec19d88dc028c5c`` was cloned into a fresh
folder with ``build/`` linked to an empty folder under ``/var/cache``, and
built there by::

  make signoff RELEASE=1
  make handoff
  make signoff RELEASE=1 GRADE=1250
  make handoff GRADE=1250

The product's pair started at 20:43:06 UTC. The grade's pair started when
the product's log first showed the top's flow (after the product tile's
sign-off run and views), so that the two tiles' flows did not overlap, and
it then ran beside the product's top. The last step ended at 22:11:47 UTC,
89 minutes after the start. ``make signoff`` took 4,240 s for the product
and 4,234 s for the grade, ``make handoff`` 73 s and 86 s, on the 15-core
machine with DRC draws of the grade (``r16_drc_release_1_1``) beside them on
one to six threads. Neither sign-off run was given ``--record``, so
``record`` compared each run with ``runs/signoff.csv``.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four runs were in release mode and passed ``record`` (tiles 15 items,
tops 16) and ``goals`` (the tiles' die of 6,107 um2 within the outline goal
of 5,985 to 6,230 um2, and 7 decided symbols per cycle), and each top passed
``levels`` on its own grade's tile run. Every own check and flat timing
passed at both levels of both grades.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
     - same as
   * - ``mlse_tile``
     - ``b02a9a9c81d78110...``
     - release 1.0 (``r11_release_1_0``)
   * - ``mlse_top``
     - ``5ab9197c5801d8dd...``
     - release 1.0 (``r11_release_1_0``)
   * - ``mlse_tile`` at 800 ps
     - ``854d7be942d9ebd3...``
     - the working build of ``r14_grade_signoff``
   * - ``mlse_top`` at 800 ps
     - ``4098894bce02d6bb...``
     - the working build of ``r14_grade_signoff`` after its ECO change

So the product is release 1.0's layout byte for byte, and the DRC draws of
``r10_drc_windows`` and those of ``r16_drc_release_1_1`` apply to the
released layouts.

Figures
-------

From ``python3 scripts/grade_figures.py`` on the four runs' reports::

  figure                               mlse_tile, 1.125 GHz product  mlse_top, 1.125 GHz product  mlse_tile, 1.25 GHz grade  mlse_top, 1.25 GHz grade
  -----------------------------------  ----------------------------  ---------------------------  -------------------------  ------------------------
  verdict                              PASS                          PASS                         PASS                       PASS
  core period (ps)                     889                           889                          800                        800
  setup slack, SS (ps)                 +28.6                         +31.8                        +28.1                      +21.7
  hold slack, FF (ps)                  +18.4                         +8.4                         +18.4                      +6.2
  workload power (mW)                  11.31                         135.35                       12.78                      150.29
  leakage power (uW)                   7.9                           786.5                        12.6                       789.7
  static IR drop (%)                   0.10                          0.92                         0.11                       1.04
  die area (um2)                       6107                          82490                        6107                       82490
  block leakage, top and 8 tiles (uW)                                849.4                                                   890.9

Power is at TT on the bench's sustained workload run at each grade's clock
(6,393.7 ns and 72.3 nJ for the product's tile, 5,885.6 ns and 75.2 nJ for
the grade's), glitches left out. The tops' power holds each tile at its own
run's power and the SRAMs at their stated power; their leakage holds the
six SRAMs' 773.4 uW that the SRAM views state and not the tiles', which the
last row adds.

Own checks
----------

Product::

  slvt_share_pct 1.7 of 20299 cells (SLVT 335, LVT 2615, RVT 17349; 0 blocks apart), limit 25
  PASS floorplan utilization 54.1% of 5764 um2 (target 54 +/- 1)
  slew: func slow, 5329 clock tree pins (4291 sinks), worst 50.7 ps at clkbuf_0_clk/A, limit 60 ps
  scan: PASS, 512 bits compared on each chain
  reset: PASS, control outputs known in all 64 cycles after release
  [checks] all passed
  top: 0 failed
  slvt_share_pct 0.0 of 36567 cells (SLVT 0, LVT 3300, RVT 33267; 14 blocks apart), limit 25
  scan: PASS, 21 chains, at least 512 bits compared on each
  reset: PASS, control outputs known in all 400 cycles after release
  [top checks] all passed
  flat: PASS, 0 failed

1.25 GHz grade::

  slvt_share_pct 3.5 of 20637 cells (SLVT 719, LVT 3183, RVT 16735; 0 blocks apart), limit 25
  PASS floorplan utilization 54.9% of 5764 um2 (target 54 +/- 1)
  slew: func slow, 5469 clock tree pins (4291 sinks), worst 56.0 ps at clkbuf_leaf_1__04311_/A, limit 60 ps
  scan: PASS, 512 bits compared on each chain
  reset: PASS, control outputs known in all 64 cycles after release
  [checks] all passed
  top: 0 failed
  slvt_share_pct 0.0 of 35800 cells (SLVT 0, LVT 6420, RVT 29380; 14 blocks apart), limit 25
  scan: PASS, 21 chains, at least 512 bits compared on each
  reset: PASS, control outputs known in all 400 cycles after release
  [top checks] all passed
  flat: PASS, 0 failed

Flat timing across both levels (ps, flat / on the tile views, the layout
flow's extraction), ``func`` mode::

  grade    corner  setup_wns      hold_wns     into_tiles_hold  from_tiles_hold
  product  slow    21.9 / 31.9    33.7 / 36.3  147.3 / 69.2     69.1 / 69.2
  product  fast    246.1 / 258.5  6.8 / 10.4   57.6 / 26.0      25.9 / 26.0
  grade    slow    16.8 / 16.8    30.9 / 31.5  150.4 / 68.7     68.7 / 68.7
  grade    fast    185.0 / 193.1  7.8 / 9.1    61.2 / 26.4      26.4 / 26.4

Hand-off
--------

``build/handoff/mlse_tile``, ``build/handoff/mlse_top``,
``build/g1250/handoff/mlse_tile`` and ``build/g1250/handoff/mlse_top`` each
hold 14 files with a manifest naming commit ``c8d5491`` and the passing
sign-off run of that grade and level. Every level's views passed the corner
order check. The tops' views read back in sta with clock to ``out_valid``
of 394.1 ps at FF under 720.6 ps at SS in the product, and 366.9 ps under
625.8 ps in the grade.

Not checked
-----------

DRC at the tops ran on the windows that the default draws and the further
seeds covered (``r10_drc_windows`` for the product, ``r16_drc_release_1_1``
for both), not on the whole die. SRAM timing and power rest on typical-only
views.
