import copy
from collections import deque

# FIXED-POINT RULES

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def bl(x):
    return x.bit_length()


def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x


def sat(x, n):
    limit = (1 << (n - 1)) - 1
    return max(-limit, min(limit, x))


def wrap16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(x, low, high):
    return max(low, min(high, x))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# GOLD SEQUENCE

NC = 1600


def c_init(slot, symbol, nid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def gold(cinit, length):
    # Both shift registers advance 28 bits a step, the shortest tap distance
    # of the recursions, so each step is a few word operations.
    mask = (1 << 28) - 1
    x1 = 1
    x2 = cinit & 0x7FFFFFFF
    chunks = []
    for _ in range((NC + length + 27) // 28):
        chunks.append((x1 ^ x2) & mask)
        new1 = ((x1 >> 3) ^ x1) & mask
        new2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & mask
        x1 = (x1 >> 28) | (new1 << 3)
        x2 = (x2 >> 28) | (new2 << 3)
    packed = 0
    for index, chunk in enumerate(chunks):
        packed |= chunk << (28 * index)
    packed >>= NC
    return [(packed >> n) & 1 for n in range(length)]


def dmrs_signs(config, symbol_index):
    cinit = c_init(config.slot, (config.start + symbol_index) % 16, config.nid)
    sequence = gold(cinit, 6 * (config.crb_start + config.prbs))
    signs = {}
    for prb in config.coreset:
        row = []
        for i in range(3):
            m = 3 * (config.crb_start + prb) + i
            row.append((1 - 2 * sequence[2 * m], 1 - 2 * sequence[2 * m + 1]))
        signs[prb] = row
    return signs


# REGISTERS

CTRL = 0x00
STATUS = 0x01
OCC_CFG = 0x02
SCRAMBLE = 0x03
CARRIER = 0x04
LOOP_GAIN = 0x05
LLR_SCALE = 0x06
BITMAP = 0x08
FREQ = 0x20
ABS_PHASE = 0x21
THETA = 0x22
PHI = 0x23

STAGED_RESET = {OCC_CFG: 0x1, SCRAMBLE: 0, CARRIER: 0x108, LOOP_GAIN: 0x10006000, LLR_SCALE: 0x3D}
STAGED_MASK = {OCC_CFG: 0x7FF3, SCRAMBLE: 0xFFFF, CARRIER: 0x0FFF01FF, LOOP_GAIN: 0xFFFFFFFF, LLR_SCALE: 0x3F}
for _word in range(9):
    STAGED_RESET[BITMAP + _word] = 0
    STAGED_MASK[BITMAP + _word] = 0xFF if _word == 8 else 0xFFFFFFFF

STATE_IDLE, STATE_ARMED, STATE_RECEIVE, STATE_FINISH, STATE_DRAIN = range(5)
STATUS_SEQUENCE_READY = 0x10
STATUS_ERR_SHORT = 0x100
STATUS_ERR_FIRST = 0x200

MAX_PRBS = 264
DMRS_K = (1, 5, 9)
DATA_K = (0, 2, 3, 4, 6, 7, 8, 10, 11)


class Config:
    def __init__(self, registers):
        self.registers = dict(registers)
        occ_cfg = registers[OCC_CFG]
        self.symbols = (occ_cfg & 0x3) or 1
        self.start = (occ_cfg >> 4) & 0xF
        self.slot = (occ_cfg >> 8) & 0x7F
        self.nid = registers[SCRAMBLE] & 0xFFFF
        carrier = registers[CARRIER]
        self.prbs = clamp(carrier & 0x1FF, 1, MAX_PRBS)
        self.crb_start = (carrier >> 16) & 0xFFF
        self.kp = registers[LOOP_GAIN] & 0xFFFF
        self.ki = (registers[LOOP_GAIN] >> 16) & 0xFFFF
        self.offset = signed(registers[LLR_SCALE], 6)
        bitmap = 0
        for word in range(9):
            bitmap |= registers[BITMAP + word] << (32 * word)
        self.coreset = [prb for prb in range(self.prbs) if (bitmap >> prb) & 1]


def config_registers(symbols=1, start=0, slot=0, nid=0, prbs=MAX_PRBS, crb_start=0, kp=0x6000, ki=0x1000,
                     offset=-3, coreset=(), raw_bitmap=None):
    registers = {
        OCC_CFG: (symbols & 0x3) | ((start & 0xF) << 4) | ((slot & 0x7F) << 8),
        SCRAMBLE: nid & 0xFFFF,
        CARRIER: (prbs & 0x1FF) | ((crb_start & 0xFFF) << 16),
        LOOP_GAIN: (kp & 0xFFFF) | ((ki & 0xFFFF) << 16),
        LLR_SCALE: offset & 0x3F,
    }
    bitmap = raw_bitmap if raw_bitmap is not None else sum(1 << prb for prb in set(coreset))
    for word in range(9):
        registers[BITMAP + word] = (bitmap >> (32 * word)) & STAGED_MASK[BITMAP + word]
    return registers


# OCCASION ARITHMETIC

def estimates(config, symbol_index, res):
    signs = dmrs_signs(config, symbol_index)
    result = []
    for prb in config.coreset:
        sums = [0, 0, 0, 0]
        for i, k in enumerate(DMRS_K):
            sa, sb = signs[prb][i]
            y = res[12 * prb + k]
            for port in (0, 1):
                y_i, y_q = y[2 * port], y[2 * port + 1]
                sums[2 * port] += sa * y_i + sb * y_q
                sums[2 * port + 1] += sa * y_q - sb * y_i
        result.append(tuple((sat(rnd(sums[2 * port], 2), 16), sat(rnd(sums[2 * port + 1], 2), 16))
                            for port in (0, 1)))
    return result


def energy(h0, exps0):
    x0 = max(exps0)
    total = 0
    for ports in h0:
        for port in (0, 1):
            h_i, h_q = ports[port]
            total += (h_i * h_i + h_q * h_q) >> (2 * (x0 - exps0[port]))
    return total


def residual(h0, hl, exps0, expsl):
    g = [expsl[port] + exps0[port] for port in (0, 1)]
    gx = max(g)
    r_i = r_q = 0
    for ports0, portsl in zip(h0, hl):
        for port in (0, 1):
            t_i, t_q = cmul_conj(ports0[port], portsl[port])
            r_i += t_i >> (gx - g[port])
            r_q += t_q >> (gx - g[port])
    return r_i, r_q


def residual_angle(r_i, r_q):
    s = max(0, bl(max(abs(r_i), abs(r_q))) - 14)
    x, y = r_i >> s, r_q >> s
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % 65536


def loop_update(theta, f, phi, kp, ki):
    pred = wrap16(theta + f)
    err = wrap16(phi - pred)
    theta = wrap16(pred + rnd(err * kp, 15))
    f = wrap16(f + rnd(err * ki, 15))
    return theta, f


def phasor(theta):
    a = (-theta) % 65536
    quadrant = ((a + 8192) % 65536) >> 14
    z = wrap16(a - 16384 * quadrant)
    x, y = 9949, 0
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    x, y = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return clamp(x, -16384, 16384), clamp(y, -16384, 16384)


def averaged_estimate(h_symbols, phasors, exps):
    symbols = len(h_symbols)
    ex = [max(exps[l][port] for l in range(symbols)) for port in (0, 1)]
    hbar = []
    for rank in range(len(h_symbols[0])):
        ports = []
        for port in (0, 1):
            if symbols == 1:
                ports.append(h_symbols[0][rank][port])
                continue
            v = []
            for l in range(symbols):
                product = cmul(h_symbols[l][rank][port], phasors[l])
                shift = ex[port] - exps[l][port]
                v.append((product[0] >> shift, product[1] >> shift))
            partial = tuple(sat(rnd(v[0][c] + v[1][c], 14), 16) for c in (0, 1))
            if symbols == 3:
                partial = tuple(sat(rnd(partial[c] * 16384 + v[2][c], 14), 16) for c in (0, 1))
            ports.append(partial)
        hbar.append(tuple(ports))
    return hbar, ex


def weight(hbar, phasor_l):
    product = cmul_conj(hbar, phasor_l)
    return sat(rnd(product[0], 14), 16), sat(rnd(product[1], 14), 16)


LLR_BITS = 6
LLR_LIMIT = (1 << (LLR_BITS - 1)) - 1


def llr_scale(sum_value, shift):
    if shift >= 0:
        return sat(rnd(sum_value, shift), LLR_BITS)
    return sat(sum_value * (1 << -shift), LLR_BITS)


def shift_base(config, e0, exps0):
    m = max(bl(e0) - 1, 0)
    n = bl(2 * len(config.coreset)) - 1
    return m - n + 2 * max(exps0) + (config.symbols - 1) + config.offset


def occasion_llrs(config, symbols, h_symbols, e0, thetas):
    exps = [symbol["exps"] for symbol in symbols]
    phasors = [(16384, 0)] + [phasor(theta) for theta in thetas[1:]]
    hbar, ex = averaged_estimate(h_symbols, phasors, exps)
    k_base = shift_base(config, e0, exps[0])
    result = []
    for l, symbol in enumerate(symbols):
        g = [ex[port] + exps[l][port] for port in (0, 1)]
        gx = max(g)
        shift = k_base - gx
        llrs = []
        for rank, prb in enumerate(config.coreset):
            weights = [weight(hbar[rank][port], phasors[l]) for port in (0, 1)]
            for k in DATA_K:
                y = symbol["res"][12 * prb + k]
                u0 = cmul(weights[0], (y[0], y[1]))
                u1 = cmul(weights[1], (y[2], y[3]))
                z_i = (u0[0] >> (gx - g[0])) + (u1[0] >> (gx - g[1]))
                z_q = (u0[1] >> (gx - g[0])) + (u1[1] >> (gx - g[1]))
                llrs.append((llr_scale(z_i, shift), llr_scale(z_q, shift)))
        result.append(llrs)
    return result


def pack_beats(llr_symbols, tag):
    beats = []
    for llrs in llr_symbols:
        for index in range(0, len(llrs), 2):
            pair = llrs[index:index + 2]
            data = 0
            for position, (real, imag) in enumerate(pair):
                data |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * position)
            half = 1 if len(pair) == 1 else 0
            beats.append(data | (half << 33) | (tag << 40))
    if beats:
        beats[-1] |= 1 << 32
    return beats


# OCCASION STATE

class Occasion:
    def __init__(self, config):
        self.config = config
        self.symbol = 0
        self.count = 0
        self.symbols = []
        self.h = []
        self.e0 = 0
        self.thetas = [0]
        self.phis = [0]
        self.llrs = None
        self.tag = None

    @property
    def symbol_length(self):
        return 12 * self.config.prbs

    def begin_symbol(self, exps):
        self.symbols.append({"exps": exps, "res": []})
        self.count = 0

    def take(self, re):
        self.symbols[-1]["res"].append(re)
        self.count += 1
        return self.count == self.symbol_length


def demodulate(config, symbols, f=0):
    """One occasion alone: the LLRs per symbol, the loop's phases and the new frequency."""
    occasion = Occasion(config)
    for l, symbol in enumerate(symbols):
        occasion.begin_symbol(tuple(symbol["exps"]))
        occasion.symbols[-1]["res"] = list(symbol["res"])
        f = end_symbol(occasion, l, f)
    return occasion, f


def end_symbol(occasion, l, f):
    config = occasion.config
    symbol = occasion.symbols[l]
    h = estimates(config, l, symbol["res"])
    occasion.h.append(h)
    if l == 0:
        occasion.e0 = energy(h, symbol["exps"])
    else:
        r_i, r_q = residual(occasion.h[0], h, occasion.symbols[0]["exps"], symbol["exps"])
        phi = residual_angle(r_i, r_q)
        if r_i == 0 and r_q == 0:
            phi = wrap16(occasion.thetas[l - 1] + f) % 65536
        theta, f = loop_update(occasion.thetas[l - 1], f, phi, config.kp, config.ki)
        occasion.thetas.append(theta)
        occasion.phis.append(phi)
    if l == config.symbols - 1 and config.coreset:
        occasion.llrs = occasion_llrs(config, occasion.symbols, occasion.h, occasion.e0, occasion.thetas)
    return f


# BLOCK STATE

class Block:
    """Registers, occasion sequence, loop state and STATUS, transfer by transfer."""

    def __init__(self):
        self.beats = []
        self.next_tag = 0
        self.tag_end = {}
        self.marks = []
        self.re_index = 0
        self.reset_core()

    def reset_core(self):
        self.staged = dict(STAGED_RESET)
        self.armed = None
        self.receiving = None
        self.outstanding = []
        self.f = 0
        self.abs_phase = 0
        self.pos = 0
        self.theta_reg = [0, 0]
        self.phi_reg = [0, 0]
        self.errors = 0
        self.completed = 0
        self.history = [self.visible()]

    def snapshot(self):
        """A copy of the register view, for an outcome that timing leaves open."""
        other = copy.copy(self)
        other.staged = dict(self.staged)
        other.theta_reg = list(self.theta_reg)
        other.phi_reg = list(self.phi_reg)
        other.outstanding = list(self.outstanding)
        other.history = [dict(snapshot) for snapshot in self.history]
        return other

    def core_reset(self):
        dropped = [occasion.tag for occasion in self.outstanding if occasion.tag is not None]
        self.reset_core()
        return dropped[-1] if dropped else 0xFF

    # REGISTER PORT

    def state(self):
        if self.receiving is not None:
            return STATE_RECEIVE
        if self.outstanding:
            return STATE_FINISH
        return STATE_ARMED if self.armed is not None else STATE_IDLE

    def raw_read(self, addr):
        if addr == STATUS:
            armed = 1 if self.armed is not None else 0
            return self.state() | (armed << 3) | (armed << 4) | self.errors | (self.completed << 16)
        if addr in self.staged:
            return self.staged[addr]
        if addr == FREQ:
            return self.f & 0xFFFF
        if addr == ABS_PHASE:
            return self.abs_phase & 0xFFFF
        if addr == THETA:
            return (self.theta_reg[0] & 0xFFFF) | ((self.theta_reg[1] & 0xFFFF) << 16)
        if addr == PHI:
            return (self.phi_reg[0] & 0xFFFF) | ((self.phi_reg[1] & 0xFFFF) << 16)
        return 0

    def visible(self):
        return {addr: self.raw_read(addr) for addr in (STATUS, FREQ, ABS_PHASE, THETA, PHI)}

    def read(self, addr):
        """The value and the mask of bits that do not depend on timing the command stream leaves open."""
        value = self.raw_read(addr)
        mask = 0xFFFFFFFF
        if addr == STATUS:
            mask &= ~STATUS_SEQUENCE_READY
            if self.outstanding:
                mask &= ~0x00FF0007
        for snapshot in self.history:
            if addr in snapshot:
                mask &= ~(snapshot[addr] ^ value)
        return value, mask & 0xFFFFFFFF

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == CTRL:
            if data & 1:
                self.armed = Config(self.staged)
                for snapshot in self.history:
                    status = snapshot[STATUS] | 0x8 | STATUS_SEQUENCE_READY
                    if status & 0x7 == STATE_IDLE:
                        status |= STATE_ARMED
                    snapshot[STATUS] = status
        elif addr == STATUS:
            cleared = data & (STATUS_ERR_SHORT | STATUS_ERR_FIRST)
            self.errors &= ~cleared
            for snapshot in self.history:
                snapshot[STATUS] &= ~cleared
        elif addr in self.staged:
            self.staged[addr] = data & STAGED_MASK[addr]
        elif addr in (FREQ, ABS_PHASE):
            # A loop update still on its way would overwrite or build on the
            # host's value, so the block must have settled.
            if len(self.history) > 1 or self.receiving is not None:
                raise TimingError("write of 0x%02x while loop updates may be in flight" % addr)
            if addr == FREQ:
                self.f = wrap16(data)
            else:
                self.abs_phase = wrap16(data)
            self.history = [self.visible()]

    # RE INPUT

    def re(self, re, sos, first, exps):
        """Takes one RE transfer. Returns True if the RE must carry the first-LLR mark."""
        index = self.re_index
        self.re_index += 1
        ended = self._transfer(re, sos, first, exps)
        marked = False
        if ended is not None and ended.llrs is not None:
            self._send(ended, index)
            marked = len(ended.config.coreset) >= 6
        if marked:
            self.marks.append(index)
        snapshot = self.visible()
        if snapshot != self.history[-1]:
            self.history.append(snapshot)
        return marked

    def _transfer(self, re, sos, first, exps):
        occasion = self.receiving
        if occasion is None:
            if sos and first and self.armed is not None:
                self._start(exps)
                return self._take(re)
            return None
        if sos and first:
            self._abort(STATUS_ERR_FIRST)
            return None
        complete = occasion.count == occasion.symbol_length
        if sos and not complete:
            self._abort(STATUS_ERR_SHORT)
            return None
        if sos:
            occasion.symbol += 1
            occasion.begin_symbol(tuple(exps))
            return self._take(re)
        if not complete:
            return self._take(re)
        return None

    def _start(self, exps):
        while self.outstanding:
            self._complete(self.outstanding[0])
        config = self.armed
        self.armed = None
        new = 14 * config.slot + config.start
        gap = (new - self.pos) % 1120
        self.abs_phase = wrap16(self.abs_phase + self.f * gap)
        self.pos = new
        self.theta_reg = [0, 0]
        self.phi_reg = [0, 0]
        occasion = Occasion(config)
        occasion.begin_symbol(tuple(exps))
        self.receiving = occasion

    def _take(self, re):
        occasion = self.receiving
        if not occasion.take(re):
            return None
        l = occasion.symbol
        self.f = end_symbol(occasion, l, self.f)
        if l >= 1:
            self.theta_reg[l - 1] = occasion.thetas[l] & 0xFFFF
            self.phi_reg[l - 1] = occasion.phis[l] & 0xFFFF
        if l < occasion.config.symbols - 1:
            return None
        self.receiving = None
        self.outstanding.append(occasion)
        return occasion

    def _send(self, occasion, index):
        if self.next_tag >= NO_TAG:
            raise ValueError("more than 255 occasions with LLRs in one command stream")
        occasion.tag = self.next_tag
        self.next_tag += 1
        self.tag_end[occasion.tag] = index
        self.beats.extend(pack_beats(occasion.llrs, occasion.tag))

    def _abort(self, error):
        self.errors |= error
        self.receiving = None

    def _complete(self, occasion):
        self.outstanding.remove(occasion)
        self.completed = (self.completed + 1) % 256

    # TIME

    def llr_wait(self, tag):
        for occasion in list(self.outstanding):
            if occasion.tag is not None and occasion.tag <= tag:
                self._complete(occasion)

    def settle(self):
        for occasion in list(self.outstanding):
            if occasion.tag is None:
                self._complete(occasion)
        self.history = [self.visible()]

    def quiet(self):
        return self.receiving is None and not self.outstanding


# COMMAND STREAM

OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_RE = 0x03
OP_RE_WAIT = 0x04
OP_LLR_WAIT = 0x05
OP_IDLE = 0x06
OP_CORE_RESET = 0x07
OP_HOST_RESET = 0x08
OP_FIRST_REG = 0x09
OP_DONE = 0x0A
OP_TEST_MODE = 0x0B
OP_EITHER = 0x0C
OP_BACKGROUND = 0x0D
OP_HOLD_LAST = 0x0E
REGISTER_OPS = (OP_REG_WRITE, OP_REG_READ)

NO_TAG = 0xFF
HOST_RESET_HELD = 1 << 32      # the reset falls after the acknowledge, with reg_req still high
CORE_RESET_CUT = 1 << 32       # the reset falls during the next register access
CUT_DELAY_SHIFT = 48           # clk cycles from reg_req rising to rst_n falling

# Which value of a read followed by EITHER the bench expects
EITHER_ANY = 0                 # either one
EITHER_AFTER_CUT = 1           # the read's own value unless the cut access was seen acknowledged before the reset
EITHER_CUT_READ = 2            # as above, and either one if the acknowledge rose in the crossing window
SETTLE_CYCLES = 200
COMMAND_TERMINATOR = (1 << 128) - 1
BEAT_TERMINATOR = (1 << 64) - 1


class TimingError(Exception):
    """The command stream leaves an outcome to the exact cycle of an action."""


def encode_reg_write(addr, data):
    return (OP_REG_WRITE << 120) | ((addr & 0xFF) << 32) | (data & 0xFFFFFFFF)


def encode_reg_read(addr, expected, mask):
    return (OP_REG_READ << 120) | ((mask & 0xFFFFFFFF) << 64) | ((addr & 0xFF) << 32) | (expected & mask & 0xFFFFFFFF)


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def encode_re(re, sos=False, first=False, mark=False, exps=(0, 0)):
    i0, q0, i1, q1 = re
    return ((OP_RE << 120) | ((exps[1] & 0xF) << 72) | ((exps[0] & 0xF) << 68) | (int(mark) << 66)
            | (int(first) << 65) | (int(sos) << 64) | (pack_iq(i1, q1) << 32) | pack_iq(i0, q0))


def encode_plain(opcode, value=0, tag=0):
    return (opcode << 120) | ((tag & 0xFF) << 40) | (value & 0xFFFFFFFF)


def encode_host_reset(cycles, held=False):
    return encode_plain(OP_HOST_RESET, cycles) | (HOST_RESET_HELD if held else 0)


def encode_cut_reset(cycles, delay, tag=NO_TAG):
    return encode_plain(OP_CORE_RESET, cycles, tag) | CORE_RESET_CUT | ((delay & 0xFFFF) << CUT_DELAY_SHIFT)


def encode_either(value, rule):
    return (OP_EITHER << 120) | ((rule & 0x3) << 32) | (value & 0xFFFFFFFF)


def decode_re(word):
    def half(value):
        return signed(value >> 16, 16), signed(value, 16)
    i0, q0 = half(word & 0xFFFFFFFF)
    i1, q1 = half((word >> 32) & 0xFFFFFFFF)
    return {
        "re": (i0, q0, i1, q1),
        "sos": (word >> 64) & 1,
        "first": (word >> 65) & 1,
        "mark": (word >> 66) & 1,
        "exps": ((word >> 68) & 0xF, (word >> 72) & 0xF),
    }


class CommandModel:
    """Runs a command stream on two copies of the block.

    The late copy takes every RE as soon as it is queued. The early copy takes
    queued REs only at an RE_WAIT or at the LLR_WAIT that needs them, so every
    register access lands ahead of them. Both must give the same beats, marks
    and dropped tags, and a register read is certain only in the bits on which
    both agree.

    Where the command stream leaves one access on either side of an event (a
    core reset that cuts it, or the transfer of a held last beat), the read
    gives a second value, which an EITHER word must carry.
    """

    def __init__(self):
        self.late = Block()
        self.early = Block()
        self.pending = deque()
        self.previous_op = None
        self.last_write_changed = False
        self.drops = []
        self.early_drops = []
        self.cut = None                # copies of both blocks before a reset that cuts the next access
        self.alternative = None        # the block as it is if a cut write landed before the reset
        self.held_tag = None           # occasion whose last beat waits for the next read
        self.background = False        # the next register command runs beside the command thread
        self.floating = False          # a background access may still be on its way
        self.last_read = None

    def _flush(self, upto=None):
        while self.pending and (upto is None or self.pending[0][0] <= upto):
            _, fields = self.pending.popleft()
            self.early.re(fields["re"], fields["sos"], fields["first"], fields["exps"])

    def _settle(self):
        self.late.settle()
        self.early.settle()

    def step(self, word):
        opcode = word >> 120
        handlers = {
            OP_REG_WRITE: self._reg_write,
            OP_REG_READ: self._reg_read,
            OP_RE: self._re,
            OP_RE_WAIT: self._re_wait,
            OP_LLR_WAIT: self._llr_wait,
            OP_IDLE: self._idle,
            OP_CORE_RESET: self._core_reset,
            OP_HOST_RESET: self._host_reset,
            OP_FIRST_REG: lambda word, result: None,
            OP_DONE: lambda word, result: self.finish(),
            OP_TEST_MODE: lambda word, result: None,
            OP_EITHER: self._either,
            OP_BACKGROUND: self._background,
            OP_HOLD_LAST: self._hold_last,
        }
        if opcode not in handlers:
            raise ValueError("unknown opcode 0x%02x" % opcode)
        if (self.cut is not None or self.background) and opcode not in REGISTER_OPS:
            raise ValueError("a cut reset or BACKGROUND must be followed by a register command")
        if self.held_tag is not None and opcode not in (OP_RE, OP_RE_WAIT, OP_IDLE, OP_REG_WRITE, OP_REG_READ):
            raise ValueError("a beat held by HOLD_LAST waits for a read")
        if self.held_tag is not None and opcode in REGISTER_OPS and (self.cut is not None or self.background):
            raise ValueError("the read after HOLD_LAST is neither cut nor run in the background")
        if opcode != OP_EITHER and self.last_read is not None and self.last_read["open"]:
            raise TimingError("a read of 0x%02x whose value depends on timing has no EITHER"
                              % self.last_read["addr"])
        if opcode not in (OP_EITHER, OP_REG_READ):
            self.last_read = None
        if opcode in REGISTER_OPS:
            self.floating = self.background
            self.background = False
        elif opcode not in (OP_RE, OP_RE_WAIT, OP_IDLE):
            self.floating = False
        if opcode not in REGISTER_OPS + (OP_EITHER, OP_IDLE, OP_FIRST_REG, OP_TEST_MODE, OP_DONE):
            self._close_alternative()
        result = {"op": opcode}
        handlers[opcode](word, result)
        self.previous_op = opcode
        return result

    def _close_alternative(self):
        if self.alternative is None:
            return
        if self.alternative.visible() != self.late.visible() or self.alternative.staged != self.late.staged:
            raise TimingError("the outcome of a write cut by a core reset is still open")
        self.alternative = None

    def _reg_write(self, word, result):
        addr = (word >> 32) & 0xFF
        data = word & 0xFFFFFFFF
        watched = list(self.late.staged) + [STATUS, FREQ, ABS_PHASE]
        before = {a: self.late.raw_read(a) for a in watched}
        if self.cut is not None:
            # carried out after the reset, unless the host saw it acknowledged before
            self.cut = None
            self.alternative = self.late.snapshot()
        elif self.alternative is not None:
            self.alternative.write(addr, data)
        self.late.write(addr, data)
        self.early.write(addr, data)
        after = {a: self.late.raw_read(a) for a in watched}
        self.last_write_changed = before != after or (addr == CTRL and data & 1)

    def _reg_read(self, word, result):
        addr = (word >> 32) & 0xFF
        held = None
        if self.held_tag is not None:
            tag = self.held_tag
            self.held_tag = None
            self._flush(self.late.tag_end[tag])
            held = self.late.snapshot()
            self.late.llr_wait(tag)
            self.early.llr_wait(tag)
            if not self.pending and self.late.quiet() and self.early.quiet():
                self._settle()
        value, mask = self.late.read(addr)
        early_value, early_mask = self.early.read(addr)
        certain = mask & early_mask & ~(value ^ early_value) & 0xFFFFFFFF
        other, rule = None, None
        if self.cut is not None:
            late, early = self.cut
            self.cut = None
            other, other_mask = late.read(addr)
            early_other, early_other_mask = early.read(addr)
            certain &= other_mask & early_other_mask & ~(other ^ early_other)
            rule = EITHER_CUT_READ
        elif held is not None:
            # the read lands before the transfer, with the last beat offered
            other = held.raw_read(addr)
            if addr == STATUS:
                other = (other & ~0x7) | STATE_DRAIN
            rule = EITHER_ANY
        elif self.alternative is not None:
            other, other_mask = self.alternative.read(addr)
            certain &= other_mask
            rule = EITHER_AFTER_CUT
        result["addr"] = addr
        result["value"] = value
        result["certain"] = certain & 0xFFFFFFFF
        if other is not None:
            result["other"] = other
            result["rule"] = rule
        checked = (word >> 64) & 0xFFFFFFFF
        self.last_read = {"addr": addr, "value": value, "other": other, "rule": rule,
                          "open": other is not None and (other ^ value) & checked != 0}

    def _either(self, word, result):
        if self.previous_op != OP_REG_READ or self.last_read is None:
            raise ValueError("EITHER must follow a read")
        read = self.last_read
        self.last_read = None
        result["addr"] = read["addr"]
        result["value"] = read["other"] if read["other"] is not None else read["value"]
        result["rule"] = read["rule"] if read["rule"] is not None else EITHER_ANY

    def _background(self, word, result):
        self.background = True

    def _hold_last(self, word, result):
        tag = (word >> 40) & 0xFF
        if tag not in self.late.tag_end:
            raise ValueError("HOLD_LAST of occasion %d, whose REs are not all queued" % tag)
        if not any(occasion.tag == tag for occasion in self.late.outstanding):
            raise ValueError("HOLD_LAST of occasion %d, which has drained" % tag)
        self.held_tag = tag

    def _re(self, word, result):
        fields = decode_re(word)
        if self.floating and self.late.receiving is None:
            raise TimingError("a background access may land before or after an RE that meets no occasion")
        index = self.late.re_index
        result["mark"] = self.late.re(fields["re"], fields["sos"], fields["first"], fields["exps"])
        self.pending.append((index, fields))

    def _re_wait(self, word, result):
        self._flush()

    def _llr_wait(self, word, result):
        tag = (word >> 40) & 0xFF
        if tag in self.late.tag_end:
            self._flush(self.late.tag_end[tag])
        self.late.llr_wait(tag)
        self.early.llr_wait(tag)
        if not self.pending and self.late.quiet() and self.early.quiet():
            self._settle()

    def _idle(self, word, result):
        if not self.pending and (word & 0xFFFFFFFF) >= SETTLE_CYCLES:
            self._settle()

    def _core_reset(self, word, result):
        if word & CORE_RESET_CUT:
            self.cut = (self.late.snapshot(), self.early.snapshot())
        result["drop"] = self.late.core_reset()
        self.drops.append(result["drop"])
        self.early_drops.append(self.early.core_reset())

    def _host_reset(self, word, result):
        # The bench cuts a register command that is followed by HOST_RESET,
        # and such a write may or may not take effect. A held reset comes
        # after the acknowledge, so its access is complete.
        if word & HOST_RESET_HELD:
            if self.previous_op not in (OP_REG_WRITE, OP_REG_READ):
                raise ValueError("a held HOST_RESET must follow a register command")
            return
        if self.previous_op == OP_REG_WRITE and self.last_write_changed:
            raise TimingError("a write cut by a host reset must leave the registers as they are")

    def finish(self):
        self._flush()
        if self.late.beats != self.early.beats:
            raise TimingError("the LLR beats depend on where register accesses land among queued REs")
        if self.late.marks != self.early.marks:
            raise TimingError("the occasions end on different REs depending on timing")
        if self.drops != self.early_drops:
            raise TimingError("a core reset drops a different occasion depending on timing")


def run_commands(words):
    """Expected beats and register reads of a command stream (a list of 128-bit words)."""
    model = CommandModel()
    reads = []
    eithers = []
    marks = []
    drops = []
    for index, word in enumerate(words):
        if word == COMMAND_TERMINATOR:
            break
        result = model.step(word)
        if result["op"] == OP_REG_READ:
            reads.append({"index": index, "addr": result["addr"], "value": result["value"],
                          "certain": result["certain"]})
        elif result["op"] == OP_EITHER:
            eithers.append({"index": index, "value": result["value"], "rule": result["rule"]})
        elif result["op"] == OP_RE:
            marks.append(bool(result["mark"]))
        elif result["op"] == OP_CORE_RESET:
            drops.append(result["drop"])
        if result["op"] == OP_DONE:
            break
    else:
        model.finish()
    return {"beats": list(model.late.beats), "reads": reads, "eithers": eithers, "marks": marks, "drops": drops}


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError("%s line %d is not a %d-digit hex word" % (path, number, digits))
            words.append(int(text, 16))
    return words


def check_case(folder):
    """Problems found when a case folder is run through the model; empty when it agrees."""
    problems = []
    commands = read_hex("%s/cmd.hex" % folder, 32)
    beats = read_hex("%s/llr.hex" % folder, 16)
    if not commands or commands[-1] != COMMAND_TERMINATOR:
        return ["cmd.hex does not end with its terminator"]
    if not beats or beats[-1] != BEAT_TERMINATOR:
        return ["llr.hex does not end with its terminator"]
    commands, beats = commands[:-1], beats[:-1]
    if COMMAND_TERMINATOR in commands or BEAT_TERMINATOR in beats:
        problems.append("a terminator appears before the last line")
    if not commands or commands[-1] >> 120 != OP_DONE:
        problems.append("cmd.hex does not end with DONE")
    try:
        expected = run_commands(commands)
    except TimingError as error:
        return problems + ["timing: %s" % error]
    if beats != expected["beats"]:
        for index, (got, want) in enumerate(zip(beats, expected["beats"])):
            if got != want:
                problems.append("llr.hex line %d is %016x, the model gives %016x" % (index + 1, got, want))
                break
        else:
            problems.append("llr.hex has %d beats, the model gives %d" % (len(beats), len(expected["beats"])))
    for read in expected["reads"]:
        word = commands[read["index"]]
        mask = (word >> 64) & 0xFFFFFFFF
        if mask & ~read["certain"]:
            problems.append("cmd.hex line %d checks bits %08x that depend on timing"
                            % (read["index"] + 1, mask & ~read["certain"]))
        if (word & mask) != (read["value"] & mask):
            problems.append("cmd.hex line %d expects %08x under %08x, the model reads %08x"
                            % (read["index"] + 1, word & mask & 0xFFFFFFFF, mask, read["value"]))
    for either in expected["eithers"]:
        word = commands[either["index"]]
        mask = (commands[either["index"] - 1] >> 64) & 0xFFFFFFFF
        if (word >> 32) & 0x3 != either["rule"]:
            problems.append("cmd.hex line %d has rule %d, the model gives %d"
                            % (either["index"] + 1, (word >> 32) & 0x3, either["rule"]))
        if (word & mask) != (either["value"] & mask):
            problems.append("cmd.hex line %d accepts %08x under %08x, the model gives %08x"
                            % (either["index"] + 1, word & mask, mask, either["value"]))
    re_words = [word for word in commands if word >> 120 == OP_RE]
    for position, (word, mark) in enumerate(zip(re_words, expected["marks"])):
        if ((word >> 66) & 1) != int(mark):
            problems.append("RE %d has mark %d, the model gives %d" % (position, (word >> 66) & 1, int(mark)))
    resets = [word for word in commands if word >> 120 == OP_CORE_RESET]
    for word, drop in zip(resets, expected["drops"]):
        if (word >> 40) & 0xFF != drop:
            problems.append("CORE_RESET drops occasion %d, the model gives %d" % ((word >> 40) & 0xFF, drop))
    return problems
