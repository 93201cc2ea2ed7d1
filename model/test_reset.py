# Core reset in mid-traffic
import unittest

from model.arith import tap_word
from model.cfr_model import (BAD, CTRL, GAIN, ID, ID_VALUE, LOG_BASE, MEASURED, OK, P_IN, PEAKS,
                             REFUSED, STATUS, THRESHOLD, pulse_address)
from model.loop import record_fields
from model.scenario import ENABLE, GAP, LOOP_ENABLE, METER_ENABLE, QUIET, armed_model, run


class CoreResetTest(unittest.TestCase):
    def setUp(self):
        self.model = armed_model(control=ENABLE | LOOP_ENABLE | METER_ENABLE)
        samples = [QUIET] * 300
        samples[100] = (5000, 0)
        run(self.model, samples)
        self.model.idle(GAP)
        self.model.strobe()
        self.model.idle(GAP)
        run(self.model, samples[:150])

    def test_registers_return_to_reset(self):
        model = self.model
        self.assertEqual(model.read(PEAKS), (OK, 2))
        self.assertEqual(model.read(THRESHOLD), (OK, 4256))
        model.reset_core()
        expected = {ID: ID_VALUE, CTRL: 0, STATUS: 0b100000, THRESHOLD: 16384, GAIN: 2048,
                    PEAKS: 0, P_IN: 0, MEASURED: 0}
        self.assertEqual({address: model.read(address)[1] for address in expected}, expected)

        # Memories keep their contents
        self.assertEqual(model.read(pulse_address(0, 1, 32)), (OK, tap_word(1024, 0)))
        self.assertEqual(record_fields(model.read(LOG_BASE + 2)[1])["number"], 1)

    def test_access_during_reset_refused(self):
        model = self.model
        model.assert_reset()
        self.assertEqual(model.read(ID), (REFUSED, 0))
        self.assertEqual(model.write(THRESHOLD, 1), REFUSED)
        self.assertIsNone(model.push(1, 2))
        self.assertFalse(model.strobe())
        model.release_reset()
        self.assertEqual(model.read(ID), (OK, ID_VALUE))
        self.assertEqual(model.write(ID, 1), BAD)
        self.assertEqual(model.read(STATUS), (OK, 0b100000))

    def test_restart(self):
        model = self.model
        model.reset_core()
        model.write(THRESHOLD, 4000)
        model.write(CTRL, ENABLE | LOOP_ENABLE)
        samples = [(n, -n) for n in range(100)]
        samples[10] = (5000, 0)
        outputs = run(model, samples)

        # No peak before a commit, and the first output is y[0]
        self.assertEqual(outputs[:52], [None] * 52)
        self.assertEqual(outputs[52:], samples[:48])
        self.assertEqual(model.allocations, [])

        # Strobe in the clear pass is missed, the first accepted one is skipped
        self.assertFalse(model.strobe())
        self.assertEqual(model.read(STATUS)[1] & 0b101000, 0b101000)
        model.idle(GAP)
        self.assertTrue(model.strobe())
        model.idle(GAP)
        fields = record_fields(model.read(LOG_BASE + 1)[1] << 32 | model.read(LOG_BASE)[1])
        self.assertEqual((fields["number"], fields["skipped"], fields["threshold"]), (0, True, 4000))
        self.assertEqual(model.read(MEASURED), (OK, 0))


if __name__ == "__main__":
    unittest.main()
