# Datapath runs with hand-worked outputs
import unittest

from model.cfr_model import LOG_BASE, OK, PEAKS, PEAKS_DROPPED
from model.scenario import GAP, QUIET, armed_model, run, run_through, single_tap


def signal(length, peaks):
    samples = [QUIET] * length
    for index, sample in peaks.items():
        samples[index] = sample
    return samples


def allocated(model):
    return [(pulse.peak, pulse.generator) for pulse in model.allocations]


class SinglePeakTest(unittest.TestCase):
    # e = (598, 797), tap 32 = 0.5, so c = (299, 398)
    def test_worked_output(self):
        model = armed_model()
        outputs = run(model, signal(100, {40: (3000, 4000)}))
        self.assertEqual(outputs[:52], [None] * 52)
        self.assertEqual(outputs[92], (2701, 3602))
        self.assertEqual(outputs[91], QUIET)
        self.assertEqual(outputs[93], QUIET)
        self.assertEqual(allocated(model), [(40, 0)])
        self.assertEqual(model.allocations[0].bank, 1)


class PlateauTest(unittest.TestCase):
    def test_last_sample_reported(self):
        model = armed_model()
        peak = (5000, 0)
        samples = signal(120, {40: peak, 41: peak, 42: peak, 80: peak, 81: peak, 82: (6000, 0)})
        run_through(model, samples)
        self.assertEqual(allocated(model), [(42, 0), (82, 1)])


class CrowdedWindowTest(unittest.TestCase):
    # e = (997, 0) at 5000, tap 32 = 0.5, so c = 498
    def test_third_peak_dropped(self):
        model = armed_model(generators=2)
        outputs = run_through(model, signal(120, {40: (5000, 0), 50: (5000, 0), 60: (5000, 0)}))
        self.assertEqual(allocated(model), [(40, 0), (50, 1), (60, None)])
        self.assertEqual(outputs[40], (4502, 0))
        self.assertEqual(outputs[60], (5000, 0))
        self.assertEqual(model.read(PEAKS), (OK, 3))
        self.assertEqual(model.read(PEAKS_DROPPED), (OK, 1))

        model.idle(GAP)
        model.strobe()
        model.idle(GAP)
        status, low = model.read(LOG_BASE + 2)
        self.assertEqual(low >> 16 & 0xFF, 1)
        self.assertEqual(low & 0xFFFF, 1)

    def test_three_generators_take_all(self):
        model = armed_model(generators=3)
        run_through(model, signal(120, {40: (5000, 0), 50: (5000, 0), 60: (5000, 0)}))
        self.assertEqual(allocated(model), [(40, 0), (50, 1), (60, 2)])


class ReuseTest(unittest.TestCase):
    # Every tap 0.125: c = 124 for e = 997 (5000) and 249 for e = 1999 (6000)
    def test_peak_64_later_reuses_generator(self):
        model = armed_model(generators=2, taps=[(256, 0)] * 64)
        peaks = {40: (5000, 0), 42: (5000, 0), 104: (6000, 0)}
        outputs = run_through(model, signal(160, peaks))
        self.assertEqual(allocated(model), [(40, 0), (42, 1), (104, 0)])
        expected = {7: 1000, 8: 876, 10: 752, 40: 4752, 71: 752, 72: 627, 73: 627,
                    74: 751, 104: 5751, 135: 751, 136: 1000}
        self.assertEqual({n: outputs[n][0] for n in expected}, expected)

    def test_peak_63_later_dropped(self):
        model = armed_model(generators=2, taps=[(256, 0)] * 64)
        peaks = {40: (5000, 0), 42: (5000, 0), 103: (6000, 0)}
        outputs = run_through(model, signal(160, peaks))
        self.assertEqual(allocated(model), [(40, 0), (42, 1), (103, None)])
        self.assertEqual(outputs[103], (6000, 0))


class SaturationTest(unittest.TestCase):
    # Tap 32 = -1.0 adds the excess back: 32767 + 32767 and -32768 - 32632 must clamp
    def test_subtractor_clamps(self):
        model = armed_model(taps=single_tap(-2048), threshold=16384, gain=4095)
        outputs = run_through(model, signal(120, {40: (32767, 0), 80: (-32768, 0)}))
        self.assertEqual(outputs[40], (32767, 0))
        self.assertEqual(outputs[80], (-32768, 0))
        self.assertEqual(outputs[39], QUIET)


if __name__ == "__main__":
    unittest.main()
