#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import langkawi_model as lm  # noqa: E402
import stimulus as st  # noqa: E402


def bit_errors(sent, llrs):
    errors = 0
    for symbol_bits, symbol_llrs in zip(sent, llrs):
        for (bit_i, bit_q), (llr_i, llr_q) in zip(symbol_bits, symbol_llrs):
            errors += int((llr_i <= 0) != bool(bit_i)) + int((llr_q <= 0) != bool(bit_q))
    return errors


def run_occasion(seed, drift, snr_db=30.0, **fields):
    rng = random.Random(seed)
    registers = lm.config_registers(**fields)
    config = lm.Config(registers)
    channel = st.Channel(rng, prbs=config.prbs)
    exps = [(3, 5), (3, 4), (4, 5)][:config.symbols]
    level = [[3000 * 8, 3000 * 32]] * config.symbols
    position = 14 * config.slot + config.start
    cpe = [0.37 + drift * (position + l) for l in range(config.symbols)]
    symbols, sent = st.occasion_symbols(rng, config, channel, exps, cpe, level, snr_db)
    occasion, _ = lm.demodulate(config, symbols)
    return occasion, sent


class Demodulation(unittest.TestCase):
    def test_signs_recover_every_bit(self):
        plans = [
            dict(symbols=1, start=0, slot=3, nid=0x0123, coreset=range(264)),
            dict(symbols=2, start=6, slot=40, nid=0xFFFF, coreset=range(264)),
            dict(symbols=3, start=11, slot=79, nid=0x8001, coreset=range(264)),
            dict(symbols=3, start=2, slot=9, nid=0x0042, prbs=57, crb_start=211,
                 coreset=[0, 4, 8, 9, 10, 20, 33, 41, 56]),
        ]
        for number, fields in enumerate(plans):
            occasion, sent = run_occasion(number, 0.03, **fields)
            data_res = sum(len(symbol) for symbol in sent)
            self.assertEqual(data_res, 9 * len(occasion.config.coreset) * occasion.config.symbols)
            self.assertEqual(bit_errors(sent, occasion.llrs), 0, "occasion %d" % number)

    def test_phase_tracking_is_needed(self):
        fields = dict(symbols=3, start=0, slot=1, nid=5, prbs=48, coreset=range(48))
        occasion, sent = run_occasion(21, 0.14, **fields)
        self.assertEqual(bit_errors(sent, occasion.llrs), 0)
        occasion, sent = run_occasion(21, 0.14, kp=0, ki=0, **fields)
        self.assertGreater(bit_errors(sent, occasion.llrs), 100)

    # At the reset offset a three-symbol occasion at 25 dB has the level that the specification asks
    # for (Combining and LLRs), clear of the bound.
    def test_llr_level_at_reset_scale(self):
        reset_offset = lm.signed(lm.STAGED_RESET[lm.LLR_SCALE], 6)
        occasion, _ = run_occasion(4, 0.004, snr_db=25.0, symbols=3, slot=2, nid=9, coreset=range(264),
                                   offset=reset_offset)
        magnitudes = [abs(value) for symbol in occasion.llrs for pair in symbol for value in pair]
        mean = sum(magnitudes) / len(magnitudes)
        self.assertTrue(7.6 <= mean <= 16.8, "mean LLR magnitude %.1f" % mean)
        self.assertLess(max(magnitudes), lm.LLR_LIMIT)


class Loop(unittest.TestCase):
    def test_frequency_converges_with_drift(self):
        rng = random.Random(9)
        channel = st.Channel(rng, prbs=24)
        block = lm.Block()
        drift = 0.03
        target = round(drift * 65536)
        for number in range(30):
            slot = (2 * number) % 80
            registers = lm.config_registers(symbols=3, slot=slot, nid=7, prbs=24, coreset=range(24))
            for addr, value in registers.items():
                block.write(addr, value)
            block.write(lm.CTRL, 1)
            config = lm.Config(registers)
            position = 14 * 2 * number
            cpe = [0.3 + drift * (position + l) for l in range(3)]
            symbols, sent = st.occasion_symbols(rng, config, channel, [(2, 2)] * 3, cpe, [[12000, 12000]] * 3, 30.0)
            for l, symbol in enumerate(symbols):
                for index, re in enumerate(symbol["res"]):
                    block.re(re, index == 0, l == 0 and index == 0, symbol["exps"])
            block.llr_wait(lm.NO_TAG)
        self.assertLess(abs(block.f - target), 25)
        theta_2 = lm.signed(block.raw_read(lm.THETA) >> 16, 16)
        self.assertLess(abs(theta_2 - 2 * target), 80)
        self.assertEqual(block.completed, 30)


if __name__ == "__main__":
    unittest.main()
