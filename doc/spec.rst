MLSE block specification
========================

The block is the joint chirp and dispersion MLSE of a directly modulated
laser PAM4 receiver. Each of the DSP's four lanes at 26.5625 GBd has four such
blocks, and each block takes every fourth 512-sample window of its lane's
feed-forward equalizer and sends its decisions to the lane's FEC framer. The
block is built on ASAP7 and runs at 1.125 GHz (889 ps) at the SS corner,
0.63 V and 100 C.

The block ``mlse_top`` holds an input ring of four 256x128 SRAMs, a feed
scheduler, the field model and register file, an output reorder buffer of two
128x64 SRAMs, and eight instances of one hardened tile, ``mlse_tile``, each
holding one decoding engine. The ports and registers are given in the
interface specification (MLSE block interface). This document gives the
algorithm, the units and their pipelines, the memories, the clocking and the
floorplan.

Decoding algorithm
------------------

This section is exact: the reference model computes it, and the RTL must give
the same bits.

Symbols and states
~~~~~~~~~~~~~~~~~~

A symbol is a PAM4 level index from 0 to 3. The state at a step is the pair
of the two latest symbols, ``s = 4 a + b`` with ``a`` the older. The branch
from state ``(a, b)`` to state ``(b, c)`` has pattern number
``p = 16 a + 4 b + c``. At step ``t`` of a window, ``c`` is symbol ``t``, ``b``
is symbol ``t - 1`` and ``a`` is symbol ``t - 2``.

Expected intensity table
~~~~~~~~~~~~~~~~~~~~~~~~

A parameter set holds 16 complex laser fields ``F[j]``, one for each symbol
transition ``j = 4 x from + to``, and two complex fiber taps ``T0`` and
``T1``. Every real and imaginary part is a signed 10-bit integer. For each
pattern ``p = 16 a + 4 b + c`` the table holds

``E[p] = min(255, (|T0 F[4 b + c] + T1 F[4 a + b]|^2 + 2^28) >> 29)``

computed with exact integers: complex products and sums, the squared
magnitude ``re^2 + im^2`` (at most 2^41, 42 bits), the rounding constant
``2^28``, a logical shift right by 29 and saturation to 8 bits. The newest
transition's field is weighted by ``T0``.

Branch metrics
~~~~~~~~~~~~~~

For sample ``x`` (unsigned 8 bits) the branch metric of pattern ``p`` is
``BM[p] = min(|x - E[p]|, 63)``, 6 bits.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Each state has a 9-bit path metric ``PM[s]``, kept modulo 512. Every path
metric is zero before sample 0 of every window: at step 0 the previous
metrics are taken as zero, whatever the registers hold. At each step ``t``
from 0 to 511, for each new state ``(b, c)``:

1. The candidates are ``C[a] = (PM[4 a + b] + BM[16 a + 4 b + c]) mod 512``
   for ``a`` = 0 to 3, with ``PM`` the metrics after step ``t - 1``.
2. ``u`` is less than ``v`` when bit 8 of ``(u - v) mod 512`` is set.
3. The winner starts at ``a = 0`` and is replaced by each later ``a``, in
   increasing order, whose candidate is less than the winner's. Ties so go to
   the lowest ``a``.
4. ``PM[4 b + c]`` becomes the winner's candidate, and the state's decision is
   the winner ``a``.

The spread of the 16 path metrics never exceeds 2 x 63 = 126, and that of the
candidates 189, both below 256, so the modulo comparison orders them as their
true values. Metrics wrap around 512 in almost every window, and the result
does not depend on it.

Survivors and decisions
~~~~~~~~~~~~~~~~~~~~~~~

Each state keeps a survivor of ``D`` symbols, where ``D`` is the parameter
``SURVIVOR_DEPTH`` (24 to 40). After step ``t`` the survivor of state
``(b, c)`` holds its path's symbols ``t - D + 1`` to ``t``: entry ``t`` is
``c``, and the older entries are those of the winning predecessor
``(a, b)`` after step ``t - 1``. Entries for symbols before 0 are never read.

The best state after step ``t`` is the one with the least path metric, ties
going to the lowest state number: the winner starts at state 0 and is replaced
by each later state whose metric is less than the winner's. The decision for
symbol ``k``, for ``k`` = 32 to 479, is the entry for ``k`` in the best state's
survivor after step ``t(k) = min(k + D - 1, 511)``. For ``D`` of 33 or less
that is one decision per step. For larger ``D``, the last ``D - 32`` decisions
of a window are all read after step 511.

Decision words
~~~~~~~~~~~~~~

