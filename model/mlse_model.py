# MLSE reference model

from collections import deque, namedtuple

SYMBOLS = 4
STATES = 16
PATTERNS = 64
WINDOW_SAMPLES = 512
BEATS = 32
SAMPLES_PER_BEAT = 16
FEED_SAMPLES_PER_BEAT = 4
FIRST_DECIDED = 32
LAST_DECIDED = 479
DECIDED = LAST_DECIDED - FIRST_DECIDED + 1
WORDS = 14
SYMBOLS_PER_WORD = 32
METRIC_MODULUS = 512
BRANCH_METRIC_LIMIT = 63
FIELD_BITS = 10


# Register format

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_register(re, im):
    low = -(1 << (FIELD_BITS - 1))
    high = (1 << (FIELD_BITS - 1)) - 1
    if not (low <= re <= high and low <= im <= high):
        raise ValueError("complex part out of signed 10-bit range: (%d, %d)" % (re, im))
    return (re & 0x3FF) | ((im & 0x3FF) << 16)


# Bits outside the two fields are ignored, as the shadow registers store only the fields.
def unpack_register(value):
    return to_signed(value, FIELD_BITS), to_signed(value >> 16, FIELD_BITS)


# Expected intensity table

def pattern_symbols(pattern):
    return pattern >> 4, (pattern >> 2) & 3, pattern & 3


def expected_intensity(newest, previous, tap0, tap1):
    re = tap0[0] * newest[0] - tap0[1] * newest[1] + tap1[0] * previous[0] - tap1[1] * previous[1]
    im = tap0[0] * newest[1] + tap0[1] * newest[0] + tap1[0] * previous[1] + tap1[1] * previous[0]
    return min(255, (re * re + im * im + (1 << 28)) >> 29)


def field_table(fields, tap0, tap1):
    if len(fields) != 16:
        raise ValueError("a parameter set has 16 fields, got %d" % len(fields))
    table = []
    for pattern in range(PATTERNS):
        a, b, c = pattern_symbols(pattern)
        table.append(expected_intensity(fields[4 * b + c], fields[4 * a + b], tap0, tap1))
    return table


# Convert between a parameter set and its 18 register values
def set_registers(fields, tap0, tap1):
    return [pack_register(*field) for field in fields] + [pack_register(*tap0), pack_register(*tap1)]


def registers_set(values):
    parts = [unpack_register(value) for value in values]
    return parts[:16], parts[16], parts[17]


def table_of_registers(values):
    return field_table(*registers_set(values))


# Branch metrics and metric order

def branch_metric(x, e):
    return min(abs(x - e), BRANCH_METRIC_LIMIT)


def metric_less(u, v):
    return (((u - v) % METRIC_MODULUS) >> 8) & 1 == 1


# Decision schedule

def read_step(symbol, depth):
    return min(symbol + depth - 1, WINDOW_SAMPLES - 1)


def decision_schedule(depth):
    schedule = {}
    for symbol in range(FIRST_DECIDED, LAST_DECIDED + 1):
        schedule.setdefault(read_step(symbol, depth), []).append(symbol)
    return schedule


# Trellis with register-exchange survivors

Step = namedtuple("Step", "step sample metrics winners best_state acs_ties best_ties decided")


def _check_window(samples, table, depth):
    if len(samples) != WINDOW_SAMPLES:
        raise ValueError("a window has %d samples, got %d" % (WINDOW_SAMPLES, len(samples)))
    if any(not 0 <= x <= 255 for x in samples):
        raise ValueError("samples must be unsigned 8-bit")
    if len(table) != PATTERNS or any(not 0 <= e <= 255 for e in table):
        raise ValueError("a table has 64 unsigned 8-bit entries")
    if depth < 1:
        raise ValueError("survivor depth must be at least 1")


