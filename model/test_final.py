# Final revision: clip count, registers, decision table and log record
import random
import unittest

from model.cfr_model import (ACLR_LIMIT, BAD, CLIP_COUNT, CLIP_LIMIT, CLIP_STEP, CLIP_T, CTRL, ID, ID_VALUE,
                             JUMP_SHIFT, LOG_BASE, MEASURED, OK, STATUS, SQUARE_CYCLES, CfrModel)
from model.loop import (CODE_COUNT, CODE_HELD, CODE_NONE, CODE_UNREACHABLE, FINAL_RULES, Bounds, ClipInputs,
                        decide, decide_final, record_fields)
from model.scenario import (CLIP_ENABLE, ENABLE, GAP, LOOP_ENABLE, METER_ENABLE, QUIET, armed_model, run,
                            run_through)
from model.test_timing import LAST, peak_at, split_run

STEADY = 1000
OVER = (20000, 0)


def final_step(threshold, gain, measured, count=0, clip_t=32767, limit=1000, clip_step=64, enable=True,
               rules=FINAL_RULES, stored=(0, 0), valid=(True, True), fresh=(True, True), skipped=False,
               clip=None, power=STEADY, previous=STEADY, metering=True, **bounds):
    clip = ClipInputs(enable, count, clip_t, limit, clip_step, **(clip or {}))
    return decide_final(threshold, gain, measured, power, previous, list(stored), list(valid),
                        Bounds(**bounds), skipped, clip, fresh, rules, metering)


def without(rule):
    return FINAL_RULES - {rule}


def outcome(result):
    return result.threshold, result.gain, result.clip_code, result.stepped


class RegisterTest(unittest.TestCase):
    def test_base_leaves_them_unmapped(self):
        model = CfrModel()
        for address in (CLIP_T, CLIP_LIMIT, CLIP_STEP, CLIP_COUNT):
            self.assertEqual(model.read(address), (BAD, 0))
            self.assertEqual(model.write(address, 5), BAD)
        self.assertEqual(model.write(CTRL, 0x1B), OK)
        self.assertEqual(model.read(CTRL), (OK, 0x0B))
        self.assertEqual(model.read(ID), (OK, ID_VALUE))

    def test_final_registers(self):
        model = CfrModel(revision="final")
        self.assertEqual(model.read(ID), (OK, 0x43465202))
        expected = {CLIP_T: 32767, CLIP_LIMIT: 65535, CLIP_STEP: 64, CLIP_COUNT: 0, CTRL: 0, STATUS: 0b100000}
        self.assertEqual({address: model.read(address)[1] for address in expected}, expected)
        for address in (CLIP_T, CLIP_LIMIT, CLIP_STEP):
            self.assertEqual(model.write(address, 0xFFFFFFFF), OK)
            self.assertEqual(model.read(address), (OK, 0xFFFF))
        self.assertEqual(model.write(CLIP_COUNT, 1), BAD)
        self.assertEqual(model.write(CTRL, 0x1B), OK)
        self.assertEqual(model.read(CTRL), (OK, 0x1B))
        model.reset_core()
        self.assertEqual({address: model.read(address)[1] for address in expected}, expected)


