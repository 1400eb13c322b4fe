#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import langkawi_model as lm  # noqa: E402
import stimulus as st  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SEED = 7128

HOST_ACCESS_CYCLES = 40        # clk cycles of one four-phase access, rounded up
ARM_LEAD_CYCLES = 400
SETTLE_IDLE = 300              # above the model's settling time, with margin
READY_AFTER_RESET = 8          # clk cycles after rst_n rises before re_ready is judged
PROMPT_PRBS = 27               # from this carrier size up, no symbol waits for its sequence
PROMPT_BIT = 67
STATUS_CHECKED = 0xFFFFFFEF     # every bit but sequence ready
STATUS_IN_DRAIN = 0xFF00FFE8    # state and count move with the drain

# An occasion that needs no particular LLR_SCALE offset runs at -3, the reset value, which gives LLRs of
# about 8 to 16. Such occasions write it, so that a wrong reset value shows only where a case relies on
# it: the workload case never writes LLR_SCALE, and its occasions run at the reset value.
CASE_OFFSET = -3


def occasion_registers(**fields):
    fields.setdefault("offset", CASE_OFFSET)
    return lm.config_registers(**fields)


# CASE BUILDER

def entries(symbols, first=True, exps_on_every_re=True, rng=None):
    result = []
    for l, symbol in enumerate(symbols):
        for n, re in enumerate(symbol["res"]):
            exps = symbol["exps"]
            if n and not exps_on_every_re:
                exps = (rng.randrange(16), rng.randrange(16))
            result.append((re, n == 0, first and l == 0 and n == 0, exps))
    return result


class CaseBuilder:
    def __init__(self, name, re_stall=0, llr_stall=0):
        self.name = name
        self.seed = "%d-%s" % (SEED, name)
        self.rng = random.Random(self.seed)
        self.model = lm.CommandModel()
        self.words = []
        self.description = []
        self.re_stall = re_stall
        self.llr_stall = llr_stall
        self.cycles = 0.0
        self.re_count = 0
        self.read_count = 0
        self.write_count = 0
        self.res_since_llr_wait = 0
        self.beats_seen = 0
        self.re_words = {}
        self.receiving_before = {}
        self.prompts = set()
        self.reset_guard = True
        self.unsure = False            # an arm or a reset met queued REs, until the queue drains

    def _emit(self, word):
        result = self.model.step(word)
        self.words.append(word)
        beats = len(self.model.late.beats)
        if beats > self.beats_seen:
            self.cycles += (beats - self.beats_seen) / (1.0 - self.llr_stall / 100.0) + 62
            self.beats_seen = beats
        return result

    # REGISTER PORT

    def write(self, addr, data):
        if addr == lm.CTRL and data & 1:
            self._unsure_pending(arm=True)
        self._emit(lm.encode_reg_write(addr, data))
        self.cycles += HOST_ACCESS_CYCLES
        self.write_count += 1
        self.reset_guard = False

    def program(self, registers, reset_scale=False):
        if reset_scale and registers[lm.LLR_SCALE] != lm.STAGED_RESET[lm.LLR_SCALE]:
            raise ValueError("an occasion left at the reset LLR_SCALE must take its reset value")
        for addr in sorted(registers):
            if not (reset_scale and addr == lm.LLR_SCALE):
                self.write(addr, registers[addr])

    def arm(self):
        self.write(lm.CTRL, 1)

    def read(self, addr, mask=0xFFFFFFFF, check=True):
        result = self._emit(lm.encode_reg_read(addr, 0, mask))
        if check and mask & ~result["certain"]:
            raise lm.TimingError("%s: read of 0x%02x checks bits %08x that depend on timing"
                                 % (self.name, addr, mask & ~result["certain"]))
        self.words[-1] = lm.encode_reg_read(addr, result["value"], mask)
        if "other" in result and (result["other"] ^ result["value"]) & mask:
            self._emit(lm.encode_either(result["other"], result["rule"]))
        self.cycles += HOST_ACCESS_CYCLES
        self.read_count += 1
        self.reset_guard = False
        return result["value"]

    def read_status(self, mask=STATUS_CHECKED):
        return self.read(lm.STATUS, mask)

    def read_loop(self):
        for addr in (lm.FREQ, lm.ABS_PHASE, lm.THETA, lm.PHI):
            self.read(addr)

    # RE STREAM

    # re_ready is certain to be high for the next RE while an occasion is
    # receiving mid-symbol (at symbol ends too on a large carrier), and while
    # nothing is receiving and nothing is armed.
    def _ready_certain(self):
        if self.unsure and not self.model.pending:
            self.unsure = False
        if self.reset_guard or self.unsure:
            return False
        block = self.model.late
        occasion = block.receiving
        if occasion is not None:
            return occasion.count < occasion.symbol_length or occasion.config.prbs >= PROMPT_PRBS
        return block.armed is None

    # An arm or a core reset may land anywhere among the REs still queued, so
    # neither they nor the REs queued behind them are judged. An arm changes
    # nothing for REs that meet an occasion receiving, up to the first that
    # does not.
    def _unsure_pending(self, arm=False):
        proof = arm
        for index, _ in self.model.pending:
            proof = proof and self.receiving_before[index]
            if not proof:
                self.prompts.discard(self.re_words[index])
                self.unsure = True

    def send(self, items):
        for re, sos, first, exps in items:
            prompt = self._ready_certain()
            self.re_words[self.model.late.re_index] = len(self.words)
            self.receiving_before[self.model.late.re_index] = self.model.late.receiving is not None
            if prompt:
                self.prompts.add(len(self.words))
            result = self._emit(lm.encode_re(re, sos, first, False, exps))
            if result["mark"]:
                self.words[-1] |= 1 << 66
        self.re_count += len(items)
        self.res_since_llr_wait += len(items)
        self.cycles += len(items) / (1.0 - self.re_stall / 100.0)

    def re_wait(self):
        self._emit(lm.encode_plain(lm.OP_RE_WAIT))

    def llr_wait(self, tag=None):
        if tag is None:
            tag = self.model.late.next_tag - 1
        if tag < 0:
            raise ValueError("%s: no occasion to wait for" % self.name)
        stall = max(self.re_stall, self.llr_stall) / 100.0
        timeout = int(3 * (self.res_since_llr_wait + 4000) / (1.0 - stall))
        self._emit(lm.encode_plain(lm.OP_LLR_WAIT, timeout, tag))
        self.res_since_llr_wait = 0

    def idle(self, cycles):
        self._emit(lm.encode_plain(lm.OP_IDLE, cycles))
        self.cycles += cycles
        if cycles >= READY_AFTER_RESET:
            self.reset_guard = False

    def core_reset(self, cycles=6):
        self._unsure_pending()
        self.reset_guard = True
        result = self._emit(lm.encode_plain(lm.OP_CORE_RESET, cycles, lm.NO_TAG))
        self.words[-1] = lm.encode_plain(lm.OP_CORE_RESET, cycles, result["drop"])
        self.cycles += cycles + 2
        return result["drop"]

    def cut_reset(self, delay, cycles=9):
        """A core reset that falls delay cycles after the next access raises reg_req."""
        self._unsure_pending()
        self.reset_guard = True
        result = self._emit(lm.encode_cut_reset(cycles, delay))
        self.words[-1] = lm.encode_cut_reset(cycles, delay, result["drop"])
        self.cycles += cycles + 2

    def background(self):
        self._emit(lm.encode_plain(lm.OP_BACKGROUND))

    def hold_last(self, cycles, tag=None):
        if tag is None:
            tag = self.model.late.next_tag - 1
        self._emit(lm.encode_plain(lm.OP_HOLD_LAST, cycles, tag))
        self.cycles += cycles

    def host_reset(self, cycles=6, held=False):
        self._emit(lm.encode_host_reset(cycles, held))
        self.cycles += (cycles + 2) * 4.5

    def test_mode(self, value):
        self._emit(lm.encode_plain(lm.OP_TEST_MODE, int(value)))

    def first_reg(self):
        self._emit(lm.encode_plain(lm.OP_FIRST_REG))

    def done(self):
        self._emit(lm.encode_plain(lm.OP_DONE))

    def note(self, text):
        self.description.append(text)

    # OUTPUT

    def command_words(self):
        return [word | (1 << PROMPT_BIT) if index in self.prompts else word
                for index, word in enumerate(self.words)]

    def files(self):
        commands = "".join("%032x\n" % word for word in self.command_words()) + "f" * 32 + "\n"
        beats = "".join("%016x\n" % beat for beat in self.model.late.beats) + "f" * 16 + "\n"
        occasions = self.model.late.next_tag
        about = [self.name, ""]
        about += self.description
        about += [
            "",
            "%d commands, %d REs (%d to be taken at once), %d register reads, %d register writes,"
            % (len(self.words), self.re_count, len(self.prompts), self.read_count, self.write_count),
            "%d LLR beats in %d occasions." % (len(self.model.late.beats), occasions),
            "About %d clk cycles with re_stall %d and llr_stall %d."
            % (round(self.cycles, -2), self.re_stall, self.llr_stall),
            "",
            "cmd.hex, llr.hex and this file were generated by model/gen_cases.py (seed \"%s\")." % self.seed,
            "Run python3 model/gen_cases.py to write them again rather than editing them.",
        ]
        return {"cmd.hex": commands, "llr.hex": beats, "about.txt": "\n".join(about) + "\n"}


