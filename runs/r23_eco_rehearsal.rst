Metal-only ECO rehearsals on the release 1.3 bases
==================================================

Both rehearsals of ``r18_eco_rehearsal`` ran again, on the routed layouts of
this release at both grades, through the committed targets::

    make tile_meco ECO=tile_wait_for_start [GRADE=1250] NUM_CORES=4
    make top_meco ECO=top_status_overflow [GRADE=1250] NUM_CORES=3
    make tile_meco_sim ECO=tile_wait_for_start [GRADE=1250]
    make top_meco_sim ECO=top_status_overflow [GRADE=1250]
    make tile_meco_signoff ECO=tile_wait_for_start [GRADE=1250] NUM_CORES=3
    make top_meco_signoff ECO=top_status_overflow GRADE=1250 NUM_CORES=3

The bases are the working build's layouts that the sign-off runs of
``r22_power_recovery`` passed (DEF sha256 tile ``210b3a3b``, grade tile
``c0e09c22``, top ``8f5ac0e6``, grade top ``e458c8ff``). The top request now
names its two synthesized nets by function, and ``scripts/eco_nets.py``
found them on each base: the STATUS write strobe as one net, and the
inverted STATUS access as the OR of two nets in the product and as one net
in the grade, whose second term the request then ties low.

.. list-table::
   :header-rows: 1

   * - rehearsal
     - spares (groups)
     - nets rerouted
     - func setup, before and after (ps)
     - shift setup (ps)
     - hold (ps)
     - own checks and proof
     - directed test
   * - tile, product
     - 4 (2)
     - 9
     - 28.1, 28.1
     - 2,696.9, 2,696.7
     - 17.4, 17.4
     - pass, proof 7 s
     - pass on the changed RTL and the ECO'd netlist
   * - tile, grade
     - 4 (2)
     - 9
     - 21.5, 21.5
     - 2,643.1, 2,642.8
     - 19.6, 19.6
     - pass, proof 7 s
     - pass, both
   * - top, product
     - 9 (4)
     - 23
     - 20.3, **-22.3**
     - 47.4, **-6.1**
     - 9.5, 9.8
     - base layers, cells and proof pass; the record fails on the slack
     - pass, both
   * - top, grade
     - 9 (4)
     - 22
     - 9.4, 9.4
     - 85.5, 35.5
     - 9.4, 9.4
     - pass, proof 15 s
     - pass, both

Every base layer of the GDS up to M1 and every instance's cell, place and
orientation equal the base's in all four. The router left no violation.

The product top misses setup by 22.3 ps after the ECO, on
``u_reset.regs_rst_n`` to ``u_bridge.held_rdata[5]``: the base read data of
bit 5 leaves ``_29588_/Y`` with 115.6 ps of slack in the base, then crosses
about 30 um of wire to the spare AO22 of group 03 and 26 um back. The first
mapping, with an INV and an OAI21 in series on that input as in release
1.2, missed by 26.1 ps; the request now puts the late input through one
AO22, which gained 3.8 ps. The ECO's record check failed the run, as it
must, so that layout was not signed off. The grade's top has the same logic
on other spares and keeps its slack.

The directed tests (``eco/NAME/test``) ran on the changed RTL and on each
ECO'd netlist with the routed tiles, and passed in all four. When they were
written, they failed on the released RTL, on the release 1.2 base netlists
and on a netlist of the earlier request with two pins of its merge gate
swapped.

Sign-off of the ECO'd layouts, without the groups that run the bench:

.. list-table::
   :header-rows: 1

   * - layout
     - result
   * - tile, product
     - 22 passed, none failed (``SIGNOFF PARTIAL``, the bench groups not run)
   * - tile, grade
     - 22 passed, none failed
   * - top, grade
     - 24 passed, none failed
   * - top, product
     - not run, since its own record failed on setup

Open: the mapper places cells by the distance to their connections, not by
slack, so the product top's request does not close on this base. A request
can't yet name the spare group for a cell.
