"""Unit tests of the reference model, run with python3 -m unittest from model/."""

import cmath
import math
import random
import unittest

import gen_cases
import pusch_model as model
from tables import COSINE


def ideal_idft(values, scale):
    size = len(values)
    return [sum(complex(*x) * cmath.exp(2j * math.pi * n * k / size) for k, x in enumerate(values)) / scale
            for n in range(size)]


class Rounding(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(-6, 2), -1)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-7, 0), -7)

    def test_saturation(self):
        self.assertEqual(model.sat(40000, 16), 32767)
        self.assertEqual(model.sat(-40000, 16), -32768)
        self.assertEqual(model.sat(-32, 6), -32)
        self.assertEqual(model.sat(32, 6), 31)
        self.assertEqual(model.satu(-1, 32), 0)
        self.assertEqual(model.satu(1 << 32, 32), (1 << 32) - 1)

    def test_numerator_shift(self):
        for repetitions in (1, 2, 3, 4, 5, 8, 9, 2048, 2049, 4095):
            expected = min(math.ceil(math.log2(repetitions)), 12)
            self.assertEqual(model.numerator_shift(repetitions), expected, repetitions)


class Estimate(unittest.TestCase):

    def test_least_squares(self):
        rng = random.Random(1)
        for _ in range(200):
            y = (rng.randint(-20000, 20000), rng.randint(-20000, 20000))
            g = (rng.choice((-23170, 23170)), rng.choice((-23170, 23170)))
            ls = model.least_squares(y, g)
            ideal = complex(*y) * complex(*g) / 32768
            self.assertLessEqual(abs(ls[0] - ideal.real), 0.5)
            self.assertLessEqual(abs(ls[1] - ideal.imag), 0.5)

    def test_filter_step(self):
        rng = random.Random(2)
        for k in (0, 3):
            for _ in range(500):
                h0 = (rng.randint(-15000, 15000), rng.randint(-15000, 15000))
                ls = (rng.randint(-15000, 15000), rng.randint(-15000, 15000))
                h1 = model.filter_first(h0, ls, k, False)
                h2 = model.filter_second(h1, ls, k, False)
                for part in range(2):
                    ideal = h0[part] + (ls[part] - h0[part]) * 2 ** -k
                    self.assertLessEqual(abs(h2[part] - ideal), 1.5, (k, h0, ls, h2))

    def test_fresh_filter_is_mean(self):
        rng = random.Random(3)
        for _ in range(500):
            garbage = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            ls0 = (rng.randint(-15000, 15000), rng.randint(-15000, 15000))
            ls1 = (rng.randint(-15000, 15000), rng.randint(-15000, 15000))
            h1 = model.filter_first(garbage, ls0, 3, True)
            h2 = model.filter_second(h1, ls1, 3, True)
            for part in range(2):
                self.assertLessEqual(abs(h2[part] - (ls0[part] + ls1[part]) / 2), 1)


class Normalization(unittest.TestCase):

    def test_reciprocal(self):
        rng = random.Random(4)
        values = [1, 2, 3, 32767, 32768, 65535, 65536, (1 << 32) - 1]
        values += [rng.randint(1, (1 << 32) - 1) for _ in range(2000)]
        values += [rng.randint(1, 1 << 20) for _ in range(2000)]
        for v in values:
            e, r = model.reciprocal(v)
            self.assertEqual(e, math.floor(math.log2(v)))
            self.assertTrue(32768 <= r <= 65535, v)
            ratio = r / 2 ** (16 + e) * v
            self.assertLess(abs(ratio - 1), 2 ** -15 * 1.01, v)

    def test_normalize(self):
        rng = random.Random(5)
        for _ in range(2000):
            denominator = rng.randint(1 << 20, 1 << 31)
            noise = rng.randint(0, 1 << 20)
            numerator = (rng.randint(-20000, 20000), rng.randint(-20000, 20000))
            result = model.normalize(numerator, denominator, noise)
            for part in range(2):
                ideal = numerator[part] * 2 ** 28 / (denominator + noise)
                if abs(ideal) < 32000:
                    self.assertLessEqual(abs(result[part] - ideal), 0.5 + abs(ideal) * 2 ** -15)


