import math
import os
import random
import unittest

import fft
import readout
import top
from generate_cases import (CASES, CASES_FOLDER, CHANNELS, CLEAR, CONTROL, NOISE_FLOOR, SEGMENT, STATUS, Stimulus,
                            frames, pack)
from pfb import PolyphaseFilter
from power import bin_power
from sequencer import AmbiguousTiming, Registers, SegmentEntry
from stitch import Trace


def tone(k, amplitude):
    return [(round(amplitude * math.cos(2 * math.pi * k * n / 256)),
             round(amplitude * math.sin(2 * math.pi * k * n / 256))) for n in range(256)]


def fields(word):
    return {"power": word & 0xFFFFFFFF, "bin": (word >> 32) & 0xFF, "segment": (word >> 40) & 0xF,
            "warm_up": (word >> 44) & 1, "frame": word >> 45}


class FourierTransform(unittest.TestCase):
    def test_tone_lands_in_its_bin(self):
        for k in (0, 1, 37, 128, 255):
            positions = fft.transform(tone(k, 8000))
            powers = [bin_power(value) for value in positions]
            peak = fft.bitrev8(k)
            self.assertAlmostEqual(powers[peak] / 8000 ** 2, 1.0, delta=1e-3)
            self.assertLess(max(power for p, power in enumerate(powers) if p != peak), 16)

    def test_against_direct_transform(self):
        rng = random.Random(7)
        frame = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(256)]
        positions = fft.transform(frame)
        for p, (real, imag) in enumerate(positions):
            k = fft.bitrev8(p)
            exact = sum(complex(*frame[n]) * complex(math.cos(2 * math.pi * k * n / 256),
                                                     -math.sin(2 * math.pi * k * n / 256))
                        for n in range(256)) / 256
            self.assertLessEqual(abs(exact.real - real), 4)
            self.assertLessEqual(abs(exact.imag - imag), 4)

    def test_twiddle_table(self):
        self.assertEqual((fft.TWIDDLE_REAL[0], fft.TWIDDLE_IMAG[0]), (16384, 0))
        self.assertEqual((fft.TWIDDLE_REAL[64], fft.TWIDDLE_IMAG[64]), (0, -16384))
        self.assertEqual((fft.TWIDDLE_REAL[32], fft.TWIDDLE_IMAG[32]), (11585, -11585))


class Filter(unittest.TestCase):
    def test_default_taps_pass_samples(self):
        taps = Registers().coefficients
        bank = PolyphaseFilter(taps)
        for value in (0, 1, -1, 16384, -16383, 12345):
            self.assertEqual(bank.step(3, (value, value)), (value, value))
        self.assertEqual(bank.step(4, (32767, -32768)), (32766, -32767))
        self.assertEqual(bank.step(4, (16385, -16384)), (16384, -16383))

    def test_history_taps(self):
        taps = Registers().coefficients
        taps[1][9] = 16384
        taps[3][9] = -32768
        bank = PolyphaseFilter(taps)
        outputs = [bank.step(9, (1000 * (n + 1), 0))[0] for n in range(5)]
        self.assertEqual(outputs, [1000, 2500, 4000, 4500, 5000])


class Stitch(unittest.TestCase):
    def entry(self, first, last, shift, peak, start=10):
        entry = SegmentEntry()
        entry.bins = first | (last << 8)
        entry.flags = shift | (peak << 2)
        entry.start = start
        return entry

    def test_sum_and_peak_over_several_bins(self):
        powers = [1000 * k for k in range(256)]
        trace = Trace()
        trace.add_frame(powers, self.entry(8, 23, 2, 0), [0x8000] * 16)
        self.assertEqual(trace.accumulator[10:15], [38000, 54000, 70000, 86000, 0])
        trace.add_frame(powers, self.entry(8, 23, 2, 1), [0x8000] * 16)
        self.assertEqual(trace.accumulator[10:14], [38000, 54000, 70000, 86000])
        trace.clear()
        trace.add_frame(powers, self.entry(8, 23, 1, 1), [0x8000] * 16)
        self.assertEqual(trace.accumulator[10:13], [9000, 11000, 13000])

    def test_gain_taper_and_end_of_trace(self):
        powers = [1 << 20] * 256
        entry = self.entry(0, 255, 0, 0, start=1000)
        entry.gain = 0x2000
        entry.flags |= 8
        trace = Trace()
        trace.add_frame(powers, entry, [0x4000 + d for d in range(16)])
        self.assertEqual(trace.accumulator[1000], (((1 << 21) * 0x4000) >> 15))
        self.assertEqual(trace.accumulator[1016], 1 << 21)
        self.assertEqual(trace.accumulator[1023], 1 << 21)


