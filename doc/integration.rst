MLSE block integration notes
============================

``mlse_top`` is a hard block on ASAP7 that decides 512-sample PAM4 windows at
1.125 GHz, or at 1.25 GHz in its faster speed grade (section "The 1.25 GHz
speed grade"). Eight copies of the hardened tile ``mlse_tile`` stand in two
columns on either side of an SRAM spine, signals route on M2 to M7, and an M8
and M9 mesh carries the supply over the whole outline. You place it as one
macro, give it two clocks, two resets and one supply pair, and connect its
scan ports to the chip's test controller. The ports and registers are
specified in the MLSE block interface, and the algorithm, floorplan and
clocking in the MLSE block specification.

The measured figures come from the signed-off layouts of both levels of
this commit in run ``r29_swap_record_bridge_scan_en``, which ``runs/``
describes. The tile is release 1.3's, byte for byte, so a figure of the tile
that names an earlier run was read on the same layout. Every table names its
run, so that its figures can be replaced from a later rebuild. The top's clock
and port figures are read from its sign-off run's timing tables by
``python3 scripts/top_figures.py build/signoff/mlse_top`` (the grade's in
``build/signoff/mlse_top_1250``).

Hand-off views
--------------

``make handoff`` collects the views of each level in ``build/handoff/mlse_tile``
and ``build/handoff/mlse_top``, with a manifest that lists the files. Both
levels get the same set of views. ``make handoff GRADE=1250`` writes the
1.25 GHz grade's views in ``build/g1250/handoff``; the tables below are the
product's unless they say otherwise.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout, the top's with the tiles' layout merged in
   * - LEF
     - the abstract: outline, pins and blockages
   * - Liberty
     - timing views at the slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
       25 C) and fast (FF, 0.77 V, 0 C) corners
   * - netlist
     - the routed Verilog netlist, and a copy with supply pins
   * - SPEF
     - the extracted parasitics, one file for each corner
   * - SDC
     - stand-alone constraints for each mode, ``func`` and ``shift``, with
       the register at the mean clock arrival written in as the reference of
       the port budgets
   * - database
     - the final layout database
   * - spare list
     - every spare cell with its cell, place, orientation, level and grade
       (``LEVEL_spares.tsv``)

The views are written after the post-route ECO, which times the routed
layout on its extracted wires in two steps. The repair changes only the ends
that miss their margin. The threshold recovery then takes SLVT and LVT gates
whose paths keep more setup slack than a margin (28 ps in the tile, 20 ps in
the top) to their RVT twins. These have the same footprint and pins, so
nothing is placed or routed again. Clock tree cells, registers and cells on
port paths keep their masters. The figures below are on the layout flow's
extraction, with the hold worst over both modes and corners and the setup of
the ``func`` mode at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - grade's tile
     - grade's top
     - run
   * - repair: buffers added, cells resized, nets rerouted
     - none
     - 695, 328, 1,777
     - none
     - 250, 9, 405
     - ``r29_swap_record_bridge_scan_en``
   * - worst hold before and after the repair (ps)
     - +17.4, +17.4
     - +4.0, +9.1
     - +19.6, +19.6
     - -1.0, +9.5
     - ``r29_swap_record_bridge_scan_en``
   * - recovery: gates taken to RVT
     - 617
     - 2,209
     - 657
     - 2,547
     - ``r29_swap_record_bridge_scan_en``
   * - setup before and after the recovery (ps)
     - +32.5, +28.1
     - +45.4, +7.1
     - +21.5, +21.5
     - +16.1, +16.1
     - ``r29_swap_record_bridge_scan_en``

The repair figures add up both modes. Of the product top's 695 buffers,
``make top_buffer_account`` puts 623 in the ECO's design repair (slew and
load), 604 of them in logic off the ports and scan, 38 in the padding of the
input ports' hold and 34 in its hold repair; why the design repair finds that
much to mend was not analysed. The product's top comes out of the recovery at
+7.1 ps on the flow's extraction, under the recovery's margin of 20 ps, and
the grade's top starts under it; sign-off's own extraction reads +13.0 and
+15.3 ps. The stages are described in ``r08_eco_stage`` and
``r22_power_recovery``.

Outline and pins
----------------

The outline follows from the tile's and the SRAMs' sizes, as the MLSE block
specification derives it in section "Top floorplan". The core is inset by
four rows (1.08 um) on every side, standard cells stand only in the spine,
and the tiles and SRAMs are fixed macros inside the core.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 240.408 x 346.680 um (83,345 um2)
     - ``r29_swap_record_bridge_scan_en``
   * - core
     - 238.248 x 344.520 um
     - ``r29_swap_record_bridge_scan_en``
   * - channels between tiles
     - 9.94 um
     - ``r29_swap_record_bridge_scan_en``
   * - placed cells
     - 37,708 in the top and 20,503 in each tile, 201,732 in all
     - ``r29_swap_record_bridge_scan_en``
   * - logic cells of both levels, buffers and ties aside
     - 164,707
     - ``r29_swap_record_bridge_scan_en``

