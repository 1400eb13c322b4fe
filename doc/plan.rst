Langkawi-PDCCH specification
============================

Langkawi-PDCCH demodulates the PDCCH of one FR2 carrier at 120 kHz subcarrier
spacing, with up to 264 PRBs and two receive ports (the two polarizations
behind the analog beamformer). It estimates the channel from the CORESET's
DMRS, tracks the common phase error across the CORESET symbols with a
second-order loop, equalizes and combines both ports, and sends QPSK LLRs of
6 bits, one byte each, to the polar decoder. The modem carries two instances,
one per 400 MHz of aggregated bandwidth.

The block is one flat ASAP7 partition with 22 SRAM macros, clocked at
1105.92 MHz (nine times the 122.88 MHz NR reference). Ports, registers and
handshakes are specified in the interface notes. This
document gives the function, the fixed-point rules that the reference model
and the RTL share bit for bit, the memories, the pipeline and its latency,
clocks, resets, test, and the floorplan.

Targets
-------

All timing targets hold at SS, 0.63 V, 100 C with 5% OCV; hold also at FF.

===================================  ==========================================
target                               value
===================================  ==========================================
core clock ``clk``                   1105.92 MHz, 904.2 ps (rounded down)
host clock ``host_clk``              245.76 MHz, 4069 ps, asynchronous
setup / hold uncertainty             27 ps / 8 ps
clock insertion delay                at most 350 ps at every flop and SRAM
                                     clock pin
clock skew                           at most 80 ps, SRAM clock pins included
hold buffers                         under 10% of standard-cell area
SLVT share                           at most 28% of cells
static IR drop                       at most 3% per rail
first LLR                            at most 62 cycles after the last RE of the
                                     final symbol
drain of a full CORESET              lanes x drain cycles at most 7,200
cells                                about 48,000 standard cells planned, about
                                     96,600 as built (see Size)
===================================  ==========================================

Function
--------

An occasion is one PDCCH monitoring occasion: 1 to 3 consecutive OFDM symbols
of the CORESET. The host programs the occasion's registers and arms it. The
front end streams every RE of the carrier, symbol after symbol, one RE of each
port per cycle. The first RE of each symbol carries ``re_sos``, and the first
RE of an occasion's first symbol also carries ``re_first``.

Carrier and CORESET
   The carrier has P PRBs (register ``CARRIER.prbs``, 1 to 264) and a symbol
   has 12 P REs. RE number n of a symbol lies in carrier PRB n / 12 at
   subcarrier k = n mod 12. The CORESET is the set of carrier PRBs whose bit is
   set in the PRB bitmap. N is the number of CORESET PRBs (bits at or above P
   are ignored) and the rank r of a CORESET PRB is its position among them
   (0 to N - 1).

DMRS and data REs
   In every CORESET PRB the REs at k = 1, 5 and 9 are DMRS REs and the other
   nine are data REs. REs of other PRBs are discarded.

Flow of one occasion
   #. The intake buffers the data REs of both ports, two REs to a 128-bit
      word, and hands the DMRS REs to the estimator.
   #. The estimator descrambles each DMRS RE with the Gold sequence, sums the
      three DMRS REs of a PRB into a least-squares estimate per PRB, symbol and
      port, and writes it to the estimate store. In symbol 0 it accumulates
      the estimate energy. In each later symbol it accumulates the residual,
      the correlation of the symbol's estimates with symbol 0's.
   #. At the end of each symbol l >= 1 the residual's angle (CORDIC vectoring)
      drives the phase loop, which gives the symbol's phase theta_l and
      updates the frequency. A CORDIC rotation forms the phasor
      exp(-j theta_l).
   #. The weight generator derotates each symbol's estimates by the symbol's
      phasor, sums them over the occasion into hbar, and forms the weight of
      every PRB and symbol, w = conj(hbar) exp(-j theta_l), so that one
      multiply derotates and equalizes a data RE.
   #. Two combining lanes apply the weights to the buffered REs, align and add
      the ports, scale, round and saturate to 6-bit LLRs, and the packer sends
      four LLRs a beat to the decoder, one byte each.