The 448 decisions of a window are packed into 14 words of 64 bits. Word ``w``
holds symbol ``32 + 32 w + i`` in bits ``2 i + 1`` to ``2 i``.

Window numbering and dispatch
-----------------------------

Every ``in_start`` takes the next input window number ``q``. The feed
scheduler hands complete windows out in order of ``q``, leaving out discarded
ones, and numbers them in that dispatch order ``d``. The output is sent in
order of ``d``, so it is in order of ``q`` with the discarded windows left
out. The rules for discards are in the interface specification, section
"Input windows". The table bank of a window is set when it is dispatched, and
a parameter swap takes effect at the first window dispatched after the new
table is loaded, as the interface specification gives in "Parameter swap".

Data flow and throughput
------------------------

Each engine decides one sample per cycle and takes exactly 512 cycles per
window when its feed keeps up, with no gap between windows. Eight engines so
decide 8 x 448 / 512 = 7.0 symbols per cycle, 7.875 GBd at 1.125 GHz, against
the 26.5625 / 4 = 6.64 GBd (5.90 symbols per cycle) that a quarter lane needs.
The full input rate for the sustained workload is one window per 64 cycles,
which keeps all eight engines busy.

With an engine left out in ``ENGINE_ENABLE``, seven engines decide at most
7 x 448 / 512 = 6.125 symbols per cycle, still above the 5.90 of a quarter lane
(5.31 at 1.25 GHz), so a block with one defective engine can carry its lane.
The enable masks only the dispatch: an engine that is disabled keeps reading
and decoding the window it has, because its window already holds a reorder
slot and the output must come in order.

Throughput is measured as the number of ``out_valid`` words times 32, divided
by the cycles, over a whole number of 64-cycle periods that starts after the
first 16 windows have been decided. At the full input rate it is exactly 7.0,
so a lost cycle in any window shows.

Units of the top
----------------

Input writer
~~~~~~~~~~~~

The input writer registers each beat next to the west pins and writes it
into bank ``q mod 4`` of the four 256x128 input SRAMs, at address
``32 x ((q / 4) mod 8) + beat``. Consecutive windows, restarts included, so
always change bank. An input write always wins its bank. The writer keeps a
state for each of the 32 ring slots: free, filling, complete (waiting for
dispatch), or reading.

Feed scheduler
~~~~~~~~~~~~~~

Each tile has a four-word (64-sample) prefetch buffer in the top, which
rides out a 32-cycle write burst on its bank, the other engine's read on that
bank and the read pipeline. An engine is ready for its next window as soon as
its prefetch buffer holds the last word of its current window, or when it is
idle. The oldest complete window goes to the lowest-numbered engine that is
ready and enabled in ``ENGINE_ENABLE`` (from release 1.4), and its beats follow the current window's last beat with no gap. A refill read
for a running window wins a bank over the first read of a new one. Window
``d + 16`` is dispatched only after reorder slot ``d mod 16`` has been sent, so
a stalled engine can never have its reorder slot overwritten.

Each tile's feed sender sends a 32-bit beat at most every 4 cycles, whenever
the prefetch buffer has one. A beat that is late, because the tile's bank was
taken by writes, stops that tile's decoding for the missing cycles. This is
the only way an engine can fall behind. Malformed input (restarts that bring
writes back to one bank) can cause it, and so can engines enabled together
while windows wait: an engine that starts from idle as a new window is
written to its bank stalls once, for at most about one write burst.

A ring slot is freed when the last word of its window has been read, or when
its window is discarded.

Field model and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file lives in the core domain and holds the shadow and active
parameter sets, status and counters. The field model computes the 64 table
entries from the shadow set after a ``COMMIT`` and broadcasts them over the
``tbl_`` bus, one entry every two cycles (so that one set of multipliers
serves both products of a pattern), into the spare bank of all eight tiles. A
load takes about 137 cycles. It
starts the load only when no window that a tile still reads uses the spare
bank. A window uses its bank from dispatch until 8 cycles after its last beat
has been sent to the tile. A load that completes in a cycle with no dispatch
owes the ``SWAP_WINDOW`` record to the next dispatch, and an accepted
``COMMIT`` drops that owed record, since windows dispatched before the new
load completes take the older set.

``ENGINE_ENABLE`` is written at the access like the other registers, and
it is reset by the core half of the register bridge's reset, so that a core
reset keeps the engines that the host has left out. Its bits go straight to
the feed scheduler, which ANDs each engine's ready term with its bit.

Register bridge
~~~~~~~~~~~~~~~

