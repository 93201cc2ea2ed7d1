# Bounds of the polar clipper (run: python3 -m model.clip_bounds)
import argparse
import math
import random
import sys

import numpy as np

from .clipper import RSQRT_BASE, RSQRT_SLOPE, SEGMENTS, STEPS, clip, table_arguments, threshold_mantissa

ONE = 4096
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
THRESHOLDS = (0, 1, 2, 3, 7, 100, 255, 1000, 2047, 2048, 4095, 4096, 4097, 10000, 16000, 16383, 16384,
              20000, 23170, 30000, 32767, 32768, 40000, 46340, 46341, 50000, 65535)


# Step (index, frac) covers xn in [low, low + width) of the normalized square
def step_range(index, frac):
    if index >> 5:
        low = (1 << 31) | (index & 31) << 26 | frac << 20
        return low, 1 << 20
    return (1 << 30) | index << 25 | frac << 19, 1 << 19


def steps():
    return [(index, frac) for index in range(SEGMENTS) for frac in range(STEPS)]


# Exact: r <= 4096 / sqrt(x) at the step's upper end, x = xn / 2^30, so r <= 4096 g(x) over the step
def ratio_proof(base=RSQRT_BASE, slope=RSQRT_SLOPE):
    failures = []
    tightest = None
    shortfall = None
    for index, frac in steps():
        ratio = base[index] - ((slope[index] * (frac + 1) + 63) >> 6)
        low, width = step_range(index, frac)
        upper = low + width
        if ratio < 0 or ratio * ratio * upper > ONE * ONE << 30:
            failures.append((index, frac, ratio))
        margin = ONE * math.sqrt(2.0 ** 30 / upper) - ratio
        if tightest is None or margin < tightest[0]:
            tightest = (margin, index, frac)
        loss = 1.0 - ratio * math.sqrt(low / 2.0 ** 30) / ONE
        if shortfall is None or loss > shortfall[0]:
            shortfall = (loss, index, frac)
    return failures, tightest, shortfall


# Distance of every table argument from the integer that floor or ceil would cross
def table_margin():
    bases, slopes = table_arguments()
    distances = [float(value - int(value)) for value in bases]
    distances += [min(float(value - int(value)), 1.0 - float(value - int(value))) for value in slopes]
    return min(distances)


def ratio_vector(index, frac, base, slope):
    interpolated = (np.array(slope, dtype=np.int64)[index] * (frac + 1) + 63) >> 6
    return np.array(base, dtype=np.int64)[index] - interpolated


def step_arrays(base, slope):
    index = np.repeat(np.arange(SEGMENTS, dtype=np.int64), STEPS)
    frac = np.tile(np.arange(STEPS, dtype=np.int64), SEGMENTS)
    upper = index >> 5 == 1
    low = np.where(upper, (1 << 31) | (index & 31) << 26 | frac << 20,
                   (1 << 30) | index << 25 | frac << 19)
    width = np.where(upper, 1 << 20, 1 << 19)
    return index, frac, low, width, ratio_vector(index, frac, base, slope)


# Exact over every mantissa cm and every step: s = (cm r) >> 12 <= cm / sqrt(x) at the step's upper end.
# The shortfall is taken at the step's lower end, against cm and against the untruncated mantissa
# (C << lzc) / 16, which exceeds cm by at most 15/16.
def scale_proof(base=RSQRT_BASE, slope=RSQRT_SLOPE):
    index, frac, low, width, ratio = step_arrays(base, slope)
    upper = low + width
    root_low = np.sqrt(low / 2.0 ** 30)
    failures = 0
    worst = [0.0, None]
    worst_true = [0.0, None]
    for mantissa in range(2048, 4096):
        scale = (mantissa * ratio) >> 12
        failures += int(np.count_nonzero(scale * scale * upper > (mantissa * mantissa) << 30))
        loss = 1.0 - scale * root_low / mantissa
        loss_true = 1.0 - scale * root_low / (mantissa + 15 / 16)
        at = int(np.argmax(loss))
        if loss[at] > worst[0]:
            worst = [float(loss[at]), (mantissa, int(index[at]), int(frac[at]))]
        at = int(np.argmax(loss_true))
        if loss_true[at] > worst_true[0]:
            worst_true = [float(loss_true[at]), (mantissa, int(index[at]), int(frac[at]))]
    return failures, worst, worst_true


