#!/usr/bin/env python3
import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import langkawi_model as lm  # noqa: E402


def gold_direct(cinit, length):
    # TS 38.211 section 5.2.1 as written, one bit at a time
    total = lm.NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (cinit >> n) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + lm.NC] + x2[n + lm.NC]) % 2 for n in range(length)]


class Primitives(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(lm.rnd(5, 1), 3)
        self.assertEqual(lm.rnd(-5, 1), -2)
        self.assertEqual(lm.rnd(-6, 2), -1)
        self.assertEqual(lm.rnd(-7, 0), -7)
        self.assertEqual(lm.rnd((1 << 40) - 1, 47), 0)

    def test_symmetric_saturation(self):
        self.assertEqual(lm.sat(200, 8), 127)
        self.assertEqual(lm.sat(-128, 8), -127)
        self.assertEqual(lm.sat(-32768, 16), -32767)
        self.assertEqual(lm.sat(-12, 8), -12)

    def test_wrap(self):
        self.assertEqual(lm.wrap16(32768), -32768)
        self.assertEqual(lm.wrap16(-32769), 32767)
        self.assertEqual(lm.wrap16(65536 + 5), 5)

    def test_large_llr_shift_equals_47(self):
        for value in (-(1 << 34), -1, 0, 1, (1 << 34) - 1):
            for shift in (48, 60, 100):
                self.assertEqual(lm.llr_scale(value, shift), lm.llr_scale(value, 47))

    def test_negative_llr_shift(self):
        self.assertEqual(lm.llr_scale(3, -2), 12)
        self.assertEqual(lm.llr_scale(-40, -2), -31)
        self.assertEqual(lm.llr_scale(0, -70), 0)

    def test_llr_bound(self):
        self.assertEqual(lm.LLR_LIMIT, 31)
        self.assertEqual(lm.llr_scale(61, 1), 31)
        self.assertEqual(lm.llr_scale(63, 1), 31)
        self.assertEqual(lm.llr_scale(-61, 1), -30)
        self.assertEqual(lm.llr_scale(-64, 1), -31)
        self.assertEqual(lm.llr_scale(127, 0), 31)
        self.assertEqual(lm.llr_scale(-128, 0), -31)
        self.assertEqual(lm.llr_scale(8, -2), 31)
        rng = random.Random(5)
        seen = set()
        for _ in range(20000):
            value = rng.randrange(-(1 << 34), 1 << 34) >> rng.randrange(35)
            llr = lm.llr_scale(value, rng.randrange(-8, 48))
            self.assertLessEqual(abs(llr), 31)
            seen.add(llr)
        self.assertEqual(seen, set(range(-31, 32)))


class Cordic(unittest.TestCase):
    def test_vectoring_angle(self):
        rng = random.Random(11)
        worst = 0.0
        for _ in range(5000):
            angle = rng.uniform(0.0, 2 * math.pi)
            radius = 10 ** rng.uniform(3.5, 12.5)
            r_i, r_q = int(radius * math.cos(angle)), int(radius * math.sin(angle))
            phi = lm.residual_angle(r_i, r_q)
            reference = math.atan2(r_q, r_i) / (2 * math.pi) * 65536
            worst = max(worst, abs((phi - reference + 32768) % 65536 - 32768))
        self.assertLess(worst, 40)

    def test_vectoring_axes(self):
        self.assertEqual(lm.residual_angle(0, 0), sum(lm.ATAN))
        for r_i, r_q, turn in ((1000, 0, 0), (0, 1000, 16384), (-1000, 0, 32768), (0, -1000, 49152)):
            phi = lm.residual_angle(r_i, r_q)
            self.assertLess(abs((phi - turn + 32768) % 65536 - 32768), 20)

    def test_phasor(self):
        worst = 0.0
        for theta in range(-32768, 32768, 5):
            x, y = lm.phasor(theta)
            angle = -2 * math.pi * theta / 65536
            worst = max(worst, abs(x - 16384 * math.cos(angle)), abs(y - 16384 * math.sin(angle)))
            self.assertLessEqual(max(abs(x), abs(y)), 16384)
        self.assertLess(worst, 12)


class Gold(unittest.TestCase):
    def test_fast_generator_matches_direct(self):
        rng = random.Random(3)
        cases = [(0, 40), (1, 1), ((1 << 31) - 1, 3000), (lm.c_init(79, 15, 65535), 26000)]
        cases += [(rng.randrange(1 << 31), rng.randrange(1, 4000)) for _ in range(25)]
        for cinit, length in cases:
            fast, direct = lm.gold(cinit, length), gold_direct(cinit, length)
            first = next((n for n in range(length) if fast[n] != direct[n]), None)
            self.assertEqual(len(fast), length)
            self.assertIsNone(first, "c_init %d differs from bit %s on" % (cinit, first))

    def test_c_init(self):
        self.assertEqual(lm.c_init(0, 0, 0), 1 << 17)
        self.assertEqual(lm.c_init(1, 2, 3), ((1 << 17) * 17 * 7 + 6) % (1 << 31))
        self.assertEqual(lm.c_init(79, 13, 65535), ((1 << 17) * 1120 * 131071 + 131070) % (1 << 31))

    def test_dmrs_mapping(self):
        registers = lm.config_registers(symbols=3, start=5, slot=17, nid=0x2BCD, prbs=40, crb_start=300,
                                        coreset=[0, 7, 39])
        config = lm.Config(registers)
        for l in range(3):
            bits = gold_direct(lm.c_init(17, 5 + l, 0x2BCD), 6 * (300 + 40))
            signs = lm.dmrs_signs(config, l)
            for prb in config.coreset:
                for i in range(3):
                    m = 3 * (300 + prb) + i
                    self.assertEqual(signs[prb][i], (1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]))


if __name__ == "__main__":
    unittest.main()