The bridge crosses each access from ``reg_clk`` into ``clk`` with a
four-phase level handshake. The request and the acknowledge each pass a
two-flop synchronizer, and the address, data and read data are held stable
while the request or acknowledge that qualifies them is up. Both halves are
reset by ``reg_rst_n`` only, the core half through a synchronizer into
``clk``. The held address, data and read data are not reset, so that each
stays stable for the other half until that half's own reset acts: the core
half's reset acts within one ``reg_clk`` cycle of ``reg_rst_n`` falling, and
the ``reg_clk`` half can still copy the read data with an acknowledge for
three cycles. While the core is in reset the core half holds a request
unserved.

Output collector, reorder buffer and sender
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All active tiles can finish a word in the same cycle. The collector keeps a
pending flag for each tile, set by ``dec_valid``, and an arbiter for each of
the two reorder SRAMs, and writes each word within the 32 cycles that the
tile holds it. Window ``d`` uses slot ``d mod 16``, in bank ``(d mod 16) mod
2`` at address ``16 x ((d mod 16) / 2) + w``. The sender reads the words in
dispatch order and drives ``out_data`` with ``out_valid``, ``out_window`` and
``out_word``.

Tile engine
-----------

The tile registers its ports at its east edge and runs the pipeline below.
Every stage carries a valid bit, so a late beat leaves a bubble that passes
through the pipeline. The two loops, the path metrics and the survivors, are
updated only for valid samples.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F
     - feed register; beat to samples, window start, table bank and slot
   * - B
     - 64 branch metrics from the window's table bank, and for each state the
       six differences between its candidates' branch metrics, registered
   * - A
     - add-compare-select, a one-cycle loop; the decisions are registered
   * - S
     - survivor update, a one-cycle loop driven by the registered decisions
   * - D
     - best-state search over the path metric registers, pipelined, with the
       needed survivor column carried alongside
   * - O
     - decision pick, packing into words, ``dec_`` port register

The add-compare-select loop is the critical path of the block. A compare
after the add would put two carry chains in series, about 1,030 ps in LVT at
SS. So each of the six comparisons of a state is the sign (bit 8) of
``(PM_a - PM_b) + (BM_a - BM_b)`` modulo 512, with the branch-metric
differences registered in stage B, a 3:2 compression and one 9-bit carry
chain. The four sums ``PM + BM`` run beside the comparisons and feed only the
select multiplexer. The four predecessors of a state are shared by the four
states ``(b, c)`` with the same ``b``, so the path-metric differences are
shared among them. The metric inputs are gated to zero on the window-start
flag. Each registered decision drives the select of ``2 D`` survivor bits of
its state, so its fanout is buffered as a tree.

Clocks, resets and scan
-----------------------

``clk`` clocks every register of the top and the tiles except the
``reg_clk`` half of the register bridge. The top's clock tree balances its
registers, the six SRAM clock gates and the eight tile clock pins, each tile
pin taken as a sink that is early by the tile's own insertion delay.

Each reset enters through a two-flop synchronizer in its own domain and is
then distributed through registered copies, so that no reset net has a fanout
of more than a few hundred. Every other register has a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. Every clock gate is an
ICG cell behind a wrapper with its test enable on ``scan_en``. A gate whose
registers have a reset is forced open while its domain's reset is asserted,
so that they take their reset values. Registers behind a clock gate read no
input port directly.

Registers that a consumer reads only with a valid load only with it, behind
a clock gate. In the top these are the SRAM read words (on the read's tag
one cycle after the access), the shared and the reorder write data (on a
write), the reorder read data (on a read of its bank), each lane's feed
register (on a beat, one cycle in four at the full input rate) and the
feed and table registers beside each tile (on their valid), and each reorder
slot's window number (on a dispatch to the slot). None of these has a reset,
and every consumer reads them with the valid or tag that loads them, so the
function at the ports is unchanged in every cycle. In the tile the table's
entries load only on a write, and the path metrics and survivors only on a
valid sample.

Scan flops are swapped in after the floorplan, and chains are stitched by
location after a first global placement. Each tile has two balanced chains.
Every chain ends on a register of the reset distribution, so that
``scan_out`` is known once reset has been held for a few cycles.
The shift mode runs both clocks at 5.0 ns and leaves ``scan_en`` free, so
that its net is timed from the port to every scan enable and clock-gate test
enable, at both levels, with the tester's 2.0 ns like every port; at the top
it is timed against each clock's registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - use and map
   * - four input banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - window ``q`` in bank ``q mod 4`` at address
       ``32 x ((q / 4) mod 8) + beat``
   * - two reorder banks
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - window ``d`` in bank ``(d mod 16) mod 2`` at address
       ``16 x ((d mod 16) / 2) + w``

