Spare cells in the base of both levels
======================================

What was run
------------

On 2026-12-26 from 02:00 UTC, in a working build, with the flow's own thread
counts (8 for the tile, 6 for the top): the tile and the top of both grades
from synthesis to GDS with the spare groups (commits ``90c1753`` to
``5210ca5``), the tiles' full sign-off runs with ``--record``, the tops'
sign-off runs with ``--record`` on every group but ``drc`` and ``mutants``
(whose figures are not recorded), and the tops' own checks and flat timing.
The release run ``r19_release_1_2`` then rebuilt both grades from a clean
clone and ran every check.

Spare groups
------------

The groups are placed after the power grid by ``flow/common/spares.tcl``::

  spares: 16 groups, 208 cells, farthest row point 13.6 um from a group (at 1.1 20.1 um), limit 20 um
  spares: 30 groups, 390 cells, farthest row point 34.5 um from a group (at 159.6 230.4 um), limit 40 um

The first line is the tile's, the second the top's. The farthest point is
measured over every row, every micron. The first top placement put the
groups meant for the east edge of the logic column at its west edge, because
a group that did not fit before the row's end was restarted at the row's
start, and the farthest point was 39.8 um; the group is now moved back from
the row's end, and the farthest point is 34.5 um on the final die.

The level's own checks (``scripts/spares.py check``) found every spare with
the cell and place of the floorplan, inputs on its group's ties or on the
clock, and outputs open::

  spares: 208 spare cells in 16 groups, 1.01% of 20503 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.08% of 36246 placed cells (taps and fillers left out)

The grade's tile and top hold the same groups: 0.98% of 21,262 and 1.07% of
36,420 placed cells.

Clocked spare flops
-------------------

In the first build the spare flops' clock pins were left on no net, then
tied low. The placed report's ``check_setup`` stopped on 32 unclocked
register clock pins in the tile either way, and a sign-off run of the logic
and timing groups failed ``structure`` (32 undriven clock pins) and
``constrained``::

  fail clock/func: 32 register clock pins have no clock: spare_00_dff/CLK, spare_00_dffr/CLK, ...
  fail registers: 32 registers are clocked in no mode: spare_00_dff/CLK, spare_00_dffr/CLK, ...

The spare flops are therefore on ``clk`` in the base, and the clock tree
balances them with the design's registers. An ECO that uses one keeps that
connection, and no clock net changes. The cost is the clock pins of 32 flops
in each tile and 60 in the top, idle but clocked every cycle.

Tile die
--------

With the spares counted, the product's tile sized itself to a die of
78.11 um at 54% (``floorplan: cells 2831.4 um2, with scan flops 3144.2 um2``).
The 1.25 GHz grade's netlist (2,879.9 um2, 3,192.7 um2 with scan flops)
then filled 55.4% of the same die, and the outline check failed::

  FAIL floorplan utilization 55.4% of 5760 um2 (target 54 +/- 1)

Both grades now take one die of 78.62 um square (6,181 um2, inside the die
goal of 5,985 to 6,230 um2)::

  PASS floorplan utilization 53.9% of 5838 um2 (target 54 +/- 1)
  PASS floorplan utilization 54.7% of 5838 um2 (target 54 +/- 1)

The top's outline follows from the tile's, so it grew with it, in both
grades alike.

Clock slew of the grade's tile
------------------------------

With the spare flops on the tree, the grade's tile failed its own clock slew
check at every corner and mode::

  slew: clkbuf_leaf_2_clk/A 69.6 ps over 60
  slew: func slow, 5469 clock tree pins (4323 sinks), worst 69.6 ps at clkbuf_leaf_2_clk/A, limit 60 ps

The root buffer at the east edge drove nine first-level buffers spread over
55 um. For the grade the tree builder now puts a buffer every 20 um on long
tree wires (``-distance_between_buffers 20``)::

  slew: func slow, 5619 clock tree pins (4323 sinks), worst 55.8 ps at clkbuf_leaf_0__04308_/A, limit 60 ps

The product's tile met 60 ps without it and is left as it was.

Chain ends
----------

The stitch held each chain's end to a flop whose name marks a synchronous
reset (``*$_SDFF*``). In a working build of the grade's top, chain 16 ended
on ``u_output.tag_out[6]``, whose synchronous clear is not the reset, and
the four-state run failed::

  reset: FAIL, control outputs unknown in 394 of 400 cycles, first at cycle 6
  reset: cycle 6 after release, ... scan_out 1111x1111111111111111

The product's chains had met the rule by chance. The stitch now holds back
the flops that ``SCAN_LAST`` names (``u_reset.*``, the reset distribution's
registers, whose outputs follow ``rst_n`` a few cycles late) and ends every
chain on the nearest of them (``scan: chain 0 ends on
u_reset.reset[4]$_DFF_P_``), at both levels of both grades. The four-state
runs of all four routed levels then passed.

Why the recorded figures moved
------------------------------

``runs/signoff.csv`` was renewed from these runs. Against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - moved
     - cause
   * - die and core area, all four levels
     - tile 6,107 to 6,181 um2, top 82,490 to 83,345 um2
     - the tile's die of 78.62 um (spares counted, one die for the larger
       grade); the top's outline follows from the tile's
   * - product tile cell area
     - 3,370.1 to 3,396.3 um2
     - the 208 spares' 26.1 um2
   * - grade tile cell area
     - 3,455.3 to 3,523.1 um2
     - the spares' 26.1 um2, 71 more clock buffers from the buffer every
       20 um, and 333 more hold buffers (1,537 to 1,870)
   * - product top cell area
     - 6,431.2 to 6,287.0 um2
     - the spares' 48.9 um2 against 707 fewer buffers of the design (11,043 to
       10,336 without the spares), after a new synthesis and placement
   * - grade top cell area
     - 6,235.8 to 6,463.1 um2
     - the spares, and 315 more hold buffers (2,647 to 2,962)
   * - top synthesized cells
     - 25,532 to 25,498 (grade 25,988 to 25,955)
     - the top is synthesized against the tile's timing view, which changed
   * - setup slack
     - product tile +28.6 to +39.5 ps, grade tile +28.1 to +33.1 ps,
       product top +31.8 to +41.9 ps, grade top +21.7 to +21.0 ps
     - new placements on the larger die; no timing setting changed
   * - hold slack
     - product tile +18.4 to +17.5 ps, grade tile +18.4 to +19.0 ps,
       product top +8.4 to +7.5 ps, grade top +6.2 to +7.1 ps
     - the same; every level keeps its hold margin
   * - workload power
     - product tile 11.31 to 11.39 mW, grade tile 12.78 to 13.20 mW,
       product top 135.3 to 136.0 mW, grade top 150.3 to 153.9 mW
     - the clocked spare flops (about 39 uW a tile) and the clock and hold
       buffers above; a top holds eight tiles' power
   * - wire length
     - product tile 102,924 to 102,378 um, grade tile 104,467 to 105,764 um,
       product top 528,604 to 523,883 um, grade top 517,150 to 539,521 um
     - new placements, the spares' tie nets and the clock wires to the spare
       flops