class Readout(unittest.TestCase):
    def test_channels_and_mask(self):
        registers = Registers()
        registers.channels = 5
        registers.channel_start[4] = 1000
        registers.channel_shift[4] = 0
        registers.regions = 0x41
        registers.region_end[0] = 1023
        registers.region_mantissa[0] = 1
        registers.region_exponent[0] = 11
        registers.region_start[6] = 5
        registers.region_end[6] = 4
        registers.outputs = 0
        registers.noise_floor[1001] = 2
        accumulator = [0] * 1024
        accumulator[1001] = 3 * 4096
        accumulator[1023] = 100
        words = readout.readout_words(accumulator, registers)
        self.assertEqual([kind for kind, _ in words], [2, 2, 3, 3, 2, 2, 2])
        self.assertEqual(words[-1][1], (4 << 44) | ((4096 * 0x8000 + 100 * 0x8000) >> 15))
        self.assertEqual(words[2][1], 4096 | (1 << 39))
        self.assertEqual(words[3][1], 6 << 36)


class SweepTimeline(unittest.TestCase):
    def sweep(self, marker_branch_samples, second_samples):
        rng = random.Random(3)
        stimulus = Stimulus()
        stimulus.trigger(wait=0)
        stimulus.segment(4, wait=8)
        stimulus.samples([pack(rng.randint(-999, 999), 0) for _ in range(marker_branch_samples)])
        stimulus.segment(6)
        stimulus.samples([pack(rng.randint(-999, 999), 0) for _ in range(second_samples)])
        stimulus.end_sweep()
        return stimulus

    def test_flush_and_warm_up_on_mid_frame_marker(self):
        stimulus = self.sweep(300, 1500)
        result = top.run(stimulus.events)
        frames = [fields(word) for word in result.bins[::256]]
        self.assertEqual(len(result.bins), 8 * 256)
        self.assertEqual([f["frame"] for f in frames], list(range(8)))
        self.assertEqual([f["segment"] for f in frames], [4, 6, 6, 6, 6, 6, 6, 6])
        self.assertEqual([f["warm_up"] for f in frames], [1, 1, 1, 1, 1, 0, 0, 1])
        self.assertEqual([fields(word)["bin"] for word in result.bins[:4]], [0, 128, 64, 192])
        self.assertEqual(result.frames, 10)
        self.assertEqual(sum(event.frame_end for event in stimulus.events), 7)
        self.assertEqual(result.readout[-1] & 0xFFFFFFFFFFFF, 1 | (1 << 16) | (1 << 17))

    def test_refused_words_and_discard(self):
        stimulus = self.sweep(1024, 1024)
        stimulus.config(CONTROL, CHANNELS, 3, wait=10)
        stimulus.trigger(wait=10)
        stimulus.config(CONTROL, CHANNELS, 2, not_before=stimulus.idle_after_sweep())
        stimulus.trigger()
        stimulus.end_sweep(wait=10)
        stimulus.read(CONTROL, CHANNELS)
        stimulus.read(CONTROL, 4)
        result = top.run(stimulus.events)
        self.assertEqual([word & 0xFFFF for word in result.readback], [0, 0x0109])
        self.assertEqual(result.readout[-1] & 0x1FFFF, 0x10001)

    def test_unfixed_length_is_refused(self):
        stimulus = self.sweep(1024, 1024)
        stimulus.config(NOISE_FLOOR, 3, 3, not_before=stimulus.idle_after_sweep() - 1)
        with self.assertRaises(AmbiguousTiming):
            top.run(stimulus.events)