def _run_trellis(samples, table, depth, steps=None):
    _check_window(samples, table, depth)
    schedule = decision_schedule(depth)
    metrics = [0] * STATES

    # Entries for symbols before 0 are None, so a read of one fails loudly.
    survivors = [[None] * depth for _ in range(STATES)]
    decisions = {}

    for t, x in enumerate(samples):
        metrics_before = metrics
        branch = [branch_metric(x, e) for e in table]
        metrics = [0] * STATES
        winners = [0] * STATES
        new_survivors = [None] * STATES
        acs_ties = 0

        # Add, compare and select for each new state (b, c)
        for state in range(STATES):
            b, c = state >> 2, state & 3
            candidates = [(metrics_before[4 * a + b] + branch[16 * a + 4 * b + c]) % METRIC_MODULUS
                          for a in range(SYMBOLS)]
            winner = 0
            for a in range(1, SYMBOLS):
                if metric_less(candidates[a], candidates[winner]):
                    winner = a
            if any(candidates[a] == candidates[winner] for a in range(SYMBOLS) if a != winner):
                acs_ties += 1
            metrics[state] = candidates[winner]
            winners[state] = winner
            new_survivors[state] = survivors[4 * winner + b][1:] + [c]
        survivors = new_survivors

        # Find the best state
        best = 0
        for state in range(1, STATES):
            if metric_less(metrics[state], metrics[best]):
                best = state
        best_ties = sum(1 for state in range(STATES) if state != best and metrics[state] == metrics[best])

        # Read the decisions due at this step
        oldest = t - depth + 1
        decided = []
        for symbol in schedule.get(t, ()):
            value = survivors[best][symbol - oldest]
            decisions[symbol] = value
            decided.append((symbol, value))

        if steps is not None:
            steps.append(Step(t, x, metrics, winners, best, acs_ties, best_ties, decided))

    return [decisions[symbol] for symbol in range(FIRST_DECIDED, LAST_DECIDED + 1)]


def decode_window(samples, table, depth):
    return _run_trellis(samples, table, depth)


def decode_window_trace(samples, table, depth):
    steps = []
    decisions = _run_trellis(samples, table, depth, steps)
    return decisions, steps


# Count ties and wraparound of one window
WindowStatistics = namedtuple("WindowStatistics", "acs_ties best_ties wraps best_wraps")


def window_statistics(samples, table, depth):
    decisions, steps = decode_window_trace(samples, table, depth)
    return trace_statistics(steps, table)


def trace_statistics(steps, table):
    acs_ties = sum(step.acs_ties for step in steps)
    best_ties = sum(1 for step in steps if step.best_ties)

    # Follow the true metrics along the same winners
    true_metrics = [0] * STATES
    wraps = False
    best_wraps = False
    for step in steps:
        branch = [branch_metric(step.sample, e) for e in table]
        true_metrics = [true_metrics[4 * step.winners[state] + (state >> 2)]
                        + branch[16 * step.winners[state] + state]
                        for state in range(STATES)]
        if [m % METRIC_MODULUS for m in true_metrics] != step.metrics:
            raise AssertionError("modulo metrics disagree with true metrics at step %d" % step.step)
        wraps = wraps or max(true_metrics) >= METRIC_MODULUS
        best_wraps = best_wraps or min(true_metrics) >= METRIC_MODULUS
    return WindowStatistics(acs_ties, best_ties, wraps, best_wraps)


# Decision words and beats

def pack_words(decisions):
    if len(decisions) != DECIDED:
        raise ValueError("a window has %d decisions, got %d" % (DECIDED, len(decisions)))
    words = []
    for w in range(WORDS):
        word = 0
        for i in range(SYMBOLS_PER_WORD):
            word |= (decisions[SYMBOLS_PER_WORD * w + i] & 3) << (2 * i)
        words.append(word)
    return words


def unpack_words(words):
    return [(words[w] >> (2 * i)) & 3 for w in range(WORDS) for i in range(SYMBOLS_PER_WORD)]


def _pack_samples(samples, per_beat):
    if len(samples) != WINDOW_SAMPLES:
        raise ValueError("a window has %d samples, got %d" % (WINDOW_SAMPLES, len(samples)))
    beats = []
    for start in range(0, WINDOW_SAMPLES, per_beat):
        beat = 0
        for i in range(per_beat):
            beat |= (samples[start + i] & 0xFF) << (8 * i)
        beats.append(beat)
    return beats


def beats_of_window(samples):
    return _pack_samples(samples, SAMPLES_PER_BEAT)


