# Input unit tests: pilots, sequence checks and the tone buffer

import sys
import unittest
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import dmap_model as dm  # noqa: E402
import gen_cases as gc  # noqa: E402

ENTRIES = [gc.ru_entry(24, 4, symbols=3), gc.ru_entry(48, 6, two_stream=True, symbols=3)]


def build(counts, seed=5):
    rng = np.random.default_rng(seed)
    symbols = gc.packets(ENTRIES, counts, rng)
    return symbols, [pilot for pilot, _ in symbols]


def run(det, pilots):
    return dm.Model(ENTRIES).run(det, pilots)


def copy_beats(symbols):
    return [[replace(beat) for beat in beats] for _, beats in symbols]


def packed(result):
    return [beat.pack() for beat in result.beats]


class PilotTest(unittest.TestCase):
    def test_each_symbol_takes_its_own_pilot(self):
        symbols, pilots = build([3, 2])
        result = run(gc.flatten(symbols), pilots)
        self.assertEqual(result.symbol_pilots, pilots)
        self.assertEqual(result.status, 0)

    def test_pilot_sent_twice(self):
        symbols, pilots = build([3, 2])
        sent = pilots[:2] + [pilots[1]] + pilots[2:]
        result = run(gc.flatten(symbols), sent)
        self.assertEqual(result.symbol_pilots, [pilots[0], pilots[1], pilots[1], pilots[3], pilots[4]])
        self.assertEqual(result.status, dm.PILOT_EXTRA)

    def test_pilot_missing(self):
        symbols, pilots = build([3, 2])
        sent = pilots[:2] + pilots[3:]
        result = run(gc.flatten(symbols), sent)
        self.assertEqual(result.symbol_pilots, [pilots[0], pilots[1], pilots[1], pilots[3], pilots[4]])
        self.assertEqual(result.status, dm.PILOT_MISSING)

    def test_several_extra_pilots_are_discarded(self):
        symbols, pilots = build([1, 1])
        extra = replace(pilots[0], first=False)
        result = run(gc.flatten(symbols), [pilots[0], extra, extra, pilots[1]])
        self.assertEqual(result.symbol_pilots, pilots)
        self.assertEqual(result.status, dm.PILOT_EXTRA)

    def test_late_pilot_uses_wrong_phase_only(self):
        symbols, pilots = build([3])
        good = run(gc.flatten(symbols), pilots)
        late = run(gc.flatten(symbols), pilots[:2] + [pilots[1]])
        self.assertEqual(packed(good)[:len(packed(good)) * 2 // 3], packed(late)[:len(packed(good)) * 2 // 3])
        self.assertNotEqual(packed(good), packed(late))

    def test_missing_pilot_stalls_the_model(self):
        symbols, pilots = build([2])
        with self.assertRaises(ValueError):
            run(gc.flatten(symbols), pilots[:1])


class SequenceTest(unittest.TestCase):
    def test_stream_error_leaves_data(self):
        symbols, pilots = build([2])
        good = run(gc.flatten(symbols), pilots)
        beats = copy_beats(symbols)
        beats[0][3].stream = (1, 1)
        bad = run([beat for group in beats for beat in group], pilots)
        self.assertEqual(bad.status, dm.STREAM_ERR)
        self.assertEqual(packed(good), packed(bad))

    def test_falling_subcarrier(self):
        symbols, pilots = build([2])
        beats = copy_beats(symbols)
        beats[1][2].tone = (beats[1][1].tone[0], beats[1][2].tone[1])
        result = run([beat for group in beats for beat in group], pilots)
        self.assertEqual(result.status, dm.TONE_ERR)
        self.assertFalse(any(beat.stale for beat in result.beats))

    def test_ranges_and_streams_are_checked_apart(self):
        symbols, pilots = build([1])
        result = run(gc.flatten(symbols), pilots)
        # the second range starts below the end of the first, and stream 1 repeats stream 0
        self.assertEqual(result.status, 0)

    def test_early_end_of_symbol(self):
        symbols, pilots = build([3])
        good = run(gc.flatten(symbols), pilots)
        beats = copy_beats(symbols)
        beats[1] = beats[1][:20]
        beats[1][-1].eos = True
        result = run([beat for group in beats for beat in group], pilots)
        self.assertEqual(result.status, dm.TONE_ERR)
        self.assertEqual(result.symbol_beats, good.symbol_beats)
        per_symbol = good.symbol_beats[0]
        stale = [beat.stale for beat in result.beats]
        self.assertFalse(any(stale[:per_symbol]))
        self.assertTrue(any(stale[per_symbol:2 * per_symbol]))
        self.assertFalse(any(stale[2 * per_symbol:]))
        self.assertEqual(packed(good)[2 * per_symbol:], packed(result)[2 * per_symbol:])
        for old, new in zip(good.beats[per_symbol:2 * per_symbol], result.beats[per_symbol:]):
            if not new.stale:
                self.assertEqual(old.pack(), new.pack())

    def test_extra_beat_is_dropped(self):
        symbols, pilots = build([2])
        good = run(gc.flatten(symbols), pilots)
        beats = copy_beats(symbols)
        beats[0][-1].eos = False
        beats[0].append(replace(beats[0][-1], eos=True, i=(100, 100)))
        result = run([beat for group in beats for beat in group], pilots)
        self.assertEqual(result.status, dm.TONE_ERR)
        self.assertEqual(packed(good), packed(result))

    def test_packet_start_drops_a_partial_symbol(self):
        symbols, pilots = build([2, 1])
        good = run(gc.flatten(symbols), pilots)
        beats = copy_beats(symbols)
        beats[1] = beats[1][:4]
        result = run([beat for group in beats for beat in group], pilots)
        per_symbol = good.symbol_beats[0]
        self.assertEqual(result.status, dm.TONE_ERR)
        self.assertEqual(result.symbols, 2)
        self.assertEqual(result.symbol_pilots, [pilots[0], pilots[2]])
        self.assertEqual(packed(result), packed(good)[:per_symbol] + packed(good)[2 * per_symbol:])

    def test_packet_start_after_every_tone_drains_the_symbol(self):
        symbols, pilots = build([2, 1])
        good = run(gc.flatten(symbols), pilots)
        beats = copy_beats(symbols)
        beats[1][-1].eos = False
        result = run([beat for group in beats for beat in group], pilots)
        self.assertEqual(result.status, dm.TONE_ERR)
        self.assertEqual(result.symbols, 3)
        self.assertEqual(packed(result), packed(good))

    def test_first_symbol_needs_sop(self):
        symbols, pilots = build([1])
        beats = copy_beats(symbols)
        beats[0][0].sop = False
        with self.assertRaises(ValueError):
            run(beats[0], pilots)


class BufferTest(unittest.TestCase):
    def test_symbols_alternate_between_buffers(self):
        symbols, pilots = build([3])
        model = dm.Model(ENTRIES)
        model.run(gc.flatten(symbols), pilots)
        self.assertEqual(int(model.written[0].max()), 2)
        self.assertEqual(int(model.written[1].max()), 1)

    def test_tone_of_an_earlier_symbol_is_flagged(self):
        symbols, pilots = build([3])
        beats = copy_beats(symbols)
        beats[2] = beats[2][:10]
        beats[2][-1].eos = True
        model = dm.Model(ENTRIES)
        result = model.run([beat for group in beats for beat in group], pilots)
        per_symbol = result.symbol_beats[0]
        self.assertTrue(any(beat.stale for beat in result.beats[2 * per_symbol:]))
        self.assertEqual(int(model.written[0].min(initial=0)), -1)

    def test_codewords_restart_at_each_packet(self):
        symbols, pilots = build([3, 3])
        result = run(gc.flatten(symbols), pilots)
        flags = [(beat.ru, beat.cw_end, beat.cw_pos, beat.first) for beat in result.beats]
        half = len(flags) // 2
        self.assertEqual(flags[:half], flags[half:])
        self.assertTrue(any(flag[1] for flag in flags))


if __name__ == "__main__":
    unittest.main()
