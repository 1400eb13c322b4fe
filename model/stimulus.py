import cmath
import math

import langkawi_model as lm

TURN = 2 * math.pi
SQRT_HALF = math.sqrt(0.5)


class Channel:
    """Per-PRB gain of each port, smooth over frequency and fixed over an occasion."""

    def __init__(self, rng, prbs=lm.MAX_PRBS, spread=1.0):
        self.gains = []
        for _ in (0, 1):
            level = rng.uniform(0.75, 1.0)
            ripple = spread * rng.uniform(0.1, 0.3)
            period = rng.uniform(60.0, 200.0)
            offset = rng.uniform(0.0, TURN)
            phase = rng.uniform(0.0, TURN)
            delay = spread * rng.uniform(-0.004, 0.004)
            self.gains.append([
                level * (1.0 + ripple * math.cos(TURN * prb / period + offset))
                * cmath.exp(1j * (phase + TURN * delay * prb))
                for prb in range(prbs)])


def quantize(value, exponent, limit=32767):
    scaled = value / (1 << exponent)
    i = int(math.floor(scaled.real + 0.5))
    q = int(math.floor(scaled.imag + 0.5))
    return clamp_iq(i, limit), clamp_iq(q, limit)


def clamp_iq(value, limit):
    return max(-limit, min(limit, value))


def occasion_symbols(rng, config, channel, exps, cpe, amplitude, snr_db, symbols=None):
    """REs of every symbol of an occasion, as the front end would send them.

    exps[l] holds the block exponents of symbol l, cpe[l] its common phase in
    turns, and amplitude[l][port] the RMS of a noiseless RE in units of the
    mantissa LSB at exponent 0. Returns the symbols and the QPSK bits sent on
    the data REs, in the order of the LLRs.
    """
    count = config.symbols if symbols is None else symbols
    coreset = set(config.coreset)
    noise_rms = 10.0 ** (-snr_db / 20.0)
    result = []
    sent = []
    for l in range(count):
        if l < config.symbols:
            signs = lm.dmrs_signs(config, l)
        rotation = cmath.exp(1j * TURN * cpe[l])
        bits_by_prb = {}
        res = []
        for prb in range(config.prbs):
            values = []
            bits = []
            for k in range(12):
                if prb in coreset and k in lm.DMRS_K and l < config.symbols:
                    sa, sb = signs[prb][lm.DMRS_K.index(k)]
                    x = complex(sa, sb) * SQRT_HALF
                elif prb in coreset:
                    b0, b1 = rng.getrandbits(1), rng.getrandbits(1)
                    bits.append((b0, b1))
                    x = complex(1 - 2 * b0, 1 - 2 * b1) * SQRT_HALF
                else:
                    x = complex(rng.gauss(0.0, SQRT_HALF), rng.gauss(0.0, SQRT_HALF))
                values.append(x)
            bits_by_prb[prb] = bits
            ports = []
            for port in (0, 1):
                gain = channel.gains[port][prb] * rotation * amplitude[l][port]
                column = []
                for x in values:
                    noise = complex(rng.gauss(0.0, SQRT_HALF), rng.gauss(0.0, SQRT_HALF)) * noise_rms
                    column.append(quantize(gain * (x + noise), exps[l][port]))
                ports.append(column)
            for k in range(12):
                res.append(ports[0][k] + ports[1][k])
        result.append({"exps": tuple(exps[l]), "res": res})
        sent.append([bit for prb in config.coreset for bit in bits_by_prb[prb]])
    return result, sent


def scaled_amplitude(rms, exps):
    """Amplitudes that put an RMS of rms into every mantissa, whatever the exponent."""
    return [[rms * (1 << exps[l][port]) for port in (0, 1)] for l in range(len(exps))]


def filler_symbol(rng, prbs, exps, rms):
    res = []
    for _ in range(12 * prbs):
        res.append(tuple(clamp_iq(int(round(rng.gauss(0.0, rms))), 32767) for _ in range(4)))
    return {"exps": tuple(exps), "res": res}
