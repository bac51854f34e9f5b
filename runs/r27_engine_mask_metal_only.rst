Engine mask as a metal-only ECO on the release 1.3 tops
=======================================================

Release 1.4 adds ``ENGINE_ENABLE`` and ``STATUS.OVERFLOW``. The change was
first written as the metal-only request ``engine_mask`` on the routed tops
of release 1.3 (DEF sha256 ``8f5ac0e6`` for the product and ``e458c8ff`` for
the grade, the working build's layouts). Every attempt below was proved
equivalent to the changed RTL in both grades, but none met setup, in either
grade. Release 1.4 is therefore an all-layer build of the changed RTL
(``r28_release_1_4``).

The request
-----------

The request holds nine flops and 70 to 80 gates from the base's spares: the
eight enable registers and their next-value logic, the address decode and
the write strobe, the read data of the register merged into bits 0 to 7 of
``u_bridge.held_rdata``, the overflow flag of the rehearsal, and one mask for
each engine in the scheduler's dispatch logic. The mask needed a new kind of
edit, a split of a register's loads (``[[split]]``): the loads of
``u_scheduler.read_active[t]`` whose cone reaches only the engine's read
requests and the register's own D pin keep the base net, and the others move
to the masked ready or busy term. ``scripts/eco_nets.py`` sorts the loads by
the registers their cones reach, looking through buffers and inverters, and
fails on a gate that feeds both kinds (``tests/test_eco_split.py``). On the
product base it moved 2 to 5 loads of each engine, 25 in all.

Commands, on the working build::

    make -f tools/eco.mk ECO=engine_mask BASE_NETLIST=build/mlse_top/final.v EQ_OUT=DIR eco_dryrun
    make top_meco ECO=engine_mask [GRADE=1250] NUM_CORES=4

Attempts
--------

Setup WNS at the slow corner after the ECO, func and shift mode, from the
flow's final report of each attempt (``BUILD/mlse_top/eco/engine_mask/record.txt``).
Hold stayed at 9.3 to 9.9 ps, and the proof of the ECO'd netlist against the
changed RTL ended EQUIVALENT in every attempt in both grades (28 to 39 s).

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - product func / shift (ps)
     - grade func / shift (ps)
   * - 1 mapping as written
     - the request as first written: combinational address decode, merges
       as a NAND2 and an INV, each cell on the nearest free spare of its kind
     - -1778.0 / -1769.2
     - -2275.9 / -2100.3
   * - 2 restructured request
     - the address decoded a cycle ahead and the write strobe registered
       (RTL change), a driver for each half of the register, kinds balanced
       between NAND2, OAI21, NOR2 and AOI21, merges of two set terms in one
       AO22
     - -697.6 / -156.7
     - -814.0 / -377.4
   * - 3 mapping near the scheduler
     - each engine's mask and enable register aimed at its
       ``read_active`` pin
     - -972.7 / -337.8
     - -734.2 / -451.7
   * - 4 mapping by group
     - each engine's mask and enable register put together in one spare
       group, the reset taken from its register, merge cells aimed at their
       merge points
     - -425.6 / -144.0
     - -971.0 / -247.6
   * - 5 one cell per term
     - each engine's ready term one AO22 (as an AND2) and its busy term one
       NAND2, the register's far loads behind a buffer
     - -882.6 / -150.5
     - -853.0 / -86.1
   * - 6 routing layers
     - attempt 5 with the rerouted nets on M4 to M7
     - router left 9,020 violations; extraction refused the layout
       (RCX-0577)
     - not run

Attempt 1 failed on the access decode: the decode and the write strobe
crossed the die through x1 spares placed 60 to 100 um apart, because each
kind has one spare a group, and one inverter drove nine loads with a slew of
899 ps. Attempts 2 to 4 cut those paths, and the worst paths became those
from an enable register into the dispatch logic. Attempt 5's worst path is
the write strobe's again (its AO22s were left in far groups once the masks
and merges took the near ones), which another mapping could mend. The
dispatch paths could not be mended.

What limits it
--------------

The mask must enter the ready terms of the scheduler's dispatch: the OR of
the ready engines (``_27897_``, ``_27898_``, ``_27899_`` on the product base)
feeds ``dispatch`` and through it every register that a dispatch loads. On
the routed base those terms keep 66 to 97 ps of setup slack in the product.
A metal-only mask puts one spare gate and the wires to and from its group
on each of those paths. The free groups that attempt 5 found nearest each
engine's ``read_active`` register lie 16 um (group 15), 35 to 47 um (groups
19, 14, 11, 16) and 60 to 76 um (groups 18, 10, 23) from it. Setup slack
through each engine's mask after attempt 5, in the product's func mode::

    make top_meco_through ECO=engine_mask PINS="spare_15_ao22/Y spare_19_nand2/Y ..."
    make top_meco_through ECO=engine_mask THROUGH_BASE=1 PINS="_27898_/A ..."

The second command times the base's ready terms, 65.9 to 96.9 ps.



.. list-table::
   :header-rows: 1

   * - engine
     - group, distance
     - ready term (ps)
     - busy term (ps)
   * - 0
     - 15, 16 um
     - -22.4
     -
   * - 1
     - 19, 36 um
     - -104.2
     - 225.4
   * - 2
     - 14, 40 um
     - -104.6
     - 262.2
   * - 3
     - 11, 46 um
     - -116.8
     - 247.2
   * - 4
     - 16, 47 um
     - 131.6
     - -75.3
   * - 5
     - 18, 60 um
     - 90.0
     - -167.5
   * - 6
     - 10, 76 um
     - 122.1
     - -132.9
   * - 7
     - 23, 61 um
     -
     - -117.2

Even the nearest group costs about 90 ps on a path with 66 ps, and seven of
the eight engines must use groups 35 um or more away. The grade's clock is
89 ps shorter on the same logic. No mapping, merge point or routing layer
removes the gate from those paths, so neither grade closes in metal. A base
with a spare group inside the scheduler, or with the dispatch terms given
room by the all-layer build, would.

Not run: sign-off of any ECO'd top, its bench and DRC, and the mask list from
its GDS, since no attempt met timing. The request, its split and the
mapping hints were committed as ``eco/engine_mask/`` in commit ``79d84bc``,
and the flow's support for them (register-load splits, one-cell merges,
``near`` and ``together`` cell keys, timing through named pins) stays in the
repository. The request itself was dropped once the released RTL and
testbench took the change, because its RTL was this run's registered-decode
version; check out that commit to repeat the attempts.
