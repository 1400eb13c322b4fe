Langkawi-PDCCH interface
========================

The block has three functional interfaces: the RE input from the front end
(west edge), the LLR output to the polar decoder (east edge) and the register
port on the host clock (north edge). This note gives what is seen at each
port and register, which is what the bench checks. The function and the
arithmetic are in the specification.

Ports
-----

=================  ===  =====  ========  =========================================================
port               dir  width  clock     description
=================  ===  =====  ========  =========================================================
``clk``            in   1                core clock, 1105.92 MHz
``rst_n``          in   1      async     core reset, active low
``host_clk``       in   1                register port clock, 245.76 MHz
``host_rst_n``     in   1      async     host-side reset, active low
``re_valid``       in   1      clk       an RE of both ports is offered
``re_ready``       out  1      clk       the block takes it
``re_data0``       in   32     clk       port 0 RE, I in [31:16], Q in [15:0]
``re_data1``       in   32     clk       port 1 RE, same layout
``re_sos``         in   1      clk       first RE of a symbol
``re_first``       in   1      clk       with ``re_sos``: first RE of an occasion
``re_exp0``        in   4      clk       block exponent of port 0, unsigned, read with ``re_sos``
``re_exp1``        in   4      clk       block exponent of port 1, unsigned, read with ``re_sos``
``llr_valid``      out  1      clk       a beat of LLRs is offered
``llr_ready``      in   1      clk       the decoder takes it
``llr_data``       out  32     clk       four LLRs, the oldest in [7:0]
``llr_last``       out  1      clk       last beat of the occasion
``llr_half``       out  1      clk       only [15:0] carries LLRs, [31:16] is zero
``reg_req``        in   1      host_clk  access request
``reg_ack``        out  1      host_clk  access done
``reg_write``      in   1      host_clk  1 for a write
``reg_addr``       in   8      host_clk  word address
``reg_wdata``      in   32     host_clk  write data
``reg_rdata``      out  32     host_clk  read data, held while ``reg_ack`` is high
``scan_en``        in   1      clk       scan shift enable, 0 in function
``test_mode``      in   1      static    bypasses the reset synchronizers, 0 in function
``scan_in``        in   32     clk       scan chain inputs
``scan_out``       out  32     clk       scan chain outputs
=================  ===  =====  ========  =========================================================

Values are two's complement, except the unsigned block exponents. Every
output is driven by a register, except the scan outputs in shift mode, which
come from the last flop of each chain.

RE input
--------

A transfer takes place on a rising edge of ``clk`` where ``re_valid`` and
``re_ready`` are both high. ``re_valid`` may rise and fall at any cycle, and
the data must be held while ``re_valid`` is high and ``re_ready`` low.
``re_ready`` does not depend on ``re_valid`` in the same cycle.

The front end sends every RE of the carrier, 12 P REs a symbol, in subcarrier
order, with ``re_sos`` on the first RE of every symbol. ``re_first`` marks the
first RE of the first symbol of an occasion and is ignored without
``re_sos``. ``re_exp0`` and ``re_exp1`` are read only with ``re_sos``.

``re_ready`` is

* low while the core is in reset,
* high while an occasion is receiving, except after the last RE of a symbol
  while the next symbol's scrambling sequence is still being prepared (which
  only a carrier of fewer than 27 PRBs can cause),
* low in the cycle after an RE that aborts the occasion while another
  occasion is armed,
* otherwise low while an occasion is armed and one of these holds:

  * the previous occasion has not sent its last LLR beat,
  * the occasion before the armed one still has loop updates to make (at
    most 29 cycles after the last RE of its last complete symbol),
  * the armed occasion's first scrambling sequence is still being prepared
    (at most 320 cycles after the latest of the arm's ``reg_ack``, the start
    of the final symbol of the occasion in flight and its abort),

* high in every other case.

An RE taken while no occasion is receiving starts the armed occasion if it
carries ``re_sos`` and ``re_first``. Any other such RE is discarded.

While an occasion is receiving, each transfer is handled in this order:

==================================  ===============================================
transfer                            outcome
==================================  ===============================================
``re_sos`` and ``re_first``         the occasion is aborted (STATUS.err_first), the
                                    RE is discarded
``re_sos``, symbol not complete     the occasion is aborted (STATUS.err_short), the
                                    RE is discarded
``re_sos``, symbol complete         the next symbol starts with this RE
no ``re_sos``, symbol not complete  the RE belongs to the symbol
no ``re_sos``, symbol complete      the RE is discarded (a late ``re_sos``)
==================================  ===============================================

A symbol is complete after its 12 P REs. The occasion's reception ends with the
last RE of its L-th symbol. REs of further symbols (more symbols than
configured) are then taken outside the occasion and discarded. Fewer symbols
than configured end with the next occasion's ``re_first``, which aborts the
occasion. An aborted occasion sends no LLR. Its start-time update of the absolute phase
is kept, and so is the loop update of every symbol that was complete before
the abort, even when the update lands a few cycles after it. An occasion
starts only after the loop updates of the occasion before it, empty or
aborted, have been made.

