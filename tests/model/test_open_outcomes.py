#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import langkawi_model as lm  # noqa: E402
from test_block import feed, program, small_occasion, stream  # noqa: E402

CARRIER_RESET = 0x108
STATUS_CHECKED = 0xFFFFFFEF


def re_words(items):
    return [lm.encode_re(re, sos, first, False, exps) for re, sos, first, exps in items]


def setup_words(registers):
    return [lm.encode_reg_write(addr, value) for addr, value in registers.items()] + [
        lm.encode_reg_write(lm.CTRL, 1), lm.encode_plain(lm.OP_IDLE, 400)]


class StartAfterAbort(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)

    def check(self, first):
        block = lm.Block()
        cut = lm.config_registers(symbols=3, prbs=3, coreset=range(3))
        armed = lm.config_registers(symbols=1, start=5, nid=0x1234, prbs=3, coreset=[0, 1])
        cut_items = stream(small_occasion(self.rng, cut))
        armed_items = stream(small_occasion(self.rng, armed))
        program(block, cut)
        feed(block, cut_items[:1])
        program(block, armed)
        abort = (cut_items[3][0], True, first, (1, 1))
        feed(block, cut_items[1:42] + [abort] + armed_items)
        error = lm.STATUS_ERR_FIRST if first else lm.STATUS_ERR_SHORT
        self.assertEqual(block.raw_read(lm.STATUS) & 0x30F, error | lm.STATE_FINISH)
        self.assertEqual(len(block.beats), 9)
        self.assertEqual(block.beats[-1] >> 32 & 1, 1)

    def test_abort_by_sos(self):
        self.check(False)

    def test_abort_by_first(self):
        self.check(True)


class LoopBeforeStart(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(12)

    def test_one_symbol_after_an_empty_occasion(self):
        for symbols in (2, 3):
            block = lm.Block()
            block.write(lm.FREQ, 0x28F3)
            empty = lm.config_registers(symbols=symbols, prbs=1)
            single = lm.config_registers(symbols=1, start=7, prbs=1, coreset=[0])
            empty_items = stream(small_occasion(self.rng, empty))
            program(block, empty)
            feed(block, empty_items[:1])
            program(block, single)
            feed(block, empty_items[1:])
            self.assertEqual(block.raw_read(lm.THETA) & 0xFFFF, 0x28F3)
            feed(block, stream(small_occasion(self.rng, single)))
            self.assertEqual((block.raw_read(lm.THETA), block.raw_read(lm.PHI)), (0, 0))
            self.assertEqual(block.raw_read(lm.FREQ), 0x28F3)
            self.assertEqual(len(block.beats), 5)


class CutByCoreReset(unittest.TestCase):
    def test_read_gives_both_values(self):
        words = [lm.encode_reg_write(lm.CARRIER, 0x00A50085), lm.encode_cut_reset(9, 6),
                 lm.encode_reg_read(lm.CARRIER, 0, 0xFFFFFFFF), lm.encode_either(0x00A50085, lm.EITHER_CUT_READ),
                 lm.encode_plain(lm.OP_DONE)]
        result = lm.run_commands(words)
        self.assertEqual(result["reads"][0]["value"], CARRIER_RESET)
        self.assertEqual(result["eithers"][0], {"index": 3, "value": 0x00A50085, "rule": lm.EITHER_CUT_READ})
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words[:3] + words[4:])

    def test_write_holds_after_the_reset(self):
        words = [lm.encode_cut_reset(9, 12), lm.encode_reg_write(lm.CARRIER, 0x00A50082),
                 lm.encode_reg_read(lm.CARRIER, 0, 0xFFFFFFFF)]
        either = lm.encode_either(CARRIER_RESET, lm.EITHER_AFTER_CUT)
        result = lm.run_commands(words + [either, lm.encode_plain(lm.OP_DONE)])
        self.assertEqual(result["reads"][0]["value"], 0x00A50082)
        self.assertEqual(result["eithers"][0]["value"], CARRIER_RESET)
        self.assertEqual(result["eithers"][0]["rule"], lm.EITHER_AFTER_CUT)
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])

    def test_open_write_must_be_settled(self):
        words = [lm.encode_cut_reset(9, 12), lm.encode_reg_write(lm.CARRIER, 0x00A50082)]
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words + [lm.encode_plain(lm.OP_IDLE, 400), lm.encode_plain(lm.OP_RE_WAIT),
                                     lm.encode_plain(lm.OP_DONE)])
        words += [lm.encode_reg_write(lm.CARRIER, CARRIER_RESET), lm.encode_plain(lm.OP_RE_WAIT)]
        lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])

    def test_cut_reset_needs_an_access(self):
        with self.assertRaises(ValueError):
            lm.run_commands([lm.encode_cut_reset(9, 3), lm.encode_plain(lm.OP_IDLE, 10),
                             lm.encode_plain(lm.OP_DONE)])


class HeldLastBeat(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(13)

    def test_status_before_and_after_the_transfer(self):
        registers = lm.config_registers(symbols=1, prbs=4, coreset=[2])
        words = setup_words(registers) + re_words(stream(small_occasion(self.rng, registers)))
        words += [lm.encode_plain(lm.OP_RE_WAIT), lm.encode_plain(lm.OP_HOLD_LAST, 3, 0),
                  lm.encode_reg_read(lm.STATUS, 0, STATUS_CHECKED)]
        result = lm.run_commands(words + [lm.encode_either(0x4, lm.EITHER_ANY), lm.encode_plain(lm.OP_DONE)])
        self.assertEqual(result["reads"][-1]["value"] & STATUS_CHECKED, 1 << 16)
        self.assertEqual(result["eithers"][0]["value"] & STATUS_CHECKED, lm.STATE_DRAIN)
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])

    def test_hold_waits_for_a_read(self):
        registers = lm.config_registers(symbols=1, prbs=4, coreset=[2])
        words = setup_words(registers) + re_words(stream(small_occasion(self.rng, registers)))
        with self.assertRaises(ValueError):
            lm.run_commands(words + [lm.encode_plain(lm.OP_HOLD_LAST, 3, 0), lm.encode_plain(lm.OP_LLR_WAIT, 9, 0),
                                     lm.encode_plain(lm.OP_DONE)])


class Background(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(14)

    def test_arm_beside_res_of_the_occasion(self):
        first = lm.config_registers(symbols=2, prbs=30, coreset=range(6))
        second = lm.config_registers(symbols=1, slot=1, prbs=30, coreset=range(6))
        first_items = stream(small_occasion(self.rng, first))
        second_items = stream(small_occasion(self.rng, second))
        words = setup_words(first) + re_words(first_items[:360]) + [lm.encode_plain(lm.OP_RE_WAIT)]
        words += [lm.encode_reg_write(addr, value) for addr, value in second.items()]
        words += [lm.encode_plain(lm.OP_BACKGROUND),
                  lm.encode_reg_write(lm.CTRL, 1), lm.encode_plain(lm.OP_IDLE, 10)]
        words += re_words(first_items[360:])
        with self.assertRaises(lm.TimingError):
            lm.run_commands(words + re_words(second_items) + [lm.encode_plain(lm.OP_DONE)])
        words += [lm.encode_plain(lm.OP_LLR_WAIT, 9000, 0)] + re_words(second_items)
        self.assertEqual(len(lm.run_commands(words + [lm.encode_plain(lm.OP_DONE)])["beats"]), 54 + 27)


if __name__ == "__main__":
    unittest.main()