Pins sit on three edges. The sample input enters through the middle channel
of the west tile column and the decision output leaves through the middle
channel of the east one. The register port, both clocks, both resets and scan
sit at the foot of the spine on the south edge, the register port on its
west half. Positions below are pin centres in um from the die's south-west
corner. The pin placer orders the pins inside each span, so the order can
change with a rebuild. Take the exact places from the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span (um)
     - run
   * - west
     - ``in_valid``, ``in_start``, ``in_data``
     - M4 and M6
     - y 168.85 to 177.71
     - ``r29_swap_record_bridge_scan_en``
   * - east
     - ``out_valid``, ``out_data``, ``out_window``, ``out_word``
     - M4 and M6
     - y 168.85 to 177.71
     - ``r29_swap_record_bridge_scan_en``
   * - south
     - ``reg_clk``, ``reg_rst_n`` and the other ``reg_`` ports
     - M5
     - x 80.27 to 120.11
     - ``r29_swap_record_bridge_scan_en``
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - x 120.20 to 160.14
     - ``r29_swap_record_bridge_scan_en``

Every layer from M1 to M9 is used over the outline: signals up to M7 in the
spine, the M7 supply taps over the tiles, and the M8 and M9 mesh everywhere.
Route chip signals around the block.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The routed DEF carries
them as special nets with no pins, and the chip feeds them through its bumps
onto the top's M9 straps. Below the mesh, the top's grid has M1 and M2 rails
and M5 and M6 straps in the spine, an M5 grid over each SRAM's M4 supply pins,
and M7 taps on every M6 strap of every tile. The MLSE block specification
describes the grid in section "Top floorplan".

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch of each rail
     - centre of the first ``VDD`` and ``VSS`` strap (um)
     - run
   * - M9
     - vertical
     - 1.6 um
     - 10 um
     - x 7.08 and 2.08
     - ``r29_swap_record_bridge_scan_en``
   * - M8
     - horizontal
     - 1.6 um
     - 10 um
     - y 7.08 and 2.08
     - ``r29_swap_record_bridge_scan_en``

Sign-off judged the static drop with bumps of each rail on a 50 um pitch,
``VDD`` and ``VSS`` alternating on 25 um sites like a checkerboard, each bump
taken as a 16 um pad that feeds the M9 straps under it at four points. A 16
um pad always covers one M9 strap of its rail. The supply is ideal at those
points, so drop in the bumps, the package and the chip's own grid is counted
in neither level. If your bump map over the block is sparser than this, the
top's drop must be judged again with your map (``flow/mlse_top/bumps.tcl``
writes the feed points from the grid database).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - bump pads over the block
     - 59 ``VDD``, 58 ``VSS``
     - ``r29_swap_record_bridge_scan_en``
   * - feed points on M9
     - 376 ``VDD``, 344 ``VSS``
     - ``r29_swap_record_bridge_scan_en``
   * - power on the sustained workload, TT, glitches left out
     - 117.92 mW, each tile at 11.37 mW
     - ``r29_swap_record_bridge_scan_en``

Each SRAM is clocked through a clock gate on its enable, so that it sees a
clock edge only in the cycles that access it. With its clock stopped, a gated
SRAM holds its last read word at its output while it is idle. Another 55 gates
load the top's wide registers only with their valid. The function at the
block's ports is the same in every cycle. The gates account for nearly all of
the fall in the block's power from 136.03 mW in release 1.2 to the figure
above, and they took the SRAMs' Liberty power from 19.06 to 3.94 mW
(``r22_power_recovery``). The SRAMs' typical-only views charge the same energy
on every clock edge whatever the enable, so this saving rests on those views
and is an estimate. A real macro draws less while its enable is low, and its
gate would then save less.

The specification's limit is 3% of the supply per rail for tile and top
together, shared as 0.5% in the tile and 2.5% in the top, because the drops
of the two levels add. The figures are static drops at 0.70 V, with each
256x128 SRAM at 3 mW and each 128x64 SRAM at 1.5 mW, so they are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (limit 0.5%)
     - top (limit 2.5%)
     - block (limit 3%)
     - not used by the block
     - run
   * - ``VDD``
     - 0.08%
     - 0.64% (4.5 mV)
     - 0.72%
     - 2.28%
     - ``r29_swap_record_bridge_scan_en``
   * - ``VSS``
     - 0.07%
     - 0.73% (5.1 mV)
     - 0.80%
     - 2.20%
     - ``r29_swap_record_bridge_scan_en``

Clocks
------

``clk`` (889 ps) clocks every register of the top and the tiles, except the
``reg_clk`` half of the register bridge, and the six SRAMs through their clock
gates. ``reg_clk`` (4.0 ns) is asynchronous to it. In the ``shift`` mode both
run at 5.0 ns on the same trees. Each clock has one tree from its pin. Inside,
the top's tree reaches each tile's clock pin early by the tile's own insertion
delay, so that the tiles' registers line up with the top's (MLSE block
specification, section "Clocks, resets and scan"). Both clock pins were timed
with a ``BUFx4_ASAP7_75t_R`` driving them, as every other port was.

