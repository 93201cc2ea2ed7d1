# Polar hard clipper of the final revision
from decimal import Decimal, localcontext

SEGMENTS = 64
STEPS = 64
RESET_THRESHOLD = 32767


# Segment i covers x in [x0, x1) of the normalized square x = xn / 2^30 in [1, 4)
def segment_ends(index):
    octave = index >> 5
    j = index & 31
    return (Decimal(2 ** octave) * (32 + j) / 32, Decimal(2 ** octave) * (33 + j) / 32)


# Largest gap between the chord and g(x) = 1/sqrt(x), where the chord's slope equals g'(x)
def chord_excess(x0, x1):
    g0 = 1 / x0.sqrt()
    g1 = 1 / x1.sqrt()
    slope = (g1 - g0) / (x1 - x0)
    touch = ((-1 / (2 * slope)).ln() * 2 / 3).exp()
    return g0 + slope * (touch - x0) - 1 / touch.sqrt()


# Table entries before rounding, at 60 digits
def table_arguments():
    bases = []
    slopes = []
    with localcontext() as context:
        context.prec = 60
        for index in range(SEGMENTS):
            x0, x1 = segment_ends(index)
            g0 = 1 / x0.sqrt()
            g1 = 1 / x1.sqrt()
            bases.append((g0 - chord_excess(x0, x1)) * 4096)
            slopes.append((g0 - g1) * 4096)
    return bases, slopes


def build_tables():
    bases, slopes = table_arguments()
    base = [int(value.to_integral_value(rounding="ROUND_FLOOR")) for value in bases]
    slope = [int(value.to_integral_value(rounding="ROUND_CEILING")) for value in slopes]
    return base, slope


RSQRT_BASE, RSQRT_SLOPE = build_tables()


# Normalization of the 32-bit square by pairs of bits
def normalize(square):
    pairs = (32 - square.bit_length()) // 2
    return pairs, square << (2 * pairs)


def segment(normalized):
    if normalized >> 31:
        return 32 | (normalized >> 26) & 31, (normalized >> 20) & 63
    return (normalized >> 25) & 31, (normalized >> 19) & 63


def reciprocal_root(index, frac):
    return RSQRT_BASE[index] - ((RSQRT_SLOPE[index] * (frac + 1) + 63) >> 6)


# Mantissa and shift of the threshold
def threshold_mantissa(threshold):
    shift = 16 - threshold.bit_length()
    return shift, ((threshold << shift) & 0xFFFF) >> 4


def clip(i, q, threshold, threshold_square, enable):
    a = abs(i)
    b = abs(q)
    square = a * a + b * b
    if not (enable and square > threshold_square):
        return i, q, False

    pairs, normalized = normalize(square)
    index, frac = segment(normalized)
    ratio = reciprocal_root(index, frac)
    shift, mantissa = threshold_mantissa(threshold)
    scale = (mantissa * ratio) >> 12
    mag_i = (((a << pairs) >> 4) * scale) >> (7 + shift)
    mag_q = (((b << pairs) >> 4) * scale) >> (7 + shift)
    return -mag_i if i < 0 else mag_i, -mag_q if q < 0 else mag_q, True