# SIGNALS

def occasion(builder, registers, channel, exps, level, snr_db=30.0, phase=0.0, drift=0.0, symbols=None,
             scaled=False):
    config = lm.Config(registers)
    count = config.symbols if symbols is None else symbols
    position = 14 * config.slot + config.start
    cpe = [phase + drift * (position + l) for l in range(count)]
    if scaled:
        amplitude = st.scaled_amplitude(level, exps)
    else:
        amplitude = [list(level) for _ in range(count)]
    symbols_out, _ = st.occasion_symbols(builder.rng, config, channel, exps, cpe, amplitude, snr_db, count)
    return symbols_out


def random_coreset(rng, prbs, density, odd=None):
    coreset = [prb for prb in range(prbs) if rng.random() < density]
    if odd is not None and (len(coreset) % 2 == 1) != odd:
        coreset = coreset[:-1]
    return coreset


def mean_magnitude(beats):
    values = []
    for beat in beats:
        count = 2 if (beat >> 33) & 1 else 4
        for lane in range(count):
            values.append(abs(lm.signed(beat >> (8 * lane), 8)))
    return sum(values) / len(values) if values else 0.0


# CASES

def case_workload(b):
    rng = b.rng
    channel = st.Channel(rng)
    level = (3000 * 8, 3000 * 32)
    drift = 0.004
    first = occasion_registers(symbols=3, start=0, slot=6, nid=0x02A3, coreset=range(264))
    second = occasion_registers(symbols=3, start=1, slot=16, nid=0x02A3, coreset=range(264))
    first_symbols = occasion(b, first, channel, [(3, 5), (3, 4), (4, 5)], level, 25.0, 0.11, drift)
    second_symbols = occasion(b, second, channel, [(2, 5), (3, 5), (3, 6)], level, 25.0, 0.37, drift)

    b.program(first, reset_scale=True)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(first_symbols)
    b.send(stream[:24])
    b.re_wait()
    b.send(stream[24:])
    b.program(second, reset_scale=True)
    b.arm()
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()

    b.send(entries(second_symbols))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()
    b.done()

    b.note("Two full occasions back to back: 264-PRB carrier, all 264 PRBs in the CORESET, 3 symbols,")
    b.note("25 dB SNR, a common phase drift of 0.004 turn per symbol and port exponents that differ.")
    b.note("The second occasion is programmed and armed while the first is receiving, and its first RE")
    b.note("follows the first occasion's last beat. STATUS and the loop registers are read after each.")
    b.note("LLR_SCALE is never written, so both occasions run at its reset offset of %d." % CASE_OFFSET)
    b.note("Mean LLR magnitude at that offset: %.1f." % mean_magnitude(b.model.late.beats))