The insertion delay below is the mean clock arrival at the block's registers,
from the edge at the pin, and is the same in both modes. It is the reference
of every port budget. The registers at the ports lie a little off that mean.
In the ``shift`` mode every register that ``scan_en`` reaches counts too.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion delay (ps)
     - port registers, worst off the mean, ``func`` (ps)
     - port registers, worst off the mean, ``shift`` (ps)
     - run
   * - ``clk``
     - SS
     - 427.6
     - 13.9
     - 23.6
     - ``r29_swap_record_bridge_scan_en``
   * - ``clk``
     - TT
     - 318.4
     - 10.6
     - 16.0
     - ``r29_swap_record_bridge_scan_en``
   * - ``clk``
     - FF
     - 256.5
     - 9.5
     - 14.9
     - ``r29_swap_record_bridge_scan_en``
   * - ``reg_clk``
     - SS
     - 106.1
     - 8.6
     - 8.6
     - ``r29_swap_record_bridge_scan_en``
   * - ``reg_clk``
     - TT
     - 80.1
     - 8.1
     - 8.1
     - ``r29_swap_record_bridge_scan_en``
   * - ``reg_clk``
     - FF
     - 65.9
     - 7.8
     - 7.8
     - ``r29_swap_record_bridge_scan_en``

The skew and slew below are read at the clock pins of the top's own
registers, 9,840 on ``clk`` and 74 on ``reg_clk``, with no derate; the skew
is the spread from the earliest to the latest clock arrival among them. The
tiles' registers are not among them, and the tile's own figures are given
under "Tile abstract".

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``reg_clk``
     - run
   * - skew over all registers, SS
     - 42.0 ps
     - 15.2 ps
     - ``r29_swap_record_bridge_scan_en``
   * - skew over all registers, TT
     - 30.6 ps
     - 14.2 ps
     - ``r29_swap_record_bridge_scan_en``
   * - skew over all registers, FF
     - 26.7 ps
     - 13.7 ps
     - ``r29_swap_record_bridge_scan_en``
   * - worst slew at a register clock pin, SS
     - 38.8 ps
     - 38.1 ps
     - ``r29_swap_record_bridge_scan_en``
   * - worst slew at a register clock pin, TT (limit 60 ps)
     - 28.9 ps
     - 31.2 ps
     - ``r29_swap_record_bridge_scan_en``

Balance your tree to the block's registers, not to its clock pin. Take
``clk`` as a sink that is early by the mean insertion delay of each corner,
in the same way that the top takes its tiles' pins. Your registers that drive
and take the ``in_`` and ``out_`` ports then see the same edge as the block's
registers, and any difference comes out of the port budgets below. The
``reg_clk`` tree needs no alignment with ``clk``. Only the ``reg_`` ports
count from its mean insertion delay.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers at the corner being timed. An input delay
of 355 ps means that your side must deliver ``in_data`` within 355 ps of the
edge at the block's registers, and the block keeps the rest of the cycle, less
the uncertainty. The minimum delays are 0, so an input must not change before
that edge and an output changes no earlier than it. Hold at your own
registers must be met by your own wiring. Setup uncertainty is 27 ps, hold
uncertainty 8 ps and the derate 5% in both modes, and every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input, latest and earliest
     - output, latest and earliest
   * - ``in_valid``, ``in_start``, ``in_data``
     - ``func``
     - ``clk``
     - 355, 0
     -
   * - ``out_valid``, ``out_data``, ``out_window``, ``out_word``
     - ``func``
     - ``clk``
     -
     - 400, 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``func``
     - ``reg_clk``
     - 2000, 0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``func``
     - ``reg_clk``
     -
     - 2000, 0
   * - ``rst_n``, ``reg_rst_n``
     - both
     - own clock
     - asynchronous, at most 889 from the pin to the synchronizer, hold not
       timed
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - none
     - ``scan_en`` held at 0, ``scan_in`` at most 889 to the first flop, hold
       not timed
     - at most 889 from the last flop, hold not timed
   * - every port
     - ``shift``
     - ``reg_clk`` for the ``reg_`` ports and scan bit 20, both clocks for
       ``scan_en`` (each to its own registers), ``clk`` for the others
     - 2000, 0
     - 2000, 0

The register port has its own clock. Its ports are timed only against
``reg_clk``, and the crossings between the two clocks are inside the register
bridge, bounded by one core period. Sign-off's ``sdc`` and ``slack`` checks
passed on these budgets in ``r29_swap_record_bridge_scan_en``. The worst
slacks that the block leaves on them in the ``func`` mode are below, in ps,
over the three corners of sign-off's timing. Each bit of ``in_data`` reaches
one register, its bit of ``u_writer.beat_data``.

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup slack
     - worst hold slack
     - run
   * - ``in_data``
     - 169.9 (``in_data[22]``, SS)
     - 11.9 (``in_data[62]``, FF)
     - ``r29_swap_record_bridge_scan_en``
   * - ``out_valid``, ``out_data``, ``out_window``, ``out_word``
     - 150.1 (``out_data[38]``, SS)
     - 78.2 (``out_window[1]``, FF)
     - ``r29_swap_record_bridge_scan_en``
   * - ``reg_ack``, ``reg_rdata``
     - 1,693.8 (``reg_rdata[22]``, SS)
     - 87.1 (``reg_rdata[19]``, FF)
     - ``r29_swap_record_bridge_scan_en``
   * - ``scan_out``, at most 889 from the last flop
     - 144.3 (``scan_out[14]``, SS)
     - not timed
     - ``r29_swap_record_bridge_scan_en``

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each
passes a two-flop synchronizer in its own domain, so its clock must run while
it is low, and both its assertion and its release take effect a few cycles
after the pin changes. The MLSE block interface gives every rule in section
"Resets".

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - applied alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Resets the core and the tiles, parameter sets and tables included,
       but keeps ``ENGINE_ENABLE``. Windows in flight are lost, input beats
       are ignored and register requests are held unserved until the core
       leaves reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Resets the register bridge and sets every bit of ``ENGINE_ENABLE``.
       An access in progress is not acknowledged, and the core keeps
       deciding.

