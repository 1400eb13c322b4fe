#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import langkawi_model as lm  # noqa: E402
import stimulus as st  # noqa: E402

STATUS_CHECKED = 0x00FF030F


def small_occasion(rng, registers, snr_db=30.0):
    config = lm.Config(registers)
    channel = st.Channel(rng, prbs=config.prbs)
    exps = [(2, 2)] * config.symbols
    symbols, _ = st.occasion_symbols(rng, config, channel, exps, [0.1 * l for l in range(config.symbols)],
                                     [[8000, 8000]] * config.symbols, snr_db)
    return symbols


def stream(symbols, first=True):
    items = []
    for l, symbol in enumerate(symbols):
        for index, re in enumerate(symbol["res"]):
            items.append((re, index == 0, first and l == 0 and index == 0, symbol["exps"]))
    return items


def feed(block, items):
    for re, sos, first, exps in items:
        block.re(re, sos, first, exps)


def program(block, registers):
    for addr, value in registers.items():
        block.write(addr, value)
    block.write(lm.CTRL, 1)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        block = lm.Block()
        expected = {lm.CTRL: 0, lm.STATUS: 0, lm.OCC_CFG: 0x1, lm.SCRAMBLE: 0, lm.CARRIER: 0x108,
                    lm.LOOP_GAIN: 0x10006000, lm.LLR_SCALE: 0x3D, lm.FREQ: 0, lm.ABS_PHASE: 0, lm.THETA: 0,
                    lm.PHI: 0, 0x07: 0, 0x24: 0, 0xFF: 0}
        for addr, value in expected.items():
            self.assertEqual(block.raw_read(addr), value, "address 0x%02x" % addr)
        self.assertEqual(lm.Config(block.staged).offset, -3)

    def test_field_masks(self):
        block = lm.Block()
        for addr in list(block.staged) + [lm.FREQ, lm.ABS_PHASE, lm.THETA, lm.PHI, lm.STATUS, 0x11]:
            block.write(addr, 0xFFFFFFFF)
        self.assertEqual(block.raw_read(lm.OCC_CFG), 0x7FF3)
        self.assertEqual(block.raw_read(lm.CARRIER), 0x0FFF01FF)
        self.assertEqual(block.raw_read(lm.LLR_SCALE), 0x3F)
        self.assertEqual(block.raw_read(lm.BITMAP + 8), 0xFF)
        self.assertEqual(block.raw_read(lm.FREQ), 0xFFFF)
        self.assertEqual(block.raw_read(lm.THETA), 0)
        self.assertEqual(block.raw_read(lm.STATUS), 0)
        self.assertEqual(block.raw_read(0x11), 0)
        config = lm.Config(block.staged)
        self.assertEqual((config.symbols, config.prbs, len(config.coreset)), (3, 264, 264))

    def test_out_of_range_fields(self):
        zero = lm.Config(lm.config_registers(symbols=0, prbs=0))
        self.assertEqual((zero.symbols, zero.prbs), (1, 1))
        large = lm.Config(lm.config_registers(prbs=0x1FF, raw_bitmap=(1 << 288) - 1))
        self.assertEqual((large.prbs, len(large.coreset)), (264, 264))


