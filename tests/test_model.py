# Reference model tests

import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mlse_model as model
import gen_cases

CASES = os.path.join(ROOT, "tests", "cases")


def progress(text):
    print("    " + text, flush=True)


# Plain Viterbi with unbounded metrics and a traceback, kept apart from the
# model's modulo metrics and register exchange.
def reference_decode(samples, table, depth):
    metrics = [0] * 16
    history = []
    largest = 0
    for x in samples:
        branch = [min(abs(x - e), 63) for e in table]
        new_metrics = []
        winners = []
        for state in range(16):
            b, c = state >> 2, state & 3
            candidates = [metrics[4 * a + b] + branch[16 * a + 4 * b + c] for a in range(4)]
            least = min(candidates)
            new_metrics.append(least)
            winners.append(candidates.index(least))
        metrics = new_metrics
        largest = max(largest, max(metrics))
        history.append((winners, metrics.index(min(metrics))))

    decisions = []
    for k in range(32, 480):
        t = min(k + depth - 1, 511)
        state = history[t][1]
        for step in range(t, k, -1):
            state = 4 * history[step][0][state] + (state >> 2)
        decisions.append(state & 3)
    return decisions, largest


def random_table(rng):
    fields = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(16)]
    taps = [(rng.randint(-400, 400), rng.randint(-400, 400)) for _ in range(2)]
    return model.field_table(fields, *taps)


def channel_window(rng, table, noise):
    symbols = [rng.randrange(4) for _ in range(514)]
    return [max(0, min(255, table[16 * symbols[t] + 4 * symbols[t + 1] + symbols[t + 2]]
                       + rng.randint(-noise, noise))) for t in range(512)]


class RegisterFormat(unittest.TestCase):

    def test_negative_values(self):
        self.assertEqual(model.pack_register(-1, -512), 0x020003FF)
        self.assertEqual(model.pack_register(-512, 511), 0x01FF0200)
        self.assertEqual(model.pack_register(5, -3), 0x03FD0005)
        self.assertEqual(model.unpack_register(0x020003FF), (-1, -512))
        self.assertEqual(model.unpack_register(0x01FF0200), (-512, 511))

    def test_bits_outside_fields_ignored(self):
        self.assertEqual(model.unpack_register(0xFFFFFFFF), (-1, -1))
        self.assertEqual(model.unpack_register(0xFC00FC00), (0, 0))

    def test_round_trip(self):
        for re in range(-512, 512, 37):
            for im in (-512, -1, 0, 1, 511):
                self.assertEqual(model.unpack_register(model.pack_register(re, im)), (re, im))

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            model.pack_register(512, 0)
        with self.assertRaises(ValueError):
            model.pack_register(0, -513)


class ExpectedIntensity(unittest.TestCase):

    def test_entry_by_hand(self):
        # Pattern 27 is a = 1, b = 2, c = 3: newest field F[11], previous F[6].
        # T0 F[11] = 500 (300 - 100i) = 150000 - 50000i
        # T1 F[6] = 300i (50 + 200i) = -60000 + 15000i
        # |90000 - 35000i|^2 = 9,325,000,000, plus 2^28 is 9,593,435,456
        # 17 x 2^29 = 9,126,805,504 and 18 x 2^29 = 9,663,676,416, so E = 17
        fields = [(0, 0)] * 16
        fields[11] = (300, -100)
        fields[6] = (50, 200)
        table = model.field_table(fields, (500, 0), (0, 300))
        self.assertEqual(table[27], 17)
        self.assertEqual(table[0], 0)

    def test_rounding_half_up(self):
        # 128 x 128 = 2^14, whose square 2^28 is exactly half of 2^29
        fields = [(0, 0)] * 16
        fields[1] = (128, 0)
        fields[2] = (127, 0)
        table = model.field_table(fields, (128, 0), (0, 0))
        self.assertEqual(table[1], 1)
        self.assertEqual(table[2], 0)

    def test_saturation(self):
        # (-512 - 512i)^2 = 2^19 i, so |z|^2 = 2^38 and the shift gives 512
        fields = [(-512, -512)] * 16
        table = model.field_table(fields, (-512, -512), (0, 0))
        self.assertEqual(set(table), {255})

    def test_tap_order(self):
        fields = [(0, 0)] * 16
        fields[4 * 1 + 2] = (200, 0)
        table = model.field_table(fields, (400, 0), (0, 0))
        for pattern in range(64):
            a, b, c = model.pattern_symbols(pattern)
            self.assertEqual(table[pattern] != 0, (b, c) == (1, 2), pattern)