Every SRAM is single-ported with a read latency of one cycle, and its output
is registered before any logic. The SRAMs sit behind wrappers
(``mlse_input_ram``, ``mlse_reorder_ram``), each with a clock gate on the
macro's enable, so that an SRAM is clocked only in the cycles that access
it. At the full input rate each input bank is accessed in one cycle of four
(half a write and half a read each cycle over four banks) and each reorder
bank in about one of five. Because the clock stops while the enable is low,
the output holds the last word read, where an ungated macro's model gives an
unknown value after an idle cycle. The kit ships no model of the
128x64 macro, so the project keeps its own models of both macros in
``models/``. The SRAMs have only a typical timing view, so they are timed with
a 10% derate, and figures that rest on them are estimates.

Tile floorplan
--------------

The tile's size is set from its synthesized cells. At ``SURVIVOR_DEPTH`` 40
the netlist has 17,418 cells and 2,805 um2 of cell area. The spare groups add
26 um2, and swapping the 4,291 flops for scan flops brings the total to
3,144 um2. Both speed grades take one die of 78.62 x 78.62 um, so that the
top's outline, which follows from the tile's, is the same in both. The
1.25 GHz grade's netlist is about 1.5% larger, and the 78.11 um die that 54%
gives the product would leave the grade at 55.4%. Four rows of margin leave a
core of 76.41 x 76.41 um (5,838 um2), which the product's cells fill to 53.9%
and the grade's to 54.7%.
Every port is on the east edge on M4, in the order of the data flow: feed and
table ports to the north, clock, reset and scan in the middle, decisions to
the south. The placer puts the feed logic along the east edge, the
add-compare-select array in the centre and the survivors to the south-west.
Signals route on M2 to M6.

The tile's grid has M1 and M2 rails, M5 straps every 1.08 um and M6 straps
every 2.7 um, with the supply pins on M6. The first grid, with straps every
5.4 um on both layers, gave an estimated drop of 1.9% against the tile's 0.5%
share, because the current runs along the thin M1 and M2 rails between M5
straps. Sign-off reads 0.08% on the final tile.

Top floorplan
-------------

The top's outline is derived in the floorplan script from the tile's and the
SRAMs' LEF sizes. Four tiles stand in each of the west and east columns at a
pitch of one tile height plus a channel of just under 10 um, rounded down to
the row grid. The core's height is three pitches plus one tile. Its width is
two tiles, two SRAM columns with a gap of 8.64 um to the tiles, and a logic
column of 30.24 um between the SRAM columns. The west SRAM column is mirrored
(MY) and the east one is not (R0), so that both pin edges face the logic
column. The west tiles are R0 and the east tiles MY, so that every tile's port
edge faces the spine. The two large SRAMs of each column stand on either side
of the middle tile channel, and the two small ones above them. The register
bridge, register file, field model and reset logic are held in a region in
the spine's southern part, next to the south pins.

Pins are placed by edge: ``in_`` on the west edge and ``out_`` on the east
edge, both through the middle channel of their tile column, and ``reg_``,
``clk``, ``reg_clk``, the resets and scan on the south edge at the foot of the
spine. Signals route up to M7. M8 and M9 carry only the supply mesh.

The top's grid has M1 and M2 rails, M5 and M6 straps in the spine, an M5 grid
over each SRAM's M4 pins, M7 taps on a 10.08 um pitch that land on every tile
M6 strap, and an M8 and M9 mesh of 1.6 um straps, fed from bumps of each rail
on a 50 um pitch. Sign-off models the bumps as 16 um pads' source areas on M9
(``power.sources``), written by a generator from the grid database. The
static drop is shared as 0.5% inside the tile and 2.5% in the top, because
the two add.

Spare cells
-----------

Both levels carry spare cells in their base, so that a functional fix after
tape-out can be made in the metal layers alone. The spares are placed in
groups, and every group holds the same cells:

.. list-table::
   :header-rows: 1

   * - cells
     - ASAP7 cell
     - use in a fix
   * - two inverters
     - ``INVx1``
     - polarity, the select of a mux
   * - one buffer
     - ``BUFx2``
     - a longer connection or a load split
   * - a 2-input NAND and a 2-input NOR
     - ``NAND2x1``, ``NOR2x1``
     - enables, decodes, merged conditions
   * - an AND-OR-invert and an OR-AND-invert
     - ``AOI21x1``, ``OAI21x1``
     - set and clear terms of a state bit
   * - a 2:1 mux
     - ``AO22x1`` with one of the inverters
     - a selected value, such as read data
   * - an XOR
     - ``XOR2x1``
     - a compare, a toggle or a parity bit
   * - two flip-flops
     - ``DFFHQNx1``, ``DFFASRHQNx1``
     - a new state bit, with or without reset

