The top's buffers
=================

The routed top of ``r07_top_resignoff`` held 49,999 placed cells, of which
24,467 were buffers, against about 3,500 that the SRAM inputs' hold was
planned to need. ``make top_buffer_account`` sorts every buffer of the
routed netlist by the step that inserted it, from the buffer names of each
saved stage's database (``scripts/stage_buffers.tcl``), and by the path it
sits on (``scripts/buffer_account.py``). A buffer counts for the clock tree
or the scan enable when every load below it is a clock pin or a scan-enable
pin, for the scan chains when every load is a scan input or ``scan_out``,
then for the first of these that its loads or its driver reach: an SRAM
input, a tile's feed or table port, a tile's decision output, the register
port, the sample input and the decision output. The rest is the top's own
logic.

Causes
------

Three classes came from causes that the flow could remove.

* Design repair on the global routes, 10,589 buffers (43%). Before it ran,
  no net broke a slew, capacitance or fanout limit (``report_check_types``
  listed no violator), and its log reported 10,400 nets "into or over
  blocks that need sharper edges", a buffering against crosstalk on the
  wires over the tiles that no limit of the specification asks for. It also
  resized 6,703 cells, after which setup repair found 580 endpoints under
  zero. The top now repairs on the global routes in a hook of its own
  (``flow/mlse_top/grt_repair.tcl``) that runs design repair only when a
  net breaks a limit, and none did.
* Hold repair on the scan chains, 6,187 buffers. The flow repaired hold
  with a margin of 20 ps, and the repair also pads ends that meet the margin
  narrowly. Sign-off judged hold at 15.1 ps, and routing took only 4.3 ps of
  hold from the estimate after the tree. The margin before routing is now
  12 ps, hold is repaired only at the ends that miss it, and the post-route
  ECO (``r08_eco_stage``) repairs what routing leaves under its own margin
  on the extracted wires.
* The sample input's hold. With the smaller margin, sign-off read the paths
  from ``in_data`` into ``u_writer.beat_data`` 4.7 ps below the flow's
  extraction, and flat timing read them a further 9.9 ps lower (flat hold
  -3.2 ps). The ports' budgets count from a reference register near the
  mean clock arrival, and in the flat view that reference moves with the
  tiles' registers. The ECO now gives the paths from the input ports 10 ps
  more than its margin, which took 90 buffers.

Timing-driven placement buffers for slew, load and fanout on its estimated
wires (4,513 buffers). A trial that kept none of them found 1,085 slew and
154 capacitance violations after placement, and the repair after placement
then inserted 3,246 buffers and setup repair 2,125, about as many, so that
class stays. The scan-enable tree (546 buffers at a fanout of 24), the clock
tree and the port buffers follow from the design.

Buffers by step
---------------

.. list-table::
   :header-rows: 1

   * - step
     - ``r07_top_resignoff``
     - this layout
   * - scan-enable tree
     - 546
     - 546
   * - port buffers
     - 120
     - 131
   * - timing-driven placement
     - 4,247
     - 4,513
   * - design repair after placement
     - 203
     - 211
   * - setup repair after placement
     - 859
     - 929
   * - clock tree
     - 730
     - 730
   * - hold repair after the tree
     - 5,736
     - 2,363
   * - setup and design repair after the tree
     - 101
     - 141
   * - design repair on the global routes
     - 10,589
     - 0
   * - hold repair on the global routes
     - 1,305
     - 734
   * - setup repair on the global routes
     - 29
     - 629
   * - ECO hold repair and input-port padding
     - 
     - 114
   * - hold repair after placement
     - 2
     - 2
   * - total
     - 24,467
     - 11,043

Buffers by path
---------------

.. list-table::
   :header-rows: 1

   * - path
     - ``r07_top_resignoff``
     - this layout
   * - clock tree
     - 730
     - 730
   * - scan enable
     - 635
     - 610
   * - scan chains
     - 6,797
     - 2,698
   * - SRAM inputs
     - 26
     - 16
   * - tile feed and table ports
     - 18
     - 6
   * - decision inputs from the tiles
     - 38
     - 15
   * - register port
     - 344
     - 70
   * - sample input
     - 496
     - 375
   * - decision output
     - 326
     - 226
   * - other logic of the top
     - 15,057
     - 6,297

The SRAM inputs needed 26 buffers, not the 3,500 of the plan. Each SRAM's
clock pin is driven by a buffer of its own on the parent net of the nearest
register leaf, so it is clocked one stage ahead of the registers that feed
it, and that covers most of its 50 ps of hold.

Before and after
----------------

The layout after these changes was signed off in full in the working build
with ``--record`` (``SIGNOFF PASS mlse_top: 29 passed``), and its own checks
and flat timing passed. Power is that of the workload with each tile's own
run counted in.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r07_top_resignoff``
     - this layout
   * - buffers
     - 24,467
     - 11,043
   * - placed instances of the top, the 14 macros included
     - 50,013
     - 36,581
   * - cell area (um2)
     - 7,371.6
     - 6,431.2
   * - wire length (um)
     - 547,131
     - 528,604
   * - power on the workload (mW)
     - 135.8
     - 135.3
   * - setup at SS, func (ps)
     - 18.9
     - 31.8
   * - setup at SS, shift (ps)
     - 77.7
     - 67.0
   * - hold at FF (ps)
     - 15.1
     - 8.4
   * - flat setup at SS, func (ps)
     - 13.7
     - 21.9
   * - flat hold at FF (ps)
     - 8.7
     - 6.8
   * - flat hold into the tiles at FF (ps)
     - 56.8
     - 57.6

Hold at FF is now led by the reorder SRAM's data inputs at 8.4 ps, and the
sample input's paths meet it with more. Power fell by 0.3% only; where the
removed buffers' power went was not analysed. A first sign-off, of the
layout before the input ports got their padding, was started beside the
tile's own run, which empties its report folder, and ``levels`` failed
there (it gave setup +31.8 ps and hold +4.4 ps, on ``in_data[107]``). The
run of this layout was started after the tile's had ended.
