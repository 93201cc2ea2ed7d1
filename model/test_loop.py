# CCDF search, step rules and the adjacent-channel rule
import math
import unittest

from model.cfr_model import ACLR_LIMIT, CTRL, OK, P_LOWER, P_UPPER, CfrModel
from model.loop import Bounds, ccdf_search, decide, record_fields
from model.scenario import GAP, LOOP_ENABLE, METER_ENABLE, run

STEADY = 1000


def histogram(entries):
    counts = [0] * 256
    for index, count in entries.items():
        counts[index] = count
    return counts


class CcdfTest(unittest.TestCase):
    counts = histogram({200: 5, 150: 10, 100: 1000})

    def test_known_histogram(self):
        self.assertEqual(ccdf_search(self.counts, 1015, 7), 200)
        self.assertEqual(ccdf_search(self.counts, 1015, 323), 150)
        self.assertEqual(ccdf_search(self.counts, 1015, 4096), 100)
        self.assertEqual(ccdf_search(self.counts, 1015, 65535), 100)

    def test_never_exceeded(self):
        self.assertEqual(ccdf_search(self.counts, 2000, 65535), 0)
        self.assertEqual(ccdf_search([0] * 256, 0, 7), 0)


def step(threshold, gain, measured, power=STEADY, previous=STEADY, stored=(0, 0),
         valid=(True, True), skipped=False, fresh=(True, True), metering=True, **bounds):
    return decide(threshold, gain, measured, power, previous, list(stored), list(valid),
                  Bounds(**bounds), skipped, fresh, metering)


def outcome(result):
    return result.threshold, result.gain, result.aclr_over, result.stepped


class StepTest(unittest.TestCase):
    def test_measured_above_target(self):
        result = step(20000, 2048, 162)
        self.assertEqual((result.threshold, result.gain), (19872, 2080))
        result = step(20000, 2048, 170)
        self.assertEqual((result.threshold, result.gain), (19744, 2080))

    def test_measured_below_target(self):
        self.assertEqual((step(20000, 2048, 159).threshold, step(20000, 2048, 159).gain), (20064, 2048))
        self.assertEqual(step(20000, 2048, 150).threshold, 20256)
        self.assertEqual(step(20000, 2048, 150, t_step_max=100).threshold, 20100)
        self.assertEqual(step(20000, 2048, 160).threshold, 20000)

    def test_bounds(self):
        result = step(4100, 4080, 200)
        self.assertEqual((result.threshold, result.gain), (4096, 4095))
        result = step(32700, 10, 160, stored=(5, 0), aclr_limit=4)
        self.assertEqual((result.threshold, result.gain), (32767, 0))
        self.assertEqual(step(32700, 2048, 0).threshold, 32767)

    def test_hold_on_power_jump(self):
        self.assertTrue(step(20000, 2048, 200, power=1251).hold)
        self.assertEqual(step(20000, 2048, 200, power=1251).threshold, 20000)
        self.assertFalse(step(20000, 2048, 200, power=1250).hold)
        self.assertFalse(step(20000, 2048, 200, power=750).hold)
        self.assertTrue(step(20000, 2048, 200, power=749).hold)
        self.assertFalse(step(20000, 2048, 200, power=5000, previous=0).hold)
        self.assertTrue(step(20000, 2048, 200, power=1126, jump_shift=3).hold)

    def test_no_step_down_near_the_limit(self):
        near = step(20000, 2048, 170, stored=(800, 900), valid=(True, True), aclr_limit=1000)
        clear = step(20000, 2048, 170, stored=(700, 740), valid=(True, True), aclr_limit=1000)
        self.assertEqual((near.threshold, near.gain, near.aclr_over), (20000, 2048, False))
        self.assertEqual((clear.threshold, clear.gain), (20000 - 256, 2080))

    # An idle subframe sweeps an empty histogram, M = 0, and must not step T up. Bit 27 still gives the jump test.
    def test_no_input_power(self):
        idle = step(20000, 2048, 0, power=0)
        self.assertEqual((idle.threshold, idle.gain, idle.hold, idle.stepped), (20000, 2048, True, False))
        idle = step(20000, 2048, 0, power=0, previous=0)
        self.assertEqual((idle.threshold, idle.gain, idle.hold, idle.stepped), (20000, 2048, False, False))
        back = step(20000, 2048, 150, previous=0)
        self.assertEqual((back.threshold, back.hold, back.stepped), (20256, False, True))

    # With the meter off no channel can be measured again, so a step down no longer waits for one
    def test_meter_off_drops_freshness(self):
        for metering, expected in ((True, 20000), (False, 19744)):
            result = step(20000, 2048, 170, stored=(700, 740), aclr_limit=1000, fresh=(False, False),
                          metering=metering)
            self.assertEqual(result.threshold, expected)
        over = step(20000, 2048, 170, stored=(700, 1200), aclr_limit=1000, fresh=(True, False), metering=False)
        self.assertEqual((over.threshold, over.gain, over.aclr_over, over.aclr_valid), (19744, 2080, False, True))

    # Nothing refreshes the stored powers with the meter off, so they may neither hold the CCDF back nor step
    def test_meter_off_ignores_margin(self):
        near = dict(stored=(800, 900), aclr_limit=1000)
        self.assertEqual(outcome(step(20000, 2048, 170, **near)), (20000, 2048, False, False))
        self.assertEqual(outcome(step(20000, 2048, 170, metering=False, **near)), (19744, 2080, False, True))
        self.assertEqual(outcome(step(20000, 2048, 170, fresh=(False, False), metering=False, **near)),
                         (19744, 2080, False, True))

    def test_meter_off_ignores_limit(self):
        over = dict(stored=(700, 1200), aclr_limit=1000)
        self.assertEqual(outcome(step(20000, 2048, 160, **over)), (20256, 2016, True, True))
        result = step(20000, 2048, 160, metering=False, **over)
        self.assertEqual(outcome(result), (20000, 2048, False, False))
        self.assertTrue(result.aclr_valid)
        self.assertEqual(outcome(step(20000, 2048, 150, metering=False, **over)), (20256, 2048, False, True))

    def test_skipped_and_one_channel(self):
        self.assertEqual(step(20000, 2048, 200, skipped=True).threshold, 20000)
        result = step(20000, 2048, 160, stored=(5, 0), valid=(True, False), aclr_limit=4)
        self.assertEqual((result.aclr_valid, result.aclr_over, result.threshold), (False, False, 20000))