class Sequence(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(5)

    def test_armed_set_is_copied_at_arm(self):
        block = lm.Block()
        registers = lm.config_registers(symbols=1, slot=3, nid=11, prbs=8, coreset=range(8))
        program(block, registers)
        block.write(lm.SCRAMBLE, 99)
        block.write(lm.BITMAP, 0x1)
        feed(block, stream(small_occasion(self.rng, registers)))
        self.assertEqual(len(block.beats), 36)
        self.assertEqual(block.beats[-1] >> 32 & 1, 1)

    def test_arm_during_receive_waits(self):
        block = lm.Block()
        first = lm.config_registers(symbols=2, slot=3, prbs=8, coreset=range(8))
        second = lm.config_registers(symbols=1, slot=4, prbs=8, coreset=range(3))
        items = stream(small_occasion(self.rng, first))
        program(block, first)
        feed(block, items[:50])
        program(block, second)
        self.assertEqual(block.raw_read(lm.STATUS) & 0xF, lm.STATE_RECEIVE | 0x8)
        feed(block, items[50:])
        self.assertEqual(len(block.beats), 72)
        feed(block, stream(small_occasion(self.rng, second)))
        self.assertEqual(len(block.beats), 72 + 14)
        self.assertEqual(block.beats[-1] >> 40, 1)

    def test_second_arm_wins(self):
        block = lm.Block()
        program(block, lm.config_registers(symbols=3, prbs=8, coreset=range(8)))
        registers = lm.config_registers(symbols=1, prbs=8, coreset=[1, 2])
        program(block, registers)
        feed(block, stream(small_occasion(self.rng, registers)))
        self.assertEqual(len(block.beats), 9)
        self.assertEqual(block.raw_read(lm.STATUS) & 0xF, lm.STATE_FINISH)

    def test_stream_errors(self):
        block = lm.Block()
        registers = lm.config_registers(symbols=3, prbs=4, coreset=range(4))
        items = stream(small_occasion(self.rng, registers))
        feed(block, items[:10])
        self.assertEqual(block.raw_read(lm.STATUS), 0)

        program(block, registers)
        feed(block, items[:48 + 20] + items[:1])
        self.assertEqual(block.raw_read(lm.STATUS) & 0x30F, lm.STATUS_ERR_FIRST)
        program(block, registers)
        feed(block, items[:96 + 20] + items[96:97])
        self.assertEqual(block.raw_read(lm.STATUS) & 0x30F, lm.STATUS_ERR_FIRST | lm.STATUS_ERR_SHORT)
        self.assertNotEqual(block.raw_read(lm.THETA), 0)
        block.write(lm.STATUS, lm.STATUS_ERR_SHORT)
        self.assertEqual(block.raw_read(lm.STATUS) & 0x30F, lm.STATUS_ERR_FIRST)
        self.assertEqual(block.beats, [])

        program(block, registers)
        late = items[:48] + [(items[5][0], False, False, (0, 0))] * 3 + items[48:]
        extra = [(re, sos, False, exps) for re, sos, _, exps in items[:48]]
        feed(block, late + extra)
        self.assertEqual(block.raw_read(lm.STATUS) & 0x30F, lm.STATUS_ERR_FIRST | lm.STATE_FINISH)
        self.assertEqual(len(block.beats), 54)
        block.llr_wait(0)
        self.assertEqual(block.raw_read(lm.STATUS) >> 16, 1)

    def test_empty_coreset_completes_without_beats(self):
        block = lm.Block()
        registers = lm.config_registers(symbols=2, prbs=8, raw_bitmap=1 << 8)
        program(block, registers)
        feed(block, stream(small_occasion(self.rng, registers)))
        self.assertEqual(block.beats, [])
        # A zero residual has no angle: phi is the prediction, so the loop keeps its frequency.
        self.assertEqual(block.raw_read(lm.PHI) & 0xFFFF, block.raw_read(lm.THETA) & 0xFFFF)
        self.assertEqual(block.raw_read(lm.FREQ), 0)
        block.settle()
        self.assertEqual(block.raw_read(lm.STATUS), 1 << 16)

    def test_position_and_absolute_phase(self):
        block = lm.Block()
        block.write(lm.FREQ, 100)
        block.write(lm.ABS_PHASE, 0x7FF0)
        registers = lm.config_registers(symbols=1, start=3, slot=2, prbs=2, coreset=[])
        program(block, registers)
        feed(block, stream(small_occasion(self.rng, registers))[:1])
        self.assertEqual(block.raw_read(lm.ABS_PHASE), (0x7FF0 + 100 * 31) & 0xFFFF)
        self.assertEqual(block.pos, 31)


class Timing(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(8)

    def commands(self, items):
        return [lm.encode_re(re, sos, first, False, exps) for re, sos, first, exps in items]

    def setup_words(self, registers):
        return [lm.encode_reg_write(addr, value) for addr, value in registers.items()] + [
            lm.encode_reg_write(lm.CTRL, 1), lm.encode_plain(lm.OP_IDLE, 400)]

    def test_arm_racing_the_first_re_is_rejected(self):
        first = lm.config_registers(symbols=1, slot=1, prbs=8, coreset=range(8))
        words = self.setup_words(first) + self.commands(stream(small_occasion(self.rng, first)))
        words += [lm.encode_reg_write(lm.BITMAP, 0x3), lm.encode_reg_write(lm.CTRL, 1)]
        words += [lm.encode_plain(lm.OP_DONE)]
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words)
        words.insert(-3, lm.encode_plain(lm.OP_RE_WAIT))
        self.assertEqual(len(lm.run_commands(words)["beats"]), 36)

    def test_read_during_reception_is_partly_open(self):
        registers = lm.config_registers(symbols=3, slot=1, prbs=8, coreset=range(8))
        items = stream(small_occasion(self.rng, registers))
        words = self.setup_words(registers) + self.commands(items[:10]) + [lm.encode_plain(lm.OP_RE_WAIT)]
        words += self.commands(items[10:]) + [lm.encode_reg_read(lm.STATUS, 0, 0xFFFFFFFF)]
        words += [lm.encode_reg_read(lm.THETA, 0, 0xFFFFFFFF), lm.encode_plain(lm.OP_DONE)]
        reads = lm.run_commands(words)["reads"]
        self.assertEqual(reads[0]["certain"] & 0xFF0007, 0)
        self.assertEqual(reads[0]["certain"] & 0x300, 0x300)
        self.assertNotEqual(reads[1]["certain"], 0xFFFFFFFF)

    def test_frequency_write_needs_a_settled_block(self):
        registers = lm.config_registers(symbols=2, slot=1, prbs=8, coreset=range(8))
        items = stream(small_occasion(self.rng, registers))
        words = self.setup_words(registers) + self.commands(items) + [lm.encode_plain(lm.OP_RE_WAIT)]
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words + [lm.encode_reg_write(lm.FREQ, 5), lm.encode_plain(lm.OP_DONE)])
        words += [lm.encode_plain(lm.OP_IDLE, lm.SETTLE_CYCLES), lm.encode_reg_write(lm.FREQ, 5)]
        lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])

    def test_cut_write_must_change_nothing(self):
        words = [lm.encode_reg_write(lm.SCRAMBLE, 7), lm.encode_plain(lm.OP_HOST_RESET, 6)]
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])
        words = [lm.encode_reg_write(lm.SCRAMBLE, 0), lm.encode_plain(lm.OP_HOST_RESET, 6)]
        lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])

    def test_core_reset_drops_the_draining_occasion(self):
        registers = lm.config_registers(symbols=1, slot=1, prbs=8, coreset=range(8))
        items = stream(small_occasion(self.rng, registers))
        words = self.setup_words(registers) + self.commands(items) + [lm.encode_plain(lm.OP_RE_WAIT)]
        words += [lm.encode_plain(lm.OP_CORE_RESET, 6, lm.NO_TAG), lm.encode_reg_read(lm.STATUS, 0, 0xFFFFFFEF)]
        result = lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])
        self.assertEqual(result["drops"], [0])
        self.assertEqual(result["reads"][0]["value"], 0)
        self.assertEqual(result["marks"][-1], True)


if __name__ == "__main__":
    unittest.main()
