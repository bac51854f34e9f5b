Release 1.4: all-layer build of both grades, hand-off and CI
============================================================

Release 1.4 adds ``ENGINE_ENABLE`` and ``STATUS.OVERFLOW``. The metal-only
ECO on release 1.3's tops did not meet setup in either grade
(``r27_engine_mask_metal_only``), so each grade's release 1.4 is an
all-layer build of the changed RTL. This run is that build, and it is also
the all-layer check of the product: the new RTL built from the sources
through ``make signoff`` as for an all-layer tape-out.

Commit ``a1f9d33fcd8a691d6cf6256dece66949e645111e`` was cloned into a fresh
folder with the locked files beside it and ``build/`` linked to an empty
folder under ``/var/cache``, and built there by::

  signoff lock                        # passed, 23:46 UTC
  make ci                             # ci: 3 passed, 0 failed, 23:46 to 00:18
  make signoff RELEASE=1              # 00:18 to 02:06, beside the next line
  make signoff RELEASE=1 GRADE=1250   # 00:18 to 02:08

Both tiles passed in release mode. Both tops failed one check, ``record``::

  fail excepted_endpoints: 2064, recorded as 2028 (within 0.02)

The renewal of the tops' rows in ``runs/signoff.csv`` before the build
(commit ``48bd98a``) had run sign-off without the ``exceptions`` group, so
that figure kept release 1.3's value. Commit
``76fcbc988857d82f432c46a706a9766067ec4cba`` renewed it with ``--record``
from that group on the working build, whose DEFs equal the clone's, and
changes only ``runs/signoff.csv``. The clone was moved to it (02:22 UTC),
and in the same build folder::

  make top_signoff TOP_SIGNOFF_ARGS="-j 7 --release"               # ended 03:27:11 UTC
  make top_signoff GRADE=1250 TOP_SIGNOFF_ARGS="-j 7 --release"    # ended 03:29:01 UTC
  make handoff                                                     # ended 03:30:37 UTC
  make handoff GRADE=1250                                          # ended 03:32:15 UTC

Every flow stage was up to date, so the tops' layouts were not rebuilt.
The script that ran the first steps wrote ``rc=0`` after each, because its
``date`` ran between the command and the code; the verdicts below are read
from the logs. ``.ci/run`` passed in another fresh clone with an empty
``HOME`` on commit ``8b7d3b2`` (2,259 s, beside mutant draws), whose tree
differs from the release commit's by the testbench's check of writes
during a pending swap, the pictures and the record.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mlse_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top_1250: 31 passed; not applicable: frozen, antenna, rebuilt

All four runs were in release mode and passed ``lock``, ``record`` and
``goals``. Each top passed ``levels`` on its own grade's tile run, and
``faults``: with the planted late read of the input SRAMs
(``tests/faults/sram_late_read.patch``) the bench failed. Every own check and
flat timing passed at both levels of both grades.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
     - same as
   * - ``mlse_tile``
     - ``210b3a3ba256282b...``
     - release 1.3
   * - ``mlse_top``
     - ``c43cdf1369e15543...``
     - the working build
   * - ``mlse_tile`` at 800 ps
     - ``c0e09c226024ae20...``
     - release 1.3
   * - ``mlse_top`` at 800 ps
     - ``de658ded470371f8...``
     - the working build

The tiles are release 1.3's, byte for byte, and the tops are new in every
layer. No comparison of the tops' masks with release 1.3's was made.

Figures
-------

From ``python3 scripts/grade_figures.py`` on the four runs' reports::

  figure                               mlse_tile, 1.125 GHz product  mlse_top, 1.125 GHz product  mlse_tile, 1.25 GHz grade  mlse_top, 1.25 GHz grade
  -----------------------------------  ----------------------------  ---------------------------  -------------------------  ------------------------
  verdict                              PASS                          PASS                         PASS                       PASS
  core period (ps)                     889                           889                          800                        800
  setup slack, SS (ps)                 +36.7                         +28.7                        +33.1                      +27.0
  hold slack, FF (ps)                  +17.5                         +7.2                         +19.0                      +6.3
  workload power (mW)                  11.37                         117.63                       13.17                      133.29
  leakage power (uW)                   8.1                           786.2                        12.8                       789.6
  static IR drop (%)                   0.08                          0.63                         0.07                       0.67
  die area (um2)                       6181                          83345                        6181                       83345
  block leakage, top and 8 tiles (uW)                                851.2                                                   892.1

