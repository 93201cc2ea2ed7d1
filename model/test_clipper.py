# Polar clipper arithmetic and its bounds
import unittest

from model.clip_bounds import brute_force, cross_check, ratio_proof, scale_proof
from model.clipper import RSQRT_BASE, RSQRT_SLOPE, clip, threshold_mantissa


def clipped(i, q, threshold, enable=True):
    return clip(i, q, threshold, threshold * threshold, enable)


def square(i, q):
    return i * i + q * q


class TableTest(unittest.TestCase):
    def test_ranges(self):
        self.assertEqual((len(RSQRT_BASE), len(RSQRT_SLOPE)), (64, 64))
        ends = (0, 31, 32, 63)
        self.assertEqual([RSQRT_BASE[index] for index in ends], [4095, 2919, 2896, 2064])
        self.assertEqual([RSQRT_SLOPE[index] for index in ends], [63, 23, 45, 17])
        self.assertTrue(all(0 <= value < 4096 for value in RSQRT_BASE))
        self.assertTrue(all(0 < value < 64 for value in RSQRT_SLOPE))

    def test_threshold_mantissa(self):
        self.assertEqual(threshold_mantissa(0), (16, 0))
        self.assertEqual(threshold_mantissa(1), (15, 2048))
        self.assertEqual(threshold_mantissa(16000), (2, 4000))
        self.assertEqual(threshold_mantissa(32767), (1, 4095))
        self.assertEqual(threshold_mantissa(65535), (0, 4095))


class ClipperTest(unittest.TestCase):
    # S = 274730625, e = 1, index 0, frac 48, r = 4046, cm = 4000, s = 3951, an = 2071, 2071 * 3951 >> 9
    def test_worked_sample(self):
        self.assertEqual(clipped(16575, 0, 16000), (15981, 0, True))

    # S = 2^31, e = 0, index 32, frac 0, r = 2895, cm = 4095, s = 2894, an = 2048, 2048 * 2894 >> 8
    def test_most_negative(self):
        self.assertEqual(clipped(-32768, -32768, 32767), (-23152, -23152, True))
        i, q, over = clipped(-32768, 0, 32767)
        self.assertTrue(over and q == 0 and -32767 <= i < -32700)
        i, q, over = clipped(0, -32768, 16000)
        self.assertTrue(over and i == 0 and -16000 <= q < -15900)

    def test_at_threshold_unchanged(self):
        self.assertEqual(clipped(16000, 0, 16000), (16000, 0, False))
        self.assertEqual(clipped(-12000, 16000, 20000), (-12000, 16000, False))
        self.assertEqual(clipped(0, -32767, 32767), (0, -32767, False))

    def test_just_over(self):
        for i, q, threshold in ((16001, 0, 16000), (12000, -16001, 20000), (-32767, 1, 32767), (1, 1, 1),
                                (3, 4, 4)):
            out_i, out_q, over = clipped(i, q, threshold)
            self.assertTrue(over)
            self.assertLessEqual(square(out_i, out_q), threshold * threshold)

    def test_far_over(self):
        for i, q, threshold in ((32767, 32767, 1000), (-32768, 32767, 100), (30000, -5, 16000), (7, 9, 3)):
            out_i, out_q, over = clipped(i, q, threshold)
            self.assertTrue(over)
            self.assertLessEqual(square(out_i, out_q), threshold * threshold)
            self.assertGreater(square(out_i, out_q), (0.99 * threshold - 1.5) ** 2)

    # The same magnitudes in every quadrant and on every axis, with the input's signs
    def test_quadrants_and_axes(self):
        out_i, out_q, over = clipped(15000, 20000, 20000)
        self.assertLessEqual(square(out_i, out_q), 20000 * 20000)
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                self.assertEqual(clipped(sign_i * 15000, sign_q * 20000, 20000),
                                 (sign_i * out_i, sign_q * out_q, True))
        axis, zero, over = clipped(30000, 0, 20000)
        self.assertTrue(over and zero == 0 and 19900 < axis <= 20000)
        self.assertEqual(clipped(-30000, 0, 20000), (-axis, 0, True))
        self.assertEqual(clipped(0, 30000, 20000), (0, axis, True))
        self.assertEqual(clipped(0, -30000, 20000), (0, -axis, True))

    # An axis sample 3.6% over the threshold and a 3-4-5 sample 25% over it
    def test_over_threshold_reports(self):
        i, q, over = clipped(16575, 0, 16000)
        self.assertLessEqual(square(i, q), 16000 * 16000)
        i, q, over = clipped(15000, 20000, 20000)
        self.assertEqual((i, q), (11989, 15986))
        self.assertLessEqual(square(i, q), 20000 * 20000)

    def test_threshold_zero_and_top(self):
        self.assertEqual(clipped(1, 0, 0), (0, 0, True))
        self.assertEqual(clipped(-32768, -32768, 0), (0, 0, True))
        self.assertEqual(clipped(0, 0, 0), (0, 0, False))
        self.assertEqual(clipped(-32768, -32768, 65535), (-32768, -32768, False))
        self.assertEqual(clipped(32767, -32768, 46341), (32767, -32768, False))
        self.assertEqual(clipped(-32768, -32768, 46340)[2], True)

    def test_disabled(self):
        for i, q, threshold in ((32767, 32767, 0), (-32768, -32768, 1000), (16001, 0, 16000)):
            self.assertEqual(clipped(i, q, threshold, enable=False), (i, q, False))


class BoundsTest(unittest.TestCase):
    def test_ratio_under_the_root(self):
        failures, tightest, shortfall = ratio_proof()
        self.assertEqual(failures, [])
        self.assertLess(shortfall[0], 0.0013)

    def test_scale_under_the_root(self):
        failures, worst, worst_true = scale_proof()
        self.assertEqual(failures, 0)
        self.assertLess(worst_true[0], 0.0026)

    def test_structured_sets(self):
        cross_check(2000)
        for threshold in (0, 1000, 16000, 20000, 32767, 65535):
            result = brute_force(threshold, 0.0026)
            self.assertEqual([result[key] for key in ("over_threshold", "changed_unclipped", "sign_errors",
                                                      "below_floor")], [0, 0, 0, 0], threshold)

    # Entry 22 is 0.096 LSB under the root at frac 10, so one more LSB breaks the bound
    def test_checks_fail_on_a_raised_entry(self):
        base = list(RSQRT_BASE)
        base[22] += 1
        self.assertTrue(ratio_proof(base)[0])
        self.assertGreater(scale_proof(base)[0], 0)
        self.assertGreater(brute_force(16000, 0.0026, base)["over_threshold"], 0)


if __name__ == "__main__":
    unittest.main()