def case_stalls(b):
    rng = b.rng
    channel = st.Channel(rng)
    level = (3000 * 4, 3000 * 4)
    first = occasion_registers(symbols=3, start=2, slot=40, nid=0x7F01, coreset=range(264))
    coreset = random_coreset(rng, 216, 0.6)
    second = occasion_registers(symbols=2, start=9, slot=41, nid=0x0C5B, prbs=216, crb_start=20, coreset=coreset)
    first_symbols = occasion(b, first, channel, [(2, 2), (2, 3), (2, 2)], level, 20.0, 0.8, 0.01)
    second_symbols = occasion(b, second, channel, [(1, 2), (2, 2)], level, 20.0, 0.2, 0.01)

    b.program(first)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(first_symbols)
    b.send(stream[:24])
    b.re_wait()
    b.send(stream[24:])
    b.program(second)
    b.arm()
    b.send(entries(second_symbols))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()
    b.done()

    b.note("Random re_valid gaps and llr_ready lows (run with +re_stall=30 +llr_stall=30 +seed=1).")
    b.note("A full 264-PRB 3-symbol occasion, then a 2-symbol occasion on a 216-PRB carrier at CRB 20")
    b.note("with %d CORESET PRBs. The second is armed during the first one's reception and its REs"
           % len(coreset))
    b.note("are queued straight behind, so they wait on re_ready through the first drain.")


def case_partial(b):
    rng = b.rng
    channel = st.Channel(rng)
    level = (2500 * 4, 2500 * 2)
    plans = [
        ("1 symbol, 48-PRB carrier at CRB 17, PRBs 0 to 24 in steps of 4, 32, 40 to 42 (N = 11)",
         dict(symbols=1, start=3, slot=2, nid=0x0001, prbs=48, crb_start=17,
              coreset=[0, 4, 8, 12, 16, 20, 24, 32, 40, 41, 42]),
         [(2, 1)]),
        ("2 symbols, 33-PRB carrier at CRB 1000, PRBs 3 to 9, 13, 17, 21, 29 (N = 11), bitmap bits 40 and 63 "
         "above the carrier",
         dict(symbols=2, start=0, slot=3, nid=0xFFFF, prbs=33, crb_start=1000,
              raw_bitmap=sum(1 << p for p in [3, 4, 5, 6, 7, 8, 9, 13, 17, 21, 29, 40, 63])),
         [(2, 1), (3, 1)]),
        ("3 symbols starting at symbol 13 of slot 79, 100-PRB carrier at CRB 275, random bitmap (N odd)",
         dict(symbols=3, start=13, slot=79, nid=0x1234, prbs=100, crb_start=275,
              coreset=random_coreset(rng, 100, 0.5, odd=True)),
         [(2, 1), (2, 2), (3, 1)]),
        ("OCC_CFG.L = 0 (taken as 1), 32-PRB carrier at CRB 5, one PRB (N = 1, no first-LLR bound)",
         dict(symbols=0, start=5, slot=4, nid=0x0100, prbs=32, crb_start=5, coreset=[31]),
         [(2, 1)]),
        ("2 symbols with an empty CORESET: only bits above the 40-PRB carrier are set (N = 0)",
         dict(symbols=2, start=0, slot=5, nid=0x0100, prbs=40, crb_start=0,
              raw_bitmap=(1 << 40) | (1 << 100) | (1 << 263)),
         [(2, 1), (2, 1)]),
        ("2 symbols, 64-PRB carrier, six PRBs 0 to 20 in steps of 4 (N = 6, the smallest bounded CORESET)",
         dict(symbols=2, start=7, slot=5, nid=0x0100, prbs=64, crb_start=0, coreset=[0, 4, 8, 12, 16, 20]),
         [(3, 1), (2, 2)]),
    ]
    b.note("Occasions that are not the full size, one after another:")
    for text, fields, exps in plans:
        registers = occasion_registers(**fields)
        config = lm.Config(registers)
        symbols = occasion(b, registers, channel, exps, level, 28.0, rng.random(), 0.006)
        b.program(registers)
        b.arm()
        b.idle(ARM_LEAD_CYCLES)
        b.send(entries(symbols))
        b.re_wait()
        if config.coreset:
            b.llr_wait()
        else:
            b.idle(SETTLE_IDLE)
        b.read_status()
        b.read_loop()
        b.note("- %s" % text)
    b.done()
    b.note("Each is armed alone and followed by reads of STATUS and the loop registers.")


def case_backtoback(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=66)
    level = (3000 * 2, 3000 * 4)
    drift = 0.03
    base = dict(prbs=66, crb_start=3, nid=0x3A5C)
    plans = [
        dict(symbols=3, start=2, slot=4, coreset=random_coreset(rng, 66, 0.8)),
        dict(symbols=3, start=9, slot=5, coreset=random_coreset(rng, 66, 0.7)),
        dict(symbols=3, start=7, slot=78, coreset=random_coreset(rng, 66, 0.9)),
        dict(symbols=2, start=4, slot=2, coreset=random_coreset(rng, 66, 0.6), nid=0x0077),
    ]
    decoy = dict(symbols=3, start=0, slot=20, coreset=list(range(0, 66, 2)), nid=0x5555, kp=0x2000, ki=0x0100,
                 offset=-7)
    registers = [occasion_registers(**dict(base, **plan)) for plan in plans]
    exps = [[(1, 2), (1, 2), (2, 2)], [(1, 2), (2, 2), (1, 3)], [(2, 2), (1, 2), (1, 2)], [(1, 3), (1, 2)]]
    symbols = [occasion(b, registers[n], channel, exps[n], level, 25.0, rng.random(), drift) for n in range(4)]

    b.write(lm.FREQ, 800)
    b.write(lm.ABS_PHASE, 0x1234)
    b.program(registers[0])
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(symbols[0])
    b.send(stream[:396])
    b.re_wait()
    b.send(stream[396:])
    b.program(registers[1])
    b.arm()
    b.re_wait()
    b.idle(SETTLE_IDLE)
    b.read_status(STATUS_IN_DRAIN)
    b.read_loop()
    b.llr_wait()
    b.read_status()

    b.send(entries(symbols[1]))
    b.re_wait()
    b.idle(100)
    b.program(registers[2])
    b.arm()
    b.send(entries(symbols[2]))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()

    b.program(occasion_registers(**dict(base, **decoy)))
    b.arm()
    b.idle(60)
    b.program(registers[3])
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    b.send(entries(symbols[3]))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()
    b.done()

    b.note("Four occasions on a 66-PRB carrier that carry the loop state, with a phase drift of 0.03 turn")
    b.note("per symbol. FREQ and ABS_PHASE are written first. Occasion 1 is armed while occasion 0 is")
    b.note("receiving, occasion 2 while occasion 1 drains, and its REs wait for that drain. Occasion 3 is")
    b.note("armed twice before its first RE, the first time with another slot, scrambling ID, bitmap, loop")
    b.note("gains and LLR offset, and must use the second set. Slot 78 to slot 2 wraps the position reference.")
    b.note("FREQ, ABS_PHASE, THETA, PHI and STATUS are read back after the occasions.")