class ClipCountTest(unittest.TestCase):
    def clipping_model(self, control=CLIP_ENABLE):
        model = armed_model(control=control, revision="final")
        model.write(CLIP_T, 10000)
        return model

    # Same split as the sample count N: the transfer of y[m-52] in the old subframe, y[m-51] in the new
    def test_subframe_split(self):
        for index, first, second in ((LAST - 52, 1, 0), (LAST - 51, 0, 1)):
            model = self.clipping_model()
            split_run(model, peak_at(index, sample=OVER), lambda model: model.strobe())
            self.assertEqual(model.read(CLIP_COUNT), (OK, first))
            model.strobe()
            self.assertEqual(model.read(CLIP_COUNT), (OK, second))

    # 300 samples from the first cycle out of reset, transfers from cycle 52 on, counted from cycle 256
    def test_clear_pass_and_core_reset(self):
        model = CfrModel(revision="final")
        model.write(CLIP_T, 10000)
        model.write(CTRL, CLIP_ENABLE)
        run(model, [OVER] * 300)
        model.idle(GAP)
        self.assertTrue(model.strobe())
        self.assertEqual(model.read(CLIP_COUNT), (OK, 44))
        run(model, [OVER] * 10)
        model.reset_core()
        self.assertEqual(model.read(CLIP_COUNT), (OK, 0))
        model.write(CTRL, CLIP_ENABLE)
        model.idle(GAP)
        self.assertTrue(model.strobe())
        self.assertEqual(model.read(CLIP_COUNT), (OK, 0))

    def test_saturates(self):
        model = CfrModel(revision="final")
        model.write(CLIP_T, 0)
        model.write(CTRL, CLIP_ENABLE | LOOP_ENABLE)
        model.idle(GAP)
        run(model, [(1, 0)] * 65600)
        model.idle(GAP)
        model.strobe()
        model.idle(GAP)
        self.assertEqual(model.read(CLIP_COUNT), (OK, 65535))
        self.assertEqual(record_fields(model.records[-1], "final")["clipped"], 255)

    def test_disabled_counts_nothing(self):
        model = self.clipping_model(control=0)
        outputs = run_through(model, [OVER] * 100)
        self.assertEqual(set(outputs), {OVER})
        model.idle(GAP)
        model.strobe()
        self.assertEqual(model.read(CLIP_COUNT), (OK, 0))


class ClipTimingTest(unittest.TestCase):
    # Stage 1 takes y[k-47] at the sample enable of x[k]
    def test_enable_from_y_m_minus_46(self):
        model = armed_model(control=0, revision="final")
        model.write(CLIP_T, 10000)
        outputs = split_run(model, [OVER] * 140, lambda model: model.write(CTRL, CLIP_ENABLE))
        self.assertEqual(outputs[LAST - 47], OVER)
        self.assertEqual(outputs[LAST - 46], (9995, 0))
        self.assertEqual(set(outputs[LAST - 46:]), {(9995, 0)})

    def test_threshold_after_its_square(self):
        model = armed_model(control=CLIP_ENABLE, revision="final")
        outputs = run(model, [OVER] * (LAST + 1))
        model.idle(GAP)
        model.write(CLIP_T, 10000)
        self.assertEqual(model.read(CLIP_T), (OK, 10000))
        model.idle(SQUARE_CYCLES - 1)
        outputs += run(model, [OVER] * 2)

        # A change during the square restarts it with the newest value
        model.idle(GAP)
        model.write(CLIP_T, 12000)
        model.idle(10)
        model.write(CLIP_T, 14000)
        model.idle(SQUARE_CYCLES - 1)
        outputs += run(model, [OVER] * 2 + [QUIET] * 52)
        samples = [y for y in outputs if y is not None]
        self.assertEqual(samples[LAST - 46:LAST - 42], [OVER, (9995, 0), (9995, 0), (13989, 0)])

    # A square that ended with the stream idle is in force when the next one starts
    def test_square_ended_in_a_gap(self):
        model = armed_model(control=CLIP_ENABLE, revision="final")
        outputs = run(model, [OVER] * (LAST + 1))
        model.idle(GAP)
        model.write(CLIP_T, 10000)
        model.idle(GAP)
        model.write(CLIP_T, 14000)
        outputs += run(model, [OVER] * 20 + [QUIET] * 52)
        samples = [y for y in outputs if y is not None]
        self.assertEqual(set(samples[:LAST - 46]), {OVER})
        self.assertEqual(set(samples[LAST - 46:LAST - 46 + SQUARE_CYCLES]), {(9995, 0)})
        self.assertEqual(set(samples[LAST - 46 + SQUARE_CYCLES:LAST + 21]), {(13989, 0)})

    # The pair after a core reset is (32767, 32767^2), whatever CLIP_T was before
    def test_pair_after_reset(self):
        model = CfrModel(revision="final")
        model.write(CLIP_T, 10000)
        model.idle(GAP)
        model.reset_core()
        model.write(CTRL, CLIP_ENABLE)
        outputs = run_through(model, [OVER, (32767, 0), (32767, -1), (-32768, 0)])
        self.assertEqual(outputs, [OVER, (32767, 0), (32728, 0), (-32744, 0)])


