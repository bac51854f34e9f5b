Post-route ECO stage
====================

A post-route ECO now runs at both levels between routing and the final
reports (``flow/common/eco.tcl``, settings under "ECO" in each level's
``config.mk``). It reads the routed database with its extracted SPEF at the
slow and fast corners and the sign-off constraints of one mode a session.
Shift is timed first, then func and shift are repaired, and func is timed
again. Slew and load, setup and hold are each repaired only where they miss
their margin. An end that hold repair leaves failing gets a buffer in front
of it. The changed nets are rerouted with the unchanged cells locked, and
the layout goes through the stock final report and GDS again. When nothing
misses, the routed files are passed on byte for byte. The record of each run
is ``build/LEVEL/records/eco.txt``. It lists the changes and the slack of
each mode and corner before and after, and it fails on a router violation
or on a slack that the ECO took below zero.

Margins
-------

.. list-table::
   :header-rows: 1

   * - setting
     - tile
     - top
     - reason
   * - setup margin (ps)
     - 0
     - 0
     - sign-off judges setup at zero, and the flow's extraction reads it 6 to
       7 ps below sign-off
   * - hold margin (ps)
     - 6
     - 9
     - flat timing reads hold inside the tile 4 to 6 ps worse than the tile
       alone, and the top's sample input 7 ps worse than the top alone,
       because the tiles' registers move the mean clock arrival that the
       port budgets count from
   * - slew and capacitance margin
     - 0
     - 0
     - sign-off judges them at their limits on the same extracted wires

Trials
------

On a copy of the tile with the hold margin raised to 30 ps, so that the ECO
had work to do, the func repair added 2,927 buffers and resized 256 cells,
the shift repair added 330 buffers (shift hold read 25.0 ps after the func
repair alone), and 7,145 nets were rerouted with no router violation. The
trial's sign-off (``--only slack,electrical,routing``) passed with setup
+29.3 ps and hold +30.2 ps. A second run of the trial gave the same DEF,
database, SPEF and netlist byte for byte. A setup trial with a margin of
40 ps resized 113 cells and took func setup at SS from 21.9 to 40.0 ps.

The first ECO of the top, with the repair's default hold padding, found 5
ends under the 9 ps margin and added 1,968 buffers, taking hold at FF from
1.1 to 15.0 ps. The repair also pads ends that meet the margin narrowly. The
ECO now repairs only the ends that miss, and the same trial then added 2
buffers and resized 3 cells.

Results on the working build
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - changes
     - func setup at SS, before and after (ps)
     - func hold at FF, before and after (ps)
     - shift hold at FF, before and after (ps)
   * - ``mlse_tile``
     - none, files passed on
     - 21.9, 21.9
     - 18.3, 18.3
     - 18.3, 18.3
   * - ``mlse_top``
     - 114 buffers added, 10 cells resized, 225 nets rerouted, 0 router
       violations
     - 31.9, 31.9
     - -2.3, 10.4
     - -2.3, 10.4

Of the top's 114 buffers, 24 come from hold repair at the 9 ps margin and
90 pad the paths from the input ports by the further 10 ps that
``r09_top_buffers`` explains, 87 of them on the sample input. The stage took
7 s on the tile and 26 s on the top, final report and GDS not included. The
figures are the flow's own extraction. Sign-off's figures of the same
layouts are in ``r09_top_buffers``.

Not exercised: the fallback for a pin without access point in the detailed
router (DRT-1231, which has not occurred), and density fill, which neither
level uses.