Only the final symbol's phase is on the latency path. Everything else is
prepared during reception (see Pipeline and latency).

Phase loop across occasions
   The estimates already contain symbol 0's phase, so the demodulation phase
   restarts at theta_0 = 0 in every occasion. The loop's frequency f (phase
   step per symbol) carries from one occasion to the next. The loop also keeps
   an absolute phase track, which is advanced at the start of every occasion
   by f times the number of symbols since the previous occasion's symbol 0.
   The host can read and write f and the absolute phase. The absolute phase
   does not enter the LLRs.

Fixed-point rules
-----------------

We follow the two reference documents on the arithmetic: the 2009 forum
thread on a hand-written FFT core (block floating point, and which bits of a
product to keep), and Vacher's thesis "Calcul câblé d'une transformée de
Fourier à très grand nombre d'échantillons", sections II.2.2.2 and II.2.2.3
(one block exponent for a set of results, rounding rather than truncation,
and rounding once after the addition that follows the products) and III.2.2.2
(scaling on demand to avoid overflow). Every complex multiply keeps the full
products, adds them at full width, rounds once to the output width and
saturates symmetrically. Each symbol and port carries its own 4-bit block
exponent, and values are aligned to a common exponent before any sum.

This section is normative. The reference model (``model/``) implements it
line for line, and the RTL must match the model bit for bit.

Notation
~~~~~~~~

* All values are two's complement integers. ``>>`` is an arithmetic right
  shift (floor), and ``bl(x)`` is the bit length of a non-negative integer
  (``bl(0) = 0``).
* ``rnd(x, s)`` rounds half up: ``(x + 2**(s-1)) >> s`` for s > 0, and x for
  s = 0.
* ``sat(x, n)`` clamps x to ``[-(2**(n-1) - 1), 2**(n-1) - 1]``; the most
  negative code never appears.
* ``wrap16(x)`` is x modulo 2**16 taken as a signed 16-bit value. Phases are
  16-bit fractions of a turn and wrap.
* A complex value is (I, Q). ``conj(a) * b`` and ``a * b`` are formed from
  full-width real products.
* e(l, q) is the exponent of port q in symbol l, unsigned (0 to 15) and
  sampled with ``re_sos``. An RE's value is its mantissa times 2**e.

Gold sequence
~~~~~~~~~~~~~

The scrambling sequence is the length-31 Gold sequence of 3GPP TS 38.211
"Physical channels and modulation", section 5.2.1, with Nc = 1600, and
c_init of section 7.4.1.3.1 for the PDCCH DMRS::

    c_init(l) = (2**17 * (14 * slot + l + 1) * (2 * nid + 1) + 2 * nid) mod 2**31

where slot is ``OCC_CFG.slot``, l is the symbol number in the slot
(``OCC_CFG.start`` plus the symbol index in the occasion, modulo 16, so that a
start of 14 or 15 wraps in the 4-bit field) and nid is ``SCRAMBLE.nid``. The DMRS RE at subcarrier k = 1 + 4 i (i = 0, 1, 2) of
carrier PRB n uses sequence index m = 3 (crb + n) + i, where crb is
``CARRIER.crb_start``, the common resource block of carrier PRB 0. The bits
are a = c(2m) and b = c(2m + 1), and the signs are sa = 1 - 2a, sb = 1 - 2b.
The sequence advances over every carrier PRB, whether it is in the CORESET or
not.

Estimates
~~~~~~~~~

For a DMRS RE y = (yI, yQ) of port q, descrambling multiplies by
sqrt(2) conj(r), which is a sign change (the 1/sqrt(2) stays in the scale)::

    dI = sa * yI + sb * yQ
    dQ = sa * yQ - sb * yI

The estimate of CORESET PRB p, symbol l, port q sums its three DMRS REs
(19 bits) and keeps 16::

    h(p, l, q) = sat(rnd(sum_i d_i, 2), 16)          for I and Q alike

