Design review
=============

The plan was reviewed before design work by reading it against the
requirements and the locked limits, working concrete cases through it and
recomputing its budgets. No flow was run for the review. A second reading of
the plan added R14 to R16. Each finding below is either fixed in the
specification or kept with its reason, and each serious finding names the
test or run that covers it, and every named test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An engine that took its next window only when idle paid the read and
       feed latency on every window, at least 516 cycles a window, which gives
       6.95 decided symbols per cycle and a backlog that ends in discards.
     - An engine is ready as soon as its prefetch buffer holds the last word
       of its current window, and the next window's beats follow with no gap.
     - bench run ``test=workload`` (``FIGURE decided_per_cycle``, goal 7.0)
   * - R2
     - serious
     - With three prefetch words, a slot freed in the first cycle of a write
       burst to the same bank left 32 to 36 cycles of samples against 33 to 35
       cycles of burst, other engine's read and read pipeline, every 256
       cycles under periodic input.
     - Four prefetch words per tile, and refill reads win a bank over first
       reads of a new window.
     - bench runs ``test=workload`` and ``test=bursts``
   * - R3
     - serious
     - Short windows restarted in the same slot, so 31-beat windows with
       restarts wrote one bank without end and starved its engines.
     - Every ``in_start`` takes the next window number, so restarts change
       bank, and a discarded slot is freed without dispatch.
     - bench run ``test=malformed``
   * - R4
     - serious
     - A core reset just after the core raised its acknowledge either replayed
       the access (a replayed ``COMMIT`` on the zeroed shadow left a swap
       pending) or answered it with read data 0.
     - Both halves of the register bridge are reset by ``reg_rst_n`` alone,
       and the core half holds a request while the core is in reset.
     - bench runs ``test=core_reset`` and ``test=resets``
   * - R5
     - serious
     - The window at which a swap took effect depended on a synchronizer and on
       when old-bank windows drained, so no model could predict decisions
       across a swap, and tagging at ``in_start`` let queued windows keep a
       bank that a second swap overwrote.
     - The table bank is tagged at dispatch, and ``SWAP_WINDOW`` records the
       input number of the first window on the new set.
     - bench run ``test=swaps``
   * - R6
     - serious
     - An add-compare-select with the compare after the add is about 1,030 ps
       in LVT at SS, over the 889 ps period, and all-SLVT would spend the
       tile's 25% share on that array alone.
     - Each comparison is the sign of the sum of the registered branch-metric
       difference and the path-metric difference, beside the adds; SLVT goes
       to the loop's compare, select and multiplexer cells first.
     - placed timing of ``mlse_tile`` at SS; SLVT share script
   * - R7
     - serious
     - A top tree that balanced the tile clock pins clocked the tile registers
       one tile insertion delay late, and feed bits from nearby top registers
       missed hold at the fast corner by about 60 ps.
     - Each tile clock pin is a sink early by the tile's insertion delay from
       its abstract.
     - flat timing across both levels (``make flat_timing``): hold into the
       tiles at FF +56.1 ps
   * - R8
     - minor
     - All active tiles finish a word in the same cycle, and a collector that
       wrote on the valid pulse lost words.
     - A pending flag per tile and an arbiter per reorder bank; each word is
       held 32 cycles.
     - bench run ``test=workload`` (bit-exact output)
   * - R9
     - minor
     - The throughput goal has no headroom, and a measure from first input to
       last output reads about 6.63 for 100 windows.
     - The figure counts ``out_valid`` words over whole 64-cycle periods after
       the first 16 windows.
     - bench run ``test=workload``
   * - R10
     - minor
     - "Every path metric is 0 at step 0" read as before or after sample 0
       gives different decisions, and the zeroing was missing from the loop
       budget.
     - Metrics are zero before sample 0, by gating the adders' metric inputs
       on the window-start flag, with 20 ps in the loop budget.
     - reference model and every bench run on back-to-back windows
   * - R11
     - minor
     - Registers behind a closed clock gate ignored the synchronous reset, so
       a table bank kept its last table through a core reset.
     - Every clock gate is forced open while its domain's reset is asserted.
     - bench run ``test=core_reset`` (first window after reset on the zero
       table)
   * - R12
     - serious, not adopted
     - The locked cell counts (56,000 tile, 36,000 top) are twice the planned
       sizes, so the size check allows three times the plan.
     - Kept, because synthesis settings alone move the count by half. Size is
       held by setting ``SURVIVOR_DEPTH`` from the first synthesis counts, by
       the outline goal added at RTL freeze and by the 10 um channel limit.
     - first synthesis counts in the runs table
   * - R13
     - minor
     - A 1.0% tile and 2.0% top share of the drop left about 2.7% in the top,
       and the drop along tile M6 straps between top M7 taps was counted at
       neither level.
     - The drop is shared 0.5% in the tile and 2.5% in the top; M7 taps land
       on every tile M6 strap at most 20 um apart; bumps of each rail on a
       50 um pitch are modelled as pad-sized sources.
     - static drop at sign-off, 0.08% in the tile and 0.83% in the top (release 1.2); M7
       tap pitch held by the top's own checks
   * - R14
     - serious
     - Short restarts bring writes back to one bank: a 32-beat window on bank
       0, three one-beat windows on banks 1 to 3 and another 32-beat window
       on bank 0 leave two engines three read cycles in 67, so a running
       engine runs out of samples, and because a tile took exactly 512 cycles
       it decided a valid window from wrong samples with no flag.
     - Each feed beat carries a valid, and a late beat stops the tile's
       decoding for the missing cycles. Window ``d + 16`` is dispatched only
       after reorder slot ``d`` has been sent.
     - bench run ``test=restarts``
   * - R15
     - serious
     - A discarded window left an unmarked gap in the output, so a framer that
       counts 14 words a window put every later window one place early.
     - Every output word carries ``out_window`` (the input window number
       modulo 256) and ``out_word``.
     - bench run ``test=malformed`` (the gap shows in ``out_window``)
   * - R16
     - serious
     - A swap cleared its pending flag only at the first window dispatched
       after the load, so a host that committed and polled before starting
       traffic waited forever.
     - The load's completion selects the new bank, updates the active set and
       clears the pending flag at once; ``SWAP_WINDOW`` is recorded at the
       first dispatch after it.
     - bench run ``test=swaps`` (swap with no traffic)