class BranchMetric(unittest.TestCase):

    def test_values(self):
        self.assertEqual(model.branch_metric(40, 77), 37)
        self.assertEqual(model.branch_metric(77, 40), 37)
        self.assertEqual(model.branch_metric(10, 10), 0)
        self.assertEqual(model.branch_metric(0, 63), 63)
        self.assertEqual(model.branch_metric(0, 64), 63)
        self.assertEqual(model.branch_metric(255, 0), 63)


class HandTrellis(unittest.TestCase):

    # Table E[p] = 80 c + 8 a, samples 84, 170 and 0. The entries for c = 3
    # are limited to 255 but are far from every sample anyway.
    def test_three_steps(self):
        table = [min(255, 80 * (p & 3) + 8 * (p >> 4)) for p in range(64)]
        samples = [84, 170, 0] + [0] * 509
        decisions, steps = model.decode_window_trace(samples, table, 32)

        # Step 0: for c = 1 the branch metrics are 4, 4, 12, 20 (tie a = 0 and 1),
        # for c = 0 they are 63, 63, 63, 60, and c = 2 and 3 saturate for every a.
        self.assertEqual(steps[0].metrics, [60, 4, 63, 63] * 4)
        self.assertEqual(steps[0].winners, [3, 0, 0, 0] * 4)
        self.assertEqual(steps[0].best_state, 1)
        self.assertEqual(steps[0].best_ties, 3)

        # Step 1: only c = 2 has distinct branch metrics (10, 2, 6, 14)
        self.assertEqual(steps[1].metrics, [123, 123, 62, 123, 67, 67, 6, 67,
                                            126, 126, 65, 126, 126, 126, 65, 126])
        self.assertEqual(steps[1].winners, [0, 0, 1, 0] * 4)
        self.assertEqual(steps[1].best_state, 6)

        # Step 2: a = 1 wins everywhere because its step-0 metric of 4 is least
        self.assertEqual(steps[2].metrics, [75, 130, 130, 130, 75, 130, 130, 130,
                                            14, 69, 69, 69, 75, 130, 130, 130])
        self.assertEqual(steps[2].winners, [1] * 16)
        self.assertEqual(steps[2].best_state, 8)