Energy of symbol 0
~~~~~~~~~~~~~~~~~~

With ``x0 = max(e(0,0), e(0,1))``::

    E0 = sum over p, q of  (hI**2 + hQ**2) >> (2 * (x0 - e(0, q)))

using h(p, 0, q). E0 has 41 bits.

Residuals
~~~~~~~~~

For symbol l >= 1, with ``g(q) = e(l, q) + e(0, q)`` and ``gx = max(g(0), g(1))``::

    t(p, q) = h(p, l, q) * conj(h(p, 0, q))          32-bit I and Q
    R(l)    = sum over p, q of  t(p, q) >> (gx - g(q))

R(l) has 43 bits for I and Q.

Residual angle
~~~~~~~~~~~~~~

The residual is normalized to 15 bits and its angle found by 14 CORDIC
vectoring iterations with the arctangent table, in 2**-16 turn::

    A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

::

    s = max(0, bl(max(|RI|, |RQ|)) - 14)
    x, y = RI >> s, RQ >> s
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in 0..13:
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    phi(l) = z mod 2**16

A residual that is zero in both parts (an empty CORESET, or zero input) has no
angle. Its phi(l) is then the loop's prediction pred of the next section, so
the error is zero and the frequency is kept.

Phase loop
~~~~~~~~~~

Kp and Ki are the unsigned 16-bit gains of ``LOOP_GAIN`` (value / 2**15). The
frequency f is a signed 16-bit phase step per symbol. With theta(0) = 0, for
each symbol l = 1 .. L-1 of an occasion of L symbols, in order::

    pred     = wrap16(theta(l-1) + f)
    err      = wrap16(phi(l) - pred)
    theta(l) = wrap16(pred + rnd(err * Kp, 15))
    f        = wrap16(f + rnd(err * Ki, 15))

The absolute phase track ``A_ph`` and the reference position ``pos`` (slot
times 14 plus symbol, 0 after reset) are updated when an occasion starts,
before any loop update of that occasion, with the frequency as it stands::

    new = 14 * slot + start
    gap = (new - pos) mod 1120
    A_ph = wrap16(A_ph + f * gap)
    pos = new

The start-time update and the clear of THETA and PHI are made within 16
cycles of the occasion's first RE, and the loop update of symbol l within 70
cycles of its last RE.

Phasors
~~~~~~~

The phasor of symbol l is P(l) = exp(-j 2 pi theta(l) / 2**16) in units of
2**-14, by 14 CORDIC rotation iterations on a quadrant-folded angle::

    a  = (-theta(l)) mod 2**16
    qd = ((a + 8192) mod 2**16) >> 14                 quadrant 0..3
    z  = wrap16(a - 16384 * qd)                      -8192 .. 8191
    x, y = 9949, 0                                   16384 / CORDIC gain
    for i in 0..13:
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    (x, y) = (x, y), (-y, x), (-x, -y), (y, -x)      for qd = 0, 1, 2, 3
    P(l) = (clamp(x, -16384, 16384), clamp(y, -16384, 16384))

P(0) is (16384, 0) by definition and is not computed.

Averaged estimate hbar
~~~~~~~~~~~~~~~~~~~~~~

With ``Ex(q) = max over the occasion's symbols of e(l, q)`` and
``d(l, q) = Ex(q) - e(l, q)``, the derotated terms keep 14 fraction bits::

    v(p, l, q) = (h(p, l, q) * P(l)) >> d(l, q)      complex product, 14 fraction bits

* L = 1: ``hbar = h(p, 0, q)``.
* L = 2: ``hbar = sat(rnd(v(p,0,q) + v(p,1,q), 14), 16)``.
* L = 3: the partial sum ``S = sat(rnd(v(p,0,q) + v(p,1,q), 14), 16)`` is
  formed during symbol 2 and stored at 16 bits, and then
  ``hbar = sat(rnd(S * 16384 + v(p,2,q), 14), 16)``.

