Top ECO rehearsal with a slack-driven merge, on the release 1.3 bases
======================================================================

In ``r23_eco_rehearsal`` the top request ``top_status_overflow`` missed setup
by 22.3 ps on the product's base: the base read data of bit 5 left
``_29588_/Y`` (a NAND2x1 beside the bridge) for a spare AO22 of group 03,
33.6 um away, and came back 25.9 um to the D pin of
``u_bridge.held_rdata[5]``. That stage and its wires cost about 138 ps on a
path with 115.6 ps of slack. No group stands nearer: the top's spare grid
leaves up to 40 um to the nearest group, and group 03 is the nearest to both
the driver and the pin. Mapping by slack alone could not close it, so the
request changed instead of the base or the mapper's distances.

Change
------

A request may now name a merge (``[[merge]]``: a register pin and a new
active-low set term). The set term is ORed into the pin's data at the point
of the base's read logic with the most setup slack. The candidates are the
pin itself, each input of the inverter or NAND gate that drives it, and each
input of an AND gate behind those whose output has that one load; ANDing
the set term into any of them ORs its complement into the pin's data.
``flow/common/merge_point.tcl`` lists the candidates with their slack on the
routed base with its extracted wires, once per mode; ``scripts/eco_request.py``
takes each candidate's worse slack of the two modes, picks the largest (the
pin itself on a tie), and expands the merge into a spare NAND2 and INV,
mapped before the request's other cells. The top request now builds its set
term with a NAND2 of the STATUS access and the flag, and merges it into bit 5
(commits ``e32069f`` and ``c00814b``). The tile request has no merge, and its
rehearsal gave the same ECO'd DEFs as in ``r23_eco_rehearsal`` in both grades
(sha256 ``b1a78e35`` and ``5199bfe7``), so their sign-off there stands.

Commands, on the working build's layouts, whose DEFs equal release 1.3's
(tile ``210b3a3b``, grade tile ``c0e09c22``, top ``8f5ac0e6``, grade top
``e458c8ff``)::

    make top_meco ECO=top_status_overflow [GRADE=1250] NUM_CORES=4
    make tile_meco ECO=tile_wait_for_start [GRADE=1250] NUM_CORES=2
    make top_meco_sim ECO=top_status_overflow [GRADE=1250]
    make top_meco_signoff ECO=top_status_overflow [GRADE=1250] NUM_CORES=3

Merge candidates
----------------

Setup slack (ps) at the slow corner on each base, the worse of the two modes
(``BUILD/mlse_top/eco/top_status_overflow/merge_func.txt`` and
``merge_shift.txt``):

.. list-table::
   :header-rows: 1

   * - base
     - at the pin
     - candidates
     - chosen
   * - product top
     - 115.6
     - 17, from 115.6 to 191.8
     - ``_29587_/D`` (an input of the AND5 that feeds the pin's NAND2), 191.8
   * - grade top
     - 95.8
     - 17, from 95.8 to 176.5
     - ``_29763_/D`` (an input of the AND5 that feeds the pin's NAND2), 176.5

Results
-------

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
   * - top, product
     - 11 (5)
     - 25
     - 20.3, 17.2
     - 47.4, 21.5
     - 9.5, 9.8
     - pass, proof 19 s
     - pass on the changed RTL and the ECO'd netlist
   * - top, grade
     - 11 (4)
     - 23
     - 9.4, 9.4
     - 85.5, 53.9
     - 9.4, 9.4
     - pass, proof 16 s
     - pass, both

The figures are the flow's own stage report on the router's extraction
(``records`` of ``make top_meco``). On the product top the merged path to
``u_bridge.held_rdata[5]`` now keeps 30.9 ps; the worst path of the ECO'd
layout in the register port's crossing budget ends at
``u_bridge.held_rdata[4]`` with 21.5 ps, slower than in the base because the
STATUS access's spare NOR2 taps the net of ``_29425_/Y``, about 70 um away.
The merge's NAND2 and INV went to group 08, 34 um from the AND5. The router
left no violation; every base layer of the GDS and every instance's cell,
place and orientation equal the base's.

Before the layout, the dry run (``make -f tools/eco.mk ... eco_dryrun``),
which merges at the register pin, proved the request on the product base in
27 s. With the set term's NAND2 turned into a NOR2 the same dry run ended
``NOT-EQUIVALENT`` (82 s), and the directed test failed on that netlist (the
flag read as set after ``rst_n``).

Sign-off of the ECO'd layouts, without the groups that run the bench (as in
``r23_eco_rehearsal``):

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - setup, hold (ps)
     - time (s)
   * - top, product
     - 24 passed, none failed (``SIGNOFF PARTIAL``, not applicable: antenna;
       not run: the bench groups, ``rebuilt``, ``goals``, ``faults``,
       ``record``)
     - 28.1, 7.6
     - 4,124
   * - top, grade
     - 24 passed, none failed (the same groups)
     - 3.3, 7.8
     - 4,080

Excerpt of the product top's run (``build/signoff/eco_top_status_overflow``)::

  PASS  frozen       5 of 5 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 384 s
  PASS  slack        36 of 36 items passed, 598 s
  PASS  lvs          7 of 7 items passed, 612 s
  PASS  drc          3 of 3 items passed, 4116 s
  SIGNOFF PARTIAL eco_top_status_overflow (not signed off): 24 passed; not applicable: antenna;
    not run: design, bench, coverage, mutants, gatesim, rebuilt, goals, faults, record

and of the grade's (``build/signoff/eco_top_status_overflow_1250``)::

  PASS  frozen       5 of 5 items passed, 182 s
  PASS  slack        36 of 36 items passed, 771 s
  PASS  drc          3 of 3 items passed, 4070 s
  SIGNOFF PARTIAL eco_top_status_overflow_1250 (not signed off): 24 passed; not applicable: antenna;
    not run: design, bench, coverage, mutants, gatesim, rebuilt, goals, faults, record

``SIGNOFF PARTIAL`` says that groups were left out, not that a check failed:
the request changes the function, so the locked bench does not apply to
the ECO'd layouts.

Both sign-off runs ran beside the DRC seeds of ``r25_drc_release_1_3`` on
three threads each. The product top's ECO'd layout is signed off here for
the first time; the ECO'd path is no longer the worst in either top, whose
worst setup stays that of its base.

Open: the request names the merge, but the choice of candidates covers only
inverters, NAND and AND gates in front of the pin; a pin driven by an OR or a
complex gate gets the merge at the pin itself. A request still can't name
the spare group for a cell.