def case_core_reset(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=96)
    level = (3000 * 4, 3000 * 4)
    base = dict(prbs=96, crb_start=11, nid=0x4C1D)
    first = occasion_registers(symbols=3, start=0, slot=9, coreset=random_coreset(rng, 96, 0.75), **base)
    second = occasion_registers(symbols=3, start=4, slot=10, coreset=random_coreset(rng, 96, 0.75), **base)
    third = occasion_registers(symbols=2, start=1, slot=12, coreset=random_coreset(rng, 96, 0.8), **base)
    first_symbols = occasion(b, first, channel, [(2, 2), (2, 2), (2, 2)], level, 25.0, 0.3, 0.01)
    second_symbols = occasion(b, second, channel, [(2, 3), (2, 2), (3, 2)], level, 25.0, 0.6, 0.01)
    third_symbols = occasion(b, third, channel, [(2, 2), (2, 3)], level, 25.0, 0.9, 0.01)

    b.write(lm.FREQ, 0x0400)
    b.write(lm.ABS_PHASE, 0x2222)
    b.program(first)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(first_symbols)
    b.send(stream[:1728])
    b.re_wait()
    b.send(stream[1728:2100])
    b.core_reset(6)
    b.first_reg()
    b.read_status()
    for addr in (lm.OCC_CFG, lm.CARRIER, lm.FREQ, lm.ABS_PHASE, lm.THETA, lm.PHI):
        b.read(addr)
    b.re_wait()

    b.program(second)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    b.send(entries(second_symbols))
    b.re_wait()
    b.idle(100)
    b.arm()
    filler = st.filler_symbol(rng, 4, (1, 1), 2000)
    b.send(entries([filler], first=False)[:40])
    b.core_reset(5)
    b.first_reg()
    b.write(lm.SCRAMBLE, 0x0BAD)
    b.read(lm.SCRAMBLE)
    b.read_status()
    b.read(lm.OCC_CFG)
    b.re_wait()

    b.program(third)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    b.send(entries(third_symbols))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()
    b.done()

    b.note("rst_n alone, twice, on a 96-PRB carrier. The first reset lands in the second symbol of a")
    b.note("3-symbol occasion while its REs are still queued. A read in the first host cycle after it")
    b.note("finds every register at reset (FREQ and ABS_PHASE had been written), and the queued REs that")
    b.note("follow are discarded. The second reset lands during the drain of a complete occasion, after")
    b.note("the next occasion was armed and 40 REs were held by re_ready. The rest of that drain is")
    b.note("dropped, a write lands in the first host cycle after the reset and the held REs are discarded.")
    b.note("A 2-symbol occasion is then programmed and received in full.")


def case_host_reset(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=80)
    level = (3000 * 2, 3000 * 2)
    base = dict(prbs=80, crb_start=40, nid=0x6D00)
    first = occasion_registers(symbols=3, start=3, slot=30, coreset=random_coreset(rng, 80, 0.75), **base)
    second_fields = dict(base, nid=0x0F0F)
    second = occasion_registers(symbols=3, start=3, slot=31, coreset=random_coreset(rng, 80, 0.75),
                                **second_fields)
    first_symbols = occasion(b, first, channel, [(1, 1), (1, 2), (1, 1)], level, 25.0, 0.5, 0.008)
    second_symbols = occasion(b, second, channel, [(1, 1), (1, 1), (2, 1)], level, 25.0, 0.1, 0.008)

    b.program(first)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(first_symbols)
    b.send(stream[:500])
    b.re_wait()
    b.send(stream[500:])
    b.host_reset(6)
    b.read(lm.OCC_CFG)
    b.write(lm.SCRAMBLE, second[lm.SCRAMBLE])
    b.read(lm.SCRAMBLE)
    b.read(lm.CARRIER)
    b.host_reset(5)
    b.read(lm.CARRIER)
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()

    b.program(second)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    b.send(entries(second_symbols))
    b.re_wait()
    b.idle(SETTLE_IDLE)
    b.write(lm.LLR_SCALE, second[lm.LLR_SCALE])
    b.host_reset(7)
    b.first_reg()
    b.read_status(STATUS_IN_DRAIN)
    b.llr_wait()
    b.read_status()
    b.read_loop()

    # acknowledged accesses whose reg_req is still high when the reset falls
    b.write(lm.LOOP_GAIN, 0x08005000)
    b.host_reset(6, held=True)
    b.first_reg()
    b.read(lm.LOOP_GAIN)
    b.test_mode(True)
    b.write(lm.LOOP_GAIN, second[lm.LOOP_GAIN])
    b.host_reset(5, held=True)
    b.first_reg()
    b.read(lm.LOOP_GAIN)
    b.host_reset(4, held=True)
    b.first_reg()
    b.read(lm.CARRIER)
    b.test_mode(False)
    b.read_status()
    b.done()

    b.note("host_rst_n alone, on an 80-PRB carrier. The first reset is pulsed while a 3-symbol occasion")
    b.note("is receiving, and a read follows in the first host cycle after it. A staged register is then")
    b.note("written during the occasion, and a read of CARRIER is cut by a second reset two host cycles")
    b.note("after reg_req rises and issued again in the first host cycle after. The occasion must drain")
    b.note("unharmed. During the drain of a second occasion a write that leaves LLR_SCALE as it is gets")
    b.note("cut by a third reset, and STATUS is read in the first host cycle after it.")
    b.note("Three more resets fall after an access has been acknowledged, while reg_req is still high, one")
    b.note("with test_mode at 0 and two with test_mode at 1, where the pin acts without the synchronizer.")
    b.note("reg_ack must fall although reg_req stays high, and a read in the first host cycle after each")
    b.note("reset shows that the access was carried out once.")