# Tile feed beats: samples 4j to 4j + 3 in beat j
def feed_beats_of_window(samples):
    return _pack_samples(samples, FEED_SAMPLES_PER_BEAT)


def samples_of_beats(beats, per_beat=SAMPLES_PER_BEAT):
    return [(beat >> (8 * i)) & 0xFF for beat in beats for i in range(per_beat)]


# Status and engine enables

STATUS = 0x041
ENGINE_ENABLE = 0x047

STATUS_PENDING = 1 << 0
STATUS_REFUSED = 1 << 1
STATUS_DISCARDED = 1 << 2
STATUS_DROPPED = 1 << 3
STATUS_SWAP_VALID = 1 << 4
STATUS_OVERFLOW = 1 << 5
STATUS_STICKY = STATUS_REFUSED | STATUS_DISCARDED | STATUS_DROPPED | STATUS_OVERFLOW

ENGINES = 8
ALL_ENGINES = 0xFF

CORE_RESET = "rst_n"
REGISTER_RESET = "reg_rst_n"
BOTH_RESETS = "both"


def _check_reset(reset):
    if reset not in (CORE_RESET, REGISTER_RESET, BOTH_RESETS):
        raise ValueError("unknown reset %r" % (reset,))


def engine_enable_after_reset(enable, reset):
    _check_reset(reset)
    if reset == CORE_RESET:
        return enable & ALL_ENGINES
    return ALL_ENGINES


def status_after_reset(status, reset):
    _check_reset(reset)
    if reset == REGISTER_RESET:
        return status
    return 0


# Sticky flags of one core cycle
StatusEvents = namedtuple("StatusEvents", "refused restart_discards overflow_discards dropped_beats",
                          defaults=(False, 0, 0, 0))


def next_status(status, events=StatusEvents(), write=None):
    raised = 0
    if events.refused:
        raised |= STATUS_REFUSED
    if events.restart_discards or events.overflow_discards:
        raised |= STATUS_DISCARDED
    if events.dropped_beats or events.overflow_discards:
        raised |= STATUS_DROPPED
    if events.overflow_discards:
        raised |= STATUS_OVERFLOW

    # Clear on a written 1, and let an event in the same cycle win
    cleared = 0 if write is None else write & STATUS_STICKY
    return (status & ~cleared) | raised


# Input window rules
#
# With ring set, the rules keep the 32 ring slots and discard a window whose
# slot still holds an earlier one. The caller frees a slot with read() once the
# engine has read its window, as the feed model below does.

Cycle = namedtuple("Cycle", "valid start data reset", defaults=(0, 0, 0, False))
InputWindow = namedtuple("InputWindow", "q epoch first_cycle last_cycle samples outcome")
DroppedBeat = namedtuple("DroppedBeat", "cycle reason")

COMPLETE = "complete"
SHORT = "short"
LOST = "lost"
OPEN = "open"
LONG = "long"
NO_WINDOW = "no window"
OVERFLOW = "overflow"

RING_SLOTS = 32

# Beats in the cycle rst_n rises and in the 7 after it are ignored, since the
# first beat taken is at the earliest 8 cycles after the release.
RESET_RELEASE_CYCLES = 8


