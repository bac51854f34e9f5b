Verification
============

The block is verified by a reference model in Python and by one
self-checking testbench of ``mlse_top``, written from the specification and
the interface and not from the RTL. The tile is tested where it stands in the
top (``dut.u_tile_0`` and its seven copies). Sign-off runs the testbench in
Verilator on the RTL, on the synthesized netlist and on the final netlist.

Reference model
---------------

``model/mlse_model.py`` computes the field table, the branch metrics, the
modulo add-compare-select with both tie rules, the register-exchange
survivors and the decision schedule, and the input rules for window numbering
and discards. Its self-tests (``python3 -m unittest discover -s tests``)
check a few hand-worked figures, compare the modulo trellis with an
unbounded one with traceback, and check the tie rules, the step-511 reads and
every bit order. ``model/gen_cases.py`` writes the test cases in
``tests/cases/`` for the RTL's default ``SURVIVOR_DEPTH``, and ``--check``
fails when the committed files are not what the generator gives.

The cases hold 64 windows under six parameter sets: zero (the reset state),
a typical chirp and dispersion set, strong chirp, a set with duplicated
fields that makes ties, a set at the extremes of every field (39 table
entries saturate) and a random set. Ties occur in the add-compare-select and
in the best-state search under every set, and the metrics wrap around 512 in
53 to 62 of the 64 windows of each set.

Three of the windows (49 to 51) hold a constant 70 for 510 samples and end in
two chosen samples. On the tie set the constant keeps the survivors of
different states apart for far longer than the survivor depth of 40, and the
last two samples make the best state 7, 13 or 15 with a strict order inside
its group at step 511. A wrong group winner or a wrong survivor column then
changes a decision that is read at that step. The tails were found by a
search with the model at depth 40, so you must search again when the depth
changes.

The model's feed model (``feed_windows``) adds the ring, the engines and
``ENGINE_ENABLE``, with cycles only within a few of the RTL's, so it judges
which engine takes a window and which windows are discarded for overflow,
not the cycles. Its tests check the dispatch rule, the enables through both
resets, the status flags with their clears, and seven engines at one window
every 75 and every 64 cycles; each of 19 deliberately wrong versions of the
model failed at least one of them. The testbench does not read this model.
It checks overflow by the discard count, ``STATUS.OVERFLOW`` and the windows
missing from the output.

Testbench runs
--------------

