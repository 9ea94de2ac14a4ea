def sat16(value):
    return max(-32768, min(32767, value))


def split_sample(data):
    real = (data >> 16) & 0xFFFF
    imag = data & 0xFFFF
    return (real - 0x10000 if real & 0x8000 else real, imag - 0x10000 if imag & 0x8000 else imag)


class PolyphaseFilter:
    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.history = [[(0, 0)] * 3 for _ in range(256)]

    def step(self, branch, token):
        taps = [self.coefficients[k][branch] for k in range(4)]
        window = [token] + self.history[branch]
        real = sat16((sum(h * x[0] for h, x in zip(taps, window)) + (1 << 14)) >> 15)
        imag = sat16((sum(h * x[1] for h, x in zip(taps, window)) + (1 << 14)) >> 15)
        self.history[branch] = window[:3]
        return (real, imag)