class ModuloTrellis(unittest.TestCase):

    def test_matches_unbounded_metrics(self):
        rng = random.Random(7)
        wrapped = 0
        count = 0
        for depth in (24, 32, 33, 34, 40):
            for trial in range(4):
                table = random_table(rng)
                samples = channel_window(rng, table, 6 + 8 * trial)
                expected, largest = reference_decode(samples, table, depth)
                self.assertEqual(model.decode_window(samples, table, depth), expected,
                                 "depth %d trial %d" % (depth, trial))
                wrapped += largest >= 512
                count += 1
        progress("%d windows agree, %d of them with metrics past 512" % (count, wrapped))
        self.assertGreater(wrapped, count // 2)

    def test_metrics_wrap(self):
        rng = random.Random(3)
        table = random_table(rng)
        samples = [rng.randrange(256) for _ in range(512)]
        statistics = model.window_statistics(samples, table, 32)
        self.assertTrue(statistics.wraps)
        self.assertTrue(statistics.best_wraps)


class Ties(unittest.TestCase):

    def test_acs_tie_goes_to_lowest_predecessor(self):
        # a = 2 and a = 3 both match the sample, a = 0 and a = 1 are far away
        table = [(100, 100, 10, 10)[p >> 4] for p in range(64)]
        decisions, steps = model.decode_window_trace([10] * 512, table, 32)
        self.assertEqual(steps[0].winners, [2] * 16)
        self.assertEqual(steps[0].acs_ties, 16)

    def test_best_state_tie_goes_to_lowest_state(self):
        # States (b, 1) and (b, 3) share the least metric
        table = [(50, 0, 50, 0)[p & 3] for p in range(64)]
        decisions, steps = model.decode_window_trace([0] * 512, table, 32)
        self.assertEqual(steps[0].best_state, 1)
        self.assertEqual(steps[0].best_ties, 7)

    def test_all_equal(self):
        decisions, steps = model.decode_window_trace([0] * 512, [0] * 64, 32)
        self.assertEqual(decisions, [0] * 448)
        self.assertTrue(all(step.best_state == 0 for step in steps))

    def test_twin_levels_decide_the_lower(self):
        # Levels 1 and 2 share every field, so every tie between them goes to 1
        rng = random.Random(11)
        table = model.field_table(gen_cases.TIE_FIELDS, *gen_cases.TIE_TAPS)
        for trial in range(3):
            samples = channel_window(rng, table, 3)
            decisions = model.decode_window(samples, table, 32)
            self.assertNotIn(2, decisions)
            self.assertIn(1, decisions)
            self.assertEqual(decisions, reference_decode(samples, table, 32)[0])


class DecisionSchedule(unittest.TestCase):

    def test_one_read_per_step_up_to_33(self):
        for depth in (24, 32, 33):
            schedule = model.decision_schedule(depth)
            self.assertTrue(all(len(symbols) == 1 for symbols in schedule.values()), depth)
            self.assertEqual(schedule[depth + 31], [32])

    def test_last_step_reads_the_rest_above_33(self):
        for depth in (34, 36, 40):
            schedule = model.decision_schedule(depth)
            self.assertEqual(schedule[511], list(range(512 - depth, 480)))
            self.assertEqual(len(schedule[511]), depth - 32)
            self.assertEqual(schedule[510], [512 - depth - 1])

    def test_step_511_reads_match_traceback(self):
        rng = random.Random(5)
        table = random_table(rng)
        samples = channel_window(rng, table, 20)
        decisions, steps = model.decode_window_trace(samples, table, 40)
        self.assertEqual([symbol for symbol, value in steps[511].decided], list(range(472, 480)))
        self.assertEqual(decisions, reference_decode(samples, table, 40)[0])


class Packing(unittest.TestCase):

    def test_word_order(self):
        decisions = [0] * 448
        decisions[0] = 3
        decisions[31] = 1
        decisions[32] = 2
        decisions[447] = 3
        words = model.pack_words(decisions)
        self.assertEqual(len(words), 14)
        self.assertEqual(words[0], 0x4000000000000003)
        self.assertEqual(words[1], 0x2)
        self.assertEqual(words[13], 0xC000000000000000)
        self.assertEqual(model.unpack_words(words), decisions)

    def test_beat_order(self):
        samples = [0] * 512
        samples[0] = 0x11
        samples[15] = 0xAB
        samples[16] = 0x22
        samples[511] = 0xFF
        beats = model.beats_of_window(samples)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0], 0xAB << 120 | 0x11)
        self.assertEqual(beats[1], 0x22)
        self.assertEqual(beats[31], 0xFF << 120)
        self.assertEqual(model.samples_of_beats(beats), samples)

    def test_feed_beat_order(self):
        samples = list(range(256)) * 2
        beats = model.feed_beats_of_window(samples)
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[0], 0x03020100)
        self.assertEqual(beats[127], 0xFFFEFDFC)


def window_cycles(q_seed, beats=32, start=True, gap=0):
    cycles = []
    for b in range(beats):
        cycles.append(model.Cycle(1, int(start and b == 0), q_seed << 8 | b))
        cycles.extend([model.Cycle(0)] * gap)
    return cycles