Every run checks every output word against the model's expected word for the
window that ``out_window`` names, under the set in force for that window,
which it takes from ``SWAP_WINDOW``. It also checks the order, that every
window that must be decided is decided once, and the counters and flags. Each
run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - 80 windows at one per 64 cycles in 32-beat bursts; prints
       ``FIGURE decided_per_cycle`` over 32 periods after 16 windows are
       decided
   * - ``test=bursts``
     - 32 back-to-back windows with no discard allowed, then 80 that
       overflow the ring; discard count and flags
   * - ``test=swaps``
     - swaps back to back under traffic, refused shadow writes and
       ``COMMIT``, a swap at each engine's handover from one window to the
       next with a second ``COMMIT`` right behind it, and a swap with no
       traffic
   * - ``test=ties``
     - 88 windows on the tie set, so that every engine sees each of the 11
       tie windows (the three long-tie windows among them), then 16 on the
       extremes set
   * - ``test=malformed``
     - short, 31-beat, long and gapped windows, beats with no start, start
       noise and ring overflow, with the gaps seen in ``out_window``
   * - ``test=registers``
     - reset values, field masking, read-only registers, unmapped
       addresses, write-1-to-clear and counter clear
   * - ``test=core_reset``
     - a 16-cycle core reset in mid-traffic, a register access in the first
       ``reg_clk`` cycle after it, the first window on the zero table, a read
       held through a long core reset and a reset right after ``COMMIT``
   * - ``test=reg_reset``
     - ``reg_rst_n`` for 4 cycles started in each of 13 cycles of an access,
       an access in the first cycle after it, and the core deciding at 7.0
       throughout
   * - ``test=resets``
     - both resets together at their minimum lengths, with a swap pending and
       in mid-burst, and in each cycle of a write and of a ``COMMIT``
   * - ``test=restarts``
     - a full window on bank 0 and three one-beat windows on banks 1 to 3,
       twice, so that writes come back to one bank (review finding R14)
   * - ``test=random``
     - random gaps, malformed input and two swaps at random times
   * - ``test=swap_timing``
     - swaps committed at random points of bursty traffic, then a bisection
       for the first window offset after ``COMMIT`` that takes the new bank,
       repeated at two offsets either side
   * - ``test=one_disabled``
     - each engine left out in turn at one window every 75 cycles, with no
       discard allowed; prints ``FIGURE decided_per_cycle_7_engines``, the
       lowest of the eight, over 16 input periods each
   * - ``test=enable_changes``
     - every engine disabled while each decodes and enabled again, with 32
       windows waiting and the later ones discarded; a bisection for the
       window offset at which a write that disables the only enabled engine
       meets its dispatch; a swap with engine 2 disabled and that engine
       alone on the new set; a ``COMMIT`` with every engine disabled
   * - ``test=full_rate_seven``
     - engine 3 left out at one window every 64 cycles: 6.10 to 6.15
       decided symbols per cycle, overflow discards, and ``STATUS.OVERFLOW``
       with the counters
   * - ``test=engine_registers``
     - reset values, the bits that ``ENGINE_ENABLE`` keeps, each reset's
       effect on it and on ``STATUS.OVERFLOW``, ``OVERFLOW`` set by an
       overflow and not by restarts, write 1 to clear alone and against an
       overflow in the same cycle (bisected), and a mask written while
       ``rst_n`` is low
   * - ``test=swap_after_idle_load``
     - a set loaded with no window, then a second ``COMMIT`` and one window
       while the second set loads: ``STATUS`` reads 0x01 while it loads and
       0x00 after, window 0 is decided with the first set, and the first
       window after the load is the one that ``SWAP_WINDOW`` records
   * - ``test=read_at_reg_reset``
     - 48 reads of ``SHADOW_TAP0`` (0x00B201AF), each with ``reg_rst_n``
       asserted 4.1 to 15.6 ns after the request's ``reg_clk`` edge for four
       cycles, the request dropped at the reset or held to its release;
       every acknowledge must carry the register's value, and the sweep must
       reach both an acknowledge after ``reg_rst_n`` fell and a read that it
       cut

The four runs before the last two came with release 1.4, and the last two
test the owed ``SWAP_WINDOW`` record and the bridge's read data; each runs
alone. Sign-off takes
at most twelve runs, so in the design files each follows a released run
after both resets, given by ``+then=NAME``: ``test=bursts`` is followed by
``full_rate_seven``, ``test=swaps`` by ``enable_changes``, ``test=ties`` by
``one_disabled``, ``test=registers`` by ``engine_registers``,
``test=reg_reset`` by ``read_at_reg_reset`` and ``test=swap_timing`` by
``swap_after_idle_load``. The
released runs keep every stimulus and check of release 1.3. The one changed
line of the testbench gives the status model bit 5, set by a window
discarded for overflow, where release 1.3 expected 0. Where a restarted
window may also have overflowed, the released runs already leave
``STATUS.DROPPED`` open, and ``OVERFLOW`` is then left open too unless
another overflow has set it.

The handover swaps in ``test=swaps`` take each engine in turn. Windows go
to the engines below it, then, 96 cycles later, the handover window goes to
the engine itself, and after another 96 cycles windows go to the engines
above it. The next windows of the engines below it and the engine's second
window are sent at once and queue. The ``COMMIT`` is timed so that the load
completes in the gap after the handover window, and the run fails unless
``SWAP_WINDOW`` names the first window after it. The engine then takes its
second window, on the new bank, while its first window, the last one on the
old bank, still runs, and a second ``COMMIT`` of the same set is already
waiting for the old bank. That bank frees only 8 cycles after the handover
window's last beat, so a load that started when the engine took its second
window would overwrite the table of the first window's last samples. A tile
that took the new bank tag before the first window ended would decide those
samples against the new table. The handover windows and sets were chosen
with the model so that the last decisions of each handover window change in
both cases. Moved in steps of 8 cycles, the ``COMMIT`` still gave the
intended ``SWAP_WINDOW`` at up to 52 cycles earlier or later than the run
sends it, and at 60 cycles it did not, so the timing has about 50 cycles of
margin each way.

