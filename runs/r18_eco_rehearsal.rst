Metal-only ECO rehearsal at both levels
=======================================

What was run
------------

On 2026-12-26 from 04:08 UTC, on the working build's routed product base of
release 1.2 (the layouts that ``r19_release_1_2`` rebuilt byte for byte):

1. ``make tile_meco ECO=tile_wait_for_start`` and ``make top_meco
   ECO=top_status_overflow``: each request's layout step, final report and
   GDS, stage report, base-layer and cell checks, synthesis of the changed
   RTL, proof and run record (``build/LEVEL/eco/NAME/record.txt``).
2. ``signoff run signoff/eco_NAME.toml --only
   logic,timing,layout,decks,lock,levels,goals -j 4 --out
   build/signoff/eco_NAME`` for each (22 and 72 minutes beside other runs).
   ``goals`` has since left ``make LEVEL_meco_signoff``, for the cause below.
3. The dry-run proofs of both requests on the base netlists, good and with
   two pins of one gate swapped (``tools/logs/eco_dryrun.txt``).

The base DEFs: tile ``538328ba600ed188``, top ``d3ae131e97d3a8c4`` (sha256,
first 16 digits). The ECO'd DEFs: tile ``5bd8fb3b10678f83``, top
``41a3b9c962f4c569``.

Spares and distances
--------------------

The cells, the spares they took, and the Manhattan distance from each spare
pin to the driver of its input net, or to the farthest load of its output
net:

.. list-table::
   :header-rows: 1

   * - request
     - cell
     - spare
     - farthest connection
   * - tile
     - ``started`` (DFF)
     - ``spare_11_dff``
     - 2.4 um
   * - tile
     - ``started_true`` (INV)
     - ``spare_11_inv_b``
     - 21.2 um
   * - tile
     - ``started_set`` (AO22)
     - ``spare_11_ao22``
     - 16.2 um
   * - tile
     - ``beat_taken`` (AO22)
     - ``spare_15_ao22``
     - 25.9 um
   * - top
     - ``overflowed`` (DFF)
     - ``spare_07_dff``
     - 46.5 um
   * - top
     - ``overflow_event`` (AOI21)
     - ``spare_11_aoi21``
     - 46.5 um
   * - top
     - ``clear_data`` (INV)
     - ``spare_02_inv_b``
     - 71.7 um
   * - top
     - ``overflowed_hold`` (AOI21)
     - ``spare_07_aoi21``
     - 71.7 um
   * - top
     - ``overflowed_idle`` (NOR2)
     - ``spare_07_nor2``
     - 45.8 um
   * - top
     - ``overflowed_reset`` (NOR2)
     - ``spare_03_nor2``
     - 46.5 um
   * - top
     - ``rdata5_base_n`` (INV)
     - ``spare_06_inv_a``
     - 32.4 um
   * - top
     - ``rdata5_merge`` (OAI21)
     - ``spare_06_oai21``
     - 26.2 um

The tile's cells came from two groups, the top's from five. The top's
request joins registers as far apart as the write data register
(``held_wdata[5]``, y = 32 um) and the input writer's discard registers
(y = 132 um), so its wires are long on the top's 40 um grid. The spare flops
kept their own clock leaf (``clknet_leaf_105_clk`` in the tile,
``clknet_leaf_129_clk`` in the top): no clock net changed.

Timing before and after
-----------------------

The flow's stage report on the extracted layout, worst slack of each mode
over both corners (ps)::

  request               mode   setup before  after   hold before  after
  tile_wait_for_start   func        32.5      32.4        17.4      17.4
  tile_wait_for_start   shift     2696.9    2696.7        17.4      17.4
  top_status_overflow   func        33.8      23.5         9.6       9.6
  top_status_overflow   shift      126.8      55.4         9.6       9.6

The first mapping of the top's request took the spare nearest each cell's
own base pins, so that cells wired to each other landed in groups up to
77 um apart, and the top missed setup by 58.9 ps on the read path from
``held_addr`` into ``held_rdata[5]``, where the flag's two gates sit.
Mapping in passes that draw connected cells together gave -10.0 ps, on a
tap of ``discard_events[0]`` whose x1 flop then drove a 36 um branch
(``u_registers.discard_count[6]`` missed). Counting a base pin three times a
neighbour in the aim kept the taps short and gave +23.5 ps. The top's worst
setup end after the ECO is ``held_rdata[5]``, at +23.5 ps in the ``clk``
group and +55.4 ps against the 889 ps maximum delay from ``reg_clk``. The
tile's change sits on a path with ample slack.

Base comparison and proof
-------------------------

::

  eco base layers: PASS: 16 base layers equal; routing layers changed: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
  eco instances: PASS: all 43869 instances the same; 9 nets rewired
  Verdict: EQUIVALENT (exit 0), 7 s
  eco base layers: PASS: 17 base layers equal; routing layers changed: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
  eco instances: PASS: all 129686 instances the same; 21 nets rewired
  Verdict: EQUIVALENT (exit 0), 20 s

The first three lines are the tile's, the last three the top's. The layout
step took 19 s on the tile and 32 s on the top, with 0 router violations.
The record's own check fails on a negative or missing slack; it was seen to
fail on a record with setup at -1.0 ps after the ECO and on one without its
shift line.

Sign-off
--------

::

  SIGNOFF PARTIAL eco_tile_wait_for_start (not signed off): 23 passed; not applicable: macros, antenna, levels; not run: design, bench, coverage, mutants, gatesim, rebuilt, faults, record
  SIGNOFF FAIL eco_top_status_overflow (not signed off): 24 passed; failed: goals; not applicable: antenna; not run: design, bench, coverage, mutants, gatesim, rebuilt, faults, record

Every check that ran passed on both ECO'd layouts but the top's ``goals``:
``frozen`` (cells, places, pins, pin order, outline and base layers the
base's), ``equiv`` against the changed RTL's synthesis, ``rtl`` against the
changed RTL, ``slack`` at every corner and mode, ``drc`` on its default
windows, ``lvs``, ``routing``, ``power`` and ``ir``. The top's ``goals``
stopped with::

  error bench_decided_per_cycle: this run measured no figure bench_decided_per_cycle

because the top's goal is the bench's figure, which a run without the bench
cannot measure; ``goals`` was then left out of ``make LEVEL_meco_signoff``,
and the top's run was not repeated without it. Sign-off read the ECO'd top's
setup slack at +41.9 ps and hold at +7.5 ps, as on the base: the flag's
paths are not the worst ones in its extraction.

The bench group (``bench``, ``gatesim``, ``coverage``, ``mutants``) did not
run: the testbench checks the released function, and these layouts carry a
changed one by design. ``design``, ``record``, ``rebuilt`` and ``faults``
were left out with it. The changed RTL was not simulated.

Costs of the clocked spare flops
--------------------------------

OpenSTA's ``report_power`` on the routed product tile at TT, with the
default activity, gives the 16 ``DFFHQNx1`` spares 1.33 uW each and the 16
``DFFASRHQNx1`` spares 1.11 uW each, 39 uW for the tile (0.3% of its
workload power in ``r19_release_1_2``), almost all internal power of their
clock pins. The top's 60 spare flops take about twice the tile's. A spare
flop with a tied clock would save that power, but an ECO that uses it would
have to join its clock pin to a leaf of the tree that was balanced without
it; that skew was not measured.

Not checked
-----------

The two nets of synthesized cells that the top's request names were found
with a scratch script that evaluated the cone of the bridge's registers over
all their values; the script is not in the repository. The rehearsals ran
on the product grade only.
