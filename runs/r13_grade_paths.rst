The 1.25 GHz grade: where the time goes at 800 ps
=================================================

What was run
------------

Commits ``ddf4499`` and ``c3145d8`` (the grade's period, folders and
sign-off configurations; RTL, flow settings and constraints otherwise those
of release 1.0), on 2026-12-25 from 16:59 UTC, with the flow's own thread
counts (8 for the tile, 6 for the top):

1. ``make tile_place GRADE=1250`` and ``make top_place GRADE=1250
   TILE_VIEWS=build/mlse_tile/views``. The grade's tile views did not exist
   yet, so this first placement of the top used the product tile's views;
   the tile's clock-to-output and setup arcs do not depend on the period.
2. ``make tile_views GRADE=1250`` (routed tile, its ECO and its views), then
   ``make top_final GRADE=1250`` on those views.
3. ``make tile_signoff GRADE=1250`` (full sign-off run of the grade's tile
   and its own checks).

Nothing was changed before the paths below were read.

Placed paths at 800 ps
----------------------

The placed reports time the ideal clock at SS with the placement's wire
estimate (``placed_setup_paths.txt`` of each level's build).

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at 889 ps (release 1.0 build)
     - setup WNS at 800 ps
     - SLVT share at 800 ps
   * - mlse_tile
     - +62.5 ps
     - +45.0 ps
     - 3.8% (711 of 18,662 cells)
   * - mlse_top
     - +43.1 ps
     - +4.7 ps
     - 0% (the top's flow uses LVT and RVT only)

Tile, worst units at 800 ps: ``u_acs`` +45.0, ``u_branch`` +62.4,
``u_best_state`` +64.0, ``u_output`` +129.9, ``u_survivor`` +155.8,
``u_table`` +187.7, ``u_feed`` +285.8 ps. The ten worst ends are all in the
add-compare-select recursion: from ``u_branch.branch_start`` (the branch
metric's start register) and from ``u_acs.g_group[1].group_state`` into
``u_acs.g_group[2].group_state``, at +45.0 to +52.5 ps. The worst path has
17 stages and arrives at 705.0 ps: clock to QN 65.5 ps, a rebuffered
fan-out of 8 (54.3 ps), the branch metric's full adder (``FAx1``, RVT,
98.5 ps), the compare's carry logic (``OA22``, ``OA331``, ``AO32``,
``OA332``, ``AO21``, ``XOR2``, ``AO32``: 275 ps), the decision's fan-out of
9 (``NOR2x1``, 30.4 ps) and the select (``AO222x2``, RVT, 76.5 ps). Most of
its cells are RVT or LVT, so cell choice on the recursion is the first lever
if the routed tile misses.

Top, worst ends at 800 ps:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - class
   * - +4.7
     - ``u_tile_2`` (scan out)
     - ``scan_out[5]``
     - the flow's own budget for scan ports in the functional mode; sign-off
       holds ``scan_en`` low there and bounds these ports by one period only
   * - +9.7
     - ``scan_en``
     - ``u_tile_7``
     - as above
   * - +10.6 to +24.8
     - ``u_field.square_operand``, ``complex_re``
     - ``u_field.partial_low``, ``partial_high``, ``sum_re``
     - the field model's squaring multiplier and its complex sum
   * - +26.8
     - ``u_tile_0`` (``dec_data``)
     - ``u_output.ram_wdata``
     - a tile's decision into the reorder SRAM's write data
   * - +56.0 to +97.1
     - spine registers (``g_lane[*].u_channel``, ``u_scheduler``)
     - the tiles' feed ports and the channels
     - the feeds from the SRAM spine to the tiles

The feeds from the spine to the tiles, which were expected to bind, keep at
least 56 ps at placement.

Routed, before any change
-------------------------

The flow's own extraction after routing and the ECO stage (``route.txt`` of
each level's records):

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS, SS
     - hold WNS, FF
     - global route overflow
     - router violations
   * - mlse_tile
     - +14.3 ps
     - +18.4 ps
     - 0
     - 0
   * - mlse_top (on the grade's first tile views)
     - +28.9 ps
     - +10.1 ps
     - 3 (1 horizontal, 1 vertical)
     - 0

The full sign-off run of this tile (step 3) gave 27 passed checks and failed
only ``record``, which had no row for the grade yet: setup slack +21.4 ps at
SS, hold +17.7 ps at FF, 12.70 mW, 17,595 synthesized cells, die 6,199 um2
(within the outline goal of 5,985 to 6,230 um2). Its own checks failed the
clock slew at SS in both modes: the root's BUFx12 drove the tree's five
first-level buffers, whose inputs saw 62.1 to 63.1 ps against the
constraints' 60 ps (the typical corner, which sign-off judges, was at
55.7 ps). The release 1.0 tile had 50.7 ps there; the grade's netlist is
larger (17,595 cells against 17,451), so its die is 0.6 um wider.

What followed from the paths
----------------------------

The paths at 800 ps showed no level that misses after routing, so no lever
of timing was used: no SLVT beyond what the repair picks, no placement
regions, no useful skew and no change to the top's feed stages or the RTL.
Three changes followed, each for ``GRADE=1250`` only
(``flow/mlse_tile/config.mk``), each judged on the routed tile and its own
checks:

1. The clock slew: the grade's tile tree starts at a BUFx16f. The wider tile
   then routed at +31.8 ps setup and +19.2 ps hold by the flow's
   extraction, with a worst clock slew of 54.8 ps at SS, and its sign-off
   run passed (setup +39.8 ps).
2. The outline: at 54% of its own scan netlist the grade's tile was 0.6 um
   wider than the product's, and the top's outline, which follows from the
   tile's, grew to 240.62 x 346.68 um against 239.44 x 344.52 um. The grade
   now takes the product's tile die, 78.147 um square, which its scan
   netlist fills to 54.9% (the outline check allows 54 +/- 1), so that both
   grades have one footprint at both levels. Its sign-off run passed
   (setup +25.7 ps, hold +18.2 ps), but two own checks then failed: scan
   chain 0 ended on a flop that reset does not clear, so ``scan_out[0]``
   stayed unknown after reset, and one leaf buffer saw 60.1 ps of clock
   slew at SS once the chain end was fixed.
3. The chain ends and the tree: the grade's chains end on flops with a
   synchronous reset, as the top's do, and its tree aims at 40 ps in place
   of 45 ps (the tree builder's option to buffer long clock nets was tried
   first and changed nothing). The tile then routed at +21.8 ps setup and
   +18.7 ps hold by the flow's extraction, and every own check passed, with
   a worst clock slew of 56.0 ps at SS.

The sign-off runs of both levels of the grade as released are in
``r14_grade_signoff``.
