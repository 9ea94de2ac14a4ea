import math
import os
import random
import sys

import top
from sequencer import Event

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CYCLE_LIMIT = 60000

SAMPLE, CONFIGURATION, SEGMENT_MARKER, SWEEP_MARKER = range(4)
CONTROL, SEGMENT, TAPER, CHANNEL, RRC, REGION, COEFFICIENT, NOISE_FLOOR, READ = range(9)
CHANNELS, REGIONS, OUTPUTS, CLEAR, STATUS = range(5)


# SAMPLE VALUES
def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def signal(rng, count, tones=(), noise=0.0):
    """Tones are (frequency in bins, amplitude) pairs; noise is the deviation of I and Q."""
    phases = [rng.uniform(0, 2 * math.pi) for _ in tones]
    values = []
    for n in range(count):
        real = rng.gauss(0, noise) if noise else 0.0
        imag = rng.gauss(0, noise) if noise else 0.0
        for (frequency, amplitude), phase in zip(tones, phases):
            angle = 2 * math.pi * frequency * n / 256 + phase
            real += amplitude * math.cos(angle)
            imag += amplitude * math.sin(angle)
        values.append(pack(clip16(real), clip16(imag)))
    return values


# STIMULUS BUILDER
class Stimulus:
    def __init__(self):
        self.events = []
        self.gate = 1
        self.marker_time = None

    @property
    def time(self):
        return self.events[-1].time if self.events else 0

    def emit(self, wait, valid=0, kind=0, data=0, trigger=0, not_before=None):
        time = self.time + wait if self.events else wait
        if not_before is not None:
            time = max(time, not_before)
        self.events.append(Event(time, valid, kind, data, trigger, self.gate))
        return time

    def word(self, kind, data, wait=2, not_before=None, trigger=0):
        return self.emit(wait, 1, kind, data, trigger, not_before)

    def config(self, space, address, value, wait=2, not_before=None, trigger=0):
        return self.word(CONFIGURATION, (space << 28) | (address << 16) | (value & 0xFFFF), wait, not_before,
                         trigger)

    def read(self, space, address, wait=2, not_before=None, trigger=0):
        return self.config(READ, 0, (space << 12) | address, wait, not_before, trigger)

    def trigger(self, wait=8, not_before=None):
        return self.emit(wait, trigger=1, not_before=not_before)

    def set_gate(self, level, wait=1):
        self.gate = level
        return self.emit(wait)

    def segment(self, index, wait=2, not_before=None, trigger=0):
        return self.word(SEGMENT_MARKER, index, wait, not_before, trigger)

    def end_sweep(self, wait=2, not_before=None, trigger=0):
        self.marker_time = self.word(SWEEP_MARKER, 0, wait, not_before, trigger)
        return self.marker_time

    def idle_after_sweep(self):
        """First edge at which the model is sure that the last sweep's readout has ended."""
        return top.run(self.events).idle_bound

    def samples(self, values, spacing=2):
        for value in values:
            self.word(SAMPLE, value, spacing(self) if callable(spacing) else spacing)

    def entry(self, index, gain=0x1000, start=0, first=0, last=255, shift=0, peak=0, taper=0, wait=2,
              not_before=None):
        self.config(SEGMENT, 16 * index + 0, gain, wait, not_before)
        self.config(SEGMENT, 16 * index + 1, start)
        self.config(SEGMENT, 16 * index + 2, first | (last << 8))
        self.config(SEGMENT, 16 * index + 3, shift | (peak << 2) | (taper << 3))

    def channel(self, index, start, shift):
        self.config(CHANNEL, 16 * index, start)
        self.config(CHANNEL, 16 * index + 1, shift)

    def region(self, index, start, end, mantissa, exponent):
        for field, value in enumerate((start, end, mantissa, exponent)):
            self.config(REGION, 16 * index + field, value)


def frames(count):
    return 256 * count


