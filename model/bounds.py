# Error bounds of the magnitude estimate and the reciprocal (run: python3 -m model.bounds)
import random

import numpy as np

from .arith import RECIPROCAL, excess_ratio, magnitude

FULL_SCALE = 32768
MAG_MAX = magnitude(-32768, -32768)


def magnitude_vector(hi, lo):
    return np.maximum(hi, hi - (hi >> 3) + (lo >> 1))


def ratio_vector(mag, threshold):
    shift = 17 - int(mag).bit_length()
    normalized = mag << shift
    index = (normalized >> 9) & 0x7F
    product = ((mag - threshold) << shift) * RECIPROCAL[index]
    return np.minimum(product >> 21, 4095)


# The vector forms must agree with the model before their figures mean anything
def cross_check():
    generator = random.Random(1)
    for trial in range(20000):
        i = generator.randint(-32768, 32767)
        q = generator.randint(-32768, 32767)
        a = abs(i)
        b = abs(q)
        vector = magnitude_vector(np.array([max(a, b)]), np.array([min(a, b)]))[0]
        assert vector == magnitude(i, q), (i, q)
        mag = generator.randint(1, MAG_MAX)
        threshold = generator.randint(0, min(mag - 1, 65535))
        assert ratio_vector(mag, np.array([threshold]))[0] == excess_ratio(mag, threshold)


# Relative error over every (|I|, |Q|) pair, which covers the whole input plane
def magnitude_bounds(floors=(1, 128, 1024, 4096)):
    worst = {floor: [np.inf, None, -np.inf, None] for floor in floors}
    absolute = [np.inf, -np.inf]
    for hi in range(1, FULL_SCALE + 1):
        lo = np.arange(0, hi + 1, dtype=np.int64)
        estimate = magnitude_vector(np.int64(hi), lo)
        exact = np.sqrt(float(hi) ** 2 + lo.astype(np.float64) ** 2)
        relative = estimate / exact - 1.0
        ideal = np.maximum(hi, hi * 0.875 + lo * 0.5)
        offset = estimate - ideal
        absolute[0] = min(absolute[0], offset.min())
        absolute[1] = max(absolute[1], offset.max())
        for floor in floors:
            keep = exact >= floor
            if not keep.any():
                continue
            low = np.argmin(np.where(keep, relative, np.inf))
            high = np.argmax(np.where(keep, relative, -np.inf))
            entry = worst[floor]
            if relative[low] < entry[0]:
                entry[0] = relative[low]
                entry[1] = (hi, int(lo[low]))
            if relative[high] > entry[2]:
                entry[2] = relative[high]
                entry[3] = (hi, int(lo[high]))
    return worst, absolute


# Table entry against 2^33 / m over every normalized magnitude
def reciprocal_bounds():
    normalized = np.arange(2 ** 16, 2 ** 17, dtype=np.int64)
    table = np.array(RECIPROCAL, dtype=np.int64)[(normalized >> 9) & 0x7F]
    relative = table * normalized.astype(np.float64) / 2.0 ** 33 - 1.0
    return relative.min(), relative.max()


# Ratio r against 4096 (m - T) / m over every reachable magnitude and threshold, in LSB and
# after taking out the table's relative error
def ratio_bounds(table_low, table_high):
    low = np.inf
    high = -np.inf
    residue_low = np.inf
    residue_high = -np.inf
    for mag in range(1, MAG_MAX + 1):
        threshold = np.arange(0, min(mag, 65536), dtype=np.int64)
        ratio = ratio_vector(mag, threshold)
        ideal = 4096.0 * (mag - threshold) / mag
        error = ratio - ideal
        low = min(low, error.min())
        high = max(high, error.max())
        residue_low = min(residue_low, (error - table_low * ideal).min())
        residue_high = max(residue_high, (error - table_high * ideal).max())
    return low, high, residue_low, residue_high


def main():
    cross_check()
    worst, absolute = magnitude_bounds()
    print("magnitude estimate against sqrt(I^2+Q^2), all |I|,|Q| in 0..32768")
    for floor, (low, low_at, high, high_at) in worst.items():
        print(f"  |x| >= {floor:5d}: {100 * low:+.3f}% at {low_at}, {100 * high:+.3f}% at {high_at}")
    print(f"  against max(hi, 7/8 hi + 1/2 lo) unrounded: {absolute[0]:+.3f} to {absolute[1]:+.3f} LSB")
    low, high = reciprocal_bounds()
    print("reciprocal table against 2^33/m, all m in 2^16..2^17-1")
    print(f"  relative error {100 * low:+.4f}% to {100 * high:+.4f}%")
    table_low, table_high = low, high
    low, high, residue_low, residue_high = ratio_bounds(table_low, table_high)
    print(f"excess ratio r against 4096 (m-T)/m, all m in 1..{MAG_MAX}, T in 0..m-1")
    print(f"  error {low:+.3f} to {high:+.3f} LSB of Q0.12")
    print(f"  error less the table's relative error times the ratio: {residue_low:+.3f} to {residue_high:+.3f} LSB")


if __name__ == "__main__":
    main()