def saturated_symbols(rng, registers, exps):
    config = lm.Config(registers)
    coreset = set(config.coreset)
    symbols = []
    for l in range(config.symbols):
        signs = lm.dmrs_signs(config, l)
        res = []
        for prb in range(config.prbs):
            turns = [(prb + l) % 4, (prb * 3 + 1) % 4]
            for k in range(12):
                if prb in coreset and k in lm.DMRS_K:
                    sa, sb = signs[prb][lm.DMRS_K.index(k)]
                else:
                    sa, sb = rng.choice((1, -1)), rng.choice((1, -1))
                ports = []
                for port in (0, 1):
                    i, q = 32767 * sa, 32767 * sb
                    for _ in range(turns[port]):
                        i, q = -q, i
                    if k not in lm.DMRS_K and rng.random() < 0.1:
                        i = -32768 if i < 0 else i
                        q = -32768 if q < 0 else q
                    ports += [i, q]
                res.append(tuple(ports))
        symbols.append({"exps": exps[l], "res": res})
    return symbols


def case_extremes(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=40)
    plans = []

    registers = occasion_registers(symbols=3, start=0, slot=1, nid=0x0EEE, prbs=32, coreset=range(24))
    exps = [(0, 15), (0, 15), (0, 15)]
    plans.append(("exponent 0 on port 0 and 15 on port 1 in every symbol, 3 symbols, N = 24",
                  registers, occasion(b, registers, channel, exps, 3000, 25.0, 0.2, 0.01, scaled=True)))

    registers = occasion_registers(symbols=3, start=4, slot=1, nid=0x0EEE, prbs=32, crb_start=100,
                                   coreset=random_coreset(rng, 32, 0.7), offset=-5)
    exps = [(0, 15), (15, 0), (8, 3)]
    plans.append(("exponents (0, 15), (15, 0) and (8, 3) over the symbols, equal mantissa levels, offset -5",
                  registers, occasion(b, registers, channel, exps, 3000, 25.0, 0.7, 0.01, scaled=True)))

    registers = occasion_registers(symbols=3, start=8, slot=1, nid=0x0EEF, prbs=32, coreset=range(32))
    plans.append(("every RE component at 32767 or -32767 and some data REs at -32768, so that estimates,"
                  " averages and weights saturate",
                  registers, saturated_symbols(rng, registers, [(0, 2), (0, 2), (1, 2)])))

    registers = occasion_registers(symbols=2, start=0, slot=2, nid=0x0101, prbs=36, crb_start=7,
                                   coreset=range(2, 30), offset=-32)
    plans.append(("LLR_SCALE offset -32, so that the shift is far below zero and every LLR saturates",
                  registers, occasion(b, registers, channel, [(3, 3), (3, 3)], (24000, 24000), 25.0, 0.4,
                                      0.01)))

    registers = occasion_registers(symbols=3, start=3, slot=2, nid=0x0202, prbs=36, crb_start=7,
                                   coreset=range(0, 36, 2), offset=-5)
    plans.append(("inputs of about 2 LSB and offset -5, so the shift is below zero and some LLRs saturate",
                  registers, occasion(b, registers, channel, [(0, 0), (0, 0), (0, 0)], (2.0, 2.0), 12.0,
                                      0.1, 0.01)))

    registers = occasion_registers(symbols=1, start=10, slot=2, nid=0x0303, prbs=0x1FF,
                                   coreset=[0, 1, 2, 100, 200, 262, 263])
    zero = {"exps": (7, 9), "res": [(0, 0, 0, 0)] * (12 * 264)}
    plans.append(("all-zero input on a carrier written as 511 PRBs (taken as 264), PRBs 262 and 263 included",
                  registers, [zero]))

    registers = occasion_registers(symbols=3, start=0, slot=3, nid=0x0404, prbs=0, coreset=[0], offset=31)
    plans.append(("a carrier written as 0 PRBs (taken as 1), N = 1, offset +31 and exponent 15 in symbol 0,"
                  " so the LLR shift is above 47",
                  registers, occasion(b, registers, channel, [(15, 0), (0, 0), (0, 0)], 6000, 30.0, 0.0, 0.0,
                                      scaled=True)))

    # Phase steps of a fifth of a turn and more, with FREQ written to match, put theta(1) and theta(2) in
    # every quadrant of the phasor.
    steps = []
    registers = occasion_registers(symbols=3, start=2, slot=4, nid=0x0505, prbs=36, crb_start=12,
                                   coreset=random_coreset(rng, 36, 0.7))
    steps.append(("phase steps of +0.2 turn a symbol, FREQ written as 0x3333, so theta(1) and theta(2) lie"
                  " near 0.2 and 0.4 turn",
                  registers, occasion(b, registers, channel, [(2, 3), (2, 2), (3, 2)], (12000, 24000), 25.0,
                                      rng.random(), 0.2),
                  0x3333))
    registers = occasion_registers(symbols=2, start=6, slot=4, nid=0x0606, prbs=36, crb_start=12,
                                   coreset=random_coreset(rng, 36, 0.7))
    steps.append(("2 symbols with phase steps of -0.35 turn, FREQ written as 0xA666, so theta(1) lies near"
                  " 0.65 turn",
                  registers, occasion(b, registers, channel, [(2, 2), (3, 2)], (12000, 24000), 25.0,
                                      rng.random(), -0.35),
                  0xA666))
    plans = [plan + (None,) for plan in plans] + steps

    # Slots above 79 are used as written, so the position reference can step by more than a frame.
    registers = occasion_registers(symbols=2, start=5, slot=100, nid=0x0707, prbs=8, crb_start=3, coreset=[2, 5])
    plans.append(("slot 100 with FREQ written as 0x0123, and two PRBs (N = 2), so that a data word holds"
                  " the last RE of one PRB and the first of the other",
                  registers, occasion(b, registers, channel, [(2, 2), (2, 3)], (12000, 12000), 25.0, rng.random(),
                                      0.004),
                  0x0123))
    registers = occasion_registers(symbols=1, start=0, slot=2, nid=0x0708, prbs=8, coreset=range(8))
    plans.append(("slot 2 right after slot 100, so the position reference steps back by more than 1120 symbols",
                  registers, occasion(b, registers, channel, [(2, 2)], (12000, 12000), 25.0, rng.random(), 0.0),
                  None))

    # The bench requires both bounds in this run, and this occasion gives them over a whole CORESET.
    registers = occasion_registers(symbols=1, start=4, slot=3, nid=0x0809, coreset=range(264), offset=-32)
    plans.append(("a full 264-PRB CORESET at offset -32, so that every LLR of the occasion lies at 31 or -31",
                  registers, occasion(b, registers, st.Channel(rng), [(3, 3)], (24000, 24000), 25.0, rng.random(),
                                      0.0),
                  None))

    b.note("Arithmetic extremes, one occasion each:")
    for text, registers, symbols, frequency in plans:
        if frequency is not None:
            b.write(lm.FREQ, frequency)
        b.program(registers)
        b.arm()
        b.idle(ARM_LEAD_CYCLES)
        b.send(entries(symbols))
        b.re_wait()
        b.llr_wait()
        b.read_status()
        b.read_loop()
        b.note("- %s" % text)
    b.done()