# Lower channel over the limit and the upper one 4 dB under it. Raising T by one step takes 0.7 dB
# off both, a gain step 0.14 dB, and the output peak falls to T plus the part of a 26000 peak that
# the gain leaves. The meter measures the lower channel in even subframes and the upper in odd ones.
class AdjacentChannelTest(unittest.TestCase):
    limit = 1000000

    def plant(self, threshold, gain, start_db):
        level = start_db - 0.7 * (threshold - 20544) / 256 + 20 * math.log10(gain / 2048)
        lower = int(self.limit * 10 ** (level / 10))
        upper = int(self.limit * 10 ** ((level - 4) / 10))
        peak = threshold + (26000 - threshold) * (1 - gain / 2048)
        return (lower, upper), min(255, int(peak) >> 7), level

    def run_loop(self, start_db, m_target, subframes=40):
        threshold, gain = 20544, 2048
        stored = [0, 0]
        valid = [False, False]
        fresh = [False, False]
        history = []
        for subframe in range(subframes):
            powers, measured, level = self.plant(threshold, gain, start_db)
            channel = subframe % 2
            stored[channel] = powers[channel]
            valid[channel] = True
            fresh[channel] = True
            result = decide(threshold, gain, measured, STEADY, STEADY, stored, valid,
                            Bounds(aclr_limit=self.limit, m_target=m_target), subframe == 0, fresh)
            if result.stepped:
                fresh = [False, False]
            history.append((level, threshold, gain, result.aclr_over))
            threshold, gain = result.threshold, result.gain
        return history

    def assert_settles(self, history, after):
        settled = history[after:]
        self.assertEqual(len({(threshold, gain) for level, threshold, gain, over in settled}), 1)
        self.assertTrue(all(level < 0 and not over for level, threshold, gain, over in settled))

    # 2 dB over at the target: four steps, the last two each after a fresh lower measurement
    def test_corrects_and_settles(self):
        history = self.run_loop(2.0, 160)
        self.assertEqual([over for level, threshold, gain, over in history[:7]],
                         [False, True, True, True, True, True, False])
        self.assertEqual([history[subframe][1] for subframe in (2, 3, 4, 5)], [20800, 21056, 21056, 21312])
        self.assertEqual(history[6][1:3], (21312, 1952))
        self.assert_settles(history, 6)

    # 1 dB over, with the CCDF far above its target asking for full steps down. Deciding on a stale
    # lower measurement made the loop cross the margin and cycle, with the channel 0.16 dB over in one
    # subframe of every four.
    def test_full_steps_down_do_not_cycle(self):
        history = self.run_loop(1.0, 100, 60)
        self.assert_settles(history, 20)