class InputRules(unittest.TestCase):

    def test_complete_windows_with_gaps(self):
        result = model.input_windows(window_cycles(1) + window_cycles(2, gap=3))
        self.assertEqual([(w.q, w.outcome) for w in result.windows], [(0, "complete"), (1, "complete")])
        self.assertEqual(model.samples_of_beats([1 << 8 | b for b in range(32)]), result.windows[0].samples)
        self.assertEqual(result.dropped, [])

    def test_short_window(self):
        cycles = window_cycles(1, beats=31) + window_cycles(2)
        result = model.input_windows(cycles)
        self.assertEqual([(w.q, w.outcome) for w in result.windows], [(0, "short"), (1, "complete")])
        self.assertEqual(result.discard_count, 1)
        self.assertEqual(len(result.windows[0].samples), 31 * 16)

    def test_long_window(self):
        cycles = window_cycles(1, beats=34) + window_cycles(2)
        result = model.input_windows(cycles)
        self.assertEqual([(w.q, w.outcome) for w in result.windows], [(0, "complete"), (1, "complete")])
        self.assertEqual(result.dropped, [model.DroppedBeat(32, "long"), model.DroppedBeat(33, "long")])
        self.assertEqual(result.discard_count, 0)

    def test_no_start(self):
        cycles = window_cycles(1, start=False) + window_cycles(2)
        result = model.input_windows(cycles)
        self.assertEqual([(w.q, w.outcome) for w in result.windows], [(0, "complete")])
        self.assertEqual(len(result.dropped), 32)
        self.assertTrue(all(beat.reason == "no window" for beat in result.dropped))

    def test_start_without_valid_ignored(self):
        cycles = [model.Cycle(0, 1, 0)] + window_cycles(1)
        result = model.input_windows(cycles)
        self.assertEqual([(w.q, w.outcome) for w in result.windows], [(0, "complete")])

    def test_reset(self):
        # The open window is lost, beats in reset and in the release cycles are
        # ignored, and numbering starts again from 0.
        cycles = window_cycles(1) + window_cycles(2, beats=10)
        cycles += [model.Cycle(1, 1, 0, True)] * 16
        cycles += [model.Cycle(1, 1, 0)] * 8
        cycles += window_cycles(3)
        result = model.input_windows(cycles)
        outcomes = [(w.q, w.epoch, w.outcome) for w in result.windows]
        self.assertEqual(outcomes, [(0, 0, "complete"), (1, 0, "lost"), (0, 1, "complete")])
        self.assertEqual(len(result.ignored), 24)

    def test_open_at_end(self):
        result = model.input_windows(window_cycles(1, beats=5))
        self.assertEqual([(w.q, w.outcome) for w in result.windows], [(0, "open")])


def paced_cycles(count, period, first_seed=0):
    cycles = []
    for i in range(count):
        cycles += window_cycles(first_seed + i) + [model.Cycle(0)] * (period - 32)
    return cycles


def outcomes_of(windows):
    counts = {}
    for window in windows:
        counts[window.outcome] = counts.get(window.outcome, 0) + 1
    return counts


class RegisterResets(unittest.TestCase):

    def test_addresses_and_bits(self):
        self.assertEqual(model.STATUS, 0x041)
        self.assertEqual(model.ENGINE_ENABLE, 0x047)
        self.assertEqual(model.STATUS_OVERFLOW, 0x20)
        self.assertEqual(model.STATUS_STICKY, 0x2E)

    def test_engine_enable_after_each_reset(self):
        self.assertEqual(model.engine_enable_after_reset(0x5A, "rst_n"), 0x5A)
        self.assertEqual(model.engine_enable_after_reset(0x00, "rst_n"), 0x00)
        self.assertEqual(model.engine_enable_after_reset(0x5A, "reg_rst_n"), 0xFF)
        self.assertEqual(model.engine_enable_after_reset(0x00, "both"), 0xFF)
        with self.assertRaises(ValueError):
            model.engine_enable_after_reset(0x5A, "scan")

    def test_status_after_each_reset(self):
        flags = model.STATUS_OVERFLOW | model.STATUS_DISCARDED | model.STATUS_PENDING
        self.assertEqual(model.status_after_reset(flags, "rst_n"), 0)
        self.assertEqual(model.status_after_reset(flags, "reg_rst_n"), flags)
        self.assertEqual(model.status_after_reset(flags, "both"), 0)