With L = 3 the stored partial sum is a second rounding point. We accept it,
because the partial sum keeps the final symbol's chain to one multiply-add.

Weights
~~~~~~~

::

    w(p, l, q) = sat(rnd(conj(hbar(p, q)) * P(l), 14), 16)

For l = 0 this is exactly conj(hbar).

Combining and LLRs
~~~~~~~~~~~~~~~~~~

The LLR scale of an occasion is fixed by figures known before its final
symbol ends::

    m  = max(bl(E0) - 1, 0)
    n  = bl(2 * N) - 1
    cL = 0, 1, 2 for L = 1, 2, 3
    K  = m - n + 2 * x0 + cL + LLR_SCALE.offset        offset: signed 6 bits

For a data RE of PRB p, symbol l, with mantissas y(q), and
``G(q) = Ex(q) + e(l, q)``, ``Gx = max(G(0), G(1))``, ``sh = K - Gx``::

    u(q) = w(p, l, q) * y(q)                          complex, 33 bits
    zc   = u(0) >> (Gx - G(0))  +  u(1) >> (Gx - G(1))
    LLR  = sat(rnd(zc, sh), 6)          for sh >= 0, I and Q alike
    LLR  = sat(zc * 2**(-sh), 6)        for sh < 0

An LLR therefore lies in -31 to 31, and it is sent as a two's complement byte
with the same value. A shift of 48 or more gives the same result as a shift of
47. The LLR of the real part comes first, then the imaginary part. A positive
LLR favours bit 0.

The reset offset of -3 gives a three-symbol occasion at 25 dB SNR a mean LLR
magnitude of 7.6 to 16.8 (about 8 to 16), the share of the range that 32 to 64
had with 8-bit LLRs (9.0 in the reference model). A lower offset gives larger
LLRs.

Memories
--------

Each store is built from fakeram macros behind the wrappers ``sram_256x128``
and ``sram_256x64``. Every macro is single-ported with one access a cycle and
a read latency of one cycle. No macro is enabled while the core registers are
at their reset values.

Data REs (``re_buffer``, 14 x 256x128)
   A word holds two consecutive data REs of a symbol, both ports:
   bits [31:0] even RE port 0, [63:32] even RE port 1, [95:64] odd RE port 0,
   [127:96] odd RE port 1 (I in the upper half of each 32 bits). Symbol l
   starts at word l x W, where W = ceil(9 N / 2). With an odd 9 N the
   symbol's last word is half full. Word address a lies in macro a / 256, row
   a mod 256. A full CORESET (264 PRBs, 3 symbols) takes 3,564 of the 3,584
   words. Only the addressed macro is enabled.

Estimates (``est_mem``, 4 x 256x64)
   One word per PRB and symbol, both ports: [15:0] port 0 Q, [31:16] port 0 I,
   [47:32] port 1 Q, [63:48] port 1 I. PRB rank r lies in bank r mod 4, row
   66 l + r / 4. Only a three-symbol occasion writes its partial sum, over the
   symbol 1 row of the same PRB, after reading it.

Weights (``wgt_mem``, 4 x 256x64)
   Same word layout and mapping by rank, so consecutive CORESET PRBs lie in
   different banks whatever the bitmap.

The drain reads the data words in address order, one a cycle. The even RE of
a word goes to lane 0 and the odd RE to lane 1. Weight reads of the lanes have
priority over the weight generator's writes, and the generator waits on a
conflict. Each lane holds the weight of its current and its next PRB, so it
needs a new weight at most once every 4.5 cycles.

An occasion owns all three stores from its first RE to its last LLR beat.

Pipeline and latency
--------------------

The data REs, the estimates, the residuals and, for three symbols, the
partial sums are ready before the final symbol ends. After the last RE of the
final symbol only this chain remains (cycles of ``clk`` as built, for three
symbols):

