The 1.25 GHz grade: sign-off of both levels in the working build
================================================================

What was run
------------

On 2026-12-25 from 18:58 UTC, in a working build that started empty, with
the flow's own thread counts (8 for the tile, 6 for the top):

1. Commit ``b625ec2``: ``make tile_final tile_views GRADE=1250``, then
   ``make tile_signoff GRADE=1250`` (the tile's full sign-off run, without
   ``--record``, and its own checks) beside ``make top_final GRADE=1250``.
2. ``make top_signoff GRADE=1250 TOP_SIGNOFF_ARGS="-j 6 --record"``: the
   top's full sign-off run, its own checks and flat timing. Two DRC draws of
   the top (seeds 1 and 2, three threads each) ran beside it.
3. Commit ``c8d5491`` (the ECO change below): ``make top_final GRADE=1250``
   reran the top's ECO and what follows it, then ``make flat_timing
   GRADE=1250``, a sign-off run of every group but ``bench``, ``coverage``,
   ``mutants`` and ``drc`` with ``--record`` on the changed layout, and
   ``make top_checks GRADE=1250``.

The tile's layout was the one that ``r13_grade_paths`` ended with (final
DEF sha256 ``854d7be9...``), and its run compared its figures with the rows
that ``r13_grade_paths`` recorded.

Tile
----

::

  SIGNOFF PASS mlse_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``record`` passed on the recorded rows, and every own check passed: SLVT
3.5% (719 of 20,637 cells), floorplan utilization 54.9% of 5,764 um2,
worst clock slew 56.0 ps at SS (limit 60 ps), scan shift through both
chains and the control outputs known in all 64 cycles after reset.

Top, first run
--------------

::

  SIGNOFF PASS mlse_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack +21.7 ps at SS, hold slack +2.4 ps at FF, and the top's own
checks passed. Flat timing failed: hold at FF was -2.1 ps in both modes
(total -15.0 ps), on the top alone +5.6 ps. The worst ten ends, newly kept
by flat timing's record, were all sample input bits into
``u_writer.beat_data``, the worst ``in_data[33]``, which sign-off also read
as the worst hold end (+2.4 ps). The post-route ECO had read every sample
input end at 19 ps or more, its target for input ends (the hold margin of
9 ps and 10 ps more for input ends), yet the final extraction read this end
at 5.6 ps and flat timing at -2.1 ps: 21 ps below the ECO, where the
product's notes record 14.6 ps (4.7 ps to sign-off and 9.9 ps further to
flat timing). In flat timing the launch reference of the input delay, the
register at the mean clock arrival, sits 7.7 ps earlier than on the top
alone (221.7 ps against 229.4 ps at FF), because the tiles' registers move
the mean.

The change (``c8d5491``): for ``GRADE=1250`` only, the ECO gives input ends
20 ps more in place of 10 ps (target 29 ps). The ECO then put 97 and 9
buffers in front of input ends in two rounds of the ``func`` session and 4
in the ``shift`` session, 111 buffers in all with the hold repair's own.
The top's final DEF is now sha256 ``4098894b...`` (``8b6ff0a5...`` before).

Top, after the change
---------------------

Flat timing passed:

::

  mode   corner   setup_wns    hold_wns    into_tiles_hold   from_tiles_hold
  func   slow     16.8 / 16.8  30.9 / 31.5  150.4 / 68.7     68.7 / 68.7
  func   fast    185.0 / 193.1  7.8 / 9.1    61.2 / 26.4     26.4 / 26.4
  shift  slow     96.8 / 96.8  30.9 / 31.5   81.3 / 68.7     68.7 / 68.7
  shift  fast    445.4 / 445.4  7.8 / 9.1    31.3 / 26.4     26.4 / 26.4
  flat: PASS, 0 failed

(ps, flat / on the tile views, the layout flow's extraction). The worst flat
hold ends are again sample input bits, now at +7.8 ps.

The sign-off run of every group but ``bench``, ``coverage``, ``mutants`` and
``drc`` passed all 24 of its checks that ran and renewed the top's 13
layout figures in ``runs/signoff.csv``; its ``goals`` check could not judge
``bench_decided_per_cycle`` because ``bench`` was left out, so the run ends
``SIGNOFF FAIL`` on ``goals`` alone. The left-out groups judge the RTL and
the bench, which the change does not touch, and the DRC of the changed
layout; all four run in the release build (``r15_release_1_1``). Setup
slack stayed at +21.7 ps, hold at FF rose to +6.2 ps (now at an SRAM's
write data, ``u_scheduler.ram_wdata[42]``), and the top's own checks passed
(channels 9.84 to 9.89 um, SLVT 0 of 35,800 cells, scan shift through 21
chains, control outputs known in all 400 cycles after reset).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mlse_tile_1250``
     - ``mlse_top_1250``, first run
     - ``mlse_top_1250``, after the change
   * - setup slack at SS, func (ps)
     - +28.1
     - +21.7
     - +21.7
   * - hold slack at FF (ps)
     - +18.4
     - +2.4
     - +6.2
   * - flat hold at FF (ps)
     -
     - -2.1
     - +7.8
   * - power on the workload at TT (mW)
     - 12.78
     - 150.28
     - 150.29
   * - leakage (uW)
     - 12.6
     - 789.7
     - 789.7
   * - static drop, worst rail
     - 0.11%
     - 1.04%
     - 1.04%
   * - cell area (um2)
     - 3,455.3
     - 6,229.1
     - 6,235.8
   * - cells at synthesis, as placed
     - 17,595, 20,637
     - 25,988
     - 25,988, 35,800
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - not run

The top's leakage holds the six SRAMs at the 128.9 uW that each one's
Liberty view states (773.4 uW), so the top's own cells leak 16.3 uW; the
tiles' views state no leakage, and each tile leaks the 12.6 uW of its own
run. The top's power holds each tile at its run's 12.78 mW. Mutant top 108
survives as in the product; the verification document gives the argument,
with its proof undecided.
