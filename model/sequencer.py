IDLE = 1
SWEEP = 2
DRAIN = 3  # drain and readout, which the model does not tell apart

# TIMELINE BOUNDS
# The drain and the readout have no fixed length. The block is certainly still draining for
# DRAIN_MIN cycles after the sweep marker (512 flush tokens at one every two cycles), and certainly
# idle again retrace_cycles() after it. Outcomes that differ between the two are refused in between.
DRAIN_MIN = 1000
DRAIN_MAX = (256 + 512) * 2 + 200
PASS_MAX = 1100
STATUS_MARGIN = 64
LANES = 4


class AmbiguousTiming(Exception):
    pass


def passes(channels):
    return max(1, -(-min(channels, 12) // LANES))


def retrace_cycles(channels):
    return DRAIN_MAX + PASS_MAX * passes(channels) + STATUS_MARGIN


def write_class(space, address):
    if space == 0:
        return {0: "idle", 1: "idle", 2: "idle", 3: "clear", 4: "read only"}.get(address, "none")
    if space == 1:
        return "every" if address < 256 and address % 16 < 4 else "none"
    if space == 2:
        return "idle" if address < 16 else "none"
    if space == 3:
        return "idle" if address < 192 and address % 16 < 2 else "none"
    if space == 4:
        return "idle" if address < 32 else "none"
    if space == 5:
        return "idle" if address < 128 and address % 16 < 4 else "none"
    if space == 6:
        return "every" if address < 1024 else "none"
    if space == 7:
        return "idle" if address < 1024 else "none"
    if space == 8:
        return "read"
    return "none"


class SegmentEntry:
    def __init__(self):
        self.gain = 0x1000
        self.start = 0
        self.bins = 0xFF00
        self.flags = 0

    def copy(self):
        entry = SegmentEntry()
        entry.gain, entry.start, entry.bins, entry.flags = self.gain, self.start, self.bins, self.flags
        return entry

    @property
    def first(self):
        return self.bins & 0xFF

    @property
    def last(self):
        return self.bins >> 8

    @property
    def shift(self):
        return self.flags & 3

    @property
    def peak(self):
        return (self.flags >> 2) & 1

    @property
    def taper_enable(self):
        return (self.flags >> 3) & 1


class Registers:
    def __init__(self):
        self.channels = 0
        self.regions = 0
        self.outputs = 3
        self.segments = [SegmentEntry() for _ in range(16)]
        self.taper = [0x8000] * 16
        self.channel_start = [0] * 12
        self.channel_shift = [0] * 12
        self.rrc = [0x8000] * 32
        self.region_start = [0] * 8
        self.region_end = [0] * 8
        self.region_mantissa = [0] * 8
        self.region_exponent = [0] * 8
        self.coefficients = [[32767] * 256, [0] * 256, [0] * 256, [0] * 256]
        self.noise_floor = [0] * 1024

    @property
    def channel_count(self):
        return min(self.channels, 12)

    def write(self, space, address, value):
        if space == 0:
            if address == 0:
                self.channels = value & 0xF
            elif address == 1:
                self.regions = value & 0xFF
            elif address == 2:
                self.outputs = value & 3
        elif space == 1:
            entry = self.segments[address >> 4]
            field = address & 15
            if field == 0:
                entry.gain = value
            elif field == 1:
                entry.start = value & 0x3FF
            elif field == 2:
                entry.bins = value
            else:
                entry.flags = value & 0xF
        elif space == 2:
            self.taper[address] = value
        elif space == 3:
            if address & 15:
                self.channel_shift[address >> 4] = value & 3
            else:
                self.channel_start[address >> 4] = value & 0x3FF
        elif space == 4:
            self.rrc[address] = value
        elif space == 5:
            region = address >> 4
            field = address & 15
            if field == 0:
                self.region_start[region] = value & 0x3FF
            elif field == 1:
                self.region_end[region] = value & 0x3FF
            elif field == 2:
                self.region_mantissa[region] = value
            else:
                self.region_exponent[region] = value & 0x1F
        elif space == 6:
            self.coefficients[address >> 8][address & 0xFF] = value - 0x10000 if value & 0x8000 else value
        elif space == 7:
            self.noise_floor[address] = value

    def read(self, space, address, status):
        kind = write_class(space, address)
        if kind == "none" or space >= 6:
            return 0
        if space == 0:
            return [self.channels, self.regions, self.outputs, 0, status][address]
        if space == 1:
            entry = self.segments[address >> 4]
            return [entry.gain, entry.start, entry.bins, entry.flags][address & 15]
        if space == 2:
            return self.taper[address]
        if space == 3:
            table = self.channel_shift if address & 15 else self.channel_start
            return table[address >> 4]
        if space == 4:
            return self.rrc[address]
        tables = [self.region_start, self.region_end, self.region_mantissa, self.region_exponent]
        return tables[address & 15][address >> 4]


class Event:
    def __init__(self, time, valid=0, kind=0, data=0, trigger=0, gate=0):
        self.time = time
        self.valid = valid
        self.kind = kind
        self.data = data
        self.trigger = trigger
        self.gate = gate
        self.frame_end = 0


class Sequencer:
    """West word acceptance, sweep states and the swp_overrun flag."""

    def __init__(self, datapath):
        self.datapath = datapath
        self.registers = datapath.registers
        self.state = IDLE
        self.overrun = 0
        self.sweep_count = 0
        self.discard = False
        self.segment_seen = False
        self.last_word_time = None
        self.last_trigger_time = None
        self.marker_time = None
        self.idle_time = None

    # State at an edge
    def settle(self, time):
        if self.state == DRAIN and time >= self.idle_time:
            self.datapath.status_word(self.sweep_count, self.overrun)
            self.state = IDLE

    def uncertain(self, time):
        return self.state == DRAIN and time >= self.marker_time + DRAIN_MIN

    def refuse_if_uncertain(self, time, what):
        if self.uncertain(time):
            raise AmbiguousTiming("%s at edge %d may fall in readout or idle" % (what, time))

    def set_overrun(self, time, value, what):
        if value != self.overrun:
            self.refuse_if_uncertain(time, what)
        self.overrun = value

    def status_register(self):
        return self.state | (self.overrun << 3) | ((self.sweep_count & 0xFF) << 8)

    def finish(self):
        if self.state == DRAIN:
            self.datapath.status_word(self.sweep_count, self.overrun)
            self.state = IDLE

    # One edge
    def edge(self, event):
        time = event.time
        self.settle(time)
        rising = event.trigger and self.last_trigger_time != time - 1
        if event.trigger:
            self.last_trigger_time = time
        if rising and event.valid:
            raise AmbiguousTiming("trigger and west word at one edge %d" % time)
        if rising:
            self.trigger(time)
        if event.valid:
            self.word(event)

    def trigger(self, time):
        if self.discard:
            self.set_overrun(time, 1, "trigger during discard")
        elif self.state == IDLE:
            self.state = SWEEP
            self.segment_seen = False
        elif self.state == SWEEP:
            self.overrun = 1
        else:
            self.refuse_if_uncertain(time, "trigger")
            self.overrun = 1
            self.discard = True

    def word(self, event):
        time = event.time
        if self.last_word_time is not None and time - self.last_word_time == 1:
            self.last_word_time = time
            self.set_overrun(time, 1, "west word one cycle after another")
            return
        self.last_word_time = time
        if self.discard:
            if event.kind == 3:
                self.discard = False
            return
        if event.kind == 0:
            if self.state == SWEEP and self.segment_seen and event.gate:
                event.frame_end = self.datapath.sample(event.data)
        elif event.kind == 1:
            self.configuration(time, event.data)
        elif event.kind == 2:
            if self.state == SWEEP:
                self.segment_marker(event.data & 0xF)
        elif self.state == SWEEP:
            self.sweep_marker(time)

    def configuration(self, time, data):
        space = data >> 28
        address = (data >> 16) & 0xFFF
        value = data & 0xFFFF
        kind = write_class(space, address)
        if kind == "every":
            if space == 6 and self.state == DRAIN and time < self.marker_time + DRAIN_MAX:
                raise AmbiguousTiming("coefficient write at edge %d among pad tokens" % time)
            self.registers.write(space, address, value)
        elif kind == "clear":
            self.set_overrun(time, 0, "overrun clear")
        elif kind == "idle":
            if self.state == IDLE:
                self.registers.write(space, address, value)
            else:
                self.refuse_if_uncertain(time, "idle-only write")
                self.overrun = 1
        elif kind == "read":
            if self.state in (IDLE, SWEEP):
                space_read = value >> 12
                address_read = value & 0xFFF
                result = self.registers.read(space_read, address_read, self.status_register())
                self.datapath.readback_word(space_read, address_read, result)
            else:
                self.refuse_if_uncertain(time, "read-back request")
                self.overrun = 1

    def segment_marker(self, index):
        if self.segment_seen and self.datapath.close_segment():
            self.overrun = 1
        self.segment_seen = True
        self.datapath.open_segment(index, self.registers.segments[index].copy())

    def sweep_marker(self, time):
        if self.segment_seen and self.datapath.close_segment():
            self.overrun = 1
        self.sweep_count = (self.sweep_count + 1) & 0xFFFF
        self.datapath.drain()
        self.state = DRAIN
        self.marker_time = time
        self.idle_time = time + retrace_cycles(self.registers.channels)
