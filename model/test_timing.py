# Which samples see a register change or a strobe made in a gap
import unittest

from model.arith import tap_word
from model.cfr_model import (CTRL, MEASURED, OK, P_IN, REFUSED, STATUS, THRESHOLD, CfrModel,
                             pulse_address)
from model.scenario import (COMMIT, ENABLE, GAP, LOOP_ENABLE, QUIET, armed_model, load_pulse,
                            run, single_tap)

LAST = 60


# Samples up to x[LAST], a gap with the given action, then the rest
def split_run(model, samples, action):
    outputs = run(model, samples[:LAST + 1])
    model.idle(GAP)
    action(model)
    model.idle(GAP)
    outputs += run(model, samples[LAST + 1:] + [QUIET] * 52)
    return [y for y in outputs if y is not None]


def peak_at(index, length=140, sample=(5000, 0)):
    samples = [QUIET] * length
    samples[index] = sample
    return samples


def peaks(model):
    return [pulse.peak for pulse in model.allocations]


class ThresholdWriteTest(unittest.TestCase):
    def write_threshold(self, model):
        self.assertEqual(model.write(THRESHOLD, 6000), OK)

    def test_x_m_minus_3_keeps_old_threshold(self):
        model = armed_model()
        split_run(model, peak_at(LAST - 3), self.write_threshold)
        self.assertEqual(peaks(model), [LAST - 3])

    def test_x_m_minus_2_uses_new_threshold(self):
        model = armed_model()
        split_run(model, peak_at(LAST - 2), self.write_threshold)
        self.assertEqual(peaks(model), [])


class CommitTest(unittest.TestCase):
    def fresh(self):
        model = CfrModel(3)
        for g in range(3):
            load_pulse(model, g, 1, single_tap(1024))
        model.write(THRESHOLD, 4000)
        model.write(CTRL, ENABLE | COMMIT)
        model.idle(model.clear_cycles)
        return model

    def test_pulses_valid_from_x_m_minus_2(self):
        for index, expected in ((LAST - 3, []), (LAST - 2, [LAST - 2])):
            model = self.fresh()
            split_run(model, peak_at(index), lambda model: model.strobe())
            self.assertEqual(peaks(model), expected)
            self.assertEqual(model.read(STATUS), (OK, 0b011))

    # Old bank plays 0.5 (498 off 5000), new bank 0.25 (249 off)
    def test_bank_latched_from_x_m_minus_8(self):
        for index, bank, value in ((LAST - 9, 1, 4502), (LAST - 8, 0, 4751)):
            model = armed_model()
            for g in range(3):
                load_pulse(model, g, 0, single_tap(512))
            model.write(CTRL, ENABLE | COMMIT)
            outputs = split_run(model, peak_at(index), lambda model: model.strobe())
            self.assertEqual(model.allocations[0].bank, bank)
            self.assertEqual(outputs[index], (value, 0))


class HeldBankTest(unittest.TestCase):
    # Peak x[40] goes to generator 0 at se_48, which starts at se_49 and plays its last tap at se_112
    def test_refusal_window(self):
        model = armed_model()
        samples = peak_at(40, length=200)
        tap = pulse_address(0, 1, 5)
        word = tap_word(0, 0)
        run(model, samples[:49])
        self.assertEqual(model.write(tap, word), OK)
        run(model, samples[49:50])
        self.assertEqual(model.write(tap, word), REFUSED)
        self.assertEqual(model.write(pulse_address(0, 0, 5), word), OK)
        self.assertEqual(model.write(pulse_address(1, 1, 5), word), OK)
        run(model, samples[50:112])
        self.assertEqual(model.write(tap, word), REFUSED)
        run(model, samples[112:113])
        self.assertEqual(model.write(tap, word), OK)


class SubframeEdgeTest(unittest.TestCase):
    # 32767^2 >> 20 = 1023, the quiet samples add nothing
    def test_input_power_split(self):
        for index, first, second in ((LAST - 3, 1023, 0), (LAST - 2, 0, 1023)):
            model = armed_model(threshold=65535)
            split_run(model, peak_at(index, sample=(32767, 0)), lambda model: model.strobe())
            self.assertEqual(model.read(P_IN), (OK, first))
            model.strobe()
            self.assertEqual(model.read(P_IN), (OK, second))

    # Bin 156 for 20000, bin 7 for the quiet samples, and few enough samples that M is the top bin
    def test_output_transfer_split(self):
        for index, first, second in ((LAST - 52, 156, 7), (LAST - 51, 7, 156)):
            model = armed_model(control=0)
            split_run(model, peak_at(index, sample=(20000, 0)), lambda model: model.strobe())
            self.assertEqual(model.read(MEASURED), (OK, 1 << 16 | first))
            model.strobe()
            model.idle(GAP)
            self.assertEqual(model.read(MEASURED), (OK, 2 << 16 | second))


class SweepTest(unittest.TestCase):
    def test_strobe_during_sweep_missed(self):
        # 2048 adds 4 to P_IN where QUIET adds nothing, so the decision steps
        model = armed_model(control=ENABLE | LOOP_ENABLE)
        run(model, [(2048, 0)] * 200)
        model.idle(GAP)
        self.assertTrue(model.strobe())
        model.idle(10)
        self.assertEqual(model.read(THRESHOLD), (OK, 4000))
        self.assertFalse(model.strobe())
        self.assertEqual(model.read(STATUS), (OK, 0b11011))
        model.idle(GAP)
        self.assertEqual(model.read(THRESHOLD), (OK, 4256))
        self.assertEqual(model.write(STATUS, 0b1000), OK)
        self.assertEqual(model.read(STATUS), (OK, 0b00011))
        self.assertEqual(len(model.records), 2)


class StepWriteTest(unittest.TestCase):
    # The step from 4000 is written sweep_cycles after the strobe's cycle. A THRESHOLD write before that cycle is
    # the step's base, one in it is lost, and a later one stands.
    def test_write_against_step(self):
        for ahead, register, logged in ((2, 6256, 6256), (1, 6256, 6256), (0, 4256, 4256), (-1, 6000, 4256)):
            model = armed_model(control=ENABLE | LOOP_ENABLE)
            run(model, [(2048, 0)] * 200)
            model.idle(GAP)
            self.assertTrue(model.strobe())
            model.idle(model.sweep_cycles - ahead - 1)
            self.assertEqual(model.write(THRESHOLD, 6000), OK)
            model.idle(GAP)
            self.assertEqual(model.read(THRESHOLD), (OK, register))
            self.assertEqual(model.records[-1] >> 48, logged)


if __name__ == "__main__":
    unittest.main()
