#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gen_cases  # noqa: E402
import langkawi_model as lm  # noqa: E402
import stimulus as st  # noqa: E402


def symbols_of(registers, count=None):
    rng = random.Random(5)
    config = lm.Config(registers)
    channel = st.Channel(rng, prbs=config.prbs)
    count = config.symbols if count is None else count
    symbols, _ = st.occasion_symbols(rng, config, channel, [(2, 2)] * count, [0.05 * l for l in range(count)],
                                     [[8000, 8000]] * count, 30.0, count)
    return symbols


def prompt_flags(builder):
    words = builder.command_words()
    return [(word >> gen_cases.PROMPT_BIT) & 1 for word in words if word >> 120 == lm.OP_RE]


class Prompt(unittest.TestCase):
    def builder(self):
        builder = gen_cases.CaseBuilder("prompt")
        builder.idle(gen_cases.SETTLE_IDLE)
        return builder

    def test_reception_and_after_with_nothing_armed(self):
        registers = lm.config_registers(symbols=1, slot=1, prbs=30, coreset=range(6))
        b = self.builder()
        b.program(registers)
        b.arm()
        b.idle(gen_cases.ARM_LEAD_CYCLES)
        stream = gen_cases.entries(symbols_of(registers, 2))
        b.send(stream)
        b.re_wait()
        flags = prompt_flags(b)
        self.assertEqual(flags[0], 0)
        self.assertTrue(all(flags[1:]))

    def test_arm_among_queued_res(self):
        registers = lm.config_registers(symbols=1, slot=1, prbs=30, coreset=range(6))
        b = self.builder()
        b.program(registers)
        b.arm()
        b.idle(gen_cases.ARM_LEAD_CYCLES)
        stream = gen_cases.entries(symbols_of(registers, 2))
        b.send(stream[:10])
        b.re_wait()
        b.send(stream[10:])
        b.arm()
        b.send(stream[:5])
        b.re_wait()
        flags = prompt_flags(b)
        self.assertTrue(all(flags[1:360]))
        self.assertFalse(any(flags[360:]))

    def test_small_carrier_symbol_start(self):
        registers = lm.config_registers(symbols=2, slot=1, prbs=26, coreset=range(6))
        b = self.builder()
        b.program(registers)
        b.arm()
        b.idle(gen_cases.ARM_LEAD_CYCLES)
        b.send(gen_cases.entries(symbols_of(registers)))
        b.re_wait()
        flags = prompt_flags(b)
        self.assertEqual(flags[312], 0)
        self.assertEqual(sum(flags), 2 * 312 - 2)

    def test_core_reset(self):
        b = self.builder()
        filler = gen_cases.entries([st.filler_symbol(random.Random(1), 2, (1, 1), 100)])
        b.send(filler[:8])
        b.core_reset()
        b.send(filler[8:16])
        b.idle(gen_cases.READY_AFTER_RESET)
        b.send(filler[16:20])
        b.re_wait()
        b.send(filler[20:])
        b.re_wait()
        flags = prompt_flags(b)
        self.assertFalse(any(flags[:20]))
        self.assertTrue(all(flags[20:]))


if __name__ == "__main__":
    unittest.main()
