IDLE = 1
SWEEP = 2
DRAIN = 3  # drain and readout, which accept the same words and so are not told apart

# TIMELINE BOUNDS
# The drain has a fixed length, the readout passes only an upper bound. The block is certainly
# still draining until the readout starts, and certainly idle again retrace_cycles() after the
# sweep marker. Outcomes that differ between readout and idle are refused in between.
FIRST_TOKEN_DELAY = 3
TOKEN_SPACING = 2
READOUT_DELAY = 64
PASS_MAX = 1100
PASS_MARGIN = 50
STATUS_MARGIN = 100
LANES = 2


class AmbiguousTiming(Exception):
    pass


def passes(channels):
    return max(1, -(-min(channels, 12) // LANES))


def readout_start(pads):
    """Cycles from the sweep marker to the first readout cycle, after pads and 512 flush tokens."""
    return FIRST_TOKEN_DELAY + TOKEN_SPACING * (pads + 511) + READOUT_DELAY


def retrace_cycles(channels, pads):
    return readout_start(pads) + (PASS_MAX + PASS_MARGIN) * passes(channels) + STATUS_MARGIN


def named(space, address):
    if space == 0:
        return address < 5
    if space == 1:
        return address < 256 and address % 16 < 4
    if space == 2:
        return address < 16
    if space == 3:
        return address < 192 and address % 16 < 2
    if space == 4:
        return address < 32
    if space == 5:
        return address < 128 and address % 16 < 4
    if space in (6, 7):
        return address < 1024
    return False


def acceptance(space, address):
    """States in which a configuration word is taken: every, idle, read (idle and sweep) or never."""
    if space == 0:
        return "every" if address == 3 else "idle"
    if space in (1, 6):
        return "every"
    if space in (2, 3, 4, 5, 7):
        return "idle"
    if space == 8:
        return "read"
    return "never"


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
        if space >= 6 or not named(space, address):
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
        self.overrun_event = None
        self.clear_event = None
        self.sweep_count = 0
        self.discard = False
        self.segment_seen = False
        self.last_word_time = None
        self.last_trigger_time = None
        self.trigger_time = None
        self.marker_time = None
        self.readout_time = None
        self.idle_time = None
        self.pad_end = 0

    # State at an edge
    def settle(self, time):
        if self.state == DRAIN and time >= self.idle_time:
            self.datapath.status_word(self.sweep_count, self.overrun)
            self.state = IDLE

    def uncertain(self, time):
        return self.state == DRAIN and time >= self.readout_time

    def refuse_if_uncertain(self, time, what):
        if self.uncertain(time):
            raise AmbiguousTiming("%s at edge %d may fall in readout or idle" % (what, time))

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
        self.overrun_event = None
        self.clear_event = None
        rising = event.trigger and self.last_trigger_time != time - 1
        if event.trigger:
            self.last_trigger_time = time
        if rising:
            self.trigger(time)
        if event.valid:
            self.word(event)

        # An overrun event wins over a CLEAR write at the same edge
        if self.overrun_event and not self.overrun:
            self.refuse_if_uncertain(time, self.overrun_event)
            self.overrun = 1
        elif self.clear_event and self.overrun and not self.overrun_event:
            self.refuse_if_uncertain(time, self.clear_event)
            self.overrun = 0

    def trigger(self, time):
        self.trigger_time = time
        if self.discard:
            self.overrun_event = "trigger during discard"
        elif self.state == IDLE:
            self.state = SWEEP
            self.segment_seen = False
        elif self.state == SWEEP:
            self.overrun_event = "trigger in a sweep"
        else:
            self.refuse_if_uncertain(time, "trigger")
            self.overrun_event = "trigger in drain"
            self.discard = True

    def word(self, event):
        time = event.time
        if self.last_word_time is not None and time - self.last_word_time == 1:
            self.last_word_time = time
            self.overrun_event = "west word one cycle after another"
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
        accepted = acceptance(space, address)
        if accepted == "never":
            return

        if accepted == "read":
            if self.state == DRAIN:
                self.refuse_if_uncertain(time, "read-back request")
                self.overrun_event = "read-back request in drain"
                return
            space_read = value >> 12
            address_read = value & 0xFFF
            if space_read == 0 and address_read == 4 and self.trigger_time == time:
                raise AmbiguousTiming("STATUS read-back at the edge %d of a trigger" % time)
            result = self.registers.read(space_read, address_read, self.status_register())
            self.datapath.readback_word(space_read, address_read, result)
            return

        if accepted == "idle" and self.state != IDLE:
            self.refuse_if_uncertain(time, "idle-only write")
            self.overrun_event = "idle-only write outside idle"
            return
        if space == 0 and address == 3:
            self.clear_event = "overrun clear"
        elif space == 6 and self.state == DRAIN and time < self.marker_time + self.pad_end:
            raise AmbiguousTiming("coefficient write at edge %d among pad tokens" % time)
        elif named(space, address):
            self.registers.write(space, address, value)

    def segment_marker(self, index):
        if self.segment_seen and self.datapath.close_segment():
            self.overrun_event = "short segment"
        self.segment_seen = True
        self.datapath.open_segment(index, self.registers.segments[index].copy())

    def sweep_marker(self, time):
        if self.segment_seen and self.datapath.close_segment():
            self.overrun_event = "short segment"
        self.sweep_count = (self.sweep_count + 1) & 0xFFFF
        pads = self.datapath.drain()
        self.state = DRAIN
        self.marker_time = time
        self.pad_end = FIRST_TOKEN_DELAY + TOKEN_SPACING * pads if pads else 0
        self.readout_time = time + readout_start(pads)
        self.idle_time = time + retrace_cycles(self.registers.channels, pads)