def status_reads(result):
    """(state, overrun) of every STATUS read-back word."""
    return [(word & 7, (word >> 3) & 1) for word in result.readback if (word >> 16) & 0xFFFF == 4]


def noise(count, seed=5):
    rng = random.Random(seed)
    return [pack(rng.randint(-999, 999), rng.randint(-999, 999)) for _ in range(count)]


class TriggerWithWord(unittest.TestCase):
    def test_segment_marker_at_trigger_opens_first_segment(self):
        stimulus = Stimulus()
        stimulus.segment(1, wait=0, trigger=1)
        stimulus.samples(noise(frames(5)))
        stimulus.end_sweep()
        result = top.run(stimulus.events)
        self.assertEqual([fields(word)["warm_up"] for word in result.bins[::256]], [1, 1, 1, 0, 0])
        self.assertEqual(result.readout[-1] & 0x1FFFF, 1)

    def test_idle_only_write_at_trigger_is_refused(self):
        stimulus = Stimulus()
        stimulus.config(CONTROL, CHANNELS, 5, wait=0, trigger=1)
        stimulus.read(CONTROL, CHANNELS)
        stimulus.read(CONTROL, STATUS)
        stimulus.config(CONTROL, CLEAR, 0)
        stimulus.samples(noise(20))
        stimulus.end_sweep()
        result = top.run(stimulus.events)
        self.assertEqual(result.readback[0] & 0xFFFF, 0)
        self.assertEqual(status_reads(result), [(2, 1)])
        self.assertEqual(result.bins, [])
        self.assertEqual(len(result.readout), 1025)
        self.assertEqual(result.readout[-1] & 0xFFFFFFFFFFFF, 1 | (1 << 17))

    def test_sweep_marker_at_trigger_ends_empty_sweep(self):
        stimulus = Stimulus()
        stimulus.end_sweep(wait=0, trigger=1)
        stimulus.read(CONTROL, STATUS, not_before=stimulus.idle_after_sweep())
        result = top.run(stimulus.events)
        self.assertEqual(len(result.readout), 1025)
        self.assertEqual(result.readout[-1] & 0xFFFFFFFFFFFF, 1 | (1 << 17))
        self.assertEqual(result.readback[0] & 0xFFFF, 0x0101)

    def test_word_at_trigger_in_drain_is_discarded(self):
        stimulus = Stimulus()
        stimulus.trigger(wait=0)
        stimulus.end_sweep()
        stimulus.config(SEGMENT, 0, 0x2222, wait=50, trigger=1)
        stimulus.config(SEGMENT, 1, 0x0033)
        stimulus.end_sweep(wait=50, trigger=1)
        stimulus.config(SEGMENT, 2, 0x4444)
        for field in range(3):
            stimulus.read(SEGMENT, field, not_before=stimulus.idle_after_sweep())
        result = top.run(stimulus.events)
        self.assertEqual([word & 0xFFFF for word in result.readback], [0x1000, 0, 0x4444])
        self.assertEqual(result.readout[-1] & 0x1FFFF, 0x10001)

    def test_overrun_wins_over_clear_at_one_edge(self):
        stimulus = Stimulus()
        stimulus.trigger(wait=0)
        stimulus.config(CONTROL, CLEAR, 0, trigger=1, wait=10)
        stimulus.read(CONTROL, STATUS)
        stimulus.config(CONTROL, CLEAR, 0)
        stimulus.read(CONTROL, STATUS)
        result = top.run(stimulus.events)
        self.assertEqual(status_reads(result), [(2, 1), (2, 0)])