class StatusFlags(unittest.TestCase):

    def test_restart_sets_discarded_only(self):
        events = model.StatusEvents(restart_discards=1)
        self.assertEqual(model.next_status(0, events), model.STATUS_DISCARDED)

        # A short window through the input rules
        result = model.input_windows(window_cycles(1, beats=31) + window_cycles(2))
        self.assertEqual(model.input_status(result), model.STATUS_DISCARDED)

        # And with the ring and engines behind it
        result = model.feed_windows(window_cycles(1, beats=31) + window_cycles(2) + [model.Cycle(0)] * 8)
        self.assertEqual([w.outcome for w in result.windows], ["short", "decided"])
        self.assertEqual(model.input_status(result.input), model.STATUS_DISCARDED)

    def test_overflow_sets_discarded_dropped_and_overflow(self):
        events = model.StatusEvents(overflow_discards=1)
        expected = model.STATUS_DISCARDED | model.STATUS_DROPPED | model.STATUS_OVERFLOW
        self.assertEqual(model.next_status(0, events), expected)

    def test_dropped_beat_and_refusal(self):
        self.assertEqual(model.next_status(0, model.StatusEvents(dropped_beats=1)), model.STATUS_DROPPED)
        self.assertEqual(model.next_status(0, model.StatusEvents(refused=True)), model.STATUS_REFUSED)

    def test_write_one_clears_and_zero_keeps(self):
        for bit in (1, 2, 3, 5):
            flag = 1 << bit
            self.assertEqual(model.next_status(flag, write=flag), 0, bit)
            self.assertEqual(model.next_status(flag, write=0x3F & ~flag), flag, bit)

    def test_event_wins_over_clear(self):
        cases = [(model.STATUS_REFUSED, model.StatusEvents(refused=True)),
                 (model.STATUS_DISCARDED, model.StatusEvents(restart_discards=1)),
                 (model.STATUS_DROPPED, model.StatusEvents(dropped_beats=3)),
                 (model.STATUS_OVERFLOW, model.StatusEvents(overflow_discards=1))]
        for flag, events in cases:
            self.assertTrue(model.next_status(flag, events, write=flag) & flag, flag)
            self.assertTrue(model.next_status(0, events, write=0x3F) & flag, flag)

    def test_overflow_leaves_bits_0_to_4(self):
        for low in range(32):
            # Clear OVERFLOW alone
            self.assertEqual(model.next_status(low | model.STATUS_OVERFLOW, write=model.STATUS_OVERFLOW), low)

            # Overflow adds DISCARDED and DROPPED and keeps the rest
            status = model.next_status(low, model.StatusEvents(overflow_discards=2))
            self.assertEqual(status & 0x1F, low | model.STATUS_DISCARDED | model.STATUS_DROPPED, low)
            self.assertTrue(status & model.STATUS_OVERFLOW)

        # PENDING and SWAP_VALID are not write-1-to-clear
        both = model.STATUS_PENDING | model.STATUS_SWAP_VALID
        self.assertEqual(model.next_status(both, write=0x3F), both)


class Dispatch(unittest.TestCase):

    def test_lowest_ready_and_enabled(self):
        self.assertEqual(model.dispatch(0b10100110, 0xFF), 1)
        self.assertEqual(model.dispatch(0b10100110, 0b11111100), 2)
        self.assertEqual(model.dispatch(0xFF, 0x80), 7)
        for ready in range(256):
            for enable in range(0, 256, 5):
                engines = [e for e in range(8) if ready >> e & 1 and enable >> e & 1]
                self.assertEqual(model.dispatch(ready, enable), engines[0] if engines else None)

    def test_none_without_candidate(self):
        self.assertIsNone(model.dispatch(0, 0xFF))
        self.assertIsNone(model.dispatch(0xFF, 0))
        self.assertIsNone(model.dispatch(0x0F, 0xF0))


class RingOverflow(unittest.TestCase):

    def run_rules(self, cycles, read_at=None):
        rules = model.InputRules(ring=True)
        for number, cycle in enumerate(cycles):
            if read_at and number in read_at:
                rules.read(read_at[number])
            rules.step(*cycle)
        windows, dropped = rules.finish()
        return windows, dropped

    def test_no_slot_information_keeps_results(self):
        result = model.input_windows(paced_cycles(40, 32))
        self.assertEqual(outcomes_of(result.windows), {"complete": 40})
        self.assertEqual(result.discard_count, 0)
        self.assertEqual(result.dropped, [])

    def test_taken_slot_discards_window(self):
        windows, dropped = self.run_rules(paced_cycles(34, 32))
        self.assertEqual([w.outcome for w in windows], ["complete"] * 32 + ["overflow"] * 2)
        self.assertEqual([w.q for w in windows[32:]], [32, 33])
        self.assertEqual(len(dropped), 64)
        self.assertTrue(all(beat.reason == "overflow" for beat in dropped))
        self.assertEqual(dropped[0].cycle, 32 * 32)

    def test_read_slot_takes_window(self):
        windows, dropped = self.run_rules(paced_cycles(34, 32), read_at={1000: 0})
        self.assertEqual([w.outcome for w in windows[32:]], ["complete", "overflow"])
        self.assertEqual(len(dropped), 32)

    def test_restart_frees_its_slot(self):
        cycles = window_cycles(0, beats=10) + paced_cycles(33, 32, 1)
        windows, dropped = self.run_rules(cycles)
        self.assertEqual(windows[0].outcome, "short")
        self.assertEqual(windows[32].q, 32)
        self.assertEqual(windows[32].outcome, "complete")
        self.assertEqual(windows[33].outcome, "overflow")

    def test_start_during_overflowed_window(self):
        # The overflowed window's beats are dropped up to the next start, which
        # discards nothing more
        cycles = paced_cycles(32, 32) + window_cycles(32, beats=12) + window_cycles(33)
        rules = model.InputRules(ring=True)
        for number, cycle in enumerate(cycles):
            if number == 32 * 32 + 5:
                rules.read(1)
            rules.step(*cycle)
        windows, dropped = rules.finish()
        self.assertEqual([(w.q, w.outcome) for w in windows[32:]], [(32, "overflow"), (33, "complete")])
        self.assertEqual(len(dropped), 12)
        result = model.InputResult(windows, dropped, rules.ignored, 1)
        self.assertEqual(model.input_status(result),
                         model.STATUS_DISCARDED | model.STATUS_DROPPED | model.STATUS_OVERFLOW)

    def test_reset_frees_every_slot(self):
        cycles = paced_cycles(32, 32) + [model.Cycle(0, 0, 0, True)] * 16 + [model.Cycle(0)] * 8
        cycles += paced_cycles(32, 32)
        windows, dropped = self.run_rules(cycles)
        self.assertEqual(outcomes_of(windows), {"complete": 64})
        self.assertEqual(windows[-1].epoch, 1)