At power-up you apply both, each for at least its minimum length. The
interface sets no order between them, because each works alone. Input beats
are taken from the 8th ``clk`` cycle after ``rst_n`` rises, and a register
request is served once both domains are out of reset. The testbench runs
each reset alone in mid-traffic and both together at their minimum lengths,
and a four-state simulation of the routed top from an unknown start found
every control output known in the 400 cycles after release
(``r29_swap_record_bridge_scan_en``).

Running on fewer engines
------------------------

From release 1.4, ``ENGINE_ENABLE`` (0x047) leaves engines out of dispatch,
so that a block with a defective engine can still carry its quarter lane on
the other seven. Bit ``n`` enables engine ``n``, the tile ``u_tile_n``. After
``reg_rst_n`` every bit is set and the block works exactly as release 1.3.
The MLSE block interface gives the rules in section "Engine enables".

To run a block without engine ``n``:

#. Hold ``rst_n`` low, with ``reg_rst_n`` released, and write
   ``ENGINE_ENABLE`` with bit ``n`` clear. The request is held until the
   core leaves reset and is then done in its first cycles, before any window
   can be complete, so the engine never takes a window.
#. Release ``rst_n``, load the parameter set and start the traffic.
#. After any later ``reg_rst_n``, write the register again in the same way,
   because that reset enables every engine. A core reset keeps it.

Seven engines decide at most 7 x 448 / 512 = 6.125 symbols per cycle and take one
window every 73.1 cycles, against one every 75.9 cycles that a quarter lane
brings in the product and one every 84.3 cycles in the 1.25 GHz grade. The
testbench left each engine out in turn at one window every 75 cycles and
saw no discard, with 5.973 decided symbols per cycle, the input rate
(``FIGURE decided_per_cycle_7_engines``, run ``r29_swap_record_bridge_scan_en``).

A write under traffic takes effect between dispatches. An engine disabled
while it decodes finishes its windows, whose words leave in window order,
and no window in flight is lost. With fewer engines than the input rate
needs, the ring fills and windows are discarded for overflow. You can tell
those discards from a restarted feed by ``STATUS.OVERFLOW`` (bit 5), which
only an overflow sets, where ``STATUS.DISCARDED`` and ``DISCARD_COUNT`` count
both. After the ring has filled, discards can go on for up to about
``ceil(32 / n) x 512`` cycles with ``n`` engines enabled, so clear
``OVERFLOW`` after that time and read it again to see whether the input is
still too fast.

Scan
----

The block has 21 chains with a port pair each, ``scan_in[n]`` and
``scan_out[n]``, and one ``scan_en`` (active high) for all. Both clocks shift
at 5.0 ns (200 MHz) in the ``shift`` mode. ``scan_en`` is timed only in that
mode, with 2.0 ns like every port, from its port to the scan enable of every
scan flop and the test enable of every clock gate, tiles included, against
the clock of each register, so change it only while the clocks run at the
shift period. In the ``func`` mode it must stay at 0. Chains never mix
``clk`` and ``reg_clk``, so chain 20 shifts on ``reg_clk``. The MLSE block
interface assigns the chains in section "Scan".

Some chains come out inverted, counted from ``scan_in`` to ``scan_out``. The
longest chain takes 2,450 shift cycles to load (12.3 us at 200 MHz).

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - flops each
     - output
     - run
   * - even, 0 to 14
     - first chain of ``u_tile_n``, n = chain / 2
     - 2,145
     - inverted
     - ``r29_swap_record_bridge_scan_en``
   * - odd, 1 to 15
     - second chain of ``u_tile_n``, n = (chain - 1) / 2
     - 2,146
     - true
     - ``r29_swap_record_bridge_scan_en``
   * - 16, 19
     - the top's ``clk`` registers
     - 2,442 and 2,450
     - true
     - ``r29_swap_record_bridge_scan_en``
   * - 17, 18
     - the top's ``clk`` registers
     - 2,447 and 2,441
     - inverted
     - ``r29_swap_record_bridge_scan_en``
   * - 20
     - the top's ``reg_clk`` registers
     - 74
     - true
     - ``r29_swap_record_bridge_scan_en``

The chains are stitched by location after a first global placement
(``flow/common/scan_stitch.tcl``, called from each level's
``place_stitch.tcl``), and each chain ends on a register of the reset
distribution, so every ``scan_out`` is known once reset has been held. The
order is not written to a file of its own, such as a scan DEF. It exists only
as the connections of the routed netlists, so for test patterns you read it
from the routed top netlist with the tile's routed netlist.
``scripts/scan_chains.py`` traces every chain through both and prints its
length and polarity, which gives the table above. A scan shift simulation of
the routed top with its tiles shifted 2,962 cycles and compared at least 512
bits on every chain (``r29_swap_record_bridge_scan_en``).