def case_protocol(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=40)
    level = (3000 * 2, 3000 * 2)
    base = dict(prbs=40, crb_start=2, nid=0x0A0A)

    def make(symbols, start, slot, extra=0, **fields):
        registers = occasion_registers(symbols=symbols, start=start, slot=slot, **dict(base, **fields))
        count = lm.Config(registers).symbols + extra
        exps = [(1, 1)] * count
        return registers, occasion(b, registers, channel, exps, level, 25.0, rng.random(), 0.01, symbols=count)

    short_regs, short_symbols = make(3, 0, 10, coreset=range(0, 40, 3))
    first_regs, first_symbols = make(2, 0, 11, coreset=range(5, 35))
    armed_regs, armed_symbols = make(3, 0, 12, coreset=range(0, 40, 2))
    late_regs, late_symbols = make(3, 2, 13, coreset=range(1, 40, 2))
    extra_regs, extra_symbols = make(1, 5, 14, extra=2, coreset=range(10, 30))

    # unarmed REs
    unarmed = st.filler_symbol(rng, 40, (1, 1), 2000)
    b.send(entries([unarmed]))
    b.re_wait()
    b.idle(SETTLE_IDLE)
    b.read_status()

    # short symbol
    stream = entries(short_symbols)
    length = 480
    b.program(short_regs)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    b.send(stream[:2 * length + length - 7])
    b.send(entries([st.filler_symbol(rng, 40, (1, 1), 2000)], first=False))
    b.re_wait()
    b.idle(SETTLE_IDLE)
    b.read_status()
    b.read_loop()
    b.write(lm.STATUS, lm.STATUS_ERR_FIRST | 0xFF00FF)
    b.read_status()
    b.write(lm.STATUS, lm.STATUS_ERR_SHORT)
    b.read_status()

    # re_first during reception
    b.program(first_regs)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(first_symbols)
    b.send(stream[:length + 100])
    b.re_wait()
    b.program(armed_regs)
    b.arm()
    armed_stream = entries(armed_symbols)
    b.send(armed_stream[:length + 50])
    b.re_wait()
    b.idle(SETTLE_IDLE)
    b.read_status()
    b.read_loop()

    # fewer symbols than configured
    b.send(armed_stream[:2 * length])
    b.send(armed_stream[:1])
    b.re_wait()
    b.idle(SETTLE_IDLE)
    b.read_status()
    b.read_loop()
    b.write(lm.STATUS, lm.STATUS_ERR_FIRST | lm.STATUS_ERR_SHORT)
    b.read_status()

    # late re_sos and re_first without re_sos
    b.program(late_regs)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    stream = entries(late_symbols, exps_on_every_re=False, rng=rng)
    extra = [(re, False, False, exps) for re, _, _, exps in entries([st.filler_symbol(rng, 1, (4, 4), 2000)])[:7]]
    middle = stream[length + 200]
    stream[length + 200] = (middle[0], False, True, middle[3])
    b.send(stream[:length] + extra + stream[length:2 * length] + extra[:1] + stream[2 * length:])
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()

    # more symbols than configured
    b.program(extra_regs)
    b.arm()
    b.idle(ARM_LEAD_CYCLES)
    b.send(entries(extra_symbols))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()
    b.done()

    b.note("RE stream errors on a 40-PRB carrier, in order:")
    b.note("- a symbol with re_sos and re_first while nothing is armed is discarded")
    b.note("- a 3-symbol occasion whose third symbol gets re_sos 7 REs early: err_short, no LLR, the loop")
    b.note("  update of symbol 1 is kept, and the W1C of err_first and then of err_short")
    b.note("- a 2-symbol occasion hit by the next occasion's re_first in the middle of symbol 1: err_first,")
    b.note("  the next occasion stays armed and its following REs are discarded")
    b.note("- that occasion sent again, with only 2 of its 3 symbols before another re_first: err_first")
    b.note("- a 3-symbol occasion with 7 REs and then 1 RE after a complete symbol (late re_sos), a")
    b.note("  re_first without re_sos inside a symbol, and random exponents on REs without re_sos")
    b.note("- a 1-symbol occasion followed by two more symbols, which are discarded without an error")


