Release 1.0: clean rebuild and hand-off
=======================================

Commit ``c33979ffca45dde5d423f3c58ae0915ce99fc89e`` was cloned into a fresh
folder with ``build/`` linked to an empty folder under ``/var/cache``, and
built there by::

  make signoff RELEASE=1
  make handoff

The run started at 08:12:57 UTC. ``make signoff`` took 3,325 s (55 min) and
``make handoff`` 63 s, on the 15-core machine while further DRC draws of the
top ran beside it on three threads. ``RELEASE=1`` runs both sign-off runs
with ``--release``, and neither was given ``--record``, so ``record``
compared each run with ``runs/signoff.csv``.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed ``record`` (tile 15 items, top 16) and ``goals`` (the
tile's outline goal among them), and the top passed ``levels`` on the tile's
run. Release mode showed nothing that the normal runs had not.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mlse_tile``
     - ``mlse_top``
   * - setup slack at SS, func (ps)
     - 28.6
     - 31.8
   * - hold slack at FF (ps)
     - 18.4
     - 8.4
   * - static drop, VDD and VSS
     - 0.10%, 0.07%
     - 0.92%, 0.80%
   * - power on the workload (mW)
     - 11.3
     - 135.3, the tiles' included
   * - cell area (um2)
     - 3,370.1
     - 6,431.2
   * - die (um2)
     - 6,107
     - 82,490
   * - cells at synthesis
     - 17,418
     - 25,532
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 98.7%, 98.5%

Own checks
----------

::

  slvt_share_pct 1.7 of 20299 cells (SLVT 335, LVT 2615, RVT 17349; 0 blocks apart), limit 25
  outline: 0 failed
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

The tile's clock slew passed at every corner and mode (worst 50.7 ps at
SS, 43.1 ps at typical, 40.7 ps at FF). The top's layout checks passed on
all six channels (9.84 to 9.89 um), macro orientations, pin sides, the 448
tile straps with their M7 taps and the layer use. Flat timing across both
levels read setup +21.9 ps at SS and hold +6.8 ps at FF, and hold into the
tiles +57.6 ps at FF.

Rebuild
-------

The clean rebuild gave the same tile DEF (sha256 ``b02a9a9c...``) and top
DEF (``5ab9197c...``) as the working build of ``r09_top_buffers``, and the
same sign-off figures, so the DRC draws of ``r10_drc_windows`` apply to
these layouts.

Hand-off
--------

``build/handoff/mlse_tile`` and ``build/handoff/mlse_top`` each hold 14
files with a ``MANIFEST.tsv`` naming the commit and the passing sign-off
run: the database and its DEF, the GDS, the LEF abstract, Liberty and SPEF
at the slow, typical and fast corners, the netlist and one with supply
pins, and stand-alone constraints of the ``func`` and ``shift`` modes. The
three SPEF files of a level are one extraction, because ASAP7 has one rules
file. The top's views read back in sta with clock to ``out_valid`` of
394.1 ps at FF under 720.6 ps at SS.

Not checked
-----------

DRC at the top ran on the windows that the default draw and the further
seeds covered, listed in ``r10_drc_windows``, not on the whole die. SRAM
timing and power rest on typical-only views.