Tile abstract
-------------

You can also place ``mlse_tile`` on its own, as the top does. Its interface
is given in the MLSE block interface, section "Tile interface", and its
floorplan in the MLSE block specification, section "Tile floorplan". The die
is 78.62 x 78.62 um (``r28_release_1_4``). The abstract blocks M1 to M6
over the whole outline, so only M7 and above are free over it.

Every signal pin is on the east edge on M4. Each span below runs from the
lower edge of its lowest pin shape to the upper edge of its highest, in um
from the tile's south edge, in the R0 orientation (``r28_release_1_4``).

.. list-table::
   :header-rows: 1

   * - pins
     - span (um)
   * - ``dec_valid``, ``dec_slot``, ``dec_word``, ``dec_data``
     - y 7.63 to 21.48
   * - ``scan_in``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out``
     - y 37.78 to 38.95
   * - ``feed_valid``, ``feed_start``, ``feed_bank``, ``feed_slot``,
       ``feed_data``, ``tbl_valid``, ``tbl_bank``, ``tbl_addr``, ``tbl_data``
     - y 51.41 to 61.80

The supply pins are the tile's M6 straps, 28 of ``VDD`` and 29 of ``VSS``,
0.288 um wide and 2.7 um apart on each rail, running from x 1.08 to 77.49 um.
The centre of the first ``VDD`` strap is at y 1.98 um and that of the first
``VSS`` strap at y 1.59 um (``r28_release_1_4``). Tap every strap from M7 at
most 20 um apart, because the drop along a strap between taps is counted at
neither level. The top taps them every 10.08 um.

The port budgets count from the mean clock arrival at the tile's registers,
as at the top. They were derived from the top's spine registers and up to
170 um of wire to the farthest tile (``flow/mlse_tile/port_budgets.tcl``).
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every port loaded with
10 fF. The clock is 889 ps in ``func`` and 5.0 ns in ``shift``, with the same
uncertainty and derate as the top and a 60 ps limit on the slew of every clock
tree pin. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input, latest and earliest
     - output, latest and earliest
   * - ``feed_``, ``tbl_``, ``rst_n``, ``scan_en``, ``scan_in``
     - ``func``
     - 300, 20
     -
   * - ``dec_``, ``scan_out``
     - ``func``
     -
     - 250, 0
   * - every port
     - ``shift``
     - 2000, 0
     - 2000, 0

Place the tile's clock pin in your tree as a sink that is early by its
insertion delay. The Liberty views give it as minimum and maximum clock tree
paths, here read for a rising edge at a 20 ps slew on the clock pin. The
insertion delay and the port registers' figures are the same in both modes.

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion delay (ps)
     - port registers, worst off the mean (ps)
     - Liberty clock tree path, min to max (ps)
     - run
   * - SS
     - 208.1
     - 9.2
     - 163.3 to 198.1
     - ``r28_release_1_4``
   * - TT
     - 149.7
     - 6.8
     - 122.6 to 147.3
     - ``r28_release_1_4``
   * - FF
     - 117.0
     - 5.2
     - 98.8 to 117.6
     - ``r28_release_1_4``

Register skew is 22.1 ps at SS, and the tile's static drop is 0.08% with the
supply ideal on its M6 pins. The worst clock slew is 29.9 ps at a register
clock pin at TT, and 50.8 ps over every pin of the tree at SS (at
``clkbuf_0_clk/A``), against the 60 ps limit (``r28_release_1_4``).

The top is timed on these views, and flat timing across both levels with
each tile's routed netlist and parasitics confirms them. Both columns below
use the layout flow's extraction. Sign-off, on the tile's views with its own
extraction, reads setup +13.0 ps at SS and hold +8.3 ps at FF in ``func``
(``r29_swap_record_bridge_scan_en``).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flat
     - on the tile's views
     - run
   * - setup WNS, ``func``, SS
     - 7.1
     - 7.1
     - ``r29_swap_record_bridge_scan_en``
   * - hold WNS, ``func``, FF
     - 9.0
     - 9.1
     - ``r29_swap_record_bridge_scan_en``
   * - hold into the tiles, ``func``, FF
     - 51.3
     - 30.5
     - ``r29_swap_record_bridge_scan_en``

The 1.25 GHz speed grade
------------------------