==============================================================  =======
step after the last RE                                          cycles
==============================================================  =======
RE register and end of symbol                                   2
last PRB's estimate and residual term; the estimator shares
one two-product unit over the three DMRS REs of a PRB           9
normalization and CORDIC vectoring, 1 or 2 iterations a cycle   12
loop update, error and two gain multiplies                      3
phasor of the final symbol, CORDIC rotation                     8
hbar(0) = partial sum + estimate x phasor, round, saturate;
w(0, 0) = conj(hbar(0)) written to the weight store             6
weight taken from the write port into lane 0                    3
lane multiply, port alignment, sum, shift, round, saturate      8
LLR pack and output register                                    at most 3
==============================================================  =======

The bench measures 54 cycles from the last RE to the first beat, against the
62-cycle target. A one-symbol occasion skips the vectoring, loop and rotation
steps.
The bound is specified for a CORESET of at least 6 PRBs (the smallest NR CORESET), with
``llr_ready`` high.

Rates
   The estimator handles one PRB every 12 cycles at most. The weight
   generator forms one PRB (all symbols) every 3 cycles and runs on well into
   the drain. The lanes use a new PRB every 4.5 cycles, so the generator
   stays ahead. With two lanes the drain of a full CORESET takes 3,564 beats,
   and the target is 3,600 cycles (7,200 with one lane). The lane count is
   the package constant ``LANES`` (planned 2, accepted 1 to 2).

Every 16 x 16 multiply is split into registered partial products so that no
stage holds more than one multiplier's carry-save tree and its final adder.

Clocks, resets and test
-----------------------

Clocks
   One tree from ``clk`` reaches every core flop and all 22 SRAM clock pins,
   with insertion at most 350 ps and skew at most 80 ps at SS. The chip tree
   is balanced to 350 ps, so the block's insertion is held close to it,
   at about 330 ps, rather than as low as it will go. ``host_clk`` clocks only
   the register port's host-side registers near the north edge.

Clock tree
   The tree is built by the flow's own script from the floorplan, with the
   same number of stages on every path from the ``clk`` pin to a register:

   * a root buffer beside the pin, at the middle of the south edge, and
     delay cells in front of it that set the insertion;
   * a trunk of about 110 um to the top buffer at the centre of the leaves;
   * three distribution levels of fanout 4, split by register count, each
     buffer (``BUFx12f`` SLVT) at the centre of its group;
   * one leaf cell for every cluster of at most 16 registers within 30 um:
     a copy of the unit's clock gate (``ICGx4`` SLVT) where the registers are
     gated, otherwise a leaf buffer (``BUFx8`` SLVT). Each SRAM clock pin has
     a buffer beside it, fed a level higher up, because the pins lie at the
     outer ends of the channels;
   * delay cells (``BUFx2`` SLVT, about 17 ps) in front of early leaves, up to
     the latest.

   The clock nets route on M6 and M7. The budget by level below comes from
   the stage delays of run R08 after the tree, at SS with placement
   parasitics and the clock wires on M6.

   ====================================  =====  ===============  ============
   level                                 cells  cell delay (ps)  arrival (ps)
   ====================================  =====  ===============  ============
   root delay at the pin                 1      21               23
   root buffer                           1      22               45
   top buffer, after a 110 um trunk      1      35               100
   distribution level 1                  4      36 to 38         166 to 170
   distribution level 2                  16     28 to 36         204 to 226
   distribution level 3                  64     22 to 35         231 to 271
   padding in front of early leaves      1,280  16 to 27         up to 297
   leaf, gate copy or buffer             855    17 to 37         295 to 318
   ====================================  =====  ===============  ============

   The arrival is at each level's output, counted from the pin's edge, and
   the gap between two levels beyond the cell delay is the wire that the
   upper level drives: about 20 ps on the trunk and 30 ps on the legs of
   level 1. SRAM clock pins arrive with the registers (297 to 312 ps against
   296 to 318 ps), so SRAM input hold needs no early clock.

