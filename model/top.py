import sys

import fft
from pfb import PolyphaseFilter, split_sample
from power import bin_power
from readout import STATUS, readout_words, status_data
from sequencer import AmbiguousTiming, Event, Registers, Sequencer
from stitch import Trace

class Datapath:
    """Tokens, frames, filter, FFT, power, stitch and the east words they give."""

    def __init__(self):
        self.registers = Registers()
        self.filter = PolyphaseFilter(self.registers.coefficients)
        self.trace = Trace()
        self.tokens = 0
        self.frame = []
        self.frames = 0
        self.segment = None
        self.warm_up_left = 0
        self.segment_frames = 0
        self.segment_mixed = 0
        self.markers = 0
        self.set_last_use = [None, None]
        self.bins = []
        self.readout = []
        self.readback = []

    # Tokens and frames
    def sample(self, data):
        return self.token(split_sample(data), "sample")

    def token(self, value, kind):
        branch = self.tokens % 256
        self.frame.append(self.filter.step(branch, value))
        self.tokens += 1
        if branch < 255:
            return 0
        self.close_frame(kind)
        return 1

    def close_frame(self, kind):
        number = self.frames % 8
        self.frames += 1
        values = self.frame
        self.frame = []
        if kind == "flush":
            return

        warm_up = int(self.warm_up_left > 0 or kind == "pad")
        self.warm_up_left = max(0, self.warm_up_left - 1)
        if kind == "sample":
            self.segment_frames += 1
        index, entry, parameter_set = self.segment
        positions = [bin_power(value) for value in fft.transform(values)]
        if self.registers.outputs & 1:
            for p, power in enumerate(positions):
                k = fft.bitrev8(p)
                self.bins.append(power | (k << 32) | (index << 40) | (warm_up << 44) | (number << 45))
        if warm_up:
            return

        natural = [0] * 256
        for p, power in enumerate(positions):
            natural[fft.bitrev8(p)] = power
        self.trace.add_frame(natural, entry, self.registers.taper)
        self.set_last_use[parameter_set] = self.tokens

    # Segments
    def open_segment(self, index, entry):
        mixed = int(self.tokens % 256 != 0)
        parameter_set = (self.markers + 1) % 2
        self.markers += 1
        last_use = self.set_last_use[parameter_set]
        if last_use is not None and self.tokens - last_use < 768:
            raise AmbiguousTiming("parameter set reused while its last frame may be in the stitch")
        self.set_last_use[parameter_set] = None
        self.segment = (index, entry, parameter_set)
        self.warm_up_left = 3 + mixed
        self.segment_frames = 0
        self.segment_mixed = mixed

    def close_segment(self):
        """True when fewer than four frames were both begun and completed by the segment's samples."""
        return max(0, self.segment_frames - self.segment_mixed) < 4

    def drain(self):
        pads = (256 - self.tokens % 256) % 256
        for _ in range(pads):
            self.token((0, 0), "pad")
        for _ in range(512):
            self.token((0, 0), "flush")
        self.readout += readout_words(self.trace.accumulator, self.registers)
        self.trace.clear()
        return pads

    # East words
    def status_word(self, sweep_count, overrun):
        self.readout.append((STATUS, status_data(sweep_count, overrun, self.registers.channels)))

    def readback_word(self, space, address, value):
        self.readback.append(value | (address << 16) | (space << 28))


class Result:
    def __init__(self, datapath, sequencer, events, end_time):
        self.bins = datapath.bins
        self.readout = [(kind << 48) | data for kind, data in datapath.readout]
        self.readback = datapath.readback
        self.end_time = end_time
        self.last_event = events[-1].time if events else 0
        self.overrun = sequencer.overrun
        self.idle_bound = sequencer.idle_time
        self.frames = datapath.frames


def run(events):
    """Run a list of Event objects in time order and return the expected east streams."""
    datapath = Datapath()
    sequencer = Sequencer(datapath)
    previous = None
    for event in events:
        if previous is not None and event.time <= previous:
            raise ValueError("events out of order at edge %d" % event.time)
        previous = event.time
        sequencer.edge(event)
    end_time = max(previous or 0, sequencer.idle_time or 0)
    sequencer.finish()
    return Result(datapath, sequencer, events, end_time)


# HEX FILES
def encode_event(event, previous_time):
    wait = event.time - (previous_time if previous_time is not None else 0)
    if not (0 <= wait <= 0xFFFF) or (previous_time is not None and wait < 1):
        raise ValueError("wait of %d cycles at edge %d" % (wait, event.time))
    return ((wait << 48) | (event.frame_end << 37) | (event.trigger << 36) | (event.gate << 35)
            | (event.valid << 34) | (event.kind << 32) | event.data)


def decode_events(values):
    events = []
    time = 0
    for number, value in enumerate(values):
        time = (time if number else 0) + (value >> 48)
        events.append(Event(time, valid=(value >> 34) & 1, kind=(value >> 32) & 3,
                            data=value & 0xFFFFFFFF, trigger=(value >> 36) & 1, gate=(value >> 35) & 1))
    return events


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))
        handle.write("f" * digits + "\n")


def read_hex(path, digits):
    with open(path) as handle:
        values = [int(line, 16) for line in handle.read().split()]
    if not values or values[-1] != (1 << (4 * digits)) - 1:
        raise ValueError("%s has no terminator" % path)
    return values[:-1]


def check_case(folder):
    """Run the model on a case's stimulus and compare with its expected files."""
    values = read_hex(folder + "/stimulus.hex", 16)
    events = decode_events(values)
    result = run(events)
    failures = 0
    if [(value >> 37) & 1 for value in values] != [event.frame_end for event in events]:
        print("%s: frame end flags in stimulus.hex differ from the model" % folder)
        failures += 1
    for name, values, digits in (("bins", result.bins, 12), ("readout", result.readout, 13),
                                 ("readback", result.readback, 12)):
        expected = read_hex("%s/expected_%s.hex" % (folder, name), digits)
        if expected != values:
            print("%s: expected_%s.hex differs from the model" % (folder, name))
            failures += 1
    return failures


if __name__ == "__main__":
    sys.exit(1 if sum(check_case(folder) for folder in sys.argv[1:]) else 0)