class FinalRuleTest(unittest.TestCase):
    # ACLR and count both over: neither may win, so T and G stay and the code says why
    def test_held(self):
        aclr_over = dict(stored=(5, 0), aclr_limit=4)
        self.assertEqual(outcome(final_step(20000, 2048, 170, count=2000, **aclr_over)),
                         (20000, 2048, CODE_HELD, False))
        self.assertEqual(outcome(final_step(20000, 2048, 170, count=2000, fresh=(False, True), **aclr_over)),
                         (20000, 2048, CODE_HELD, False))
        result = final_step(20000, 2048, 170, count=2000, rules=without("held"), **aclr_over)
        self.assertEqual(outcome(result), (20256, 2016, CODE_NONE, True))

    # Steps up stop at CLIP_T, from the ACLR and from the CCDF, and T_MAX still applies below it
    def test_ceiling(self):
        aclr_over = dict(stored=(5, 0), aclr_limit=4)
        self.assertEqual(final_step(19900, 2048, 170, clip_t=20000, **aclr_over).threshold, 20000)
        self.assertEqual(final_step(19900, 2048, 170, clip_t=20000, rules=without("ceiling"),
                                    **aclr_over).threshold, 20156)
        self.assertEqual(final_step(19900, 2048, 170, clip_t=20000, enable=False,
                                    **aclr_over).threshold, 20156)
        self.assertEqual(final_step(32700, 2048, 170, clip_t=40000, **aclr_over).threshold, 32767)
        self.assertEqual(final_step(19900, 2048, 50, clip_t=20000, m_target=100).threshold, 20000)
        self.assertEqual(final_step(19900, 2048, 50, clip_t=20000, m_target=100,
                                    rules=without("ceiling")).threshold, 20156)

        # ACLR over for many subframes
        threshold, gain = 18000, 2048
        for subframe in range(20):
            result = final_step(threshold, gain, 170, clip_t=20000, **aclr_over)
            threshold, gain = result.threshold, result.gain
            self.assertLessEqual(threshold, 20000)
        self.assertEqual(threshold, 20000)

    # An ACLR over its limit with T at CLIP_T holds, rather than lowering G step by step
    def test_ceiling_hold(self):
        aclr_over = dict(stored=(2000, 10), aclr_limit=1000)
        self.assertEqual(outcome(final_step(20000, 2048, 160, clip_t=20000, **aclr_over)),
                         (20000, 2048, CODE_HELD, False))
        self.assertEqual(outcome(final_step(19999, 2048, 160, clip_t=20000, **aclr_over)),
                         (20000, 2016, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2048, 160, clip_t=20000, rules=without("ceiling_hold"),
                                            **aclr_over)), (20000, 2016, CODE_NONE, True))
        self.assertEqual(outcome(final_step(32767, 2048, 160, clip_t=20000, enable=False, **aclr_over)),
                         (32767, 2016, CODE_NONE, True))

    # With peaks dropped a count step cannot help, so it holds
    def test_dropped_hold(self):
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, clip=dict(dropped=3))),
                         (20000, 2048, CODE_HELD, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, clip=dict(dropped=3),
                                            rules=without("dropped_hold"))), (19936, 2080, CODE_COUNT, True))
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1000, clip=dict(dropped=3))),
                         (20000, 2048, CODE_NONE, False))

    # At M = M_TARGET only the count can move T, by exactly CLIP_STEP
    def test_count_step(self):
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001)), (19936, 2080, CODE_COUNT, True))
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, clip_step=100)),
                         (19900, 2080, CODE_COUNT, True))
        self.assertEqual(final_step(4100, 2048, 160, count=1001).threshold, 4096)

        # G rises on every count step and stops at G_MAX
        self.assertEqual(final_step(20000, 4080, 160, count=1001).gain, 4095)
        self.assertEqual(final_step(20000, 3000, 160, count=1001, g_max=3010).gain, 3010)
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1000)), (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, rules=without("count_step"))),
                         (20000, 2048, CODE_NONE, False))

        # Count over wins against a CCDF that wants T up
        self.assertEqual(outcome(final_step(20000, 2048, 100, count=1001)), (19936, 2080, CODE_COUNT, True))

        # A count step waits for a fresh ACLR measurement and stops near the ACLR limit
        near = dict(count=1001, stored=(900, 800), aclr_limit=1000)
        clear = dict(count=1001, stored=(700, 740), aclr_limit=1000)
        self.assertEqual(outcome(final_step(20000, 2048, 160, **near)), (20000, 2048, CODE_HELD, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, fresh=(True, False), **clear)),
                         (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, **clear)), (19936, 2080, CODE_COUNT, True))

    # CLIP_T 20479 lies in bin 159, under the default target of 160, and 20480 in bin 160
    def test_unreachable(self):
        self.assertEqual(outcome(final_step(20000, 2048, 150, clip_t=20479)),
                         (20000, 2048, CODE_UNREACHABLE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 170, clip_t=20479)),
                         (20000, 2048, CODE_UNREACHABLE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 150, clip_t=20480)), (20256, 2048, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2048, 150, clip_t=20479, enable=False)),
                         (20256, 2048, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2048, 150, clip_t=20479, rules=without("unreachable"))),
                         (20256, 2048, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2048, 170, clip_t=20479, rules=without("unreachable"))),
                         (19744, 2080, CODE_NONE, True))

        # An unreachable target wants no step down, so neither a stale ACLR nor one near its limit blocks it
        near = dict(stored=(800, 900), aclr_limit=1000)
        self.assertEqual(final_step(20000, 2048, 170, clip_t=20479, fresh=(True, False), **near).clip_code,
                         CODE_UNREACHABLE)
        self.assertEqual(final_step(20000, 2048, 170, clip_t=20479, **near).clip_code, CODE_UNREACHABLE)
        self.assertEqual(final_step(20000, 2048, 170, clip_t=20480, **near).clip_code, CODE_NONE)

    # No input power, no step, whatever the count says. Bit 27 gives the jump test.
    def test_no_input_power(self):
        self.assertEqual(outcome(final_step(20000, 2048, 0, count=1001, power=0, previous=0)),
                         (20000, 2048, CODE_NONE, False))
        self.assertTrue(final_step(20000, 2048, 0, power=0).hold)
        self.assertFalse(final_step(20000, 2048, 0, power=0, previous=0).hold)
        self.assertEqual(outcome(final_step(20000, 2048, 150, previous=0)), (20256, 2048, CODE_NONE, True))

    # With the meter off a count step and a step down no longer wait for a new measurement
    def test_meter_off_drops_freshness(self):
        clear = dict(stored=(700, 740), aclr_limit=1000, fresh=(False, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, **clear)),
                         (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, metering=False, **clear)),
                         (19936, 2080, CODE_COUNT, True))
        self.assertEqual(final_step(20000, 2048, 170, metering=False, **clear).threshold, 19744)

    # With the meter off a stored power over the limit takes no ACLR step and gives no HELD, nor does one within
    # the margin hold a step down back
    def test_meter_off_ignores_limit(self):
        over = dict(stored=(5, 0), aclr_limit=4)
        self.assertEqual(outcome(final_step(20000, 2048, 160, metering=False, **over)),
                         (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 160, enable=False, metering=False, **over)),
                         (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 150, clip_t=20000, m_target=150, **over)),
                         (20000, 2048, CODE_HELD, False))
        self.assertEqual(outcome(final_step(20000, 2048, 150, clip_t=20000, m_target=150, metering=False, **over)),
                         (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 170, count=2000, metering=False, **over)),
                         (19936, 2080, CODE_COUNT, True))
        result = final_step(20000, 2048, 150, metering=False, **over)
        self.assertEqual((outcome(result), result.aclr_over, result.aclr_valid),
                         ((20256, 2048, CODE_NONE, True), False, True))

    def test_meter_off_ignores_margin(self):
        near = dict(stored=(900, 800), aclr_limit=1000)
        self.assertEqual(outcome(final_step(20000, 2048, 160, count=1001, metering=False, **near)),
                         (19936, 2080, CODE_COUNT, True))
        self.assertEqual(outcome(final_step(20000, 2048, 170, metering=False, **near)),
                         (19744, 2080, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2048, 170, enable=False, metering=False, **near)),
                         (19744, 2080, CODE_NONE, True))

    def test_dead_band(self):
        self.assertEqual(outcome(final_step(20000, 2048, 150, count=501)), (20000, 2048, CODE_NONE, False))
        self.assertEqual(outcome(final_step(20000, 2048, 150, count=500)), (20256, 2048, CODE_NONE, True))
        self.assertEqual(outcome(final_step(20000, 2048, 150, count=501, rules=without("dead_band"))),
                         (20256, 2048, CODE_NONE, True))

    # With the clipper off the final table is the base table
    def test_clip_off_is_base(self):
        generator = random.Random(3)
        for trial in range(20000):
            bounds = Bounds(generator.randint(0, 8000), generator.randint(20000, 40000), 0, 4095,
                            generator.choice([64, 256]), 32, generator.randint(100, 200),
                            generator.choice([1000, 0xFFFFFFFF]), 2, generator.randint(0, 3))
            stored = [generator.randint(0, 1500), generator.randint(0, 1500)]
            valid = [generator.random() < 0.8, generator.random() < 0.8]
            arguments = (generator.randint(0, 65535), generator.randint(0, 4095), generator.randint(0, 255),
                         generator.choice([1000, 1100, 1300]), generator.choice([0, 1000]), stored, valid,
                         bounds, generator.random() < 0.1)
            fresh = (generator.random() < 0.5, generator.random() < 0.5)
            clip = ClipInputs(False, generator.randint(0, 65535), generator.randint(0, 65535),
                              generator.randint(0, 65535), generator.randint(0, 65535))
            self.assertEqual(decide_final(*arguments, clip, fresh), decide(*arguments, fresh))