The same runs are started in both simulators by
``make -f tools/sim.mk bench``, which also runs ``test=resets`` from three
random start states. In the sign-off bench check of release 1.4's RTL the
twelve entries, four of them with a run of release 1.4 behind them, took
26.9 s together in Verilator at a load average of about 12. ``test=swaps``
with ``enable_changes`` behind it is the longest at 6.0 s (40,400 ns), then
``test=swap_timing`` at 4.4 s. In release 1.3 the twelve runs took 12.9 s.

The 1.25 GHz grade's sign-off runs the same twelve runs with the clocks of
its period (``+period_ns=0.8`` on every run, from the grade's design files,
which ``scripts/grade_designs.py`` derives from the product's): in release
1.2 every run passed bit-exact at both levels of the grade, on the RTL, on
the synthesized netlist and on the final netlist, with 7 decided symbols
per cycle on ``test=workload``, and its mutant and coverage checks gave the
product's figures (``r19_release_1_2``).

Mutants and coverage
--------------------

The mutant and coverage figures come from the full sign-off runs of this
commit at both levels (``r29_swap_record_bridge_scan_en``), which gave
release 1.4's figures (``r28_release_1_4``). The top's default draw left
the same survivors as release 1.3's, with the six runs added since in the
bench; release 1.4 raised the top's branch coverage from 98.4% to 98.5%
(324 of 329). Of this commit's two mends, the draw holds one mutant of the
owed record's logic (21, in ``rtl/top/mlse_top.sv``, caught by
``test=restarts``) and none of the bridge's read data; no other seed was
drawn on them.
A sign-off run of the top's function groups on release 1.4's RTL took
1,630 s for its mutant check under load. A mutant that hangs the bench counts as caught. Release 1.2 caught 28
of 30 at the top: the clock gates of release 1.3 made one more mutant
equivalent at the ports (top 12 below).

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all modules
     - mutants caught, control logic
     - lines covered
     - branches covered
   * - ``mlse_top``
     - 27 of 30 (bar 26)
     - 19 of 20 (bar 14)
     - 98.7%
     - 98.5%
   * - ``mlse_tile``
     - 28 of 30 (bar 26)
     - 20 of 20 (bar 14)
     - 100%
     - 100%

The long-tie windows catch the best-state search mutants: top 4 and tile 15
in ``test=ties``, and tile 10 in ``test=reg_reset``, which also sends window
49 and decides it under the random set.

Top mutant 91 drops the ``SWAP_WINDOW`` record of a dispatch in the cycle
that a load completes. The bisection in ``test=swap_timing`` finds that
cycle (a window sent 112 cycles after the ``COMMIT`` request), and with the
mutant the run fails there with ``STATUS.SWAP_VALID never set after a
swap``.

The handover swaps in ``test=swaps`` catch top mutants 104 and 12. Mutant
104 overwrites lane 6's record of its running window's bank when the lane
takes its next window, so the second load starts about 60 cycles early and
changes words 12 and 13 of engine 6's handover window (window 175). Mutant
12 makes tile 5 take the bank tag on every beat, so the last samples of a
window are decided against the next window's table, and word 13 of windows
160 and 189 differs. A copy of the RTL with each mutation made by hand fails
the run in the same windows, and the same mutation in each of the other
lanes or tiles fails it in that engine's handover.

The mutants that still survive are listed here. None of them can be seen at
the ports under the interface rules:

