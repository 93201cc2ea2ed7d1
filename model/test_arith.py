# Hand-worked checks of the datapath formulas
import unittest

from model.arith import (RECIPROCAL, SINE, contribution, cos_sin, excess, excess_ratio,
                         histogram_bin, magnitude, pack, tap_value, tap_word, unpack)


class MagnitudeTest(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(magnitude(3000, 4000), 5000)
        self.assertEqual(magnitude(-5, 12), 13)
        self.assertEqual(magnitude(7, 3), 8)
        self.assertEqual(magnitude(100, 0), 100)
        self.assertEqual(magnitude(0, -32768), 32768)
        self.assertEqual(magnitude(-32768, -32768), 45056)

    def test_bins(self):
        self.assertEqual(histogram_bin(3000, 4000), 39)
        self.assertEqual(histogram_bin(127, 0), 0)
        self.assertEqual(histogram_bin(-32768, -32768), 255)


class ExcessTest(unittest.TestCase):
    def test_reciprocal_entries(self):
        self.assertEqual(RECIPROCAL[0], 130562)
        self.assertEqual(RECIPROCAL[28], 107203)
        self.assertEqual(RECIPROCAL[127], 65664)

    # m = 5000, T = 4000: lz = 4, mn = 80000, dn = 16000, idx = 28, r = 16000 * 107203 >> 21
    def test_worked_peak(self):
        self.assertEqual(excess_ratio(5000, 4000), 817)
        self.assertEqual(excess(3000, 4000, 5000, 4000, 2048), (598, 797))
        self.assertEqual(excess(3000, 4000, 5000, 4000, 1024), (298, 398))

    # m = 45055: mn = 90110 sits at the top of segment 47, so (mn * 95597) >> 21 = 4107
    def test_ratio_clamp(self):
        self.assertEqual(RECIPROCAL[47], 95597)
        self.assertEqual(excess_ratio(45055, 0), 4095)
        self.assertEqual(excess_ratio(5000, 0), 4089)

    def test_excess_saturates(self):
        self.assertEqual(excess(32767, -32768, 45055, 0, 4095), (32767, -32768))

    def test_contribution(self):
        self.assertEqual(contribution(598, 797, 1024, -512), (498, 249))
        self.assertEqual(contribution(-1, 0, 1, 0), (-1, 0))


class PackingTest(unittest.TestCase):
    def test_words(self):
        self.assertEqual(pack(-1, 2), 0x0002FFFF)
        self.assertEqual(unpack(0x8000_7FFF), (32767, -32768))
        self.assertEqual(tap_word(-2048, 2047), 0x07FF0800)
        self.assertEqual(tap_value(0x07FF0800), (-2048, 2047))


class SineTest(unittest.TestCase):
    def test_table_ends(self):
        self.assertEqual(len(SINE), 64)
        self.assertEqual((SINE[0], SINE[31], SINE[32], SINE[63]), (25, 1430, 1465, 2047))

    def test_quadrants(self):
        self.assertEqual(cos_sin(0x0000), (2047, 25))
        self.assertEqual(cos_sin(0x4000), (-25, 2047))
        self.assertEqual(cos_sin(0x8000), (-2047, -25))
        self.assertEqual(cos_sin(0xC000), (25, -2047))


if __name__ == "__main__":
    unittest.main()
