def satu(value, bits):
    return min(value, (1 << bits) - 1)


class Trace:
    def __init__(self):
        self.accumulator = [0] * 1024

    def clear(self):
        self.accumulator = [0] * 1024

    def scaled(self, power, entry, taper, k):
        first, last = entry.first, entry.last
        s1 = satu((power * entry.gain) >> 12, 36)
        distance = min(k - first, last - k)
        weight = taper[distance] if entry.taper_enable and distance < 16 else 32768
        return satu((s1 * weight) >> 15, 36)

    def add_frame(self, powers, entry, taper):
        """Stitch one frame; powers[k] is the power of bin k in natural order."""
        for k in range(entry.first, entry.last + 1):
            point = entry.start + ((k - entry.first) >> entry.shift)
            if point > 1023:
                continue
            value = self.scaled(powers[k], entry, taper, k)
            if entry.peak:
                self.accumulator[point] = max(self.accumulator[point], value)
            else:
                self.accumulator[point] = satu(self.accumulator[point] + value, 36)