.. list-table::
   :header-rows: 1

   * - level and number
     - mutant
     - why no run catches it
   * - top 9
     - the reset value of the tile's ``dec_data``
     - equivalent at every port of ``mlse_top``. The top reads ``dec_data``
       only after ``dec_valid``, and the first ``dec_valid`` after reset
       brings a new word
   * - top 2
     - bit 3 of the slot tag of prefetch word 2 inverted in lane 2
     - equivalent at every port of ``mlse_top``. The tile reads the slot only
       with ``feed_start``, and a window's first word always lands in
       prefetch word 0, because every window is 32 words and the pointers are
       reset together
   * - top 12
     - the tile's load of its window's bank and slot (``port_valid &&
       port_start`` in ``mlse_feed``) stuck at 1 in tile 5
     - equivalent at every port of ``mlse_top``. The feed and table registers
       beside each tile load only on a beat, so the tile's port registers
       change only on a beat, and every beat of a window carries that
       window's bank and slot, its first beat being the start. Loading them
       in every cycle therefore loads the same values in the same cycles.
       Release 1.2 caught this mutant, because the lane's feed register then
       took the next word's bank before the next window's first beat
   * - top 109
     - bit 1 of the retire timer's next value inverted in lane 5 (numbered
       108 in release 1.2)
     - equivalent at every port by an argument, not by a proof: sign-off's
       equivalence proof of this mutant stopped at its time limit, undecided.
       The argument, read from the mutated logic (the inversion acts on every
       next value but the reset value): at the end of a window the mutant
       loads 10 for 8 and counts 10, 11, 8, 5, 6, 7, 4, 1, reaching 1, the
       only value that retires a bank, in the same cycle as the original;
       after 1, and while idle, it cycles through 2, 3 and 0 and never
       reaches 1; the end of a window reloads it from any value, as it does
       the original; and the timer drives nothing but the retire signal
   * - tile 21
     - the write enable of table entry 63 stuck at 1
     - entry 63 is the last written in every load, so the extra writes are
       overwritten, and the top never loads a bank that a window reads
   * - tile 9
     - one table entry's clock gate on an inverted clock
     - the entry is written half a cycle early, during a load into a bank that
       no window reads, so it is read as before at the ports' resolution

Coverage left out the feed channel's dispatch in the cycle that a window
retires, the register bridge's default branch and the counters' saturation
at 0xFFFF, which no run reaches.

The default draw of release 1.4's top holds no mutant in the logic that the
release added. Review draws with ``--seed`` (``signoff run
signoff/mlse_top.toml --only mutants --seed N``) were run on release 1.4's
RTL and testbench. Seed 11 drew the write decode of ``ENGINE_ENABLE``
(mutant 104, the condition of its load inverted), which ``test=workload``
caught, because every engine is then masked from the first window. Seed 12
drew no mutant of the new logic, and its survivor 11, the refusal term's
address terms stuck at 1, showed that no run wrote another register while a
swap was pending; ``test=engine_registers`` now does, and the mutant made by
hand fails it in the simulator. Seed 21 drew ``STATUS.OVERFLOW``'s flag
inverted (mutant 17), which ``test=random`` caught. Seed 22 drew no mutant
of the new logic. Seeds 11, 12 and 22 passed their bars (seed 11: 26 of 30
and 19 of 20; seed 12: 29 of 30 and 19 of 20, before the new test; seed
22: 27 of 30 and 19 of 20). Seed 21 did not: it caught 25 of 30 over all modules,
under the bar of 26, and 19 of 20 in control logic. Four of its five
survivors over all modules lie in the best-state search and the survivor
memory of tiles 1 and 4. The survivors of these review draws were not analysed further, and no
better test was written for them within release 1.4:

.. list-table::
   :header-rows: 1

   * - draw and number
     - mutant
   * - seed 11, 5
     - tile 5's reset term of the enable of table bank 1's entry 59 stuck at 0
   * - seed 11, 11
     - bit 0 of one group's best-state index stuck at 1 in tile 1
   * - seed 11, 17
     - the field model's reset stuck inactive for its table-valid flag
   * - seed 11, 22
     - the reset value of tile 6's decision-valid flag stuck at 1
   * - seed 11, 108 (control)
     - bit 2 of the reset value of tile 3's feed step counter inverted
   * - seed 12, 102 (control)
     - the output hold-off counter's zero test stuck at 1 in tile 3
   * - seed 21, 2
     - bit 5 of a metric operand of a best-state pair stuck at 1 in tile 1
   * - seed 21, 4
     - bit 3 of the best-state group's column select inverted in tile 4
   * - seed 21, 14
     - bit 3 of the field model's square operand stuck at 1
   * - seed 21, 28
     - bit 2 of a survivor column select stuck at 0 in tile 1
   * - seed 21, 29
     - one best-state comparison inverted in tile 1
   * - seed 21, 97 (control)
     - bit 3 of the output release delay's reload value inverted
   * - seed 22, 1
     - lane 4's window-open flag stuck at 1
   * - seed 22, 3
     - bit 2 of the ring index stuck at 0 where a restart frees its slot
   * - seed 22, 4
     - one best-state index term stuck at 1 in tile 0
   * - seed 22, 111 (control)
     - one record-valid condition stuck at 0 in lane 2

ECO rehearsals
--------------

The two ECO requests of the specification's section "ECOs" are rehearsals of
the metal-only flow and change the function, so the testbench, which checks
the specification's function, does not apply to them. Each is checked by
proof instead. Before any layout, the request's new cells are applied to the
base netlist and the result is proved equal to the changed RTL
(``eco_dryrun``), and a copy with two pins of one gate swapped fails that
proof. After the layout, the ECO'd netlist is proved equal to the changed
RTL, and sign-off's own ``equiv`` and ``rtl`` compare it with the changed
RTL's synthesis and with the changed RTL.

Sign-off runs on each ECO'd layout with the groups ``logic``, ``timing``,
``layout`` and ``decks`` and the checks ``lock`` and ``levels`` (``make
tile_meco_signoff``, ``make top_meco_signoff``). The groups and checks that
run the testbench (``bench``, ``gatesim``, ``coverage`` and ``mutants``),
the check of the design file against the sources (``design``), ``goals``,
whose figure at the top is the bench's, the record of the block's figures
(``record``), ``rebuilt`` and ``faults`` are left out, because the bench
checks the released function and not the changed one, and the record holds
the released block's figures. In the rehearsals every check that ran passed,
but the top's ``goals``, which was still in the list and could not measure
its figure (``r18_eco_rehearsal``); ``goals`` has been left out since.
``frozen`` compares each ECO'd layout with its routed base.

Each request also has a short directed test of its change beside it
(``eco/NAME/test``), kept out of the locked testbench. ``make tile_meco_sim``
and ``make top_meco_sim`` run it on the changed RTL and on the ECO'd netlist
of the grade that ``GRADE`` selects, the top's with the routed tiles, and it
fails on the released RTL and on the base netlist. On the release 1.3 bases
both tests passed on the changed RTL and on all four ECO'd netlists
(``r23_eco_rehearsal``), and the top's again on both ECO'd netlists of its
request with the merge (``r26_eco_merge``). The top's test failed on a dry
run's netlist whose set term was a NOR2 in place of the NAND2, and the
proof of that netlist ended not equivalent.

SRAM clock gates
----------------

Each SRAM is clocked through its own clock gate on its enable. The macro's
model gives an unknown output after a clock edge with the enable low, which
let the bench catch a read of the output one cycle late; with the clock
stopped, that edge never comes and the output holds the last word read.
From release 1.4 an assertion at each bank's output register requires a
read of that bank in the cycle before every capture, in every run. With the
input banks' capture moved one cycle late (the sign-off fault
``tests/faults/sram_late_read.patch``), the simulator stopped
``test=workload`` on the assertion at the first capture. The registers that now load only with their valid are read
only with that valid, so the ports see the same values in every cycle; the
bench passed bit-exact on the RTL and on both netlists of both levels
(``r24_release_1_3``).

Not verified yet
----------------

``scan_out`` is not checked by the testbench, since the chains exist only in
the layout; a scan shift simulation of the routed netlists covers the chains.
``SWAP_WINDOW`` has no specified reset value and is not checked after reset.