# Clip count over the limit above T = 20250, so it pulls T down, while the CCDF sits under its target and
# pulls T up. One count step moves the count by 256, less than half the limit.
class CountAgainstCcdfTest(unittest.TestCase):
    limit = 1000

    def run_loop(self, threshold, rules=FINAL_RULES, subframes=40):
        gain = 2048
        history = []
        for subframe in range(subframes):
            count = min(max(0, 4 * (threshold - 20000)), 65535)
            result = final_step(threshold, gain, 150, count=count, limit=self.limit, rules=rules)
            history.append((threshold, gain, result.clip_code))
            threshold, gain = result.threshold, result.gain
        return history

    def test_settles_from_above_and_below(self):
        for start, settled in ((21000, 20232), (19000, 20216)):
            history = self.run_loop(start)
            self.assertEqual({entry[0] for entry in history[20:]}, {settled})
            self.assertEqual(len({entry[:2] for entry in history[20:]}), 1)

    def test_alternates_without_the_dead_band(self):
        history = self.run_loop(21000, rules=without("dead_band"))
        thresholds = [entry[0] for entry in history[20:]]
        steps = [after - before for before, after in zip(thresholds, thresholds[1:])]
        self.assertEqual(set(steps), {-64, 256})
        self.assertEqual(thresholds[:5], thresholds[5:10])