Release 1.1 adds a faster grade of the same block: the same RTL, outline,
pins, floorplan, supply grid, resets and scan, signed off with ``clk`` at
800 ps (1.25 GHz) in place of 889 ps. Everything in these notes holds for
the grade except what this section gives. Build it with ``GRADE=1250`` on
any make target; the 1.125 GHz product is the default (``GRADE=1125``).

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz product
     - 1.25 GHz grade
   * - ``clk`` period, ``func`` mode
     - 889 ps
     - 800 ps
   * - ``reg_clk``, ``shift`` mode
     - 4.0 ns, both clocks 5.0 ns
     - the same
   * - decided symbols
     - 7 per cycle, 7.875 GBd
     - 7 per cycle, 8.75 GBd
   * - sample input, decision output, register port budgets
     - 355 ps, 400 ps, 2.0 ns
     - the same absolute budgets
   * - what the block keeps of the cycle after the input budget and the
       27 ps uncertainty
     - 507 ps
     - 418 ps
   * - ``rst_n`` to its synchronizer, ``scan_in`` and ``scan_out`` in
       ``func``
     - at most 889 ps
     - at most 800 ps
   * - outline and pins
     - 240.408 x 346.680 um, tile 78.62 um square
     - the same outline and tile die
   * - hand-off folder
     - ``build/handoff/mlse_tile``, ``build/handoff/mlse_top``
     - ``build/g1250/handoff/mlse_tile``, ``build/g1250/handoff/mlse_top``

The budgets are absolute, because your side's delays do not shrink with the
clock: the grade keeps the 355 ps and 400 ps at the ports and takes the 89 ps
out of the block's own share. Each grade is a layout of its own, so take every
view from that grade's hand-off folder and never mix them: the timing views,
netlists and SPEF of one grade do not describe the other, and the grade's scan
chains are those of its own routed netlists, which differ from the table under
"Scan". In the grade the even chains 0 to 14 hold 2,147 flops and come out
inverted, the odd chains 1 to 15 hold 2,144 and come out true, chains 16 and
17 hold 2,440 and 2,446, chains 18 and 19 hold 2,448 and 2,446, all four come
out true, and chain 20 holds 74 and comes out true
(``r29_swap_record_bridge_scan_en``). The grade's pins stand in the same spans as the
product's but not in the same places, so take them from its own LEF. Each
folder's stand-alone constraints carry its grade's period, and its manifest
lists its files.

The figures of both grades come from run ``r29_swap_record_bridge_scan_en``, the sign-off
runs and own checks of this commit's build of both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - product
     - grade
     - run
   * - ``clk`` mean insertion delay at SS, TT, FF (ps)
     - 427.6, 318.4, 256.5
     - 483.4, 360.7, 290.5
     - ``r29_swap_record_bridge_scan_en``
   * - ``reg_clk`` mean insertion delay at SS, TT, FF (ps)
     - 106.1, 80.1, 65.9
     - 109.9, 84.2, 70.1
     - ``r29_swap_record_bridge_scan_en``
   * - top's setup slack at SS, hold slack at FF (ps)
     - +13.0, +8.3
     - +15.3, +8.0
     - ``r29_swap_record_bridge_scan_en``
   * - flat setup at SS, flat hold at FF across both levels (ps)
     - +7.1, +9.0
     - +13.2, +9.5
     - ``r29_swap_record_bridge_scan_en``
   * - worst setup slack at the decision outputs, SS (ps)
     - +150.1 (``out_data[38]``)
     - +70.8 (``out_data[29]``)
     - ``r29_swap_record_bridge_scan_en``
   * - worst hold at the sample input, FF (ps)
     - +11.9 (``in_data[62]``)
     - +30.1 (``in_data[114]``)
     - ``r29_swap_record_bridge_scan_en``
   * - worst hold at the sample input, FF, flat (ps)
     - above +9.2: no sample input bit is among the 10 worst hold ends
       of ``clk``, the 10th of which is at +9.2
     - above +10.7: no sample input bit is among the 10 worst hold ends
       of ``clk``, the 10th of which is at +10.7
     - ``r29_swap_record_bridge_scan_en``
   * - power on the sustained workload, TT, glitches left out
     - 117.92 mW, each tile at 11.37 mW
     - 133.20 mW, each tile at 13.17 mW
     - ``r29_swap_record_bridge_scan_en``
   * - energy of the workload run, the tiles' included
     - 753.9 nJ in 6,393.7 ns
     - 783.9 nJ in 5,885.6 ns
     - ``r29_swap_record_bridge_scan_en``
   * - leakage of one tile
     - 8.1 uW
     - 12.8 uW
     - ``r29_swap_record_bridge_scan_en``
   * - leakage of the top, the six SRAMs' 773.4 uW included and the tiles'
       left out
     - 787.1 uW
     - 788.9 uW
     - ``r29_swap_record_bridge_scan_en``
   * - static drop in the top, worst rail (limit 2.5%)
     - 0.73%
     - 0.94%
     - ``r29_swap_record_bridge_scan_en``
   * - SLVT share, tile and top (limit 25%)
     - 1.7%, 0%
     - 3.6%, 0%
     - ``r29_swap_record_bridge_scan_en``

The grade's top keeps +15.3 ps of setup at sign-off, on the path from the
scan output of ``u_tile_2`` to the top's ``scan_out[5]``, which is bounded by
one period (800 ps); its worst path between registers keeps +20.1 ps
(``u_output.pending[0]`` to ``u_output.ram_wdata[101]``). The product's top
keeps +13.0 ps, on the path from the reset distribution's
``u_reset.channel_rst_n[3]`` to the enable of a clock gate in lane 3's feed
channel (``g_lane[3].u_channel.g_word[3].u_gate.u_icg``).