class SegmentLength(unittest.TestCase):
    def sweep(self, first_samples, second_samples):
        stimulus = Stimulus()
        stimulus.trigger(wait=0)
        stimulus.segment(4, wait=8)
        stimulus.samples(noise(first_samples))
        stimulus.segment(6)
        stimulus.samples(noise(second_samples, seed=6))
        stimulus.end_sweep()
        result = top.run(stimulus.events)
        flags = [(fields(word)["segment"], fields(word)["warm_up"]) for word in result.bins[::256]]
        return flags, (result.readout[-1] >> 16) & 1

    def test_mixed_frame_does_not_count(self):
        flags, overrun = self.sweep(frames(4) + 76, 180 + frames(3) + 100)
        self.assertEqual(overrun, 1)
        self.assertEqual([flag for flag in flags if flag[0] == 6], [(6, 1)] * 5)

    def test_four_full_frames_after_mixed_frame(self):
        flags, overrun = self.sweep(frames(4) + 76, 180 + frames(4))
        self.assertEqual(overrun, 0)
        self.assertEqual([flag for flag in flags if flag[0] == 6], [(6, 1)] * 4 + [(6, 0)])

    def test_aligned_segment_of_four_frames(self):
        flags, overrun = self.sweep(frames(4), frames(4))
        self.assertEqual(overrun, 0)
        self.assertEqual(flags, [(4, 1)] * 3 + [(4, 0)] + [(6, 1)] * 3 + [(6, 0)])

    def test_sweep_without_segment_marker(self):
        stimulus = Stimulus()
        stimulus.trigger(wait=0)
        stimulus.samples(noise(600))
        stimulus.end_sweep()
        result = top.run(stimulus.events)
        self.assertEqual(result.bins, [])
        self.assertEqual(len(result.readout), 1025)
        self.assertEqual(result.readout[-1] & 0x1FFFF, 1)


class Acceptance(unittest.TestCase):
    WRITES = ((0, 0), (0, 4), (0, 5), (0, 0xFFF), (1, 0), (1, 4), (1, 256), (2, 0), (2, 16), (3, 2),
              (4, 32), (5, 4), (6, 0), (6, 1024), (7, 0), (7, 1023), (9, 0), (12, 7), (15, 0xFFF))
    OUTSIDE_IDLE = (1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 0, 0)

    def run_writes(self, in_sweep):
        stimulus = Stimulus()
        if in_sweep:
            stimulus.trigger(wait=0)
        for space, address in self.WRITES:
            stimulus.config(space, address, 0xFFFF, wait=4)
            stimulus.read(CONTROL, STATUS)
            stimulus.config(CONTROL, CLEAR, 0)
        return top.run(stimulus.events)

    def test_writes_outside_idle(self):
        result = self.run_writes(True)
        self.assertEqual([overrun for _, overrun in status_reads(result)], list(self.OUTSIDE_IDLE))

    def test_writes_in_idle(self):
        result = self.run_writes(False)
        self.assertEqual(status_reads(result), [(1, 0)] * len(self.WRITES))

    def test_read_back_of_fields_and_empty_spaces(self):
        stimulus = Stimulus()
        stimulus.config(CONTROL, CHANNELS, 0xFFFF, wait=0)
        stimulus.config(6, 5, 0x1234)
        stimulus.config(7, 5, 0x1234)
        for space, address in ((0, 0), (0, 3), (0, 5), (6, 5), (7, 5), (8, 0), (9, 0), (15, 0xFFF)):
            stimulus.read(space, address)
        stimulus.trigger()
        stimulus.end_sweep(wait=4)
        result = top.run(stimulus.events)
        self.assertEqual(result.readback[0], 15)
        self.assertEqual([word & 0xFFFF for word in result.readback[1:]], [0] * 7)
        self.assertEqual(result.readback[-1] >> 28, 15)
        self.assertEqual((result.readout[-1] >> 17) & 15, 6)

    def test_read_back_request_in_drain(self):
        stimulus = Stimulus()
        stimulus.trigger(wait=0)
        stimulus.end_sweep()
        stimulus.read(CONTROL, CHANNELS, wait=10)
        stimulus.config(9, 0, 0, wait=10)
        stimulus.read(CONTROL, STATUS, not_before=stimulus.idle_after_sweep())
        result = top.run(stimulus.events)
        self.assertEqual(status_reads(result), [(1, 1)])
        self.assertEqual(len(result.readback), 1)


class Cases(unittest.TestCase):
    def test_generated_cases_are_current(self):
        for name in CASES:
            self.assertEqual(top.check_case(os.path.join(CASES_FOLDER, name)), 0, name)


if __name__ == "__main__":
    unittest.main()