class FinalModelTest(unittest.TestCase):
    def looping_model(self, control=LOOP_ENABLE | CLIP_ENABLE):
        model = armed_model(threshold=20000, control=control, revision="final")
        model.write(CLIP_T, 10000)
        model.write(CLIP_LIMIT, 100)
        model.write(JUMP_SHIFT, 0)
        return model

    def subframe(self, model, clipped):
        run(model, [OVER] * clipped + [QUIET] * 400)
        model.idle(GAP)
        model.strobe()
        model.idle(GAP)
        return record_fields(model.records[-1], "final"), model.read(STATUS)[1] >> 6

    # 300 clips step T down by CLIP_STEP, then CLIP_T = 10000 sits under the target bin
    def test_record_and_status(self):
        model = self.looping_model()
        fields, flags = self.subframe(model, 300)
        self.assertEqual(model.read(CLIP_COUNT), (OK, 300))
        self.assertEqual((fields["threshold"], fields["gain"], fields["clipped"], fields["clip_code"],
                          fields["number"], flags), (19936, 2080, 255, CODE_COUNT, 1, 0b00))
        fields, flags = self.subframe(model, 50)
        self.assertEqual((fields["threshold"], fields["clipped"], fields["clip_code"], fields["number"]),
                         (19936, 50, CODE_UNREACHABLE, 2))
        self.assertEqual(flags, 0b10)
        self.assertFalse(fields["hold"])

    # The meter finds the upper channel over a zero limit at the first decision
    def test_held_status(self):
        model = self.looping_model(LOOP_ENABLE | CLIP_ENABLE | METER_ENABLE)
        model.write(ACLR_LIMIT, 0)
        fields, flags = self.subframe(model, 300)
        self.assertEqual((fields["threshold"], fields["gain"], fields["aclr_over"], fields["clip_code"]),
                         (20000, 2048, True, CODE_HELD))
        self.assertEqual(flags, 0b01)
        # The count is under its limit now, but T stands at its ceiling, CLIP_T
        fields, flags = self.subframe(model, 50)
        self.assertEqual((fields["threshold"], fields["gain"], fields["clip_code"], flags), (20000, 2048, CODE_HELD, 0b01))
        # With the ACLR back under its limit only the unreachable target, CLIP_T 10000 under bin 160, remains
        model.write(ACLR_LIMIT, 0xFFFFFFFF)
        fields, flags = self.subframe(model, 50)
        self.assertEqual((fields["clip_code"], flags), (CODE_UNREACHABLE, 0b10))

    # The same HELD with the meter then off: the count steps, bit 25 stays set and bit 26 clears
    def test_meter_off_releases_held(self):
        model = self.looping_model(LOOP_ENABLE | CLIP_ENABLE | METER_ENABLE)
        model.write(ACLR_LIMIT, 0)
        fields, flags = self.subframe(model, 300)
        self.assertEqual((fields["aclr_over"], fields["clip_code"], flags), (True, CODE_HELD, 0b01))
        model.write(CTRL, LOOP_ENABLE | CLIP_ENABLE)
        fields, flags = self.subframe(model, 300)
        self.assertEqual((fields["threshold"], fields["gain"], fields["aclr_valid"], fields["aclr_over"],
                          fields["clip_code"], flags), (19936, 2080, True, False, CODE_COUNT, 0b00))

    # Record r holds subframe r, r + 64, ...; MEASURED keeps the whole number
    def test_record_address(self):
        model = CfrModel(revision="final")
        model.idle(model.clear_cycles)
        for subframe in range(66):
            model.strobe()
            model.idle(GAP)
        self.assertEqual([record_fields(record, "final")["number"] for record in model.records[62:]],
                         [62, 63, 0, 1])
        self.assertEqual(model.read(LOG_BASE + 2)[1] & 0xFFFF, 1)
        self.assertEqual(model.read(MEASURED)[1] >> 16, 65)

    # With the clipper off the final revision is the base revision, but for ID and the record's low bits
    def test_clip_off_is_base(self):
        generator = random.Random(5)
        samples = [(generator.randint(-9000, 9000), generator.randint(-9000, 9000)) for n in range(3000)]
        for n in range(40, 3000, 97):
            samples[n] = (generator.choice([-1, 1]) * 25000, generator.randint(-9000, 9000))
        models = [armed_model(threshold=12000, control=ENABLE | LOOP_ENABLE | METER_ENABLE, revision=revision)
                  for revision in ("base", "final")]
        outputs = []
        for model in models:
            model.write(ACLR_LIMIT, 5000)
            outputs.append([])
            for part in range(4):
                outputs[-1] += run(model, samples[750 * part:750 * (part + 1)])
                model.idle(GAP)
                model.strobe()
                model.idle(GAP)
        self.assertEqual(outputs[0], outputs[1])
        base, final = models
        self.assertEqual([record >> 16 for record in base.records],
                         [record >> 16 for record in final.records])
        self.assertEqual([record & 0xFFFF for record in final.records], list(range(5)))
        self.assertEqual(base.registers, {address: value for address, value in final.registers.items()
                                          if address not in (CLIP_T, CLIP_LIMIT, CLIP_STEP)})


if __name__ == "__main__":
    unittest.main()