The grade's tile spends more power and leakage than the product's: it runs 11%
faster, after the threshold recovery 3.6% of its cells stay in SLVT against
1.7%, and its clock tree starts at a stronger root buffer and has a buffer
every 20 um on long tree wires to hold the 60 ps slew at the clock pins. The
SRAMs' leakage is what their views state, the same in both grades. The
grade's ECO gives the sample input ends 20 ps of hold beyond its margin in
place of 10 ps, because flat timing read them 21 ps below the ECO at this clock
(``r14_grade_signoff``). The grade top's ECO added 250 buffers; how many of
them pad the sample input was not counted.

Three settings belong to the grade alone, each for a cause seen only in the
grade: the tree's BUFx16f root, 40 ps slew target and buffer every 20 um
(the grade's denser tile read 60.1 to 70 ps of clock slew at SS without
them, and the product's reads 50.8 ps with its own settings), and the 20 ps
of extra hold for the sample input ends. Two settings that release 1.1 gave
the grade alone are common now, because their causes hold for both: the
tile's die, which keeps one footprint, and scan chains that end on a register
of the reset distribution.

Spare cells and metal-only ECOs
-------------------------------

Both levels hold spare cells in their base, so that a functional fix after
tape-out can be made in the metal masks alone. They stand in groups of 13
cells: two inverters, a buffer, a NAND2, a NOR2, an AOI21, an OAI21, an AO22
(a 2:1 mux with one of the inverters), an XOR2, a flop without and a flop
with reset, and the group's two tie cells, all RVT. The MLSE block
specification gives the mix and the grid in section "Spare cells".

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of placed cells, taps and fillers left out
     - farthest row point from a group
     - run
   * - ``mlse_tile``
     - 16 on a 4 x 4 grid
     - 208
     - 1.01% (product), 0.98% (grade)
     - 13.6 um (limit 20 um)
     - ``r29_swap_record_bridge_scan_en``; the farthest point, ``r17_spare_base``
   * - ``mlse_top``
     - 30 on a 6 x 9 grid, in the spine and the channels
     - 390
     - 1.03% (product), 1.02% (grade)
     - 34.5 um (limit 40 um)
     - ``r29_swap_record_bridge_scan_en``; the farthest point, ``r17_spare_base``

The spares are named ``spare_GG_KIND`` (``spare_07_nor2``), and the hand-off
lists every one with its cell, place, level and grade
(``LEVEL_spares.tsv``). Their inputs are on the group's tie nets
(``spare_GG_low``, ``spare_GG_high``) and their outputs are open. The spare
flops are clocked from ``clk`` in the base, so a fix that uses one needs no
change of the clock tree. The spares are in the hand-off's leakage and power
figures.

An ECO is written as a request in ``eco/NAME/``: the changed RTL files,
``request.toml``, which lists the new logic as cells of the spare kinds and
names for each pin the base pin, port or new net that it joins, and a
directed test of the change in ``test/``. You run it on the routed base of
its level, of the grade that ``GRADE`` selects:

.. code-block:: bash

   make tile_meco ECO=NAME          # or top_meco for a request on the top
   make tile_meco_sim ECO=NAME      # directed test of the change
   make tile_meco_signoff ECO=NAME  # sign-off in build/signoff/eco_NAME

With ``GRADE=1250`` each of these runs on the grade's base and writes to the
grade's folders (``build/g1250/LEVEL/eco/NAME/`` and
``build/signoff/eco_NAME_1250``). The flow maps each cell onto the nearest
free spare of its kind, moves the spare's pins from its ties to the named
nets, reroutes the touched nets incrementally and writes the ECO'd database,
GDS, netlist and SPEF into ``build/LEVEL/eco/NAME/``. No cell is placed,
moved, resized or removed, so only V1 and the metals and vias above it
change. Every base layer (the cells' front end, local interconnect, V0 and
M1 with the pins and rails) stays as it was. The flow stops unless the base
layers of the GDS and every cell's master and place equal the base's, and
unless the equivalence check proves the ECO'd netlist equal to the changed
RTL. An undecided proof counts as a failure. Its run record fails when setup
or hold is negative after the ECO in either mode. The directed test runs the
top's netlist with the routed tiles of the same grade.

A net between synthesized gates gets a new name from every synthesis, so a
request names it by its function (``pin:@status_write``), and
``scripts/eco_nets.py`` finds the one net of the base's netlist that has it
before the layout step. The net is
found afresh on each base, so one request serves both grades and a rebuilt
base. The step fails when no net or more than one net has the function. The
functions that it knows are the STATUS write strobe and the inverted STATUS
access.

A request may also name a merge: a new active-low set term that is ORed
into the data at a register pin. The layout step lists the candidate points
with their setup slack on the routed base in each mode: the pin, each input
of the inverter or NAND gate that drives it, and each input of an AND gate
behind those whose output has that one load. It ANDs the set term into the
candidate whose worse slack of the two modes is largest, with a spare NAND2
and INV, so that the base's late data passes no new gate. A pin driven by
any other gate gets the merge at the pin itself. The dry run, which has no
timing, merges at the pin.