Release 1.4 change
------------------

Before the change was built, the specification of ``ENGINE_ENABLE`` and
``STATUS.OVERFLOW`` was read at its limits and mode changes: a write in the
cycle of a dispatch and of a swap's completion, each reset alone and both,
every engine disabled, and a ring full of waiting windows. Cases were worked
through the RTL by hand and against the testbench's runs. The table gives
what the reading found. Cases worked through without a fault were a write
in the cycle of a dispatch or of a load's completion, a swap with disabled
engines, both resets across a window in an engine, every engine disabled
with the ring full, the flag's races with its clear, ``DISCARD_COUNT`` at
saturation, and seven engines at one window every 76 and every 73 cycles.
The late SRAM read (E7) was found by reasoning about the clock gates of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - ``ENGINE_ENABLE`` reset by ``rst_n`` enabled a masked engine again
       after every core reset, and the lowest-numbered engine takes the first
       window, so a defective engine 0 decoded it before the host could write
       the mask again.
     - ``ENGINE_ENABLE`` is reset by the core half of the register bridge's
       reset (``reg_rst_n``) alone. A write made while ``rst_n`` is low is
       held and done in the first core cycles after it, before any window is
       complete.
     - bench run ``test=engine_registers`` (mask kept through ``rst_n``,
       mask written in core reset)
   * - E2
     - minor
     - After the ring has filled, window ``q`` finds the slot of window
       ``q - 32`` still taken by the backlog, so discards can go on for up
       to about ``ceil(32 / n) x 512`` cycles after the cause has gone, and
       a host that read ``STATUS.OVERFLOW`` at once took the block for still
       overloaded.
     - The interface specification gives the recovery time and says when a
       set ``OVERFLOW`` means an input rate too high.
     - bench run ``test=enable_changes`` (32 waiting windows decided, the
       later ones discarded)
   * - E3
     - minor
     - Engines enabled together while windows wait all start from idle, and
       the one whose bank is being written stalls once for up to a write
       burst. The specification said that only malformed input could stall
       an engine.
     - The block specification names the case. The stall does not change
       any decision.
     - bench run ``test=enable_changes`` (every word bit-exact after the
       enable)
   * - E4
     - minor
     - The specification gave seven engines' window period and the grade's
       quarter-lane period with wrong figures.
     - 73.1 cycles for seven engines and 84.3 cycles for the grade's quarter
       lane.
     - bench run ``test=one_disabled`` (one window every 75 cycles, no
       discard)
   * - E5
     - minor
     - Older rules (the lowest-numbered ready engine takes a window, the
       throughput of 7.0) did not say how the enables enter them.
     - "the lowest-numbered enabled engine", and the throughput "with every
       engine enabled".
     - bench runs ``test=workload`` and ``test=full_rate_seven``
   * - E6
     - serious
     - An address decode registered a cycle before the access, which only
       the metal-only attempt needed, took the held address one cycle after
       the request crossed into ``clk``, a margin that the crossing's
       constraint does not hold.
     - ``ENGINE_ENABLE`` is decoded at the access, like the other registers.
     - bench run ``test=engine_registers``; crossing check at sign-off
   * - E7
     - serious
     - With each SRAM's clock gated, the macro's output holds the last word
       read, so a read of it one cycle late gave a stale word and no longer
       an unknown value, and release 1.3 lost that detection.
     - An assertion at each input and reorder bank's output register
       requires a read of that bank in the cycle before each capture.
     - every bench run; sign-off fault ``sram_late_read``