# Vector form of the clipper for the brute-force sets
def clip_vector(i, q, threshold, base=RSQRT_BASE, slope=RSQRT_SLOPE):
    a = np.abs(i)
    b = np.abs(q)
    square = a * a + b * b
    over = square > threshold * threshold
    length = np.frexp(square.astype(np.float64))[1].astype(np.int64)
    pairs = (32 - length) // 2
    normalized = square << (2 * pairs)
    octave = normalized >> 31
    index = np.where(octave == 1, 32 | (normalized >> 26) & 31, (normalized >> 25) & 31)
    frac = np.where(octave == 1, (normalized >> 20) & 63, (normalized >> 19) & 63)
    ratio = ratio_vector(index, frac, base, slope)
    shift, mantissa = threshold_mantissa(threshold)
    scale = (mantissa * ratio) >> 12
    mag_i = (((a << pairs) >> 4) * scale) >> (7 + shift)
    mag_q = (((b << pairs) >> 4) * scale) >> (7 + shift)
    out_i = np.where(over, np.where(i < 0, -mag_i, mag_i), i)
    out_q = np.where(over, np.where(q < 0, -mag_q, mag_q), q)
    return out_i, out_q, over


# The vector form must agree with the model before its figures mean anything
def cross_check(trials=20000):
    generator = random.Random(7)
    edges = [SAMPLE_MIN, SAMPLE_MIN + 1, -1, 0, 1, SAMPLE_MAX]
    for trial in range(trials):
        threshold = generator.choice([generator.randint(0, 65535), generator.choice(THRESHOLDS)])
        i = generator.choice([generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.choice(edges)])
        q = generator.choice([generator.randint(SAMPLE_MIN, SAMPLE_MAX), generator.choice(edges)])
        out_i, out_q, over = clip_vector(np.array([i]), np.array([q]), threshold)
        expected = clip(i, q, threshold, threshold * threshold, True)
        assert (int(out_i[0]), int(out_q[0]), bool(over[0])) == expected, (i, q, threshold)


def isqrt_vector(values):
    roots = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    roots -= roots * roots > values
    roots += (roots + 1) * (roots + 1) <= values
    return roots


# The first lattice point outside the circle of squared radius limit in every column and row, in all
# four quadrants
def circle_points(limit):
    column = np.arange(SAMPLE_MIN, SAMPLE_MAX + 1, dtype=np.int64)
    inside = column * column <= limit
    height = np.where(inside, isqrt_vector(np.where(inside, limit - column * column, 0)) + 1, 0)
    points = []
    for sign in (1, -1):
        row = sign * height
        keep = (row >= SAMPLE_MIN) & (row <= SAMPLE_MAX)
        points.append((column[keep], row[keep]))
        points.append((row[keep], column[keep]))
    return (np.concatenate([p[0] for p in points]), np.concatenate([p[1] for p in points]))


# Axes, diagonals and the edges of the full-scale square, -32768 included
def edge_points():
    values = np.arange(SAMPLE_MIN, SAMPLE_MAX + 1, dtype=np.int64)
    zero = np.zeros_like(values)
    i = [values, zero, values, values, values, values, np.full_like(values, SAMPLE_MIN),
         np.full_like(values, SAMPLE_MAX)]
    q = [zero, values, values, -np.clip(values, -SAMPLE_MAX, None), np.full_like(values, SAMPLE_MIN),
         np.full_like(values, SAMPLE_MAX), values, values]
    return np.concatenate(i), np.concatenate(q)


def structured_set(threshold, radii=(1.0, 1.0001, 1.01, 1.5, 2.0)):
    sets = [edge_points()]
    for factor in radii:
        limit = int((threshold * factor) ** 2)
        if limit < 2 ** 31:
            sets.append(circle_points(limit))
    return np.concatenate([s[0] for s in sets]), np.concatenate([s[1] for s in sets])


# Lower bound of |y'| for a clipped sample: C (1 - shortfall) (1 - sqrt(2)/2048) - sqrt(2)
def magnitude_floor(threshold, shortfall):
    return threshold * (1.0 - shortfall) * (1.0 - math.sqrt(2.0) / 2048) - math.sqrt(2.0)


# Every clipped point within the threshold, every other point unchanged, and the worst shortfall
def brute_force(threshold, shortfall, base=RSQRT_BASE, slope=RSQRT_SLOPE):
    i, q = structured_set(threshold)
    out_i, out_q, over = clip_vector(i, q, threshold, base, slope)
    square = out_i * out_i + out_q * out_q
    result = {
        "points": int(i.size),
        "clipped": int(np.count_nonzero(over)),
        "over_threshold": int(np.count_nonzero(over & (square > threshold * threshold))),
        "changed_unclipped": int(np.count_nonzero(~over & ((out_i != i) | (out_q != q)))),
        "sign_errors": int(np.count_nonzero(over & ((out_i * i < 0) | (out_q * q < 0)))),
        "below_floor": 0,
        "lowest": None,
    }
    if result["clipped"]:
        magnitude = np.sqrt(square[over].astype(np.float64))
        floor = magnitude_floor(threshold, shortfall)
        result["below_floor"] = int(np.count_nonzero(magnitude < floor - 1e-9))
        at = int(np.argmin(magnitude))
        result["lowest"] = (float(magnitude[at]), int(i[over][at]), int(q[over][at]))
    return result


