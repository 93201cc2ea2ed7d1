# Release 1.2 of the final revision: the loop's gain rules and the identifier
import random
import unittest

from model.cfr_model import ID, OK, GAIN, THRESHOLD, CfrModel
from model.loop import (CODE_COUNT, CODE_NONE, FINAL_GAIN_RULES, FINAL_RULES, REVISION_RULES, UNITY_GAIN, Bounds,
                        ClipInputs, decide, decide_final, record_fields, return_gain)
from model.scenario import GAP, LOOP_ENABLE, METER_ENABLE, armed_model, run
from model.test_final import STEADY, final_step, outcome

REVISION = "final_gain"
RULES = REVISION_RULES[REVISION]

# The plan for release 1.2 lowered G on the CCDF step up and left the count step as the final's
RETURN_ONLY = FINAL_GAIN_RULES - {"count_gain_unity"}


def gain_step(threshold, gain, measured, rules=RULES, **options):
    return final_step(threshold, gain, measured, rules=rules, **options)


class GainRuleTest(unittest.TestCase):
    # A count step raises G up to one step over unity, and T steps as in the final
    def test_count_step_up_to_unity(self):
        self.assertEqual(outcome(gain_step(20000, 2048, 160, count=1001)), (19936, 2080, CODE_COUNT, True))
        self.assertEqual(outcome(gain_step(20000, 2080, 160, count=1001)), (19936, 2080, CODE_COUNT, True))
        self.assertEqual(outcome(gain_step(20000, 3000, 100, count=1001)), (19936, 3000, CODE_COUNT, True))
        self.assertEqual(gain_step(20000, 1000, 160, count=1001).gain, 1032)
        self.assertEqual(gain_step(20000, 2040, 160, count=1001, g_max=2050).gain, 2050)

    # E2's case: the CCDF step up takes G back to unity, with the clipper on and off
    def test_ccdf_step_up_returns_gain(self):
        for enable in (True, False):
            self.assertEqual(outcome(gain_step(20000, 2080, 150, enable=enable)), (20256, 2048, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2080, 150, enable=False, rules=FINAL_RULES)),
                         (20256, 2080, CODE_NONE, True))
        self.assertEqual(gain_step(20000, 2048, 150).gain, 2048)
        self.assertEqual(gain_step(20000, 1500, 150).gain, 1500)
        self.assertEqual(gain_step(20000, 2060, 150).gain, 2060)

        # The dead band and an unreachable target take no step, so G stays
        self.assertEqual(outcome(gain_step(20000, 2080, 150, count=501)), (20000, 2080, CODE_NONE, False))
        self.assertEqual(gain_step(20000, 2080, 150, clip_t=20479).gain, 2080)

    # E4: with G_MIN above unity the step up never raises G, and walks it down to the last value at or over G_MIN
    def test_g_min_above_unity(self):
        self.assertEqual(gain_step(20000, 2080, 150, g_min=2400).gain, 2080)
        self.assertEqual(gain_step(20000, 2080, 150, g_min=2400, rules=FINAL_GAIN_RULES - {"return_floor"}).gain,
                         2400)
        gains = [3000]
        for subframe in range(30):
            gains.append(gain_step(20000, gains[-1], 150, g_min=2400).gain)
        self.assertEqual(gains[18:], [2424] * 13)
        self.assertTrue(all(after <= before for before, after in zip(gains, gains[1:])))

    # E4: a G_STEP larger than G's distance to unity leaves G where it is, never under unity
    def test_large_step(self):
        self.assertEqual(gain_step(20000, 2100, 150, g_step=512).gain, 2100)
        self.assertEqual(gain_step(20000, 2100, 150, g_step=512, rules=FINAL_GAIN_RULES - {"return_floor"}).gain,
                         1588)
        gains = [3000]
        for subframe in range(4):
            gains.append(gain_step(20000, gains[-1], 150, g_step=512).gain)
        self.assertEqual(gains, [3000, 2488, 2488, 2488, 2488])
        self.assertEqual(gain_step(20000, 2048, 160, count=1001, g_step=512).gain, 2560)
        self.assertEqual(gain_step(20000, 2560, 150, g_step=512).gain, 2048)

    # The ACLR step and the CCDF step down keep the final's gain
    def test_other_rows_as_final(self):
        aclr_over = dict(stored=(5, 0), aclr_limit=4)
        for gain in (1000, 2048, 2080, 3000):
            for measured in (150, 160, 170):
                self.assertEqual(gain_step(20000, gain, measured, g_min=2070, **aclr_over),
                                 final_step(20000, gain, measured, g_min=2070, **aclr_over))
        self.assertEqual(gain_step(20000, 2070, 150, g_min=2060, **aclr_over).gain, 2060)
        self.assertEqual(outcome(gain_step(20000, 3000, 170)), (19744, 3032, CODE_NONE, True))
        self.assertEqual(gain_step(20000, 3000, 170, g_max=3010).gain, 3010)

    # With the clipper off the decision is the base's, but for the gain of the CCDF step up
    def test_clip_off_is_base_but_gain(self):
        generator = random.Random(7)
        returned = 0
        for trial in range(20000):
            bounds = Bounds(generator.randint(0, 8000), generator.randint(20000, 40000), generator.randint(0, 2600),
                            4095, generator.choice([64, 256]), generator.choice([0, 32, 512]),
                            generator.randint(100, 200), generator.choice([1000, 0xFFFFFFFF]), 2,
                            generator.randint(0, 3))
            stored = [generator.randint(0, 1500), generator.randint(0, 1500)]
            valid = [generator.random() < 0.8, generator.random() < 0.8]
            gain = generator.randint(0, 4095)
            measured = generator.randint(0, 255)
            arguments = (generator.randint(0, 65535), gain, measured, generator.choice([1000, 1100, 1300]),
                         generator.choice([0, 1000]), stored, valid, bounds, generator.random() < 0.1)
            fresh = (generator.random() < 0.5, generator.random() < 0.5)
            clip = ClipInputs(False, generator.randint(0, 65535), generator.randint(0, 65535),
                              generator.randint(0, 65535), generator.randint(0, 65535))
            base = decide(*arguments, fresh)
            expected = base.gain
            if base.stepped and not base.aclr_over and measured < bounds.m_target and gain > UNITY_GAIN:
                expected = return_gain(gain, bounds)
            returned += expected != base.gain
            result = decide_final(*arguments, clip, fresh, RULES)
            self.assertEqual((result.gain, result.clip_code), (expected, CODE_NONE))
            result.gain = base.gain
            self.assertEqual(result, base)
        self.assertGreater(returned, 1000)