class FeedModel(unittest.TestCase):

    def dispatched(self, result):
        return [w for w in result.windows if w.engine is not None]

    def test_lowest_engine_takes_each_window(self):
        # Spaced out, engine 0 is always ready again
        result = model.feed_windows(paced_cycles(10, 1000))
        self.assertEqual([w.engine for w in result.windows], [0] * 10)

        # At the full rate the engines take windows in turn
        result = model.feed_windows(paced_cycles(24, 64) + [model.Cycle(0)] * 600)
        self.assertEqual([w.engine for w in result.windows], list(range(8)) * 3)
        self.assertEqual(outcomes_of(result.windows), {"decided": 24})

    def test_masked_engine_never_takes(self):
        result = model.feed_windows(paced_cycles(64, 64) + [model.Cycle(0)] * 600, enable=0xF7)
        self.assertEqual(outcomes_of(result.windows), {"decided": 64})
        self.assertNotIn(3, [w.engine for w in result.windows])

        # Random writes of ENGINE_ENABLE: a dispatch goes by the value before a
        # write in its own cycle
        rng = random.Random(13)
        changes = [(cycle, rng.randrange(1, 256)) for cycle in range(0, 12000, 157)]
        result = model.feed_windows(paced_cycles(150, 70) + [model.Cycle(0)] * 4000, changes)
        checked = 0
        for window in self.dispatched(result):
            enable = 0xFF
            for cycle, value in changes:
                if cycle < window.dispatch_cycle:
                    enable = value
            self.assertTrue(enable >> window.engine & 1, window)
            checked += 1
        progress("%d dispatches under %d enable writes" % (checked, len(changes)))
        self.assertGreater(checked, 100)

    def test_write_in_dispatch_cycle(self):
        # Window 0 completes at cycle 31 and is dispatched at cycle 32
        before = model.feed_windows(window_cycles(0) + [model.Cycle(0)] * 10, [(32, 0x02)])
        after = model.feed_windows(window_cycles(0) + [model.Cycle(0)] * 10, [(31, 0x02)])
        self.assertEqual((before.windows[0].engine, before.windows[0].dispatch_cycle), (0, 32))
        self.assertEqual((after.windows[0].engine, after.windows[0].dispatch_cycle), (1, 32))

    def test_disabled_engine_finishes_its_window(self):
        # Only engine 5 is enabled; it is disabled while it decodes window 0
        cycles = paced_cycles(2, 64) + [model.Cycle(0)] * 2000
        result = model.feed_windows(cycles, [(100, 0x00), (1500, 0x20)], enable=0x20)
        first, second = result.windows
        self.assertEqual((first.outcome, first.engine, first.dispatch_cycle), ("decided", 5, 32))
        self.assertEqual((second.outcome, second.engine, second.dispatch_cycle), ("decided", 5, 1501))

    def test_seven_engines_at_quarter_lane_rate(self):
        capacity = 7 * 448 / 512
        demand = 448 / 75
        self.assertGreater(capacity, demand)
        self.assertGreater(demand, 5.90)
        result = model.feed_windows(paced_cycles(200, 75) + [model.Cycle(0)] * 1000, enable=0xF7)
        self.assertEqual(outcomes_of(result.windows), {"decided": 200})
        self.assertNotIn(3, [w.engine for w in result.windows])

        # The backlog stays under one window
        waits = [w.dispatch_cycle - (75 * w.q + 31) for w in result.windows]
        self.assertLess(max(waits), 75)
        span = result.windows[-1].dispatch_cycle - result.windows[0].dispatch_cycle
        figure = 199 * 448 / span
        progress("capacity %.3f, demand %.3f, decided %.3f per cycle" % (capacity, demand, figure))
        self.assertAlmostEqual(figure, demand, delta=0.01)

    def test_eight_engines_at_full_rate(self):
        result = model.feed_windows(paced_cycles(216, 64) + [model.Cycle(0)] * 1000)
        self.assertEqual(outcomes_of(result.windows), {"decided": 216})

    def test_seven_engines_at_full_rate_overflow(self):
        result = model.feed_windows(paced_cycles(216, 64) + [model.Cycle(0)] * 3000, enable=0xF7)
        overflowed = [w.q for w in result.windows if w.outcome == "overflow"]
        progress("%d of 216 windows discarded for overflow" % len(overflowed))
        self.assertGreater(len(overflowed), 0)
        self.assertEqual(result.input.discard_count, len(overflowed))
        self.assertEqual(model.input_status(result.input),
                         model.STATUS_DISCARDED | model.STATUS_DROPPED | model.STATUS_OVERFLOW)
        decided = [w for w in result.windows if w.outcome == "decided"]
        self.assertEqual(len(decided), 216 - len(overflowed))
        self.assertNotIn(3, [w.engine for w in decided])

    def run_disabled(self, enabled_window):
        enabled_at = 64 * enabled_window
        cycles = paced_cycles(enabled_window + 64, 64) + [model.Cycle(0)] * 3000
        result = model.feed_windows(cycles, [(enabled_at, 0xFF)], enable=0x00)
        windows = result.windows

        # 32 windows wait and those after them find their slots taken
        self.assertEqual([w.outcome for w in windows[:32]], ["decided"] * 32)
        self.assertTrue(all(w.dispatch_cycle > enabled_at for w in windows[:32]))
        self.assertEqual(outcomes_of(windows[32:enabled_window]), {"overflow": enabled_window - 32})
        self.assertTrue(model.input_status(result.input) & model.STATUS_OVERFLOW)

        # The waiting windows go out in order of q once the engines are enabled
        cycles_of_dispatch = [w.dispatch_cycle for w in windows[:32]]
        self.assertEqual(cycles_of_dispatch, sorted(cycles_of_dispatch))
        self.assertEqual([w.engine for w in windows[:8]], list(range(8)))

        # Discards go on after the enable, then stop for good
        last = max(w.q for w in windows if w.outcome == "overflow")
        self.assertTrue(all(w.outcome == "decided" for w in windows[last + 1:]))
        progress("enabled at window %d: the last overflow starts %d cycles after the enable"
                 % (enabled_window, 64 * last - enabled_at))
        return 64 * last - enabled_at

    def test_every_engine_disabled(self):
        # Enabled as the input reaches the oldest waiting window's slot, the
        # discards last until the backlog is read out, about 4 x 512 cycles
        after = self.run_disabled(64)
        self.assertGreater(after, 3 * 512)
        self.assertLessEqual(after, 4 * 512 + 64)

    def test_every_engine_disabled_mid_ring(self):
        # Halfway round the ring, the input reaches the slots read out first
        # after 16 windows, so the discards end sooner
        after = self.run_disabled(48)
        self.assertEqual(after, (63 - 48) * 64)
        self.assertLess(after, 2 * 512)

    def test_pause_at_full_rate(self):
        # Disable every engine as window 10 starts and enable them as window 48
        # starts, 52 windows at one per 64 cycles
        for offset in (0, 16, 31):
            changes = [(640 + offset, 0x00), (48 * 64 + offset, 0xFF)]
            result = model.feed_windows(paced_cycles(52, 64) + [model.Cycle(0)] * 4000, changes)
            windows = result.windows
            waited = [w.q for w in windows if w.outcome == "decided" and w.dispatch_cycle > 48 * 64]
            self.assertEqual(waited, list(range(10, 42)), offset)
            self.assertEqual([w.q for w in windows if w.outcome == "overflow"], list(range(42, 52)), offset)
            self.assertEqual(result.input.discard_count, 10)
        progress("windows 10 to 41 waited and 42 to 51 were discarded")

    def test_core_reset_keeps_enables(self):
        cycles = paced_cycles(20, 64) + [model.Cycle(0, 0, 0, True)] * 16 + [model.Cycle(0)] * 8
        cycles += paced_cycles(20, 64) + [model.Cycle(0)] * 1000
        result = model.feed_windows(cycles, enable=0x7F)
        first = result.windows[:20]
        second = result.windows[20:]
        self.assertEqual([w.q for w in second], list(range(20)))
        self.assertTrue(all(w.epoch == 1 for w in second))
        self.assertIn("lost", [w.outcome for w in first])
        self.assertEqual(outcomes_of(second), {"decided": 20})
        self.assertNotIn(7, [w.engine for w in result.windows if w.engine is not None])

        # Waiting windows are lost as well as the one in the engine
        cycles = paced_cycles(6, 64) + [model.Cycle(0, 0, 0, True)] * 16 + [model.Cycle(0)] * 600
        result = model.feed_windows(cycles, enable=0x01)
        self.assertEqual([w.outcome for w in result.windows], ["lost"] * 6)
        self.assertEqual([w.engine for w in result.windows], [0] + [None] * 5)