# CASES
def case_workload():
    rng = random.Random(101)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 4, wait=0)
    for channel, (start, shift) in enumerate(((0, 1), (64, 0), (128, 1), (224, 1))):
        stimulus.channel(channel, start, shift)
    for index, limits in enumerate(((0, 127, 0xFFFF, 12), (128, 191, 150, 16), (192, 319, 3000, 16),
                                    (40, 260, 60, 20))):
        stimulus.region(index, *limits)
    stimulus.config(CONTROL, REGIONS, 0x0F)
    for point in range(0, 320, 5):
        stimulus.config(NOISE_FLOOR, point, rng.randrange(20, 400))
    for distance in range(16):
        stimulus.config(TAPER, distance, 2048 * (distance + 1))
    stimulus.entry(0, gain=0x1000, start=0, shift=1)

    stimulus.trigger()
    stimulus.segment(0, wait=8)
    stimulus.samples(signal(rng, frames(6), [(37.0, 9000), (180.4, 2500)], noise=1500))
    stimulus.entry(1, gain=0x0C00, start=128, shift=2, peak=1)
    stimulus.segment(1)
    stimulus.samples(signal(rng, frames(6), [(90.0, 12000), (91.5, 4000)], noise=800))
    stimulus.entry(2, gain=0x2000, start=192, first=0, last=255, shift=1, taper=1)
    stimulus.segment(2)
    stimulus.samples(signal(rng, frames(6), [(20.25, 6000), (240.0, 3000)], noise=2500))
    stimulus.end_sweep()
    return stimulus


def case_spacing3():
    rng = random.Random(202)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 2, wait=0)
    stimulus.channel(0, 300, 2)
    stimulus.channel(1, 610, 1)
    stimulus.region(0, 300, 555, 500, 14)
    stimulus.region(1, 600, 727, 100, 21)
    stimulus.config(CONTROL, REGIONS, 0x03)
    stimulus.entry(3, gain=0x1800, start=300, shift=0)
    stimulus.entry(7, gain=0x0800, start=600, shift=1, peak=1)

    stimulus.trigger()
    stimulus.segment(3, wait=8)
    stimulus.samples(signal(rng, frames(5), [(64.0, 7000)], noise=1200), spacing=3)
    stimulus.segment(7, wait=3)
    stimulus.samples(signal(rng, frames(5), [(128.7, 5000), (30.0, 20000)], noise=600), spacing=3)
    stimulus.end_sweep(wait=3)
    return stimulus


def case_spacing4_gap():
    rng = random.Random(303)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 1, wait=0)
    stimulus.channel(0, 500, 2)
    stimulus.region(0, 400, 700, 1000, 12)
    stimulus.config(CONTROL, REGIONS, 0x01)
    stimulus.entry(5, gain=0x1000, start=400, first=8, last=247, shift=1)
    stimulus.entry(6, gain=0x1000, start=520, first=0, last=255, shift=0)

    # Gate gaps after a frame's last sample and in mid-frame
    def run(values, gaps):
        for number, value in enumerate(values):
            stimulus.word(SAMPLE, value, 4)
            if number in gaps:
                stimulus.set_gate(0)
                end = stimulus.time + gaps[number]
                while stimulus.time + 4 < end:
                    stimulus.word(SAMPLE, rng.getrandbits(32), 4)
                stimulus.set_gate(1, wait=end - stimulus.time)

    stimulus.trigger()
    stimulus.segment(5, wait=8)
    run(signal(rng, frames(5), [(100.0, 8000)], noise=1000),
        {frames(1) - 1: 100, frames(2) + 77: 180, frames(4) - 1: 300})
    stimulus.segment(6, wait=4)
    run(signal(rng, frames(5), [(3.5, 6000)], noise=2000),
        {130: 250, frames(3) - 1: 137, frames(3) + 200: 299})
    stimulus.end_sweep(wait=4)
    return stimulus


