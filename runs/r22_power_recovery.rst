Power recovery for release 1.3
==============================

The breakdown of release 1.2 (``r21_power_breakdown``) showed the six SRAMs
clocked in every cycle while they are accessed in about one of six, and
wide registers of the top loaded in every cycle for consumers that read
them one cycle in four or less. Three changes went into the block, and
three more were tried and left out. The figures of the new layouts come
from full sign-off runs of the working build at both levels of both grades
(run with ``--record``, 10:02 to 11:08 UTC), with the activity of each
level's own workload run; every stage before them was judged on
``signoff run ... --only power`` runs of the same layouts, which leave the
tiles out of the top's figure.

Changes
-------

SRAM clock gates (commit ``ec09691``)
    Each SRAM wrapper gates the macro's clock with its enable through the
    project's clock gate wrapper, test enable on ``scan_en``. The macro's
    view charges 1.345 pJ on every clock edge whatever the enable, 3.03 mW
    for each macro at 1.125 GHz. The tree setup hangs each SRAM's gate,
    sized to ICGx5, where the SRAM's own leaf buffer stood. The enable
    comes straight from a register of the bank port.

Register gating in the top (commit ``ec09691``)
    The SRAM read words (512 bits, on the read's tag), the shared write
    data (128, on a write), the reorder write and read data (2 x 64 each),
    the lanes' feed registers (8 x 37, on a beat), the feed and table
    registers beside the tiles (8 x 52, on their valid) and the reorder
    slots' window numbers (16 x 8, on a dispatch) load only with their
    valid, through 55 new clock gates. None has a reset, and each consumer
    reads them only with the valid or tag that loads them.

Threshold recovery (commits ``b25ad29``, ``227887a``)
    A session of the post-route ECO takes SLVT and LVT gates that keep
    setup slack beyond a margin to their RVT twin, which has the same
    footprint and pins, so that nothing is placed or routed again. Clock
    tree cells, cells on a clock net, registers and cells on port paths
    keep their masters. The tile keeps 28 ps at every end, the top 20 ps.

.. list-table:: What each change saved, at TT on the workload
   :header-rows: 1

   * - change
     - product tile
     - product block
     - grade tile
     - grade block
     - slack and area
   * - SRAM clock gates (SRAMs' Liberty power)
     -
     - 19.06 to 3.94 mW
     -
     - 21.06 to 4.22 mW
     - 6 ICGx5, 1.9 um2
   * - top registers with their clock tree and gates
     -
     - 8.86 to 6.11 mW
     -
     - 9.86 to 6.84 mW
     - 55 ICGx1, 14.4 um2
   * - threshold recovery: tile
     - 11.39 to 11.37 mW, leakage 9.17 to 8.12 uW
     - 8 tiles
     - 13.20 to 13.17 mW, leakage 13.98 to 12.81 uW
     - 8 tiles
     - tile setup 39.5 to 36.7 ps (product), 33.1 to 33.1 ps
       (grade); 617 and 657 gates, no area
   * - threshold recovery: top
     -
     - leakage at SS 930 to 907 uW
     -
     - no swap
     - 1,884 gates in the product

The grade's top starts at 9.5 ps of setup in the flow, under the margin, and
every swap that the recovery tried there touched a path under it, so the
grade's top keeps all its cells.

Block figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - product, 1.2
     - product, 1.3
     - grade, 1.2
     - grade, 1.3
   * - block power (sign-off's top figure)
     - 136.03 mW
     - 117.76 mW
     - 153.90 mW
     - 133.43 mW
   * - of which the SRAMs (Liberty and stated)
     - 34.06 mW
     - 18.94 mW
     - 36.06 mW
     - 19.22 mW
   * - of which not the SRAMs
     - 101.97 mW
     - 98.82 mW
     - 117.84 mW
     - 114.21 mW
   * - tile power
     - 11.39 mW
     - 11.37 mW
     - 13.20 mW
     - 13.17 mW
   * - block leakage, top with its eight tiles
     - 859.4 uW
     - 851.6 uW
     - 903.9 uW
     - 897.4 uW
   * - top setup, hold (sign-off)
     - +41.9, +7.5 ps
     - +28.1, +7.0 ps
     - +21.0, +7.1 ps
     - +3.3, +7.8 ps

The target was at most 125.8 mW for the product and 142.1 mW for the grade,
10% of each grade's part that is not the SRAMs. Nearly all of the saving is
the SRAMs' clock: the part that is not the SRAMs fell by 3.1% and
3.1%.

Slack given up
--------------

.. list-table:: Sign-off's slack, and flat timing across both levels, in ps
   :header-rows: 1

   * - figure
     - product, 1.2
     - product, 1.3
     - grade, 1.2
     - grade, 1.3
   * - tile setup at SS, hold at FF
     - +39.5, +17.5
     - +36.7, +17.5
     - +33.1, +19.0
     - +33.1, +19.0
   * - top setup at SS, hold at FF
     - +41.9, +7.5
     - +28.1, +7.0
     - +21.0, +7.1
     - +3.3, +7.8
   * - flat setup at SS, flat hold at FF
     - +32.5, +9.0
     - +20.3, +9.0
     - +15.5, +9.7
     - +9.4, +9.4

The product's top gave up 13.8 ps, most of it to its threshold recovery
(31.2 to 20.3 ps in the flow). The grade's top gave up 17.7 ps on the path
that was already its worst, from the clock pin of ``u_tile_3`` through its
``scan_out[1]`` arc to the top's ``scan_out[7]`` port, which the functional
mode bounds to one period. That path keeps its cells through the recovery;
its buffering moved with the placement that the new clock gates changed.
Flat timing's worst setup across both levels is +9.4 ps, on the top's own
paths.

Full input rate
---------------

The workload runs 80 windows at the full input rate, one every 64 cycles,
and its 7,192 cycles include the fill before the first decision and the
drain after the last. Over the whole run the input banks are enabled in
17.8% of the cycles and the reorder banks in 15.6%. At the full rate
itself, each window brings 32 writes and 32 reads over the four input banks
and 14 writes and 14 reads over the two reorder banks every 64 cycles, so
each input bank is enabled in 25% of the cycles and each reorder bank in
22%. With the same energy for each clock edge, that puts the SRAMs' Liberty
power at the full rate 1.2 mW (product) above what the whole workload
shows, an estimate from the rates, not a run, and still far inside the
target. The registers gated in the top load at the full rate exactly as
often as the workload shows between fill and drain, one cycle in four at a
lane.

Tried and left out
------------------

* **Tile branch metrics registered as their sample.** Registering the
  32-bit sample ahead of the metrics, with the table's writes and bank
  delayed by the same cycle, gives the same metrics one cycle later and
  drops the 384-bit ``metric_first`` register (net 328 fewer registers).
  The bench passed, and the product tile fell from 11.39 to 11.07 mW. But
  the metric and its difference then stand in one stage, led by the bank
  select: the flow's repair took SLVT from 2.1% to 5.9% of the tile's
  cells, its leakage from 9.2 to 15.9 uW (the block's from 859.4 to about
  914 uW) and its setup in the flow from +32.5 to +23.0 ps (grade +21.5 to
  +15.3 ps). Copying the bank
  select once for each entry gave +18.5 ps and 6.6% SLVT. The RTL was put
  back.
* **An RVT clock tree in the tile.** BUFx4 to BUFx12 in RVT took the
  insertion delay at SS from 183 to 240 ps up to 225 to 301 ps and the skew
  from 56.6 to 76.6 ps, for 0.8 uW of leakage in each tile. Left out before
  a power run, since the top's tree balances to the tile's insertion delay.
* **The router's own power recovery** (``repair_timing -recover_power 100``
  with a 25 ps margin after the tree) changed no cell.

Faults met on the way
---------------------

The first threshold recovery took the tree's LVT buffers, since their pins
do not read as clock pins in the timer: clock skew then broke paths that no
swap on them could mend. Cells on a net that the tree builder marked as a
clock now keep their masters. Swapped registers moved the tree's delays
through their clock pin capacitance, so registers keep their cells. With
those fixed, the grade's tile lost 62 ps on its ``scan_out[1]`` arc,
through gates whose slack is the tile's port budget, and the grade's top
then missed its scan output delay by 40.9 ps; its recovery, which kept the
worst slack where it stood, let every other path fall to it. Cells on port
paths now keep their masters, the kept slack is the margin, and the step
takes every swap back if the worst slack or the total negative slack gets
worse. The take-back was first applied to every swap on a failing path and
on its nets' loads at once, which took back half of them; it now takes back
the swaps on the paths first and reads the slack afresh before each round,
which doubled the gates kept at the same margin.

Not checked
-----------

The SRAMs' views charge each clock edge the same, so the saving rests on the
typical-only models and is an estimate. A real macro draws less while its
enable is low, and the gate would then save less. With the clock stopped,
the model's output holds the last word read instead of going unknown after
an idle cycle, so a read of the output one cycle late would no longer show
in the bench as an unknown value.