Against release 1.3 (``r24_release_1_3``), the block's power fell by 0.13
and 0.14 mW, the top's setup slack rose from +28.1 to +28.7 ps and in the
grade from +3.3 to +27.0 ps, and its hold moved from +7.0 to +7.2 ps and
from +7.8 to +6.3 ps. The grade's worst path of release 1.3, from a tile's
scan output to the top's scan output port, is no longer the worst. Commit
``48bd98a`` gives why each figure of ``runs/signoff.csv`` moved; the added
logic toggles only on register writes, so the power moved with the new
placement and routing.

Own checks
----------

Every own check passed at both levels of both grades: SLVT share (tile
1.7% and 3.6%, top 0% in both), outline and utilization, spare cells::

  spares: 208 spare cells in 16 groups, 1.01% of 20503 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.06% of 36891 placed cells (taps and fillers left out)
  spares: 208 spare cells in 16 groups, 0.98% of 21262 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.01% of 38727 placed cells (taps and fillers left out)

clock skew and insertion delay, the tile's clock slew, scan shift through
every chain and the control outputs after reset, the top's channel, pin,
tap and layer checks, and flat timing::

  flat: flat func slow setup_wns_ps 20.2 ... hold_wns_ps 37.1 (product)
  flat: flat func fast ... hold_wns_ps 9.0 ... into_tiles_hold_ps 41.1 (product)
  flat: flat func slow setup_wns_ps 11.4 ... hold_wns_ps 20.2 (grade)
  flat: flat func fast ... hold_wns_ps 9.4 ... into_tiles_hold_ps 47.8 (grade)
  flat: PASS, 0 failed

Hand-off
--------

Both hand-off folders of each grade were written from the databases that
these runs signed off. From the hand-off logs::

  (product) [handoff] views: PASS: 304 clock arcs; largest fast to slow ratio 0.597 (clk, min_clock_tree_path cell_rise: 94.07 against 157.47), at most 0.9
  (product) [handoff] clock to dec_valid, rise and fall: fast 172.75 172.53 ps under slow 329.52 323.77 ps
  (product) [handoff] mlse_tile manifest: 15 files, commit 76fcbc988857d82f432c46a706a9766067ec4cba
  (product) [handoff] views: PASS: 532 clock arcs; largest fast to slow ratio 0.672 (reg_clk, max_clock_tree_path cell_rise: 62.72 against 93.29), at most 0.9
  (product) [handoff] clock to out_valid, rise and fall: fast 350.42 352.3 ps under slow 621.33 618.84 ps
  (product) [handoff] mlse_top manifest: 15 files, commit 76fcbc988857d82f432c46a706a9766067ec4cba
  (grade) [handoff] views: PASS: 304 clock arcs; largest fast to slow ratio 0.585 (clk, max_clock_tree_path cell_rise: 160.7 against 274.61), at most 0.9
  (grade) [handoff] clock to dec_valid, rise and fall: fast 216.86 216.7 ps under slow 402.3 396.51 ps
  (grade) [handoff] mlse_tile manifest: 15 files, commit 76fcbc988857d82f432c46a706a9766067ec4cba
  (grade) [handoff] views: PASS: 532 clock arcs; largest fast to slow ratio 0.644 (reg_clk, max_clock_tree_path cell_rise: 48.28 against 75.02), at most 0.9
  (grade) [handoff] clock to out_valid, rise and fall: fast 406.92 409.54 ps under slow 681.38 682.55 ps
  (grade) [handoff] mlse_top manifest: 15 files, commit 76fcbc988857d82f432c46a706a9766067ec4cba

DRC
---

Sign-off drew its default windows at each level, and every one passed with
no violation; the markers in rules that stock blocks break too are counted
apart and not judged::

  product tile: PASS  drc          3 of 3 items passed, 1314 s | note: the deck ran on 36 of the die's 64 windows; --seed draws others | note: 47945 markers lie in 13 rules that stock blocks break too, and are not judged
  product top: PASS  drc          3 of 3 items passed, 3291 s | note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128 | note: the deck ran on 175 of the die's 875 windows; --seed draws others | note: 190118 markers lie in 16 rules that stock blocks break too, and are not judged
  grade tile: PASS  drc          3 of 3 items passed, 1368 s | note: the deck ran on 36 of the die's 64 windows; --seed draws others | note: 47899 markers lie in 13 rules that stock blocks break too, and are not judged
  grade top: PASS  drc          3 of 3 items passed, 3327 s | note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128 | note: the deck ran on 175 of the die's 875 windows; --seed draws others | note: 184856 markers lie in 16 rules that stock blocks break too, and are not judged

Not run
-------

Only the default DRC draw of each top ran; two further draws of the tops
were started on the working build and stopped unfinished, to give the
release build the cores. No mask list against release 1.3 was made. The
review draws of mutants are in the verification document (section "Mutants
and coverage").