def case_random_mix():
    rng = random.Random(404)
    stimulus = Stimulus()

    def spacing(_):
        return rng.randint(2, 5)

    def segment_length():
        return frames(5) + rng.randint(0, 150)

    stimulus.config(CONTROL, CHANNELS, 3, wait=0)
    stimulus.channel(0, 0, 2)
    stimulus.channel(1, 180, 1)
    stimulus.channel(2, 960, 1)
    stimulus.region(0, 0, 300, 400, 16)
    stimulus.region(1, 500, 1023, 100, 14)
    stimulus.config(CONTROL, REGIONS, 0x03)
    stimulus.entry(0, start=0, first=0, last=199, shift=0)
    stimulus.entry(1, start=200, first=30, last=231, shift=1, peak=1)

    # Partial sweep over points 0 to 300
    stimulus.trigger()
    stimulus.samples(signal(rng, 40, noise=3000), spacing)
    stimulus.segment(0)
    stimulus.samples(signal(rng, segment_length(), [(50.0, 9000)], noise=1500), spacing)
    stimulus.segment(1)
    stimulus.samples(signal(rng, segment_length(), [(130.3, 4000)], noise=1500), spacing)
    stimulus.end_sweep()

    # Full sweep
    layout = ((0, 0, 0), (256, 1, 1), (384, 2, 0), (448, 0, 0), (704, 0, 1), (960, 3, 0), (992, 1, 0))
    not_before = stimulus.idle_after_sweep()
    for index, (start, shift, peak) in enumerate(layout):
        stimulus.entry(8 + index, gain=rng.randrange(0x0400, 0x4000), start=start, shift=shift, peak=peak,
                       not_before=not_before)
    stimulus.trigger()
    stimulus.segment(8, wait=8)
    for index in range(len(layout)):
        if index:
            stimulus.segment(8 + index, wait=spacing(stimulus))
        tones = [(rng.uniform(0, 256), rng.uniform(2000, 15000)) for _ in range(rng.randint(1, 3))]
        stimulus.samples(signal(rng, segment_length(), tones, noise=rng.uniform(300, 3000)), spacing)
    stimulus.end_sweep()
    return stimulus


def case_segments():
    rng = random.Random(505)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 2, wait=0)
    stimulus.channel(0, 576, 1)
    stimulus.channel(1, 320, 2)
    stimulus.region(0, 576, 703, 50, 12)
    stimulus.region(1, 0, 255, 1000, 12)
    stimulus.config(CONTROL, REGIONS, 0x03)
    for branch in range(0, 256, 2):
        stimulus.config(COEFFICIENT, 256 + branch, 16384)
    for branch in range(0, 256, 8):
        stimulus.config(COEFFICIENT, 512 + branch, 8192)
    stimulus.entry(0, gain=0x1000, start=0, shift=0)
    stimulus.entry(1, gain=0x1000, start=320, first=0, last=255, shift=1)
    stimulus.entry(2, gain=0x1000, start=448, first=0, last=255, shift=0)

    # Gate-limited first segment of 1,180 samples
    stimulus.trigger()
    stimulus.segment(0, wait=8)
    stimulus.samples(signal(rng, 1180, [(70.0, 5000)], noise=1500))
    stimulus.set_gate(0)
    stimulus.samples(signal(rng, 20, noise=9000))

    # Coefficients for the next sample's branch 156, and entry 0 rewritten while its frame is in flight
    stimulus.config(COEFFICIENT, 156, 20000)
    stimulus.config(COEFFICIENT, 256 + 156, -6000)
    stimulus.config(COEFFICIENT, 768 + 157, 3000)
    stimulus.config(COEFFICIENT, 0, 16384)
    stimulus.entry(0, gain=0x0800, start=700, first=16, last=239, shift=2, peak=1)
    stimulus.samples(signal(rng, 10, noise=9000))
    stimulus.set_gate(1)

    # Strong carrier, then weak noise on its adjacent channel
    stimulus.segment(1)
    stimulus.samples(signal(rng, frames(6), [(128.0, 20000)], noise=50))
    stimulus.segment(2)
    stimulus.samples(signal(rng, 1600, noise=300))
    stimulus.segment(0)
    stimulus.samples(signal(rng, 1400, [(200.0, 3000), (60.0, 3000)], noise=400))
    stimulus.end_sweep()

    # Entry 0 rewritten in drain
    stimulus.entry(0, gain=0x3000, start=5, first=1, last=2, shift=3, peak=0)
    not_before = stimulus.idle_after_sweep()
    for field in range(5):
        stimulus.read(SEGMENT, field, not_before=not_before)
    for branch in (156, 256 + 156, 768 + 157, 0):
        stimulus.read(COEFFICIENT, branch)
    return stimulus


