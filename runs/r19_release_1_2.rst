Release 1.2: clean rebuild of both grades and hand-off
======================================================

Commit ``7658c402e9116b30c994bf9069cfd69a554e9532`` was cloned into a fresh
folder with ``build/`` linked to an empty folder under ``/var/cache``, and
built there by::

  make signoff RELEASE=1              # beside the next line
  make signoff RELEASE=1 GRADE=1250
  make handoff
  make handoff GRADE=1250

Both ``make signoff`` runs started together at 04:56:07 UTC. ``make signoff`` took 5,737 s for the
product and 5,823 s for the grade, side by side, and ``make handoff`` 96 s
and 102 s after them; the whole run ended at 06:36:28 UTC, 100 minutes after
the start.
Neither sign-off run was given ``--record``, so ``record`` compared each run
with the rows that ``r17_spare_base`` recorded. Beside the build ran DRC
draws (``r20_drc_release_1_2``), the ECO rehearsals' sign-off runs
(``r18_eco_rehearsal``) and a CI run, on a load of about 25 on 15 cores.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mlse_tile_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four runs were in release mode and passed ``record`` and ``goals`` (the
tile's die of 6,181 um2 within the outline goal of 5,985 to 6,230 um2, and 7
decided symbols per cycle), and each top passed ``levels`` on its own
grade's tile run. The tiles' runs found no locked files beside the clone
(``lock`` not applicable), so ``lock`` was run on its own afterwards in the
same clone with the locked files beside it, and passed for both tiles; the
tops' runs had them and passed ``lock``. Every own check and flat timing
passed at both levels of both grades.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
     - same as
   * - ``mlse_tile``
     - ``538328ba600ed188...``
     - the working build of ``r17_spare_base``
   * - ``mlse_top``
     - ``d3ae131e97d3a8c4...``
     - the working build of ``r17_spare_base``
   * - ``mlse_tile`` at 800 ps
     - ``ed65d374b0ba095f...``
     - the working build of ``r17_spare_base``
   * - ``mlse_top`` at 800 ps
     - ``172b3d47a1bf82dc...``
     - the working build of ``r17_spare_base``

So the working build's layouts are the released ones, and the ECO
rehearsals of ``r18_eco_rehearsal``, the DRC draws of
``r20_drc_release_1_2`` and the pictures in ``doc/images`` apply to them.

Figures
-------

From ``python3 scripts/grade_figures.py`` on the four runs' reports::

  figure                               mlse_tile, 1.125 GHz product  mlse_top, 1.125 GHz product  mlse_tile, 1.25 GHz grade  mlse_top, 1.25 GHz grade
  -----------------------------------  ----------------------------  ---------------------------  -------------------------  ------------------------
  verdict                              PASS                          PASS                         PASS                       PASS
  core period (ps)                     889                           889                          800                        800
  setup slack, SS (ps)                 +39.5                         +41.9                        +33.1                      +21.0
  hold slack, FF (ps)                  +17.5                         +7.5                         +19.0                      +7.1
  workload power (mW)                  11.39                         136.03                       13.20                      153.90
  leakage power (uW)                   9.2                           786.0                        14.0                       792.0
  static IR drop (%)                   0.08                          0.83                         0.07                       1.00
  die area (um2)                       6181                          83345                        6181                       83345
  block leakage, top and 8 tiles (uW)                                859.4                                                   903.9

Own checks
----------

Every own check passed at both levels of both grades: SLVT share (tile
2.1% and 4.2%, top 0%), outline and utilization (53.9% and 54.7% of the
tile's 5,838 um2 core), spare cells (every spare with the floorplan's cell
and place, inputs on its ties or the clock, outputs open)::

  spares: 208 spare cells in 16 groups, 1.01% of 20503 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.08% of 36246 placed cells (taps and fillers left out)
  spares: 208 spare cells in 16 groups, 0.98% of 21262 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.07% of 36420 placed cells (taps and fillers left out)

clock skew and insertion delay, the tile's clock slew at every corner and
mode, scan shift through every chain and the control outputs after reset
(tile: known in all 64 cycles; top with its tiles: known in all 400 cycles,
21 chains), the top's channel, pin, tap and layer checks, and flat timing::

  flat: flat func slow setup_wns_ps 32.5 ... hold_wns_ps 36.7
  flat: flat func fast ... hold_wns_ps 9.0 ... into_tiles_hold_ps 54.7
  flat: flat func slow setup_wns_ps 15.5 ... (grade)
  flat: flat func fast ... hold_wns_ps 9.7 ... into_tiles_hold_ps 45.7 (grade)
  flat: PASS, 0 failed

The top's static drop is 0.83% (product) and 1.00% (grade) with the feed
points written again for the larger outline (376 ``VDD``, 344 ``VSS``);
the working build's runs, with release 1.1's 236 and 232 points, had read
0.91% and 1.07%.

Hand-off
--------

Both hand-off folders of each grade were written from the databases that
these runs signed off, with 15 files each and a manifest naming the commit,
among them the new ``LEVEL_spares.tsv`` (instance, cell, place, level and
grade of every spare). The views' corner-order check passed (tile 304
clock arcs, top 532), and the fast corner's clock-to-output stayed under
the slow one's (tile ``dec_valid`` 172.8 against 329.5 ps rise, top
``out_valid`` 367.0 against 656.1 ps).