Both rehearsals ran again on the release 1.3 bases of both grades
(``r23_eco_rehearsal``; the top's with its merge in ``r26_eco_merge``). They
are rehearsals, not changes of the block. The tile's request adds a guard so
that the tile drops feed beats after its reset until the first window start.
The top's adds ``STATUS.OVERFLOW``, a sticky flag that a write of 1 clears,
and merges it into bit 5 of the read data. Release 1.4 has that flag in its
RTL instead. The table keeps the rehearsals' release 1.3 figures, because
they ran on the release 1.3 bases. Figures are on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - grade's tile
     - top
     - grade's top
   * - spares used
     - 1 flop, 2 AO22, 1 inverter, from 2 groups
     - the same
     - 1 flop and 10 gates, from 5 groups
     - 1 flop and 10 gates, from 4 groups
   * - nets rerouted
     - 9
     - 9
     - 25
     - 23
   * - merge point (slack before the ECO, ps)
     -
     -
     - ``_29587_/D``, an AND5 input behind the pin (191.8; at the pin 115.6)
     - ``_29763_/D``, the same kind of place (176.5; at the pin 95.8)
   * - ``func`` setup before, after (ps)
     - +28.1, +28.1
     - +21.5, +21.5
     - +20.3, +17.2
     - +9.4, +9.4
   * - hold before, after (ps)
     - +17.4, +17.4
     - +19.6, +19.6
     - +9.5, +9.8
     - +9.4, +9.4
   * - base layers and cells
     - equal
     - equal
     - equal
     - equal
   * - proof of the ECO'd netlist
     - equivalent, 7 s
     - equivalent, 7 s
     - equivalent, 19 s
     - equivalent, 16 s
   * - time of the layout step (mapping, routing, final report and GDS)
     - 14 s
     - 14 s
     - 37 s
     - 32 s
   * - directed test on the changed RTL and the ECO'd netlist
     - pass
     - pass
     - pass
     - pass
   * - run record
     - pass
     - pass
     - pass
     - pass
   * - sign-off without the bench groups
     - 22 checks passed
     - 22 checks passed
     - 24 checks passed, setup +28.1 ps, hold +7.6 ps
     - 24 checks passed, setup +3.3 ps, hold +7.8 ps
   * - run
     - ``r23_eco_rehearsal``
     - ``r23_eco_rehearsal``
     - ``r26_eco_merge``
     - ``r26_eco_merge``

In ``r23_eco_rehearsal`` the top's request put the base read data of bit 5
through a spare AO22 in front of the pin, and on the product's base missed
setup by 22.3 ps: the nearest free spares stand about 30 um from the
bridge's read path. The merge closed it. Other cells are placed by the
distance to their connections, not by slack. A request can aim a cell at a
named base pin and put cells together in one spare group
(``r27_engine_mask_metal_only``), but it cannot name the group itself.

Release 1.4 was meant as a metal-only ECO of the engine mask on release 1.3's
tops, and it did not meet setup in either grade
(``r27_engine_mask_metal_only``). The best setup slack after the ECO was
-425.6 ps in the product and -734.2 ps in the grade. The mask must enter the
ready terms of the scheduler's dispatch logic, whose paths keep 66 to 97 ps
of setup slack on the product's base, and one spare gate with its wires costs about 90 ps even
from the nearest spare group, 16 um away. Release 1.4's top is therefore an
all-layer build, and every mask of the top is new. All 390 spare cells in its
30 groups are free, with inputs tied or clocked and outputs open, as the
top's own check reads in the product::

  spares: 390 spare cells in 30 groups, 1.03% of 37722 placed cells (taps and fillers left out)

The grade's top holds the same groups (1.02% of 38,126 placed cells), and the
tile keeps release 1.3's 208 spares (``r29_swap_record_bridge_scan_en``).

What was not checked
--------------------

The SRAMs have only a typical timing view. They are timed with a 10% derate,
and every path, power and drop figure that involves them is an estimate. The
saving of the SRAM clock gates rests on the same views (section "Supply").

DRC runs on windows of 10 um that sign-off draws, not on the whole die, and
every drawn window passed with no violation. The tile is release 1.3's, so
the further draws of its tile (``r25_drc_release_1_3``) count for it. The tops are new, and the draws of release 1.3's tops do
not count for them. The README gives the further draws in section "DRC
coverage".

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - drawn by sign-off, product
     - drawn by sign-off, 1.25 GHz grade
     - run
   * - ``mlse_tile``
     - 64
     - 36
     - 36
     - ``r29_swap_record_bridge_scan_en``
   * - ``mlse_top``
     - 875
     - 175
     - 175
     - ``r29_swap_record_bridge_scan_en``

The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
pins and extracted no device, took the SRAMs as their LEF pins, and at the top
traced the tiles to their pins without checking inside them.

The top's own timing rests on the tile's Liberty views. Flat timing covers the
boundary, but with the layout flow's parasitics, not sign-off's extraction.
The top's clock slew was read at its registers' clock pins only. The buffers
of its trees are held to the general slew limit of 320 ps, not to the 60 ps
of the clock pins. The SRAM clock pins behind their gates are outside that
check, and sign-off's timing reads up to 53.4 ps of slew on them at SS and
35.9 ps at TT in the product's top, 53.2 and 35.9 ps in the grade's
(``r29_swap_record_bridge_scan_en``).

Scan was checked by shifting alone. No test patterns were generated, no
capture cycle was simulated, and ``scan_en`` is not timed at the functional
period.