def case_multipass():
    rng = random.Random(606)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 14, wait=0)
    for channel, (start, shift) in enumerate(((0, 0), (16, 1), (300, 0), (330, 2), (400, 1), (600, 0),
                                              (620, 1), (700, 2), (1000, 2), (40, 0), (360, 1), (650, 0))):
        stimulus.channel(channel, start, shift)
    for index in range(32):
        stimulus.config(RRC, index, int(32768 * (0.55 + 0.45 * math.cos(math.pi * (index - 15.5) / 32))))
    regions = ((0, 63, 200, 14), (0, 63, 0xFFFF, 12), (300, 427, 1, 30), (300, 427, 3, 35 % 32),
               (428, 599, 100, 10), (600, 727, 4000, 14), (700, 650, 1, 0), (0, 1023, 0xFFFF, 31))
    for index, limits in enumerate(regions):
        stimulus.region(index, *limits)
    stimulus.config(CONTROL, REGIONS, 0xFF)
    for distance in range(16):
        stimulus.config(TAPER, distance, [65535, 60000, 52000, 46000][distance] if distance < 4
                        else 20000 + 800 * distance)
    for point in list(range(0, 64, 3)) + list(range(300, 428, 4)) + list(range(600, 728, 6)):
        stimulus.config(NOISE_FLOOR, point, rng.choice((0, 3, 40, 400, 4000, 60000)))
    stimulus.entry(4, gain=0x1000, start=0, shift=2, taper=1)
    stimulus.entry(9, gain=0xFFFF, start=300, first=96, last=223, shift=0, taper=1)
    stimulus.entry(12, gain=0x0300, start=600, first=0, last=255, shift=1, peak=1, taper=1)

    stimulus.trigger()
    stimulus.segment(4, wait=8)
    stimulus.samples(signal(rng, frames(5), [(10.0, 8000), (200.0, 1000)], noise=1000))
    stimulus.segment(9)
    stimulus.samples(signal(rng, frames(6), [(97.0, 32000)], noise=200))
    stimulus.segment(12)
    stimulus.samples(signal(rng, frames(5), [(0.5, 10000), (255.0, 5000)], noise=3000))
    stimulus.end_sweep()
    return stimulus


def case_two_sweeps():
    rng = random.Random(707)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 1, wait=0)
    stimulus.channel(0, 100, 3)
    stimulus.region(0, 0, 511, 200, 12)
    stimulus.config(CONTROL, REGIONS, 0x01)
    stimulus.entry(0, start=0, shift=1)
    stimulus.entry(1, start=128, shift=0, peak=1)

    for sweep in range(2):
        if sweep:
            stimulus.segment(0, not_before=stimulus.idle_after_sweep(), trigger=1)
        else:
            stimulus.trigger()
            stimulus.segment(0, wait=8)
        stimulus.samples(signal(rng, frames(5), [(40.0 + sweep, 6000)], noise=1000))
        stimulus.segment(1)
        stimulus.samples(signal(rng, frames(5) + 100, [(150.0, 3000)], noise=2000))
        stimulus.end_sweep()
    return stimulus