# Every pair 0 <= |Q| <= |I| <= 32768 for one threshold. The clipper treats the signs apart and is
# symmetric in I and Q, so this covers the whole input plane.
def every_pair(threshold, rows=256):
    lowest = None
    over_threshold = 0
    clipped = 0
    for start in range(0, 32769, rows):
        a = np.arange(start, min(start + rows, 32769), dtype=np.int64)
        i = np.repeat(a, 32769)
        q = np.tile(np.arange(32769, dtype=np.int64), a.size)
        keep = q <= i
        i = i[keep]
        q = q[keep]
        out_i, out_q, over = clip_vector(i, q, threshold)
        square = out_i * out_i + out_q * out_q
        clipped += int(np.count_nonzero(over))
        over_threshold += int(np.count_nonzero(over & (square > threshold * threshold)))
        if over.any():
            at = int(np.argmin(np.where(over, square, np.iinfo(np.int64).max)))
            if lowest is None or square[at] < lowest[0]:
                lowest = (int(square[at]), int(i[at]), int(q[at]))
    return clipped, over_threshold, lowest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--every-pair", type=int, nargs="*", default=[], metavar="C",
                        help="also check every input pair at these thresholds (about two minutes each)")
    arguments = parser.parse_args()
    errors = []

    cross_check()
    margin = table_margin()
    print("tables from the formulas, 60-digit arithmetic")
    print(f"  closest table argument to a rounding boundary: {margin:.6f} LSB")

    failures, tightest, shortfall = ratio_proof()
    if failures:
        errors.append(f"r over the bound at {len(failures)} steps")
    print("r against 4096 g(x), every (index, frac) step, exact at the step's upper end")
    print(f"  steps over the bound: {len(failures)} of {SEGMENTS * STEPS}")
    print(f"  closest to the bound: {tightest[0]:.3f} LSB under it, at index {tightest[1]},"
          f" frac {tightest[2]}")
    print(f"  worst shortfall at the step's lower end: {100 * shortfall[0]:.4f}% at index {shortfall[1]},"
          f" frac {shortfall[2]}")

    failures, worst, worst_true = scale_proof()
    if failures:
        errors.append(f"s over the bound in {failures} cases")
    print("s against cm g(x), every cm in 2048..4095 and every step, exact at the step's upper end")
    print(f"  cases over the bound: {failures} of {2048 * SEGMENTS * STEPS}")
    mantissa, index, frac = worst[1]
    print(f"  worst shortfall against cm g(x): {100 * worst[0]:.4f}% at cm {mantissa}, index {index},"
          f" frac {frac}")
    mantissa, index, frac = worst_true[1]
    print(f"  worst shortfall against (C << lzc) / 16 g(x): {100 * worst_true[0]:.4f}% at cm {mantissa},"
          f" index {index}, frac {frac}")
    total = worst_true[0] + math.sqrt(2.0) / 2048
    print(f"  so |y'| > C (1 - {100 * worst_true[0]:.4f}%) (1 - sqrt(2)/2048) - sqrt(2) LSB,"
          f" at least C (1 - {100 * total:.4f}%) - 1.414 LSB")

    print("brute force: every angle step on circles at 1, 1.0001, 1.01, 1.5 and 2 times C, the axes,")
    print("the diagonals and the full-scale edges with -32768, lowest |y'| over the clipped samples")
    print(f"  {'C':>5} {'points':>8} {'clipped':>8} {'over C':>6} {'changed':>7} {'lowest |y|':>11}"
          f" {'below C':>8} {'fraction':>9}")
    for threshold in THRESHOLDS:
        result = brute_force(threshold, worst_true[0])
        counts = (f"{threshold:5d} {result['points']:8d} {result['clipped']:8d}"
                  f" {result['over_threshold']:6d} {result['changed_unclipped']:7d}")
        if result["lowest"] is None:
            print(f"  {counts} {'none clipped':>11}")
        else:
            lowest = result["lowest"][0]
            fraction = (threshold - lowest) / threshold if threshold else 0.0
            print(f"  {counts} {lowest:11.2f} {threshold - lowest:8.2f} {100 * fraction:8.4f}%")
        problems = result["over_threshold"] + result["changed_unclipped"] + result["sign_errors"]
        if problems + result["below_floor"]:
            errors.append(f"brute force at C = {threshold}: {result}")

    for threshold in arguments.every_pair:
        clipped, over_threshold, lowest = every_pair(threshold)
        if over_threshold:
            errors.append(f"{over_threshold} pairs over C = {threshold}")
        print(f"every pair 0 <= |Q| <= |I| <= 32768 at C = {threshold}: {clipped} clipped,"
              f" {over_threshold} over C")
        if lowest is not None:
            magnitude = math.sqrt(lowest[0])
            below = threshold - magnitude
            print(f"  lowest |y'| {magnitude:.2f} at ({lowest[1]}, {lowest[2]}), {below:.2f} LSB"
                  f" or {100 * below / threshold:.4f}% below C")

    for error in errors:
        print(f"FAIL: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