class InputRules:

    def __init__(self, release_cycles=RESET_RELEASE_CYCLES, ring=False):
        self.release_cycles = release_cycles
        self.ring = ring
        self.windows = []
        self.dropped = []
        self.ignored = []
        self.epoch = 0
        self.cycle_count = 0
        self.in_reset = False
        self.blocked = 0
        self._restart()

    def _restart(self):
        self.next_q = 0
        self.open = None
        self.overflowed = None
        self.seen_window = False
        self.slots = {}

    def _close(self, outcome, cycle):
        q, first, beats = self.open
        samples = samples_of_beats(beats)
        self.windows.append(InputWindow(q, self.epoch, first, cycle, samples, outcome))
        self.open = None
        if outcome == SHORT:
            self.read(q)

    def _close_overflowed(self, cycle):
        if self.overflowed is not None:
            q, first, beats = self.overflowed
            self.windows.append(InputWindow(q, self.epoch, first, cycle, samples_of_beats(beats), OVERFLOW))
            self.overflowed = None

    def slot_taken(self, q):
        return q % RING_SLOTS in self.slots

    # Free the slot of window q
    def read(self, q):
        slot = q % RING_SLOTS
        if self.slots.get(slot) == q:
            del self.slots[slot]

    def step(self, valid, start=0, data=0, reset=False):
        cycle = self.cycle_count
        self.cycle_count += 1

        # Lose the open window and restart numbering in reset. Complete windows
        # that are still inside the block are lost as well, which only the feed
        # model sees.
        if reset:
            if self.open is not None:
                self._close(LOST, cycle)
            self._close_overflowed(cycle)
            if not self.in_reset:
                self.epoch += 1
            self.in_reset = True
            self._restart()
            self.blocked = self.release_cycles
            if valid:
                self.ignored.append(cycle)
            return
        self.in_reset = False
        if self.blocked:
            self.blocked -= 1
            if valid:
                self.ignored.append(cycle)
            return
        if not valid:
            return

        # Open a window, discarding a short one
        if start:
            if self.open is not None:
                self._close(SHORT, cycle)
            self._close_overflowed(cycle)
            q = self.next_q
            self.next_q = (self.next_q + 1) & 0xFFFFFFFF
            self.seen_window = True

            # Discard the new window if its slot is still taken
            if self.ring and self.slot_taken(q):
                self.overflowed = (q, cycle, [data])
                self.dropped.append(DroppedBeat(cycle, OVERFLOW))
                return
            self.open = (q, cycle, [data])
            if self.ring:
                self.slots[q % RING_SLOTS] = q
        elif self.open is not None:
            self.open[2].append(data)
        elif self.overflowed is not None:
            self.overflowed[2].append(data)
            self.dropped.append(DroppedBeat(cycle, OVERFLOW))
            if len(self.overflowed[2]) == BEATS:
                self._close_overflowed(cycle)
            return
        else:
            self.dropped.append(DroppedBeat(cycle, LONG if self.seen_window else NO_WINDOW))
            return

        # Close a complete window
        if len(self.open[2]) == BEATS:
            self._close(COMPLETE, cycle)

    def finish(self):
        if self.open is not None:
            q, first, beats = self.open
            self.windows.append(InputWindow(q, self.epoch, first, None, samples_of_beats(beats), OPEN))
            self.open = None
        self._close_overflowed(None)
        return self.windows, self.dropped


InputResult = namedtuple("InputResult", "windows dropped ignored discard_count")


def _discards(windows):
    return sum(1 for window in windows if window.outcome in (SHORT, OVERFLOW))


def input_windows(cycles, release_cycles=RESET_RELEASE_CYCLES):
    rules = InputRules(release_cycles)
    for cycle in cycles:
        rules.step(*cycle)
    windows, dropped = rules.finish()
    return InputResult(windows, dropped, rules.ignored, _discards(windows))


# Sticky flags that an input result leaves, with no write to STATUS
def input_status(result, status=0):
    events = StatusEvents(restart_discards=sum(1 for window in result.windows if window.outcome == SHORT),
                          overflow_discards=sum(1 for window in result.windows if window.outcome == OVERFLOW),
                          dropped_beats=len(result.dropped))
    return next_status(status, events)


# Engine that takes a complete window
def dispatch(ready, enable):
    candidates = ready & enable & ALL_ENGINES
    if not candidates:
        return None
    return (candidates & -candidates).bit_length() - 1


# Feed scheduler and engines
#
# An engine's feed takes cycles_per_window cycles a window. It starts
# FEED_LATENCY cycles after the dispatch, or where the engine's previous window
# ends if that is later. The engine is ready again, and the window's ring slot
# free, once the last word is read into the prefetch buffer, READ_LEAD cycles
# before the feed ends. These cycles are only within a few of the RTL's, so
# compare the order, the engine and the discards with the model, not the cycles.
# The limit of 16 dispatched windows that the reorder buffer sets is left out.

# Dispatch to first beat, and four prefetch words of 16 cycles
FEED_LATENCY = 7
READ_LEAD = 64

DECIDED_WINDOW = "decided"
WAITING = "waiting"