class ParameterSwaps(unittest.TestCase):

    def test_sets_by_window(self):
        first, second, third = ["A"] * 18, ["B"] * 18, ["C"] * 18
        in_force = model.sets_in_force([first, second, third], [3, 7, 7], range(10))
        self.assertEqual(in_force[0], [0] * 18)
        self.assertEqual(in_force[2], [0] * 18)
        self.assertIs(in_force[3], first)
        self.assertIs(in_force[6], first)
        self.assertIs(in_force[7], third)

    def test_swap_not_yet_followed(self):
        in_force = model.sets_in_force([["A"]], [None], range(4))
        self.assertEqual(set(map(tuple, in_force.values())), {(0,) * 18})


def read_hex(name):
    with open(os.path.join(CASES, name)) as source:
        first = source.readline()
        lines = [line.strip() for line in source if line.strip()]
    return first, lines


class CaseFiles(unittest.TestCase):

    def test_headers_and_sizes(self):
        sizes = {"windows.hex": (64 * 32, 32), "params.hex": (6 * 18, 8),
                 "expect.hex": (6 * 64 * 14, 16), "tables.hex": (6 * 64, 2)}
        for name, (count, digits) in sizes.items():
            first, lines = read_hex(name)
            self.assertTrue(first.startswith("// Generated by model/gen_cases.py"), name)
            self.assertEqual(len(lines), count, name)
            self.assertTrue(all(len(line) == digits for line in lines), name)

    def test_tables_and_words_follow_parameters(self):
        first, params = read_hex("params.hex")
        depth = int(first.split("SURVIVOR_DEPTH")[1].split(".")[0])
        tables = [int(line, 16) for line in read_hex("tables.hex")[1]]
        beats = [int(line, 16) for line in read_hex("windows.hex")[1]]
        expect = [int(line, 16) for line in read_hex("expect.hex")[1]]
        self.assertEqual(params[:18], ["00000000"] * 18)
        for s in range(6):
            table = model.table_of_registers([int(value, 16) for value in params[18 * s:18 * s + 18]])
            self.assertEqual(tables[64 * s:64 * s + 64], table, "set %d" % s)
            for w in (0, 31, 47, 63):
                samples = model.samples_of_beats(beats[32 * w:32 * w + 32])
                words = model.pack_words(model.decode_window(samples, table, depth))
                start = 14 * (64 * s + w)
                self.assertEqual(expect[start:start + 14], words, "set %d window %d" % (s, w))
        progress("case files checked at depth %d" % depth)

    def test_depth_from_source(self):
        with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as source:
            source.write("module mlse_tile #(\n  parameter int unsigned SURVIVOR_DEPTH = 36\n) ();\n")
        try:
            self.assertEqual(gen_cases.rtl_depth(source.name), 36)
        finally:
            os.unlink(source.name)
        self.assertIsNone(gen_cases.rtl_depth(os.path.join(ROOT, "no_such_file.sv")))


if __name__ == "__main__":
    unittest.main(verbosity=2)