Clock gates
   Each unit's gate (a clock-gating cell behind ``clock_gate``, cloned at
   the leaves of the tree as above) is
   enabled by the unit's own busy state: the estimator during reception, the
   CORDICs and loop while a residual is in flight, the weight generator from
   its first partial sum to its last weight write, and the lanes from one
   cycle before the first weight to the last beat. Every functional gate is
   also open while its domain's synchronized reset is asserted, so that a
   synchronous reset reaches every gated flop. Outside these spans the gate is
   closed. The lane clock is therefore stopped in IDLE, ARMED and RECEIVE
   once the core is out of reset. The test enable is ``scan_en``.

Resets
   Resets are synchronous inside. ``rst_n`` and ``host_rst_n`` each pass a
   two-flop ``reset_sync`` in their own domain, which ``test_mode`` bypasses.
   A reset must be held low for at least 4 cycles of its clock. Control state
   has a reset; datapath registers that are always written before they are
   read have none. What each reset does at the ports is given in the
   interface notes.

Scan
   Every flop is replaced by a scan flop. There are 32 chains (``scan_in``
   and ``scan_out`` are 32 bits wide): chains 0 to 30 hold the ``clk`` flops
   and chain 31 the ``host_clk`` flops, at most 400 flops each, stitched by
   placement. No chain ends on a synchronizer's first stage. The ``shift``
   mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
   10 ns.

Size
----

The plan estimated about 48,000 standard cells. As built, with one combining
lane, the design synthesizes to about 96,600 cells: the synthesized netlist
of run R06 holds 96,555 standard cells, 10,650 of them registers, and the 22
macros. The first synthesis, on an earlier RTL, gave 89,123 cells with one
lane and 104,244 with two (run R01), so ``LANES`` is 1, the count nearer the
estimate. The function is built as this specification gives it. Nothing is
added or left out to move the count, and the drain target for one lane is met
(lanes x drain cycles 7,127).

The weight generator and the lane together make up nearly half of the count.
Their arithmetic is mapped for delay at 904.2 ps, and every 16 x 16 multiply
is split into registered partial products. A synthesis with area-oriented
settings has not been run.

===========================  ======  ======  ======
unit                         cells   share   macros
===========================  ======  ======  ======
``u_weight_gen``             29,116  30.2%
``g_lane[0].u_comb_lane``    17,370  18.0%
``u_dmrs_est``               9,828   10.2%
``u_ctrl_regs``              6,822   7.1%
``u_cordic_vec``             6,535   6.8%
``u_phase_loop``             5,547   5.7%
``u_drain_seq``              5,172   5.4%
``u_cordic_rot``             3,860   4.0%
``u_re_buffer``              2,990   3.1%    14
``u_llr_pack``               2,514   2.6%
``u_gold_seq``               2,076   2.2%
``u_intake``                 1,815   1.9%
``u_est_mem``                1,494   1.5%    4
``u_wgt_mem``                591     0.6%    4
``u_host_port``              515     0.5%
``u_occasion_seq``           255     0.3%
other top-level cells        55      0.1%
total                        96,555  100%    22
===========================  ======  ======  ======

Units are the top-level instances. Synthesis keeps the estimator, the Gold
sequence, both CORDICs, the loop, the weight generator and the lane as
modules of their own, and they are counted whole. The other units are
flattened, so a combinational cell is counted with the unit whose registers
or named nets it drives. The other top-level cells are the reset
synchronizers, the lane's clock gate and a few cells that drive no named net.

The locked configuration plans 96,000 cells, and sign-off's size check allows
1.5 times that for the synthesized netlist. The routed database of R06
holds 100,624 cells without macros, taps and fillers, with the clock tree and
the hold buffers. The floorplan was derived from the scan netlist as built
(see Main sizes).

Floorplan
---------

Data flow runs west to east: RE pins on the west edge, LLR pins on the east.

