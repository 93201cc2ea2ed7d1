# Bit-exact arithmetic of the sample datapath
import math

SAMPLE_MAX = 32767
SAMPLE_MIN = -32768


def sat16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Word packing
def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def tap_word(p_i, p_q):
    return ((p_q & 0xFFF) << 16) | (p_i & 0xFFF)


def tap_value(word):
    return signed(word, 12), signed(word >> 16, 12)


# Magnitude estimate
def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    hi = max(a, b)
    lo = min(a, b)
    return max(hi, hi - (hi >> 3) + (lo >> 1))


def histogram_bin(i, q):
    return min(magnitude(i, q) >> 7, 255)


# Reciprocal table, rounded to nearest at the middle of each segment
RECIPROCAL = [(2 ** 34 + den) // (2 * den)
              for den in (2 ** 16 + index * 2 ** 9 + 2 ** 8 for index in range(128))]


def excess_ratio(mag, threshold):
    difference = mag - threshold
    shift = 17 - mag.bit_length()
    normalized = mag << shift
    index = (normalized >> 9) & 0x7F
    return min(((difference << shift) * RECIPROCAL[index]) >> 21, 4095)


def excess(i, q, mag, threshold, gain):
    scale = (excess_ratio(mag, threshold) * gain) >> 11
    return sat16((i * scale) >> 12), sat16((q * scale) >> 12)


# Pulse tap times excess
def contribution(e_i, e_q, p_i, p_q):
    return (e_i * p_i - e_q * p_q) >> 11, (e_i * p_q + e_q * p_i) >> 11


# Quarter-wave sine table
# Entries sit half a step off the axes, so that cos is the same table read backwards and the
# table needs no entry for sin = 1.
SINE = [math.floor(2047 * math.sin(2 * math.pi * (index + 0.5) / 256) + 0.5) for index in range(64)]


def cos_sin(phase):
    step = (phase >> 8) & 0xFF
    quadrant = step >> 6
    index = step & 63
    near = SINE[index]
    far = SINE[63 - index]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far