# The final's case of the count against the CCDF, count = 4 (T - 20000), with lighter subframes (count 128) that
# let the CCDF step T up once between runs of count steps
class RatchetTest(unittest.TestCase):
    limit = 1000

    def run_loop(self, rules=RULES, threshold=21000, settle=20, dips=0, period=6):
        gain = 2048
        history = []
        for subframe in range(settle + dips * period):
            count = 4 * (threshold - 20000)
            if subframe >= settle and (subframe - settle) % period == 0:
                count = 128
            result = final_step(threshold, gain, 150, count=min(max(0, count), 65535), limit=self.limit,
                                rules=rules)
            history.append((result.threshold, result.gain))
            threshold, gain = result.threshold, result.gain
        return history

    def dips_to_ceiling(self, rules):
        history = self.run_loop(rules, dips=30)
        for dip in range(30):
            if max(gain for threshold, gain in history[:20 + 6 * (dip + 1)]) == 4095:
                return dip + 1
        return None

    # Twelve count steps from 21000 settle T at 20232 in the dead band
    def test_settles_near_unity(self):
        history = self.run_loop()
        self.assertEqual(history[11:], [(20232, 2080)] * 9)
        self.assertEqual(self.run_loop(FINAL_RULES)[11:], [(20232, 2432)] * 9)
        self.assertEqual(self.run_loop(RETURN_ONLY)[11:], [(20232, 2432)] * 9)

    # Each lighter subframe steps T up by 256, and four count steps bring it back
    def test_lighter_subframes(self):
        history = self.run_loop(dips=30)
        self.assertEqual({gain for threshold, gain in history[20:]}, {2048, 2080})
        self.assertEqual(history[20:26], [(20488, 2048), (20424, 2080), (20360, 2080), (20296, 2080),
                                          (20232, 2080), (20232, 2080)])
        self.assertIsNone(self.dips_to_ceiling(RULES))
        self.assertEqual(self.dips_to_ceiling(FINAL_RULES), 13)
        self.assertEqual(self.dips_to_ceiling(RETURN_ONLY), 18)


class ReleaseModelTest(unittest.TestCase):
    def test_identifier(self):
        self.assertEqual(CfrModel(revision=REVISION).read(ID), (OK, 0x43465203))
        self.assertEqual(CfrModel(revision="final").read(ID), (OK, 0x43465202))

    # With cancellation and the clipper off the output does not depend on G, so a run of release 1.2 gives the
    # base's samples and records, but for G and the record's low bits
    def test_clip_off_run_is_base_but_gain(self):
        generator = random.Random(11)
        samples = [(generator.randint(-9000, 9000), generator.randint(-9000, 9000)) for n in range(3000)]
        models = [armed_model(threshold=12000, gain=2200, control=LOOP_ENABLE | METER_ENABLE, revision=revision)
                  for revision in ("base", REVISION)]
        outputs = []
        for model in models:
            outputs.append([])
            for part in range(8):
                outputs[-1] += run(model, samples[375 * part:375 * (part + 1)])
                model.idle(GAP)
                model.strobe()
                model.idle(GAP)
        self.assertEqual(outputs[0], outputs[1])
        base, release = (model.records for model in models)
        mask = ~(0xFFF << 36) & ~0xFFFF
        self.assertEqual([record & mask for record in base], [record & mask for record in release])
        self.assertEqual([record_fields(record)["gain"] for record in base], [2200] * 9)
        self.assertEqual([record_fields(record, REVISION)["gain"] for record in release],
                         [2200, 2168, 2136, 2104, 2072, 2072, 2072, 2072, 2072])
        thresholds = [record_fields(record)["threshold"] for record in base]
        self.assertEqual(thresholds[:5], [12000, 12256, 12512, 12768, 13024])
        self.assertEqual(models[0].read(THRESHOLD), models[1].read(THRESHOLD))
        self.assertEqual(models[1].read(GAIN), (OK, 2072))


if __name__ == "__main__":
    unittest.main()