def case_registers(b):
    rw = [lm.OCC_CFG, lm.SCRAMBLE, lm.CARRIER, lm.LOOP_GAIN, lm.LLR_SCALE]
    rw += [lm.BITMAP + word for word in range(9)]
    rw += [lm.FREQ, lm.ABS_PHASE]
    unmapped = [0x07, 0x11, 0x1F, 0x24, 0x3F, 0x40, 0x80, 0xC3, 0xFF]
    every = [lm.CTRL, lm.STATUS] + rw + [lm.THETA, lm.PHI] + unmapped

    for addr in every:
        b.read(addr, STATUS_CHECKED if addr == lm.STATUS else 0xFFFFFFFF)
    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
        for addr in rw:
            b.write(addr, pattern)
        for addr in rw:
            b.read(addr)
    for addr in [lm.THETA, lm.PHI] + unmapped:
        b.write(addr, 0xFFFFFFFF)
        b.read(addr)
    b.write(lm.STATUS, 0xFFFFFFFF)
    b.read_status()
    b.write(lm.CTRL, 0xFFFFFFFE)
    b.read(lm.CTRL)
    b.read_status()
    b.write(lm.CTRL, 0x1)
    b.read(lm.CTRL)
    b.read_status()
    for addr, value in lm.STAGED_RESET.items():
        b.write(addr, value)
    b.write(lm.CTRL, 0x1)
    for addr in every:
        b.read(addr, STATUS_CHECKED if addr == lm.STATUS else 0xFFFFFFFF)
    b.done()

    b.note("Every mapped register and some unmapped addresses read at reset. Each RW register written")
    b.note("with all ones, all zeros, 0xA5A5A5A5 and 0x5A5A5A5A and read back, so that only its listed")
    b.note("fields hold (BITMAP8 keeps PRBs 256 to 263). Writes to THETA, PHI, unmapped addresses and")
    b.note("STATUS change nothing. CTRL reads 0, a write without bit 0 does not arm and a write of 1 arms")
    b.note("(STATUS.state ARMED, STATUS.armed). The reset values are written back and all is read again.")


def reset_sweep(b):
    # Reads and writes of CARRIER, each cut by a core reset of 9 cycles that falls 0 to 43 cycles after
    # reg_req rises, from before the core has seen the request to after the host has seen reg_ack, which
    # comes at most 8 host cycles (36 clk cycles) after reg_req.
    carrier_reset = lm.STAGED_RESET[lm.CARRIER]
    for delay in range(44):
        b.write(lm.CARRIER, ((0xA5 + delay) << 16) | 0x85)
        b.cut_reset(delay)
        b.read(lm.CARRIER)
        b.cut_reset(delay)
        b.write(lm.CARRIER, ((0xA5 + delay) << 16) | 0x82)
        b.read(lm.CARRIER)
        b.write(lm.CARRIER, carrier_reset)
    b.read_status()
    b.note("A read and a write of CARRIER are each cut by a core reset of 9 cycles that falls 0 to 43")
    b.note("cycles after reg_req rises. The read must return 0x108, the value after the reset, or, only")
    b.note("if the host saw reg_ack before rst_n fell or reg_ack rose on one of the first three host")
    b.note("edges after the fall, the value before it. The write must hold after the reset unless the")
    b.note("host saw reg_ack before rst_n fell, and reg_ack must not rise later while rst_n is low.")


def status_at_last_beat(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=4)
    # The host clock meets clk at two phases, so every delay is taken three times.
    delays = [delay for delay in range(10) for _ in range(3)]
    plans = [occasion_registers(symbols=1, start=number % 14, slot=number, nid=0x0400 + number, prbs=4,
                                crb_start=9, coreset=[number % 4])
             for number in range(len(delays))]
    b.program(plans[0])
    b.arm()
    for number, (delay, registers) in enumerate(zip(delays, plans)):
        following = plans[number + 1] if number + 1 < len(plans) else None
        b.send(entries(occasion(b, registers, channel, [(2, 2)], (6000, 6000), 25.0, rng.random(), 0.0)))
        b.re_wait()
        b.hold_last(delay)
        if following is not None and number % 2:
            b.program(following)
            b.arm()
        b.read_status()
        if following is not None and not number % 2:
            b.program(following)
            b.arm()
    b.note("Thirty 1-symbol occasions on a 4-PRB carrier with one CORESET PRB (5 beats each). The last")
    b.note("beat of each is held with llr_ready low while STATUS is read, and the beat transfers 2 to 11")
    b.note("cycles after reg_req rises, three times each. STATUS must read DRAIN with the old count or,")
    b.note("after the transfer, ARMED (every other occasion has the next one armed by then) or IDLE with")
    b.note("the count one higher.")


def case_handshake(b):
    reset_sweep(b)
    status_at_last_beat(b)
    b.done()


def start_after_abort(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=40)
    level = (3000 * 4, 3000 * 4)
    plans = [
        ("3-PRB carrier, symbol 1 of 3 cut after 6 REs by re_sos", False,
         dict(symbols=3, start=0, slot=50, nid=0x0050, prbs=3, coreset=range(3)),
         dict(symbols=1, start=5, slot=50, nid=0x1234, prbs=3, coreset=[0, 1]), 36 + 6),
        ("the same with re_sos and re_first", True,
         dict(symbols=3, start=0, slot=51, nid=0x0051, prbs=3, coreset=range(3)),
         dict(symbols=1, start=5, slot=51, nid=0x1234, prbs=3, coreset=[0, 1]), 36 + 6),
        ("40-PRB carrier at CRB 3000, final symbol of 2 cut after 100 REs by re_sos and re_first", True,
         dict(symbols=2, start=2, slot=52, nid=0x0052, prbs=40, crb_start=3000, coreset=range(0, 40, 3)),
         dict(symbols=2, start=9, slot=52, nid=0x0A52, prbs=40, crb_start=3000, coreset=range(5, 35)), 580),
        ("40-PRB carrier, symbol 0 of 3 cut after 200 REs by re_sos", False,
         dict(symbols=3, start=1, slot=53, nid=0x0053, prbs=40, crb_start=7, coreset=range(0, 40, 2)),
         dict(symbols=1, start=8, slot=53, nid=0x0B53, prbs=40, crb_start=7, coreset=range(11, 27)), 200),
    ]
    b.note("An RE that aborts the occasion in flight, followed in the next cycle by the first RE of the")
    b.note("armed occasion, which must start it:")
    for text, first, first_fields, next_fields, taken in plans:
        cut = occasion_registers(**first_fields)
        armed = occasion_registers(**next_fields)
        cut_symbols = occasion(b, cut, channel, [(2, 2)] * lm.Config(cut).symbols, level, 25.0, rng.random(),
                               0.01)
        armed_symbols = occasion(b, armed, channel, [(2, 3)] * lm.Config(armed).symbols, level, 25.0,
                                 rng.random(), 0.01)
        stream = entries(cut_symbols)
        abort = entries([st.filler_symbol(rng, 1, (1, 1), 2000)], first=first)[:1]
        b.program(cut)
        b.arm()
        b.idle(ARM_LEAD_CYCLES)
        b.send(stream[:1])
        b.re_wait()
        b.idle(340)
        b.program(armed)
        b.arm()
        b.idle(340)
        b.send(stream[1:taken] + abort + entries(armed_symbols))
        b.re_wait()
        b.llr_wait()
        b.read_status()
        b.read_loop()
        b.write(lm.STATUS, lm.STATUS_ERR_SHORT | lm.STATUS_ERR_FIRST)
        b.note("- %s" % text)