def case_readback():
    rng = random.Random(808)
    stimulus = Stimulus()
    everything = []
    for space, addresses in ((CONTROL, (0, 1, 2, 3, 4, 5, 0xFFF)),
                             (SEGMENT, (0, 1, 2, 3, 4, 15, 16 * 15 + 2, 256)),
                             (TAPER, (0, 15, 16)),
                             (CHANNEL, (0, 1, 2, 16 * 11, 16 * 11 + 1, 16 * 12)),
                             (RRC, (0, 31, 32)),
                             (REGION, (0, 1, 2, 3, 4, 16 * 7 + 3, 16 * 8)),
                             (COEFFICIENT, (0, 1023, 1024)), (NOISE_FLOOR, (0, 1023)), (READ, (0,)),
                             (9, (0,)), (12, (5,)), (15, (0xFFF,))):
        everything += [(space, address) for address in addresses]

    # Reset values in idle
    first = True
    for space, address in everything:
        stimulus.read(space, address, wait=0 if first else 2)
        first = False

    # Writes with bits beyond each field
    writes = ((CONTROL, CHANNELS, 0xFFFE), (CONTROL, REGIONS, 0xFFA5), (CONTROL, OUTPUTS, 0xFFFF),
              (CONTROL, STATUS, 0xFFFF), (CONTROL, 5, 0x1234), (CONTROL, 0xFFF, 0x0001),
              (SEGMENT, 0, 0xABCD), (SEGMENT, 1, 0xFFFF), (SEGMENT, 2, 0x1234), (SEGMENT, 3, 0xFFFF),
              (SEGMENT, 4, 0x5555), (SEGMENT, 16 * 15 + 2, 0xC040), (SEGMENT, 256, 0x7777),
              (TAPER, 0, 0x1111), (TAPER, 15, 0xFEDC), (TAPER, 16, 0x2222),
              (CHANNEL, 0, 0xFFFF), (CHANNEL, 1, 0xFFFF), (CHANNEL, 16 * 11, 0x0123),
              (CHANNEL, 16 * 11 + 1, 0x0002), (CHANNEL, 16 * 12, 0x0333),
              (RRC, 0, 0x4321), (RRC, 31, 0x0001), (RRC, 32, 0x9999),
              (REGION, 0, 0xFFFF), (REGION, 1, 0x8001), (REGION, 2, 0xBEEF), (REGION, 3, 0xFFFF),
              (REGION, 16 * 7 + 3, 0x0013), (REGION, 16 * 8, 0x0404), (REGION, 4, 0x1234),
              (COEFFICIENT, 1023, 0x1357), (COEFFICIENT, 1024, 0x0FFF), (NOISE_FLOOR, 1023, 0x2468),
              (9, 0, 0x1111), (12, 5, 0x2222))
    for space, address, value in writes:
        stimulus.config(space, address, value)
    for space, address in everything:
        stimulus.read(space, address)

    # Second and third words one cycle apart, both dropped
    stimulus.config(CONTROL, CHANNELS, 1, wait=2)
    stimulus.read(CONTROL, CHANNELS, wait=1)
    stimulus.read(CONTROL, REGIONS, wait=1)
    stimulus.read(CONTROL, CHANNELS, wait=2)
    stimulus.read(CONTROL, STATUS, wait=8)
    stimulus.config(CONTROL, CLEAR, 0, wait=8)
    stimulus.read(CONTROL, STATUS, wait=8)

    # Words outside a sweep
    stimulus.config(CONTROL, OUTPUTS, 3)
    stimulus.config(CONTROL, REGIONS, 0x21)
    stimulus.region(0, 0, 1023, 0xFFFF, 31)
    stimulus.region(5, 60, 70, 0, 0)
    stimulus.entry(2, gain=0x1000, start=64, shift=1, peak=1)
    stimulus.samples(signal(rng, 6, noise=5000))
    stimulus.segment(2)
    stimulus.samples(signal(rng, 6, noise=5000))
    stimulus.end_sweep()
    stimulus.read(CONTROL, STATUS)

    # Sweep with read-back requests among the samples
    stimulus.trigger()
    stimulus.read(CONTROL, STATUS, wait=8)
    stimulus.samples(signal(rng, 30, noise=5000))
    stimulus.segment(2)
    values = signal(rng, frames(6), [(77.0, 9000)], noise=2000)
    requests = iter(everything * 2)
    for number, value in enumerate(values):
        stimulus.word(SAMPLE, value, 3 if number % 97 == 0 else 2)
        if number > frames(1) and number % 23 == 0:
            space, address = next(requests, (CONTROL, STATUS))
            stimulus.read(space, address, wait=2 + number % 2)
        if number == frames(3) + 5:
            stimulus.config(SEGMENT, 16 * 2, 0x0FFF)
            stimulus.read(SEGMENT, 16 * 2)
            stimulus.config(CONTROL, CHANNELS, 3)
            stimulus.read(CONTROL, CHANNELS)
            stimulus.read(CONTROL, STATUS)
            stimulus.config(CONTROL, CLEAR, 0)
            stimulus.read(CONTROL, STATUS)
            stimulus.config(NOISE_FLOOR, 5, 5)
            stimulus.config(TAPER, 1, 1)
            stimulus.read(CONTROL, STATUS)
        if number == frames(4) + 9:
            for space, address in ((CONTROL, STATUS), (CONTROL, 5), (REGION, 16 * 8), (9, 0),
                                   (COEFFICIENT, 1024 + 5), (SEGMENT, 4)):
                stimulus.config(CONTROL, CLEAR, 0)
                stimulus.config(space, address, 0x0101)
                stimulus.read(CONTROL, STATUS)
    stimulus.end_sweep()

    # Drain: refused words and a trigger that starts a discard
    stimulus.read(CONTROL, STATUS, wait=40)
    stimulus.config(NOISE_FLOOR, 7, 7)
    stimulus.trigger(wait=100)
    stimulus.read(CONTROL, STATUS, wait=20)

    # Discard ends at the next sweep marker, in idle
    stimulus.config(CONTROL, CHANNELS, 2, not_before=stimulus.idle_after_sweep())
    stimulus.read(CONTROL, STATUS)
    stimulus.trigger(wait=20)
    stimulus.config(CONTROL, CLEAR, 0, wait=20)
    stimulus.end_sweep(wait=20)
    stimulus.read(CONTROL, CHANNELS, wait=20)
    stimulus.read(CONTROL, STATUS)
    stimulus.config(CONTROL, CLEAR, 0)
    stimulus.read(CONTROL, STATUS)

    # Words at a trigger edge: in idle they belong to the new sweep, in drain they are discarded
    stimulus.config(CONTROL, REGIONS, 0x01, trigger=1)
    stimulus.read(CONTROL, REGIONS)
    stimulus.read(CONTROL, STATUS)
    stimulus.config(CONTROL, CLEAR, 0)
    stimulus.samples(signal(rng, 8, noise=5000))
    stimulus.end_sweep()
    stimulus.config(SEGMENT, 16 * 3, 0x0ABC, wait=100, trigger=1)
    stimulus.end_sweep(wait=20, trigger=1)
    stimulus.config(SEGMENT, 16 * 3 + 1, 0x0155)
    stimulus.end_sweep(not_before=stimulus.idle_after_sweep(), trigger=1)
    stimulus.read(CONTROL, STATUS, not_before=stimulus.idle_after_sweep())
    stimulus.read(SEGMENT, 16 * 3)
    stimulus.read(SEGMENT, 16 * 3 + 1)
    stimulus.config(CONTROL, CLEAR, 0)

    # Short sweep with every output word switched off but the readout's channel and mask
    stimulus.config(CONTROL, OUTPUTS, 0)
    stimulus.config(CONTROL, CHANNELS, 1)
    stimulus.channel(0, 64, 2)
    stimulus.trigger()
    stimulus.segment(2, wait=8)
    stimulus.samples(signal(rng, frames(4), [(12.0, 7000)], noise=1000))
    stimulus.read(CONTROL, STATUS)
    stimulus.end_sweep()
    stimulus.read(CONTROL, STATUS, not_before=stimulus.idle_after_sweep())
    stimulus.read(CONTROL, OUTPUTS)

    # Every field of every table entry, each with its own value
    fields = ([(SEGMENT, 16 * entry + field) for entry in range(16) for field in range(4)]
              + [(TAPER, distance) for distance in range(16)]
              + [(CHANNEL, 16 * channel + field) for channel in range(12) for field in range(2)]
              + [(RRC, index) for index in range(32)]
              + [(REGION, 16 * region + field) for region in range(8) for field in range(4)])
    for space, address in fields:
        stimulus.config(space, address, rng.getrandbits(16))
    for space, address in fields:
        stimulus.read(space, address)
    return stimulus


