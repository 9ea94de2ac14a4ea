from sequencer import LANES, passes
from stitch import satu

TRACE_POINT = 1
CHANNEL_POWER = 2
MASK_RESULT = 3
STATUS = 5


def corrected(accumulator, noise_floor):
    return [max(a - nf * 4096, 0) for a, nf in zip(accumulator, noise_floor)]


def channel_power(values, start, shift, rrc):
    total = 0
    for point in range(start, min(start + (32 << shift), 1024)):
        total += (values[point] * rrc[(point - start) >> shift]) >> 15
    return satu(total, 44)


def region_result(values, start, end, mantissa, exponent):
    peak = max(values[start:end + 1]) if start <= end else 0
    return peak, int(peak > mantissa << exponent)


def readout_words(accumulator, registers):
    """Every type 1, 2 and 3 word of one readout, all passes, as (type, data) pairs."""
    values = corrected(accumulator, registers.noise_floor)
    channels = registers.channel_count
    words = []
    for number in range(passes(registers.channels)):
        if number == 0 and registers.outputs & 2:
            words += [(TRACE_POINT, values[p] | (p << 36)) for p in range(1024)]

        for channel in range(number * LANES, min((number + 1) * LANES, channels)):
            power = channel_power(values, registers.channel_start[channel],
                                  registers.channel_shift[channel], registers.rrc)
            words.append((CHANNEL_POWER, power | (channel << 44)))

        if number == 0:
            for region in range(8):
                if not (registers.regions >> region) & 1:
                    continue
                peak, fail = region_result(values, registers.region_start[region],
                                           registers.region_end[region],
                                           registers.region_mantissa[region],
                                           registers.region_exponent[region])
                words.append((MASK_RESULT, peak | (region << 36) | (fail << 39)))
    return words


def status_data(sweep_count, overrun, channels):
    return sweep_count | (overrun << 16) | (passes(channels) << 17)