::

  north: reg_ pins, host_clk, host_rst_n
  +------------------------------------------------------------------------------+
  | intake | est x2 | MY | ch | R0 MY | ch | R0 MY | ch | R0 MY | ch | wgt x2 | lane |
  | gold   | R0     |    |    |       |    |       |    |       |    | MY     | llr  |
  | dmrs   |--------- central channel: write bus, read gather, weights ----------| pack |
  | cordic | est x2 | R180 | ch | MX R180 | ch | MX R180 | ch | MX R180 | ch | wgt x2 |  |
  | loop   | MX     |      |    |         |    |         |    |         |    | R180   |  |
  +------------------------------------------------------------------------------+
  west: re_ pins     south: clk (centre), rst_n, scan_, test_mode     east: llr_ pins

* The 14 data macros form two rows of seven, flush with the north and south
  core edges, pins facing shared vertical channels at least 14 um wide. The
  south row is mirrored so that its read-data pins face the central channel.
* The estimate macros stand two high at the west end of each row, beside the
  estimator, with pins facing west, and the weight macros two high at the east
  end, beside the lane, with pins facing east. Each abuts the first or last
  data macro of its row. The two macros of a stack keep a gap of 1 um, on the
  M4 track grid, because the read-data pins next to their shared edge had no
  clean access where they abutted (four M4 spacing markers in R06).
* Every macro edge abuts a core edge or another macro, lies at least 14 um
  from both, or faces its stacked neighbour across the 1 um gap, which is
  inside both macros' halos and holds no row, so that no short row is left
  without taps.
* The core area comes from 52% utilization of the scan netlist's cells plus
  macros. The core height is the larger of the macro stack (two 84 um rows and
  a central channel of at least 20 um) and the height that gives a 1.6:1
  core, rounded up to the row grid, and the width follows from the area. The
  central channel takes the difference. The outline was fixed at RTL freeze
  (see Main sizes).
* Signals route on M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps (M5
  over the macros to reach their M4 supply pins), sparse M7 straps that join
  M6 to M8, and an M8 and M9 mesh. The block's supply pins are the M9 straps.
  IR drop is judged at the slow corner with sources where the M9 straps cross
  a 25 um grid, with 4 mW per 256x128 and 2.5 mW per 256x64 macro.

Main sizes
~~~~~~~~~~

* Macros: 14 x 16.72 x 84 um plus 8 x 16.72 x 42 um, about 25,280 um2.
* Core height: at least 84 + 20 + 84 = 188 um, on the 0.27 um row grid.
* Core area at 52%: (cells + 25,280 um2) / 0.52. The plan's estimate of 7,400
  to 8,000 um2 of cells gave a core of about 200 x 320 um. The RTL as built
  has about 96,600 cells, and its scan netlist 12,794 um2 of cells with taps.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit bfe61e5. Setup had closed through the clock tree
with the arithmetic units mapped as modules of their own (runs/r05), and that
commit fixes the last fault that a run had found, an unknown state in the
four-state run. The outline is fixed from its scan netlist at 52%
utilization:

==================  =====================  ==========
outline             width x height (um)    area (um2)
==================  =====================  ==========
core                340.74 x 214.92        73,232
die                 342.90 x 217.08        74,437
==================  =====================  ==========

The core is 1.585:1, and the central channel between the macro rows is
46.9 um. Later changes to the RTL go through an ECO.

Verification
------------

* A Python model (``model/``), bit-exact to the fixed-point rules above,
  generates the test cases into ``tests/cases/`` with their expected LLRs and
  loop states.
* The self-checking bench (``tb/``) drives the ports from the cases and
  checks every LLR beat and the range of its LLRs, ``llr_last``,
  ``llr_half``, the registers it reads back and the first-LLR bound in every
  run. It asserts that no lane weight
  read waits. The workload run prints ``FIGURE first_llr_cycles``,
  ``FIGURE drain_cycles`` and ``FIGURE lanes``.
* Own scripts cover a scan shift through every chain, a four-state run in
  which no control output is unknown after reset, clock insertion and skew
  with SRAM pins, hold-buffer area, SLVT share, utilization and the floorplan
  rules.