def case_coefficients():
    rng = random.Random(1010)
    stimulus = Stimulus()
    # Channel 0 reaches point 1023 in the first of two passes
    stimulus.config(CONTROL, CHANNELS, 4, wait=0)
    for channel, (start, shift) in enumerate(((992, 1), (40, 0), (512, 2), (900, 1))):
        stimulus.channel(channel, start, shift)
    # Limits just above each region's peak, where the exponent decides the outcome
    for index, limits in enumerate(((0, 100, 22115, 7), (101, 255, 69, 16), (768, 900, 4580, 10),
                                    (800, 1023, 21049, 8), (240, 780, 6720, 9), (1000, 1023, 1818, 11),
                                    (17, 17, 17144, 4), (5, 250, 5, 20))):
        stimulus.region(index, *limits)
    stimulus.config(CONTROL, REGIONS, 0xFF)

    # Random coefficients on every tap of every branch
    for tap in range(4):
        for branch in range(256):
            stimulus.config(COEFFICIENT, 256 * tap + branch, rng.randrange(-32768, 32768))
    stimulus.entry(0, gain=0x1000, start=0, first=0, last=255, shift=0)
    stimulus.entry(1, gain=0x0400, start=768, first=0, last=255, shift=0, peak=1)

    # Moderate noise, then full-scale samples that drive the filter into both clips
    stimulus.trigger()
    stimulus.segment(0, wait=8)
    stimulus.samples(signal(rng, frames(5), [(33.0, 4000)], noise=6000))
    stimulus.segment(1)
    stimulus.samples(signal(rng, frames(2), noise=6000))
    stimulus.samples([pack(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(frames(3))])
    stimulus.end_sweep()
    return stimulus


def case_short():
    rng = random.Random(909)
    stimulus = Stimulus()
    stimulus.config(CONTROL, CHANNELS, 1, wait=0)
    stimulus.channel(0, 120, 1)
    stimulus.region(0, 100, 355, 0x100, 12)
    stimulus.config(CONTROL, REGIONS, 0x01)
    stimulus.entry(0, gain=0x1000, start=100, first=16, last=239, shift=0)
    stimulus.trigger()
    stimulus.segment(0, wait=8)
    stimulus.samples(signal(rng, frames(5), [(60.0, 8000)], noise=1000))
    stimulus.end_sweep()
    return stimulus


CASES = {
    "workload": case_workload,
    "spacing3": case_spacing3,
    "spacing4_gap": case_spacing4_gap,
    "random_mix": case_random_mix,
    "segments": case_segments,
    "multipass": case_multipass,
    "two_sweeps": case_two_sweeps,
    "readback": case_readback,
    "coefficients": case_coefficients,
    "short": case_short,
}


def write_case(name, stimulus):
    result = top.run(stimulus.events)
    if result.end_time > CYCLE_LIMIT:
        raise ValueError("%s runs %d cycles" % (name, result.end_time))
    folder = os.path.join(CASES_FOLDER, name)
    os.makedirs(folder, exist_ok=True)
    encoded = []
    previous = None
    for event in stimulus.events:
        encoded.append(top.encode_event(event, previous))
        previous = event.time
    top.write_hex(os.path.join(folder, "stimulus.hex"), encoded, 16)
    top.write_hex(os.path.join(folder, "expected_bins.hex"), result.bins, 12)
    top.write_hex(os.path.join(folder, "expected_readout.hex"), result.readout, 13)
    top.write_hex(os.path.join(folder, "expected_readback.hex"), result.readback, 12)
    return result


def main(names):
    print("%-14s %7s %7s %8s %8s %11s %10s" % ("case", "events", "bins", "readout", "readback",
                                              "last event", "idle bound"))
    for name in names or CASES:
        stimulus = CASES[name]()
        result = write_case(name, stimulus)
        print("%-14s %7d %7d %8d %8d %11d %10d" % (name, len(stimulus.events), len(result.bins), len(result.readout),
                                                   len(result.readback), result.last_event, result.end_time))


if __name__ == "__main__":
    main(sys.argv[1:])