LLR output
----------

A beat transfers on a rising edge of ``clk`` where ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high, it and the beat's
data stay unchanged until the transfer. ``llr_ready`` may be low for any
number of cycles.

An occasion of L symbols and N CORESET PRBs sends, for each symbol in order,
ceil(9 N / 2) beats. Beat j of a symbol carries its data REs 2j and 2j + 1,
where the data REs of a symbol are numbered in PRB rank order and, within a
PRB, in subcarrier order (k = 0, 2, 3, 4, 6, 7, 8, 10, 11):

===========  ====================================
bits         LLR
===========  ====================================
[7:0]        real part of data RE 2j (bit 0)
[15:8]       imaginary part of data RE 2j (bit 1)
[23:16]      real part of data RE 2j + 1
[31:24]      imaginary part of data RE 2j + 1
===========  ====================================

When 9 N is odd, the symbol's last beat carries one RE: ``llr_half`` is high
and [31:16] is zero. ``llr_last`` is high on the occasion's final beat. Each
LLR is a two's complement byte in -31 to 31, saturated symmetrically to 6 bits
for the decoder's input stage, and is positive for bit 0. The first beat is
valid at most 62 cycles after the transfer of the final symbol's last RE for
a CORESET of at least 6 PRBs, and at most 300 cycles after it for a smaller
CORESET, with ``llr_ready`` held high.

Register port
-------------

The port uses a four-phase handshake on ``host_clk``:

#. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay unchanged while ``reg_req`` is high.
#. The block carries out the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid from that edge and stays unchanged while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``, and the block then lowers ``reg_ack``.
#. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.

Only the request and the acknowledge cross between the clocks, each through a
two-flop synchronizer. With the core out of reset, an access takes about 3
host cycles and 4 core cycles from ``reg_req`` to ``reg_ack``, and at most 8
host cycles, or 18 for the first access after a core reset, counted from the
later of ``reg_req`` and the core's leaving reset; ``reg_ack`` falls at most
8 host cycles after ``reg_req`` falls. Registers are 32 bits at word
addresses. Bits not listed read as 0 and ignore writes. Unlisted addresses
read as 0 and ignore writes.

Registers
~~~~~~~~~

=======  ==========  ======  =========  ================================================
addr     name        access  reset      fields
=======  ==========  ======  =========  ================================================
0x00     CTRL        W       0          [0] arm: 1 copies the staged set into the armed
                                        set and arms the next occasion; reads 0
0x01     STATUS      R/W1C   0          [2:0] state (0 IDLE, 1 ARMED, 2 RECEIVE,
                                        3 FINISH, 4 DRAIN), [3] armed, [4] sequence
                                        ready: the armed occasion's first RE can
                                        start it, [8] err_short, [9] err_first (both
                                        sticky, write 1 to clear), [23:16] occasions
                                        completed, modulo 256
0x02     OCC_CFG     RW      0x1        [1:0] symbols L (0 is taken as 1), [7:4] start,
                                        the symbol number of symbol 0 in the slot,
                                        [14:8] slot number in the frame
0x03     SCRAMBLE    RW      0          [15:0] nid, the DMRS scrambling identity
0x04     CARRIER     RW      0x108      [8:0] prbs P (0 is taken as 1, above 264 as
                                        264), [27:16] crb_start, the common resource
                                        block of carrier PRB 0
0x05     LOOP_GAIN   RW      0x1000     [15:0] kp, [31:16] ki, unsigned, value / 2**15
                             6000
0x06     LLR_SCALE   RW      0x3D       [5:0] offset, signed (reset -3)
0x08+i   BITMAPi     RW      0          i = 0 to 8, bit b is carrier PRB 32 i + b;
                                        bits of PRB 264 and above read 0
0x20     FREQ        RW      0          [15:0] loop frequency f, signed, 2**-16 turn
                                        per symbol
0x21     ABS_PHASE   RW      0          [15:0] absolute phase track, 2**-16 turn
0x22     THETA       R       0          [15:0] theta(1), [31:16] theta(2) of the latest
                                        occasion
0x23     PHI         R       0          [15:0] phi(1), [31:16] phi(2) of the latest
                                        occasion
=======  ==========  ======  =========  ================================================

OCC_CFG, SCRAMBLE, CARRIER, LOOP_GAIN, LLR_SCALE and the bitmap form the
staged set. Reads return the staged values as written. Arming copies the
staged set into the armed set, and the armed set becomes the active set when
the occasion's first RE is taken. THETA and PHI are cleared when an occasion starts and
written as its loop updates are made. Fields that the specification does not
give a meaning for out of range (a start of 14 or 15, a slot above 79) are
used as written.