class MeterChannelTest(unittest.TestCase):
    # A tone at -20 MHz lands in the lower channel, measured in the first subframe
    def tone(self, start, count, amplitude=8000):
        angle = 2 * math.pi * 0x29AB / 65536
        return [(round(amplitude * math.cos(angle * n)), round(-amplitude * math.sin(angle * n)))
                for n in range(start, start + count)]

    def test_lower_kept_when_upper_measured(self):
        model = CfrModel()
        model.write(CTRL, LOOP_ENABLE | METER_ENABLE)
        for subframe in range(3):
            run(model, self.tone(400 * subframe, 400))
            model.idle(GAP)
            model.strobe()
            model.idle(GAP)
            if subframe == 0:
                model.write(ACLR_LIMIT, 100000)
        status, lower = model.read(P_LOWER)
        status, upper = model.read(P_UPPER)
        self.assertTrue(upper < 100000 < lower)

        fields = [record_fields(record) for record in model.records]
        self.assertEqual([f["skipped"] for f in fields], [True, False, False])
        self.assertEqual([f["aclr_valid"] for f in fields], [False, True, True])
        self.assertEqual([f["aclr_over"] for f in fields], [False, True, True])
        self.assertEqual([(f["threshold"], f["gain"]) for f in fields],
                         [(16384, 2048), (16640, 2016), (16896, 1984)])

    # Lower channel over the limit, then the meter off. Bit 25 keeps both channels measured, bit 26 clears, and
    # the CCDF steps T up without the ACLR step's cut in G.
    def test_meter_off_after_lower_over(self):
        model = CfrModel()
        model.write(CTRL, LOOP_ENABLE | METER_ENABLE)
        for subframe in range(5):
            run(model, self.tone(400 * subframe, 400))
            model.idle(GAP)
            model.strobe()
            model.idle(GAP)
            if subframe == 0:
                model.write(ACLR_LIMIT, 100000)
            if subframe == 2:
                model.write(CTRL, LOOP_ENABLE)
        self.assertGreater(model.read(P_LOWER)[1], 100000)

        fields = [record_fields(record) for record in model.records]
        self.assertEqual([f["aclr_valid"] for f in fields], [False, True, True, True, True])
        self.assertEqual([f["aclr_over"] for f in fields], [False, True, True, False, False])
        self.assertEqual([(f["threshold"], f["gain"]) for f in fields],
                         [(16384, 2048), (16640, 2016), (16896, 1984), (17152, 1984), (17408, 1984)])

    # A channel measured with the meter off is not taken as valid
    def test_disabled_meter_stores_nothing(self):
        model = CfrModel()
        model.write(CTRL, LOOP_ENABLE)
        for subframe in range(2):
            run(model, self.tone(400 * subframe, 400))
            model.idle(GAP)
            model.strobe()
            model.idle(GAP)
            if subframe == 0:
                model.write(CTRL, LOOP_ENABLE | METER_ENABLE)
        self.assertEqual(model.read(P_LOWER), (OK, 0))
        self.assertGreater(model.read(P_UPPER)[1], 0)
        fields = [record_fields(record) for record in model.records]
        self.assertEqual([f["aclr_valid"] for f in fields], [False, False])


if __name__ == "__main__":
    unittest.main()