class Transform(unittest.TestCase):

    def test_cosine_table(self):
        self.assertEqual(len(COSINE), 181)
        self.assertEqual(COSINE[0], 32767)
        self.assertEqual(COSINE[60], 28377)
        self.assertEqual(COSINE[120], 16384)
        self.assertEqual(COSINE[180], 0)
        for i in range(-720, 1440):
            w = model.twiddle(i)
            ideal = 32767 * cmath.exp(2j * math.pi * i / 720)
            self.assertLessEqual(abs(w[0] - ideal.real), 0.5 + 1e-9, i)
            self.assertLessEqual(abs(w[1] - ideal.imag), 0.5 + 1e-9, i)

    def test_impulse(self):
        for size in range(12, 73, 12):
            scale = 4 if size <= 24 else 8
            for k in (0, 1, 5, size - 1):
                values = [(0, 0)] * size
                values[k] = (8000, -3000)
                result = model.idft(values)
                ideal = ideal_idft(values, scale)
                for n in range(size):
                    self.assertLessEqual(abs(complex(*result[n]) - ideal[n]), 1.5, (size, k, n))

    def test_random_symbol(self):
        rng = random.Random(6)
        for size in range(12, 73, 12):
            scale = 4 if size <= 24 else 8
            values = [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(size)]
            result = model.idft(values)
            ideal = ideal_idft(values, scale)
            for n in range(size):
                self.assertLessEqual(abs(complex(*result[n]) - ideal[n]), 3, (size, n))

    def test_output_order(self):
        for size in range(12, 73, 12):
            order = model.output_order(size)
            self.assertEqual(sorted(order), list(range(size)))
            self.assertEqual(order[:3], [0, size // 12, 2 * (size // 12)])
            if size > 12:
                self.assertEqual(order[12], 1)

    def test_rows_of_the_generator(self):
        # drain_first is chosen with these row functions, so they must agree with idft
        rng = random.Random(7)
        for size in range(12, 73, 12):
            columns = size // 12
            values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(size)]
            result = model.idft(values)
            for n1 in range(columns):
                outputs = gen_cases.second_stage_row(gen_cases.first_stage_row(values, n1))
                self.assertEqual(outputs, [result[n1 + columns * n2] for n2 in range(12)], (size, n1))


class Demapping(unittest.TestCase):

    def test_qpsk_signs(self):
        for zi, zq in ((5000, 3000), (-5000, 3000), (5000, -3000), (-5000, -3000)):
            llrs = model.demap_qpsk((zi, zq), 8)
            self.assertEqual(llrs[0] > 0, zi > 0)
            self.assertEqual(llrs[1] > 0, zq > 0)
            self.assertEqual(llrs[2:], [0, 0])
        self.assertEqual(model.demap_qpsk((20000, -20000), 4), [31, -32, 0, 0])

    def test_qam16_regions(self):
        threshold = 4000
        for u, sign, inner in ((1000, 1, 1), (-1000, -1, 1), (6000, 1, 0), (-6000, -1, 0)):
            llrs = model.demap_qam16((u, -u), threshold, 6)
            self.assertEqual(llrs[0] > 0, sign > 0)
            self.assertEqual(llrs[1] > 0, sign < 0)
            self.assertEqual(llrs[2] > 0, inner == 1)
            self.assertEqual(llrs[3] > 0, inner == 1)

    def test_qam16_metric(self):
        threshold = 4000
        self.assertEqual(model.sign_metric(3999, threshold), 3999)
        self.assertEqual(model.sign_metric(4000, threshold), 4000)
        self.assertEqual(model.sign_metric(6000, threshold), 8000)
        self.assertEqual(model.sign_metric(-6000, threshold), -8000)
        self.assertEqual(model.demap_qam16((6000, 0), threshold, 0)[2], -32)
        self.assertEqual(model.demap_qam16((3990, 0), threshold, 0)[2], 10)

    def test_llr_beat(self):
        beat = model.pack_llr(1, 0, 1, 2, 11, 70, [-32, 31, -1, 5])
        fields = model.unpack_llr(beat)
        self.assertEqual(fields["first"], 1)
        self.assertEqual(fields["last"], 0)
        self.assertEqual(fields["qam16"], 1)
        self.assertEqual(fields["slot"], 2)
        self.assertEqual(fields["symbol"], 11)
        self.assertEqual(fields["index"], 70)
        self.assertEqual(fields["llrs"], [-32, 31, -1, 5])
        self.assertEqual(beat >> 40, 0)


class SlotBehaviour(unittest.TestCase):

    def test_clean_signal_decodes(self):
        for qam16 in (0, 1):
            case = gen_cases.Case("clean", 7, 0, gen_cases.config(3, (1, 2), qam16, 3, 2), 5000, 0.0)
            case.start(fresh=True)
            case.clean(0)
            case.clean(1)
            case.finish()
            errors, count, _ = gen_cases.bit_errors(case.scenario, case.llr)
            self.assertEqual(errors, 0, qam16)
            self.assertEqual(len(case.llr), 12 * 36)
            self.assertEqual(model.unpack_llr(case.llr[0])["first"], 1)
            self.assertEqual(model.unpack_llr(case.llr[-1])["last"], 1)

    def test_broken_subframe_leaves_complete_groups(self):
        case = gen_cases.Case("cut", 8, 0, gen_cases.config(2, (0, 0), 0, 0, 2), 5000, 0.1)
        case.start(fresh=True)
        before = case.slot.image()
        case.truncated(0, 3, 6)
        after = case.slot.image()
        numerator = 1
        estimate = 1 + model.NUMERATOR_WORDS
        self.assertNotEqual(after[numerator + model.numerator_address(1, 0)],
                            before[numerator + model.numerator_address(1, 0)])
        self.assertEqual(after[numerator + model.numerator_address(1, 4)],
                         before[numerator + model.numerator_address(1, 4)])
        self.assertNotEqual(after[numerator + model.denominator_address(20)],
                            before[numerator + model.denominator_address(20)])
        self.assertEqual(after[numerator + model.numerator_address(2, 0)],
                         before[numerator + model.numerator_address(2, 0)])
        for p in range(24):
            self.assertNotEqual(after[estimate + model.estimate_address(0, p)],
                                before[estimate + model.estimate_address(0, p)])
        self.assertEqual(case.slot.broken, 0)
        case.clean(0)
        self.assertEqual(case.slot.broken, 1)
        self.assertEqual(case.slot.repetitions_done, 1)
        self.assertEqual(case.slot.accumulators_fresh, 0)
        self.assertEqual(case.slot.hop_fresh, [0, 1])

    def test_fresh_hop_ignores_old_estimate(self):
        images = []
        for garbage in (0, (1 << 128) - 1):
            case = gen_cases.Case("hops", 9, 0, gen_cases.config(2, (1, 3), 0, 3, 4), 5000, 0.1)
            case.start(fresh=True)
            for address in range(72, 72 + 24):
                case.slot.estimate[address] = garbage
            for hop in (0, 0, 1, 1):
                case.clean(hop)
            images.append(case.slot.image())
        self.assertEqual(images[0], images[1])

    def test_stream_errors(self):
        case = gen_cases.Case("errors", 10, 1, gen_cases.config(1, (0, 0), 0, 0, 1), 5000, 0.1)
        case.start(fresh=True)
        case.malformed(0, 5, 3)
        self.assertEqual(case.path.stream_errors, 1)
        self.assertEqual(case.slot.broken, 1)
        self.assertEqual(case.slot.repetitions_done, 0)
        self.assertEqual(case.path.dropped, 0)
        case.clean(0)
        self.assertEqual(case.slot.repetitions_done, 1)
        self.assertEqual(case.slot.state, model.IDLE)
        case.clean(0)
        self.assertEqual(case.path.dropped, model.SUBFRAME_BEATS)


class Damage(unittest.TestCase):

    def test_cut_in_numerators_damages(self):
        case = gen_cases.damaged_numerators_case()
        slot = case.slot
        self.assertEqual((slot.damaged, slot.broken, slot.state), (1, 1, model.IDLE))
        self.assertEqual(slot.damage_reported, 1)
        self.assertEqual(slot.repetitions_done, 1)
        self.assertEqual(case.path.dropped, model.SUBFRAME_BEATS)
        self.assertFalse(slot.drain_allowed())
        self.assertFalse(slot.arm_allowed(False))
        self.assertTrue(slot.arm_allowed(True))
        self.assertEqual(slot.status() >> 9 & 1, 1)

        # the stored header carries the damage into the next load
        image = slot.image()
        self.assertEqual(image[0] >> 15 & 1, 1)
        again = model.Slot(slot.number, slot.config, image)
        self.assertEqual(again.damaged, 1)
        self.assertFalse(again.arm_allowed(False))
        again.arm(True)
        self.assertEqual((again.damaged, again.broken, again.state), (0, 0, model.ACTIVE))

    def test_cut_in_old_estimates_damages(self):
        case = gen_cases.damaged_estimate_case()
        self.assertEqual((case.slot.damaged, case.slot.state), (1, model.IDLE))
        self.assertEqual(case.path.dropped, model.SUBFRAME_BEATS)

    def test_cuts_in_fresh_words_are_harmless(self):
        case = gen_cases.harmless_hop_case()
        self.assertEqual((case.slot.damaged, case.slot.broken), (0, 1))
        self.assertEqual(case.slot.repetitions_done, 3)
        self.assertEqual(case.path.dropped, 0)
        case = gen_cases.broken_case()
        self.assertEqual((case.slot.damaged, case.slot.broken), (0, 1))
        self.assertEqual(case.slot.repetitions_done, 2)

    def test_cuts_after_the_dmrs_symbols(self):
        case = gen_cases.dmrs_cut_case()
        slot = case.slot
        self.assertEqual((slot.damaged, slot.broken, slot.state), (0, 1, model.IDLE))
        self.assertEqual((slot.repetitions_done, slot.accumulators_fresh, slot.hop_fresh), (3, 0, [0, 1]))
        self.assertEqual(case.path.dropped, 0)

        # a fourth data beat completes the first numerator word, which holds an accumulation
        cut = case.beats[:gen_cases.DMRS_CUT_BEATS + 3]
        whole = case.beats[gen_cases.DMRS_CUT_BEATS + 3:]
        fourth = case.scenario.subframe(0, 1)[gen_cases.DMRS_CUT_BEATS + 3]
        again = model.Slot(0, case.config, case.load)
        again.arm(False)
        path = model.InputPath({0: again})
        for tag, data in cut + [fourth] + whole:
            path.beat(tag, data)
        self.assertEqual((again.damaged, again.state), (1, model.IDLE))
        self.assertEqual(path.dropped, model.SUBFRAME_BEATS)

    def test_cut_before_the_allocation_is_harmless(self):
        case = gen_cases.Case("early", 11, 0, gen_cases.config(2, (3, 0), 0, 0, 3), 5000, 0.1)
        case.start(fresh=False, history=(0,))
        case.truncated(0, 0, 30)
        case.clean(0)
        self.assertEqual((case.slot.damaged, case.slot.broken), (0, 1))
        self.assertEqual(case.slot.repetitions_done, 2)


class Denominator(unittest.TestCase):

    def test_steady_channel_over_32_repetitions(self):
        case = gen_cases.steady_case()
        case.finish()
        slot = case.slot
        self.assertEqual(slot.repetitions_done, 32)
        full = (1 << 32) - 1
        for p in range(case.config.size):
            estimates = model.complex_from_word(slot.estimate[model.estimate_address(1, p)])
            self.assertTrue(all(abs(h[0] - 8192) < 256 and abs(h[1] - 8192) < 256 for h in estimates), estimates)
            denominator = model.word_lane(slot.numerator[model.denominator_address(p)], p % 4)
            self.assertLess(denominator, full, p)
            self.assertGreater(denominator, 1 << 27, p)

        # without the numerator shift the sixteenth repetition would reach 2^32
        d = 4 * 2 * 8192 * 8192
        total = 0
        for count in range(16):
            total = model.accumulate_denominator(total, model.denominator_contribution(d, 0), count == 0)
        self.assertEqual(total, full)

        # hard decisions of the LLRs against the sent bits
        errors, count, _ = gen_cases.bit_errors(case.scenario, case.llr)
        self.assertEqual(count, 12 * case.config.size * 4)
        self.assertEqual(errors, 0)

    def test_full_scale_estimates_clip_one_step(self):
        estimates = [(-32768, -32768)] * 4
        _, d = model.combine(estimates, [(1, 1)] * 4)
        self.assertEqual(d, 1 << 33)
        repetitions = {1, 2, 3, 4095}
        for e in range(1, 12):
            repetitions |= {(1 << e) - 1, 1 << e, (1 << e) + 1}
        worst = 0
        for count in sorted(repetitions):
            nshift = model.numerator_shift(count)
            q = model.denominator_contribution(d, nshift)
            total = 0
            for n in range(count):
                total = model.accumulate_denominator(total, q, n == 0)
            ideal = count * d / 2 ** (1 + nshift)
            self.assertLessEqual(ideal - total, 1, count)
            worst = max(worst, ideal - total)
        self.assertEqual(worst, 1)


if __name__ == "__main__":
    unittest.main()