Occasion sequence
-----------------

=========  ===========================================================
state      meaning
=========  ===========================================================
IDLE       nothing armed, nothing in flight
ARMED      an occasion is armed, nothing in flight
RECEIVE    the active occasion is taking its REs
FINISH     reception has ended, the first LLR beat is not yet offered
DRAIN      LLR beats are leaving
=========  ===========================================================

After the transfer of the last beat the state is ARMED if an arm is pending
and IDLE otherwise, and the completed count goes up by one. An occasion with
an empty CORESET (N = 0) receives its symbols and then completes without a
beat. It completes within 100 cycles of its last RE. The armed flag is
independent of the occasion in flight, so the host can arm the next occasion
at any time.

STATUS and ``re_ready`` show an event of the sequence at the ports within 6
cycles of it.

Requests that meet
------------------

===============================================  ===========================================
case                                             outcome
===============================================  ===========================================
staged register written during an occasion       only a later arm sees the value
arm during RECEIVE, FINISH or DRAIN              the occasion in flight keeps its active set;
                                                 the new armed set waits for the next
                                                 ``re_first``
second arm before the occasion's first RE        the last arm wins; the sequence is prepared
                                                 again, with ``re_ready`` low as given under
                                                 RE input
arm in the same cycle as an occasion start       the occasion starts with the earlier armed
                                                 set; the new arm stays pending
write of FREQ or ABS_PHASE in the same cycle as  the host's value is kept
a loop update of that register
read of FREQ, ABS_PHASE, THETA or PHI during an  the value before or after the update, never
update                                           a mix of the two
STATUS write 1 to an error bit in the cycle the  the bit stays set
error is raised again
===============================================  ===========================================

The order of any other two requests does not change the outcome.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain. The
synchronizer's output resets the port registers (``re_ready``, ``llr_valid``,
``llr_last`` and ``llr_half`` in the core, ``reg_ack`` on the host side), and
one more register gives the reset of the rest of the domain, which therefore
follows one cycle later. Rising edges of the domain's clock are counted from
the pin's change, the first edge after it being edge 1:

==============  =====================================  ==========================
pin             port registers                         rest of the domain
==============  =====================================  ==========================
falls           low from edge 3                        enters reset on edge 3, at
                                                       reset values from edge 4
rises           released on edge 2, high at the         leaves reset on edge 3
                earliest from edge 3
==============  =====================================  ==========================

A port is therefore low in every cycle in which the logic behind it is in
reset. A reset pin must stay low for at least 4 cycles of its clock.

At power-up both pins must be low, and ``rst_n`` may rise only after
``host_rst_n`` has been low for at least 4 cycles of ``host_clk``. The core
samples the host side's request register, which holds no defined value until
the host reset has acted. Once that is met, the two pins may rise in either
order. A request in the first host cycle after the later of the two rises is
carried out once.

``rst_n`` (core)
   While the core is in reset, ``re_ready``, ``llr_valid``, ``llr_last`` and
   ``llr_half`` are low and every core register is at its reset value. An
   occasion in flight is lost and the armed set is cleared, so the host must
   program and arm again. The loop state, the position reference and the
   counters are cleared. A register request that arrives, or is in flight,
   while the core is in reset waits and is carried out after the core leaves
   reset, on the reset values (a request whose ``reg_ack`` the host had not
   yet seen is carried out again). An acknowledge already on its way when
   ``rst_n`` falls can still raise ``reg_ack`` on the first three edges of
   ``host_clk`` after the fall, with the read data from before the reset.
   Such a request, and one whose ``reg_ack`` rose less than one host cycle
   before the fall, is carried out again after the reset, so a write still
   holds; one whose ``reg_ack`` rose one to two host cycles before the fall
   may be carried out again. An RE offered in the first cycle after
   ``rst_n`` rises is held by ``re_ready`` low and taken once ``re_ready``
   rises. The host side is not affected.

``host_rst_n`` (host side)
   While the host side is in reset, ``reg_ack`` is low and no request is
   taken. The core state, registers and
   occasions are kept. A request in flight when ``host_rst_n`` falls may or
   may not be carried out; the host must issue it again. ``reg_rdata`` has no
   reset and holds its last value. After the reset the block takes a new
   request once the core has finished the handshake of the interrupted one,
   so a request in the first cycle after the reset is carried out exactly
   once.

Test
----

``scan_en`` and ``test_mode`` are 0 in function. In scan shift both are 1 and
each of the 32 chains shifts from ``scan_in[i]`` to ``scan_out[i]`` on its
clock (chains 0 to 30 on ``clk``, chain 31 on ``host_clk``). Scan flops have
only an inverted output on this kit, so a chain may invert the shifted data;
the order and polarity of every chain are written by the flow with the
netlist.
