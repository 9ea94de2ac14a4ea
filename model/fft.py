import math

from pfb import sat16

TWIDDLE_REAL = [math.floor(16384 * math.cos(2 * math.pi * t / 256) + 0.5) for t in range(256)]
TWIDDLE_IMAG = [math.floor(-16384 * math.sin(2 * math.pi * t / 256) + 0.5) for t in range(256)]
QUARTER_ORDER = (0, 2, 1, 3)


def bitrev8(value):
    return int("{:08b}".format(value)[::-1], 2)


def half_sum(a, b):
    return sat16((a + b + 1) >> 1)


def half_difference(a, b):
    return sat16((a - b + 1) >> 1)


def butterfly(real, imag, upper, lower):
    real[upper], real[lower] = half_sum(real[upper], real[lower]), half_difference(real[upper], real[lower])
    imag[upper], imag[lower] = half_sum(imag[upper], imag[lower]), half_difference(imag[upper], imag[lower])


def transform(frame):
    """Radix-2^2 DIF FFT of 256 (re, im) pairs; position p of the result holds bin bitrev8(p)."""
    real = [value[0] for value in frame]
    imag = [value[1] for value in frame]
    for group in range(4):
        size = 256 >> (2 * group)
        quarter = size // 4
        for base in range(0, 256, size):
            for n in range(2 * quarter):
                butterfly(real, imag, base + n, base + n + 2 * quarter)

            for n in range(base + 3 * quarter, base + 4 * quarter):
                real[n], imag[n] = imag[n], sat16(-real[n])

            for half in (0, 2 * quarter):
                for n in range(quarter):
                    butterfly(real, imag, base + half + n, base + half + n + quarter)

            if group == 3:
                continue
            for n in range(size):
                t = (n % quarter) * QUARTER_ORDER[n // quarter] * (4 ** group)
                if t == 0:
                    continue
                xr, xi = real[base + n], imag[base + n]
                wr, wi = TWIDDLE_REAL[t], TWIDDLE_IMAG[t]
                real[base + n] = sat16((xr * wr - xi * wi + (1 << 13)) >> 14)
                imag[base + n] = sat16((xr * wi + xi * wr + (1 << 13)) >> 14)
    return list(zip(real, imag))
