Release 1.3: clean rebuild of both grades, hand-off and CI
==========================================================

Commit ``f5811e477dc9bc155b915077323a56462e5fd7a4`` was cloned into a fresh
folder with the locked files beside it and ``build/`` linked to an empty
folder under ``/var/cache``, and built there by::

  make signoff RELEASE=1              # beside the next line
  make signoff RELEASE=1 GRADE=1250
  make handoff
  make handoff GRADE=1250

``signoff lock`` passed in the clone before the build. The product's
``make signoff`` started at 11:12:04 UTC and took 78.7 minutes, the grade's
a minute later and 81.0 minutes, side by side on a load of 17 to 28 on 15
cores, with CI, the ECO rehearsals' sign-off runs and DRC draws beside
them. Neither sign-off run was given ``--record``, so ``record`` compared
each run with the rows that the working build's runs of
``r22_power_recovery`` had recorded. The product's ``make handoff`` passed
at 12:32:09. The grade's stopped at 12:34:40 when the disk filled up
while it copied the top's DEF; after the old release 1.2 build and older
DRC draws were deleted, it ran again in the same clone and passed at
12:42:27.

``make ci`` ran on the same commit in another fresh clone with an empty
``HOME`` (``.ci/run``), from 11:12:14 to 11:52:57 UTC, niced beside the
build, and passed: ``ci: 3 passed, 0 failed``.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four runs were in release mode and passed ``lock``, ``record`` and
``goals``, and each top passed ``levels`` on its own grade's tile run. Every
own check and flat timing passed at both levels of both grades.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
     - same as
   * - ``mlse_tile``
     - ``210b3a3ba256282b...``
     - the working build of ``r22_power_recovery``
   * - ``mlse_top``
     - ``8f5ac0e67cbcaf57...``
     - the working build
   * - ``mlse_tile`` at 800 ps
     - ``c0e09c226024ae20...``
     - the working build
   * - ``mlse_top`` at 800 ps
     - ``e458c8fff4ca387f...``
     - the working build

So the working build's layouts are the released ones, and the ECO
rehearsals of ``r23_eco_rehearsal``, the DRC draws of
``r25_drc_release_1_3``, the figures of the integration notes and the
pictures in ``doc/images`` apply to them.

Figures
-------

From ``python3 scripts/grade_figures.py`` on the four runs' reports::

  figure                               mlse_tile, 1.125 GHz product  mlse_top, 1.125 GHz product  mlse_tile, 1.25 GHz grade  mlse_top, 1.25 GHz grade
  -----------------------------------  ----------------------------  ---------------------------  -------------------------  ------------------------
  verdict                              PASS                          PASS                         PASS                       PASS
  core period (ps)                     889                           889                          800                        800
  setup slack, SS (ps)                 +36.7                         +28.1                        +33.1                      +3.3
  hold slack, FF (ps)                  +17.5                         +7.0                         +19.0                      +7.8
  workload power (mW)                  11.37                         117.76                       13.17                      133.43
  leakage power (uW)                   8.1                           786.6                        12.8                       794.9
  static IR drop (%)                   0.08                          0.76                         0.07                       0.76
  die area (um2)                       6181                          83345                        6181                       83345
  block leakage, top and 8 tiles (uW)                                851.6                                                   897.4

Against release 1.2 (``r19_release_1_2``), the block's power fell by 18.27
and 20.47 mW and its leakage by 7.8 and 6.5 uW; why each figure of
``runs/signoff.csv`` moved is in ``r22_power_recovery``. The top's drop fell
from 0.83% and 1.00% with the lower power.

Own checks
----------

Every own check passed at both levels of both grades: SLVT share (tile
1.7% and 3.6%, top 0%), outline and utilization (53.9% and 54.7% of the
tile's core), spare cells::

  spares: 208 spare cells in 16 groups, 1.01% of 20503 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.08% of 36210 placed cells (taps and fillers left out)
  spares: 208 spare cells in 16 groups, 0.98% of 21262 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.03% of 37688 placed cells (taps and fillers left out)

clock skew and insertion delay, the tile's clock slew, scan shift through
every chain and the control outputs after reset (tile: known in all 64
cycles; top with its tiles: known in all 400 cycles, 21 chains, each ending
on a register of the reset distribution), the top's channel, pin, tap and
layer checks, and flat timing::

  flat: flat func slow setup_wns_ps 20.3 ... hold_wns_ps 35.6
  flat: flat func fast ... hold_wns_ps 9.0 ... into_tiles_hold_ps 51.1
  flat: flat func slow setup_wns_ps 9.4 ... (grade)
  flat: flat func fast ... hold_wns_ps 9.4 ... into_tiles_hold_ps 50.3 (grade)
  flat: PASS, 0 failed

Hand-off
--------

Both hand-off folders of each grade were written from the databases that
these runs signed off, with 15 files each and a manifest naming the commit.
The views' corner-order check passed, and the fast corner's clock-to-output
stayed under the slow one's (tile ``dec_valid`` 172.8 against 329.5 ps rise,
top ``out_valid`` 396.4 against 691.4 ps; grade 216.9 against 402.3 ps and
425.3 against 704.6 ps).

Not run
-------

The product top's ECO'd layout was not signed off (``r23_eco_rehearsal``).
Only the default DRC draw of each level ran inside these runs; the further
draws are in ``r25_drc_release_1_3``.