class Feed:

    def __init__(self, rules, cycles_per_window=WINDOW_SAMPLES, enable=ALL_ENGINES):
        self.rules = rules
        self.cycles_per_window = cycles_per_window
        self.enable = enable & ALL_ENGINES
        self.taken = {}
        self.lost = set()
        self.seen = 0
        self._clear()

    def _clear(self):
        self.ready_at = [0] * ENGINES
        self.feed_end = [0] * ENGINES
        self.reading = [None] * ENGINES
        self.decoding = [[] for engine in range(ENGINES)]
        self.waiting = deque()

    def ready(self, cycle):
        return sum(1 << engine for engine in range(ENGINES) if self.ready_at[engine] <= cycle)

    def step(self, cycle, reset=False):
        # Lose the windows in the block in reset, keeping the enables
        if reset:
            self.lost.update(self.waiting)
            for engine in range(ENGINES):
                self.lost.update(index for index, end in self.decoding[engine] if end > cycle)
            self._clear()
            return

        # Free the slots of windows read out
        for engine, index in enumerate(self.reading):
            if index is not None and self.ready_at[engine] <= cycle:
                self.rules.read(self.rules.windows[index].q)
                self.reading[engine] = None

        # Hand the oldest waiting window out, one a cycle
        if self.waiting:
            engine = dispatch(self.ready(cycle), self.enable)
            if engine is not None:
                index = self.waiting.popleft()
                self.taken[index] = (engine, cycle)
                self.reading[engine] = index
                start = max(cycle + FEED_LATENCY, self.feed_end[engine])
                self.feed_end[engine] = start + self.cycles_per_window
                self.ready_at[engine] = self.feed_end[engine] - READ_LEAD
                self.decoding[engine] = [(held, end) for held, end in self.decoding[engine] if end > cycle]
                self.decoding[engine].append((index, self.feed_end[engine]))

    # Queue the windows that the input rules have completed
    def collect(self):
        while self.seen < len(self.rules.windows):
            if self.rules.windows[self.seen].outcome == COMPLETE:
                self.waiting.append(self.seen)
            self.seen += 1


FeedWindow = namedtuple("FeedWindow", "q epoch outcome engine dispatch_cycle")
FeedResult = namedtuple("FeedResult", "windows input")


# Run the input and the feed together. Each enable change (cycle, value) is a
# write of ENGINE_ENABLE that takes effect in that cycle, so a dispatch in the
# same cycle still goes by the value before it.
def feed_windows(cycles, enables=(), enable=ALL_ENGINES, cycles_per_window=WINDOW_SAMPLES,
                 release_cycles=RESET_RELEASE_CYCLES):
    rules = InputRules(release_cycles, ring=True)
    feed = Feed(rules, cycles_per_window, enable)
    changes = sorted(enables)
    position = 0
    for number, cycle in enumerate(cycles):
        cycle = Cycle(*cycle)
        feed.step(number, cycle.reset)
        rules.step(*cycle)
        feed.collect()
        while position < len(changes) and changes[position][0] <= number:
            feed.enable = changes[position][1] & ALL_ENGINES
            position += 1
    windows, dropped = rules.finish()
    feed.collect()

    # Give each window its outcome in the feed
    results = []
    for index, window in enumerate(windows):
        engine, dispatched = feed.taken.get(index, (None, None))
        if window.outcome != COMPLETE:
            outcome = window.outcome
        elif index in feed.lost:
            outcome = LOST
        elif engine is None:
            outcome = WAITING
        else:
            outcome = DECIDED_WINDOW
        results.append(FeedWindow(window.q, window.epoch, outcome, engine, dispatched))
    return FeedResult(results, InputResult(windows, dropped, rules.ignored, _discards(windows)))


# Parameter set in force for each window
#
# The sets are given in commit order with the SWAP_WINDOW value read after each
# swap. A swap that no window has followed yet has None. When two swaps complete
# with no dispatch between them, both report the same window and the later set wins.

def sets_in_force(committed, swap_windows, windows, initial=None):
    if len(committed) != len(swap_windows):
        raise ValueError("one SWAP_WINDOW value is needed for each committed set")
    if initial is None:
        initial = [0] * 18
    in_force = {}
    for q in windows:
        current = initial
        for values, first in zip(committed, swap_windows):
            if first is not None and first <= q:
                current = values
        in_force[q] = current
    return in_force