ASAP7 has no 2:1 mux cell, so the group's ``AO22x1`` and one inverter make
one. The cells are RVT, because a spare waits in the base for most of the
block's life and leaks while it does.

The logic that most likely needs a fix is the control: in the top the feed
scheduler, the bank retire, the parameter swap and the register map, and in
the tile its control and its output. That logic is built from single state
bits with synchronous resets, small decodes of a state or an address,
set and clear terms, and muxes on read data and outputs, and the group gives
one cell of each. A new state bit with a reset is a ``DFFHQNx1`` with the
reset gated into its D input, as every register of the block has a
synchronous reset. The ``DFFASRHQNx1``, with an asynchronous set and reset,
is there for a bit that must be cleared by a reset synchronizer's output
directly.

Every spare's inputs are tied through the group's own ``TIELOx1`` (and
``TIEHIx1`` for the set and reset of the ``DFFASRHQNx1``), and its output is
left open. The flops are the exception: their clock pins are on ``clk``, so
that the clock tree reaches them like any other register. A flop with a tied
clock pin is an unclocked register, which the constraint checks of the flow
and of sign-off reject, and an ECO that uses a clocked spare needs no change
of the clock tree. No spare is on a scan chain.

The groups are placed and fixed after the power grid, before any of the
design's cells is placed, on a regular grid over the level's core. A grid
point that does not fall on a row moves to the nearest row within half a
pitch, and is left out if there is none.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - groups
     - spare cells
     - farthest row point from a group
     - limit
   * - tile
     - 4 x 4, 19 um
     - 16
     - 208
     - 13.6 um
     - 20 um
   * - top
     - 6 x 9, about 40 um
     - 30
     - 390
     - 34.5 um
     - 40 um

In the top, the points over the tiles move into the channels or to the
spine's edges, and the points over the SRAM columns move to the logic
column. The spares count as cells in the utilization and in the power. The
placer, the repair steps, the clock tree and the post-route ECO leave them
as placed: the groups are locked, the cells other than the flops and the tie
nets are marked so that repair does not touch them, and the level's own
checks compare every spare's cell and place with the floorplan.

ECOs
----

A functional change after tape-out is made in the metal layers on the spare
cells of the base. It is written as an ECO request: the changed RTL, and the
new logic as cells of the spare kinds, each pin named by the base pin, port or
new net that it joins. The ECO flow maps each cell onto the nearest free spare
of its kind, rewires it and reroutes what it touched, and the ECO'd netlist
must be proved equal to the changed RTL. The integration notes describe the
flow and what it changes.

The two requests below are rehearsals of that flow, one at each level, with
the changed RTL kept with each request (``eco/NAME/``). The tile's is not a
change of the block. The top's was written against release 1.3's register
file, and release 1.4 took its flag into the released RTL, so its request
builds only from release 1.3's commit.

Release 1.4's change, ``ENGINE_ENABLE`` and ``STATUS.OVERFLOW``, was first
written as the request ``engine_mask`` on release 1.3's routed top. Its
proof passed, but it did not meet setup in either grade: the mask must enter
the dispatch logic's ready terms, whose paths keep 66 to 97 ps of slack in
the product, and the nearest spare group lies 16 um from that logic, so one
spare gate there costs about 90 ps and the groups of the other engines lie
35 to 76 um away (run ``r27_engine_mask_metal_only``, whose request is kept
in commit ``79d84bc``). Release 1.4 is therefore an all-layer build of the changed
RTL in both grades, and ``STATUS.OVERFLOW``, which the top's rehearsal
added, is part of it as the interface specification defines it (section
"Status flags").

.. list-table::
   :header-rows: 1

   * - request
     - level
     - change
     - cells
   * - ``top_status_overflow``
     - top, register map
     - ``STATUS`` bit 5 ``OVERFLOW``: set when a window is discarded for ring
       overflow (a dropped beat in the cycle of a discard), cleared by writing
       1 to bit 5, the event winning over the clear as for bits 1 to 3
     - one flop and seven gates
   * - ``tile_wait_for_start``
     - tile, feed port
     - after a tile reset, feed beats are dropped until the first beat with
       ``feed_start``, so that a feed that begins in mid-window after a reset
       is not decoded with an unknown ``dec_slot``
     - one flop and three gates
