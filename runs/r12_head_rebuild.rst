Clean rebuild after the views' corner-order check
=================================================

A timing view written in a session that holds several corners gives the
fast view the slow corner's clock-to-output and insertion delay, and the
level above then reads hold from it with margin that is not there. The
tile's views and both levels' hand-off views were already written one corner
a session; commit ``7716692`` adds ``scripts/check_views.py``, which fails the
``views`` target and ``make handoff`` unless every clock arc of a level's
views falls from slow to typical to fast, and its tests, which see it fail
on a fast view that carries the slow delays, on a missing view and on an arc
that one view lacks. Those commits are the only ones after release 1.0 that
touch a build file, so the release build was run again on them.

Commit ``7716692c373e9223e69e530941609a0eafab13d0`` was cloned into a fresh
folder with ``build/`` linked to an empty folder under ``/var/cache``, and
built there by::

  make signoff RELEASE=1
  make handoff

The run started at 11:33:18 UTC. ``make signoff`` took 4,112 s (69 min) and
``make handoff`` 83 s, while further DRC draws of the top (seeds 8 to 11 of
``r10_drc_windows``) ran beside it, two or three at a time on three threads
each, where ``r11_release_1_0`` had one beside it; it took 14 minutes longer.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs were in release mode and passed ``record`` (tile 15 items, top
16) against ``runs/signoff.csv`` and ``goals`` (the tile's die of 6,107 um2
within its outline goal of 5,985 to 6,230 um2), and the top passed
``levels`` on the tile's run.

Rebuild
-------

The tile's DEF (sha256 ``b02a9a9c...``) and the top's (``5ab9197c...``) are
byte for byte those of ``r11_release_1_0`` and of the working build, and
every sign-off figure is the same: tile setup +28.6 ps at SS and hold
+18.4 ps at FF, 3,370.1 um2 of cells, 11.3 mW; top setup +31.8 ps and hold
+8.4 ps, 6,431.2 um2 of cells, 135.3 mW with the tiles, static drop 0.92%.
The DRC draws on the working build's layout so apply to this one.

Own checks
----------

::

  slvt_share_pct 1.7 of 20299 cells (SLVT 335, LVT 2615, RVT 17349; 0 blocks apart), limit 25
  outline: 0 failed
  slew: func slow, 5329 clock tree pins (4291 sinks), worst 50.7 ps at clkbuf_0_clk/A, limit 60 ps
  scan: PASS, 512 bits compared on each chain
  reset: PASS, control outputs known in all 64 cycles after release
  [checks] all passed
  views: PASS: 304 clock arcs; largest fast to slow ratio 0.602 (clk, min_clock_tree_path cell_rise: 92.93 against 154.49), at most 0.9
  top: 0 failed
  slvt_share_pct 0.0 of 36567 cells (SLVT 0, LVT 3300, RVT 33267; 14 blocks apart), limit 25
  scan: PASS, 21 chains, at least 512 bits compared on each
  reset: PASS, control outputs known in all 400 cycles after release
  [top checks] all passed
  flat: PASS, 0 failed

Flat timing across both levels read setup +21.9 ps at SS and hold +6.8 ps
at FF, and hold into the tiles +57.6 ps at FF, as in ``r11_release_1_0``.

Hand-off
--------

``make handoff`` wrote both folders with 14 files each and a
``MANIFEST.tsv`` that names commit ``7716692`` and the passing sign-off run.
The corner-order check passed on both levels' hand-off views::

  [handoff] views: PASS: 304 clock arcs; largest fast to slow ratio 0.602 (clk, min_clock_tree_path cell_rise: 92.93 against 154.49), at most 0.9
  [handoff] views: PASS: 532 clock arcs; largest fast to slow ratio 0.681 (reg_clk, max_clock_tree_path cell_rise: 63.08 against 92.66), at most 0.9

and the top's views read back in sta with clock to ``out_valid`` of
394.1 ps at FF under 720.6 ps at SS, as in ``r11_release_1_0``.

Not checked
-----------

As in ``r11_release_1_0``: DRC at the top ran on the windows that the draws
of ``r10_drc_windows`` covered, not on the whole die, and SRAM timing and
power rest on typical-only views.