def loop_before_start(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=1)
    level = (3000 * 4, 3000 * 4)
    plans = [
        ("2-symbol occasion with an empty CORESET", dict(symbols=2, slot=60, start=0, nid=0x0060, prbs=1), 0),
        ("3-symbol occasion with an empty CORESET", dict(symbols=3, slot=61, start=0, nid=0x0061, prbs=1), 0),
        ("3-symbol occasion with one CORESET PRB, aborted by re_sos and re_first after 2 complete symbols,"
         " one RE before the next occasion's first",
         dict(symbols=3, slot=62, start=0, nid=0x0062, prbs=1, coreset=[0]), 1),
    ]
    b.write(lm.FREQ, 0x28F3)
    b.note("A 1-symbol occasion on a 1-PRB carrier whose first RE comes right after the last RE of the")
    b.note("occasion before it, with FREQ 0x28f3. THETA and PHI must read 0 after its beats:")
    for text, fields, abort in plans:
        before = occasion_registers(**fields)
        after = occasion_registers(symbols=1, slot=fields["slot"], start=7, nid=0x0160, prbs=1, coreset=[0])
        config = lm.Config(before)
        exps = [(2, 2)] * config.symbols
        symbols = occasion(b, before, channel, exps, level, 25.0, rng.random(), 0.03)
        stream = entries(symbols)
        if abort:
            stream = stream[:24] + entries([st.filler_symbol(rng, 1, (1, 1), 2000)])[:1]
            stream += entries([st.filler_symbol(rng, 1, (1, 1), 2000)], first=False)[1:2]
        b.program(before)
        b.arm()
        b.idle(ARM_LEAD_CYCLES)
        b.send(stream[:1])
        b.re_wait()
        b.idle(340)
        b.program(after)
        b.arm()
        b.idle(340)
        b.send(stream[1:] + entries(occasion(b, after, channel, [(2, 2)], level, 25.0, rng.random(), 0.0)))
        b.re_wait()
        b.llr_wait()
        b.read_loop()
        b.read_status()
        b.write(lm.STATUS, lm.STATUS_ERR_SHORT | lm.STATUS_ERR_FIRST)
        b.note("- after a %s" % text)


def arm_at_symbol_start(b):
    rng = b.rng
    channel = st.Channel(rng, prbs=34)
    level = (3000 * 2, 3000 * 4)
    timings = [(before, after) for before in (2, 4, 6, 8, 10, 12, 14) for after in (9, 10, 11)]
    registers = [occasion_registers(symbols=3, start=number % 12, slot=70 + number, nid=0x0700 + number,
                                    prbs=34, crb_start=398, coreset=range(11, 28))
                 for number in range(len(timings) + 1)]
    b.program(registers[0])
    b.arm()
    for number, (before, after) in enumerate(timings):
        b.write(lm.OCC_CFG, registers[number + 1][lm.OCC_CFG])
        b.write(lm.SCRAMBLE, registers[number + 1][lm.SCRAMBLE])
        stream = entries(occasion(b, registers[number], channel, [(2, 2), (2, 3), (3, 2)], level, 25.0,
                                  rng.random(), 0.01))
        b.send(stream[:12 * 34])
        b.re_wait()
        b.idle(before)
        b.background()
        b.arm()
        b.idle(after)
        b.send(stream[12 * 34:])
    b.llr_wait()
    b.send(entries(occasion(b, registers[-1], channel, [(2, 2), (2, 3), (3, 2)], level, 25.0, rng.random(),
                            0.01)))
    b.re_wait()
    b.llr_wait()
    b.read_status()
    b.read_loop()
    b.note("Twenty-two 3-symbol occasions on a 34-PRB carrier at CRB 398 with PRBs 11 to 27 in the")
    b.note("CORESET. In each of the first 21, once symbol 0 has been taken, the command thread idles 2 to")
    b.note("14 cycles, arms the next occasion in the background, idles 9 to 11 more cycles and then")
    b.note("queues symbols 1 and 2, so that reg_req rises 10 to 12 cycles before symbol 1's first RE is")
    b.note("taken (the bench prints the distance).")


def case_sequence(b):
    start_after_abort(b)
    loop_before_start(b)
    arm_at_symbol_start(b)
    b.done()


CASES = [
    ("workload", case_workload, 0, 0),
    ("stalls", case_stalls, 30, 30),
    ("partial", case_partial, 0, 0),
    ("backtoback", case_backtoback, 0, 0),
    ("core_reset", case_core_reset, 0, 0),
    ("host_reset", case_host_reset, 0, 0),
    ("extremes", case_extremes, 0, 0),
    ("protocol", case_protocol, 0, 0),
    ("registers", case_registers, 0, 0),
    ("handshake", case_handshake, 0, 0),
    ("sequence", case_sequence, 0, 0),
]


def build(name):
    for case_name, function, re_stall, llr_stall in CASES:
        if case_name == name:
            builder = CaseBuilder(name, re_stall, llr_stall)
            function(builder)
            return builder
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description="Write the bench's test cases from the reference model.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder of the case folders")
    parser.add_argument("--check", action="store_true", help="compare with the files in place, write nothing")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    names = args.names or [name for name, _, _, _ in CASES]
    stale = []
    for name in names:
        builder = build(name)
        folder = Path(args.out) / name
        files = builder.files()
        if args.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
        print("%-11s %6d commands %6d REs %5d beats %3d occasions  about %6d cycles"
              % (name, len(builder.words), builder.re_count, len(builder.model.late.beats),
                 builder.model.late.next_tag, round(builder.cycles, -2)))
    if stale:
        print("out of date: %s" % " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
