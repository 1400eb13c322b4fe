Langkawi-PDCCH verification
===========================

The top-level bench ``langkawi_pdcch_tb`` (``tb/``) drives the block only at
its ports and checks what the interface notes (Langkawi-PDCCH interface)
state there. It was written from the specification and the interface notes,
not from the RTL, and it never reaches inside ``dut``. Every expected value
comes from the reference model, whose case generator (``model/gen_cases.py``)
writes one folder per run under ``tests/cases/``. The bench holds no
arithmetic of its own.

Structure
---------

One command thread reads the case's command stream in order and hands work to
the drivers. The drivers and monitors run on their own clock edges.

* ``clk`` takes its period from ``+period_ns`` (0.9042 ns by default) and
  ``host_clk`` runs at 4.069 ns, started 1.371 ns in so that the two clocks
  have no fixed phase.
* The RE driver keeps a queue of REs and offers them in order. With
  ``+re_stall=P`` it drops ``re_valid`` in P% of the cycles, also while an RE
  is offered and not yet taken, which the interface allows. The data pins
  carry noise in those gaps, so a design that samples them without
  ``re_valid`` fails.
* The LLR checker pulls ``llr_ready`` low in P% of the cycles with
  ``+llr_stall=P`` and compares every beat it takes with the next expected
  beat.
* The host driver runs the four-phase handshake on ``host_clk`` and checks
  the read data of each ``REG_READ``.
* A monitor in each clock domain checks the reset behaviour and the handshake
  rules at every edge.
* ``+seed=N`` seeds the stall patterns, which come from the bench's own
  generator and are the same on every simulator.
* At power-up both reset pins are low for 6 host cycles. By default
  ``host_rst_n`` rises first and ``rst_n`` at the next ``clk`` edge. With
  ``+power_up=core_first``, ``rst_n`` rises first and ``host_rst_n`` 20 host
  cycles later, while the core is already out of reset. Any other value fails
  the run at once.

The command thread changes inputs 1 ps after the clock edge. Verilator turns a
non-blocking assignment in an initial block into a blocking one, which would
race with the design's sampling.

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the
reason at the first fault.

Case format
-----------

A run is selected by ``+test=NAME`` and reads ``tests/cases/NAME/cmd.hex``
(one 128-bit word a line) and ``tests/cases/NAME/llr.hex`` (one 64-bit word a
line) with ``$readmemh``. Both end with a line of ``f`` digits that fills the
word. The bench first reads every line as text and fails on anything but one
word of hex digits, because ``$readmemh`` takes x and z digits as zero and
cuts words that are too long without a warning. ``about.txt`` beside them
describes the case and is not read.

The opcode of a command is in [127:120].

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - code
     - command
     - fields and action
   * - 0x01
     - REG_WRITE
     - [39:32] address, [31:0] data. Blocks until ``reg_ack`` has fallen.
   * - 0x02
     - REG_READ
     - [39:32] address, [31:0] expected value, [95:64] mask. Blocks, and
       fails unless the read data equals the expected value under the mask.
   * - 0x03
     - RE
     - [31:0] ``re_data0``, [63:32] ``re_data1``, [64] ``re_sos``, [65]
       ``re_first``, [66] mark, [67] prompt, [71:68] ``re_exp0``, [75:72]
       ``re_exp1``. Queued without blocking. The mark is set on the last RE
       of an occasion's final symbol. The prompt bit is set on an RE that
       must be taken in the cycle it is offered.
   * - 0x04
     - RE_WAIT
     - Blocks until every queued RE has been taken.
   * - 0x05
     - LLR_WAIT
     - Blocks until every expected beat of occasions up to tag [47:40] has
       been checked, and fails after [31:0] cycles of ``clk``.
   * - 0x06
     - IDLE
     - Waits [31:0] cycles of ``clk``.
   * - 0x07
     - CORE_RESET
     - Holds ``rst_n`` low for [31:0] cycles of ``clk`` (at least 4). The
       remaining beats of occasion [47:40] are dropped when ``rst_n`` rises
       (0xff drops none). The RE queue is kept. With [32] set, the reset cuts
       the next command, which must be a register command: ``rst_n`` falls
       [63:48] ``clk`` edges after its ``reg_req`` rises.
   * - 0x08
     - HOST_RESET
     - Holds ``host_rst_n`` low for [31:0] cycles of ``host_clk`` (at least
       4). The next command starts in the first host cycle after it. [32]
       marks a held reset, which must follow a register command.
   * - 0x09
     - FIRST_REG
     - The next register command raises ``reg_req`` in the first
       ``host_clk`` cycle after the latest release of either reset. The run
       fails if that cycle has already passed.
   * - 0x0a
     - DONE
     - Waits for the RE queue and every expected beat, watches 500 more
       cycles for stray beats, prints the figures and ends the run.
   * - 0x0b
     - TEST_MODE
     - Drives ``test_mode`` with [0] from the next ``clk`` edge. Cases
       change it only while both reset pins are high.
   * - 0x0c
     - EITHER
     - Follows a REG_READ directly and gives a second value [31:0] under the
       read's mask. Rule [33:32] says which one the read must return: 0 either
       of them, 1 the read's own value unless the host saw the access cut by
       the latest core reset acknowledged before ``rst_n`` fell, and this
       value if it did, 2 (only on a cut read) as 1, and either value if
       ``reg_ack`` was seen by the fourth host edge after the fall.
   * - 0x0d
     - BACKGROUND
     - The next register command runs beside the command thread, which goes
       on once ``reg_req`` has risen. Every later command but RE, RE_WAIT and
       IDLE first waits for the access to complete. The bench prints the
       ``clk`` edge, counted from the rise of ``reg_req``, that takes the next
       RE.
   * - 0x0e
     - HOLD_LAST
     - Holds ``llr_ready`` low for the final beat of occasion [47:40], which
       must not have been taken yet. The next REG_READ waits until that beat
       is offered and raises ``reg_req``. ``llr_ready`` rises with the
       ([31:0] + 1)th ``clk`` edge after ``reg_req`` rose, so the beat
       transfers at the ([31:0] + 2)th. Only RE, RE_WAIT, IDLE and REG_WRITE
       may come between.

A register command that is directly followed by HOST_RESET is cut by that
reset two host cycles after ``reg_req`` rises, whether or not it has been
acknowledged. Its read data is not checked, and the case must not depend on
whether it took effect. A held reset instead falls in the host cycle after
``reg_ack`` is seen high, with ``reg_req`` still high, and ``reg_req`` falls
one host cycle before the release. That access is complete, so its read data
is checked.

A register command cut by a core reset runs the handshake as usual while the
reset falls and is released on its own schedule. The host side notes whether
it saw ``reg_ack`` high at a host edge before ``rst_n`` fell and, if not, at
which host edge after the fall. The interface notes (Resets) let an
acknowledge that was already crossing raise ``reg_ack`` on the first three
host edges after the fall. The bench samples the pins before each edge, so it
sees such an acknowledge by the fourth edge, and a later ``reg_ack`` while
``rst_n`` is still low fails the run. The model gives the value that the access reads
when it is carried out after the reset and, in the EITHER word, the value
before it. A cut write is carried out after the reset in the model, and the
next read of the register carries the other outcome in an EITHER word of
rule 1. The model rejects a case that leaves such an outcome open past the
next command that is not a register access or IDLE.

A background access may land anywhere among the REs queued after it, so the
model rejects a case in which one of those REs meets no occasion receiving.
Where a held last beat is read, the model gives the value after the transfer
and, in the EITHER word, the value before it, with STATUS in DRAIN.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of an llr.hex word
     - field
   * - [31:0]
     - ``llr_data``
   * - [32]
     - ``llr_last``
   * - [33]
     - ``llr_half``
   * - [47:40]
     - occasion tag, 0 to 254, never falling from one line to the next

All other bits are zero, and a half beat has zero in [31:16]. The bench
rejects a file that breaks these rules.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - plusargs
     - what the run covers
   * - ``+test=workload``
     - Two full occasions back to back (264-PRB carrier, every PRB in the
       CORESET, 3 symbols). Prints the three figures and gives the activity
       for power. It never writes ``LLR_SCALE``, so both occasions run at the
       reset offset, and it fails unless their mean LLR magnitude lies in
       7.6 to 16.8 (specification, Combining and LLRs).
   * - ``+test=stalls +re_stall=30 +llr_stall=30 +seed=1``
     - A full occasion and a 2-symbol occasion under random ``re_valid`` gaps
       and ``llr_ready`` lows, the second queued behind the first drain.
   * - ``+test=partial``
     - 1-symbol and 2-symbol occasions, odd N, bitmap gaps of multiples of
       four PRBs, carriers down to 32 PRBs, non-zero ``crb_start``, N = 1
       and an empty CORESET.
   * - ``+test=backtoback``
     - Four occasions that carry the loop state under a frequency drift, arms
       during RECEIVE and during DRAIN, a second arm before the first RE, and
       readback of FREQ, ABS_PHASE, THETA and PHI.
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-RECEIVE and in mid-DRAIN, an access and an RE in
       the first cycle after each, then a full occasion.
   * - ``+test=host_reset``
     - ``host_rst_n`` alone during an access and during an occasion, which
       must finish unharmed, and an access in the first host cycle after.
       Three held resets, one with ``test_mode`` at 0 and two with it at 1,
       in which ``reg_ack`` must fall while ``reg_req`` is still high.
   * - ``+test=extremes``
     - Exponents 0 and 15 with the ports differing, inputs at full scale,
       LLR saturation, a negative LLR shift, a shift above 47 and zero input.
       A full 264-PRB CORESET at offset -32 puts every LLR of its occasion at
       31 or -31, and the run fails unless it takes LLRs at both bounds.
       Phase steps of +0.2 and -0.35 turn a symbol, with FREQ written to
       match, put theta(1) and theta(2) in all four quadrants of the phasor.
       Slot 100 and then slot 2 move the position reference by more than
       1120 symbols each way, the first with N = 2.
   * - ``+test=protocol``
     - Early ``re_sos``, ``re_first`` during RECEIVE, a late ``re_sos``, more
       symbols than configured, REs while nothing is armed, and the STATUS
       error bits with their clearing.
   * - ``+test=registers``
     - Reset value and every field of every register, unmapped addresses,
       CTRL reading 0, and the W1C bits.
   * - ``+test=registers +power_up=core_first``
     - The same case with the reset pins released in the opposite order, so
       that the first access comes in the first host cycle after
       ``host_rst_n`` rises, with the core idle.
   * - ``+test=handshake``
     - A read and a write of CARRIER cut by a core reset of 9 cycles at each
       of 0 to 43 cycles after ``reg_req`` rises. Then thirty 1-symbol
       occasions whose last beat is held while STATUS is read, the beat
       transferring 2 to 11 cycles after ``reg_req`` rises (three times each,
       since the host clock meets ``clk`` at two phases). STATUS must show
       DRAIN with the old count or the next state with the new count.
   * - ``+test=sequence``
     - The armed occasion's first RE in the cycle after an RE that aborts the
       occasion in flight, with and without ``re_first``, in symbols 0, 1 and
       the final one, on 3-PRB and 40-PRB carriers. A 1-symbol occasion right
       after an empty 2-symbol or 3-symbol occasion and after an aborted one,
       with THETA and PHI read after it. Then 22 occasions on a 34-PRB carrier
       whose symbol 1 starts late, each with the next occasion armed in the
       background 10 to 12 cycles before that symbol's first RE is taken.

Every occasion but the workload run's programs its own ``LLR_SCALE``. One that
needs no particular offset is run at -3, the reset value, which gives a mean
LLR magnitude of 7.6 to 16.8; where every LLR lay at 31 or -31, the bench would compare only
the signs and miss faults in the lane's arithmetic. The workload run writes no
``LLR_SCALE`` at all, so that a wrong reset value shows in its beats and in its
level. Every run prints the mean LLR magnitude of the beats that it took; on
2026-12-23 the workload run printed ``Mean LLR magnitude 12.04 over 28512
LLRs, every occasion at the reset LLR_SCALE offset``, and the model's note in
``tests/cases/workload/about.txt`` gives 12.0. The extremes run uses its own
offsets (-32, -5 and 31). In the backtoback run the first of the two arms
before occasion 3 programs -7, which the second arm must replace.

Checks at the ports
-------------------

* Every byte of a beat that is taken must lie in -31 to 31. This is checked
  before the comparison below, so that a saturation at the wrong bound is
  reported as such. Each run prints how many LLRs it took at 31 and at -31.
* Every beat that is taken equals the next expected beat in all 34 bits
  (data, ``llr_last`` and ``llr_half``). A beat when none is expected fails.
* Once ``llr_valid`` is high and the beat is not taken, ``llr_valid`` and the
  beat stay unchanged until the transfer, except when ``rst_n`` is low.
* An RE with the prompt bit must be taken at every edge at which it is
  offered. The generator sets the bit where the interface notes leave
  ``re_ready`` no choice: while an occasion is receiving and the current
  symbol is not complete (at a symbol's end too, on a carrier of 27 PRBs or
  more), and while no occasion is receiving and none is armed. The bit stays
  clear where the command stream leaves the state open. That is every RE
  still queued at a core reset, every RE queued after a reset until a
  register access or an idle of at least 8 cycles, and, for an arm written
  while REs are queued, every queued RE from the first that does not meet an
  occasion receiving. After either event the REs queued behind stay clear
  until the queue has drained.
* In runs with ``llr_stall`` at 0, the first cycle with ``llr_valid`` high
  after a marked RE must come at most 62 cycles after that RE's transfer. We
  count clock edges from the transfer edge to the first edge that samples
  ``llr_valid`` high, so a beat offered right after the transfer counts as 1.
* ``re_ready``, ``llr_valid``, ``llr_last`` and ``llr_half`` are low while
  the core is in reset and for two cycles after ``rst_n`` rises.
* ``reg_ack`` is low while ``host_rst_n`` is low and for two host cycles
  after it rises, and ``reg_rdata`` keeps its value during the host reset.
  The same allowance of three edges is kept with ``test_mode`` at 1, where
  the pin reaches the logic without the synchronizer.
* ``reg_ack`` rises only while ``reg_req`` is high and falls only after
  ``reg_req`` has fallen, and ``reg_rdata`` stays unchanged while ``reg_ack``
  is high. After an access cut by a host reset, an acknowledge without a
  request is allowed until the next handshake completes.
* An access cut by a core reset is acknowledged by the fourth host edge after
  ``rst_n`` falls or after ``rst_n`` has risen, and its read data and the register's value
  afterwards follow the rules above.
* Register reads match the model under the case's mask.
* A watchdog fails the run when no RE, beat, register access or command has
  moved for 20,000 cycles, and any run fails after 5,000,000 cycles.

The interface notes (Resets) have the outputs low while the reset pin is low.
A reset reaches the logic through a two-flop synchronizer and then the output
registers, so we start the check at the fourth edge that samples the pin low.
A beat or an RE that is taken in the first three edges is still checked or
consumed as usual.

Figures
-------

The bench prints the figures that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - line
     - value
   * - ``FIGURE first_llr_cycles N``
     - worst first-LLR count of the run, in every run that measured one with
       ``llr_stall`` at 0
   * - ``FIGURE drain_cycles N``
     - cycles from the first to the last beat, inclusive, of a full 264-PRB
       3-symbol occasion with ``llr_ready`` high (the worst of the run)
   * - ``FIGURE lanes N``
     - the package constant ``LANES``

The workload run fails if it measured no first LLR or no full drain, so its
figures are always there. The locked goals are the first-LLR bound and
``drain_cycles`` times ``lanes`` at most 7,200.

Memory models
-------------

``tb/models/fakeram_256x128.v`` and ``tb/models/fakeram_256x64.v`` replace
the kit's fakeram models, with the same module and port names. A write
replaces the word, where the kit's model ORs it into the old one. A read
returns the word one cycle later, and a read in the cycle of a write to the
same row returns the old word. On a cycle without ``ce_in``, ``rd_out`` keeps
its value, where the kit's model drives X. An unknown enable or address spoils
the whole array in a four-state simulator, as in the kit's model.

Running the bench
-----------------

Sign-off builds the bench with Verilator, together with the models of the
kit's cells and of the SRAM macros, and runs every run listed in
``design.json``::

    signoff run signoff/langkawi_pdcch.toml --only design,bench

A single run can then be repeated from the project's root with the program
that it built. The command of each run lies beside its log in
``build/signoff/langkawi_pdcch/bench/``::

    build/signoff/langkawi_pdcch/bench/obj/bench +test=stalls +re_stall=30 +llr_stall=30 +seed=1 +period_ns=0.9042

Model self-checks
-----------------

``make ci-model`` runs the model's unit tests in ``tests/model/`` and checks
that ``model/gen_cases.py`` still writes the committed cases. For the LLRs
they check that

* ``llr_scale`` gives 31 and -31 at the edges of rounding and of a negative
  shift, and over 20,000 random sums and shifts stays in -31 to 31 and takes
  every value in it,
* the reset value of ``LLR_SCALE`` reads 0x3D, an offset of -3,
* every LLR byte of every case lies in -31 to 31, and all 1,188 beats of the
  extremes run's full-CORESET occasion carry only 31 and -31,
* a three-symbol occasion at 25 dB SNR at the reset offset has a mean LLR
  magnitude of 7.6 to 16.8 with no LLR at the bound (9.02 at -3). Release
  1.2's reset value of -7 gave 31.0, every LLR at the bound, and the test ran
  as an expected failure until release 1.3 corrected the reset value.

For the commands whose outcome depends on timing they check that

* an RE with ``re_sos`` that aborts the occasion in flight, with or without
  ``re_first``, lets the armed occasion start on the very next RE,
* THETA and PHI read 0 after a 1-symbol occasion that follows an empty one,
  and FREQ keeps its value,
* a read cut by a core reset gives the reset value and, for EITHER, the value
  before, a cut write is carried out after the reset and leaves the reset
  value as the other outcome, and a case without the EITHER word or with the
  outcome left open is rejected,
* a read at a held last beat gives IDLE with the new count and, for EITHER,
  DRAIN with the old one, and
* a background arm is rejected where an RE queued after it meets no
  occasion, and accepted once an LLR_WAIT comes between.

A damaged EITHER word (its value, its rule or the word itself missing) makes
``check_case`` report the handshake case.

Checks on bad inputs
--------------------

Each new check was run once on an input that it must reject, on 2026-12-23,
in a folder outside the checkout. The bench runs used a Verilator build of
``tb/langkawi_pdcch_tb.sv`` with the RTL of ``design.json``, the SRAM models
in ``tb/models/`` and ``tests/power/icg_model.sv``, as the power-rule check
builds it, and the program was run from a folder holding the cases.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - bad input
     - what failed
   * - ``comb_lane`` saturating at 127 and -127, as in release 1.1, run
       ``+test=extremes``
     - ``BENCH FAIL LLR 127 in byte 0 of beat 0 of occasion 3 at cycle 11095
       lies outside -31 to 31``. The other nine runs passed, since their LLRs
       stay below 31.
   * - the RTL of release 1.1 (saturation at 127 and reset offset -5), run
       ``+test=registers``
     - ``BENCH FAIL cmd.hex line 7: register 0x06 read 0000003b, expected
       00000039 under mask ffffffff``
   * - the extremes case written by a copy of the generator with offsets 0
       and -3 in place of -32 and -5, run ``+test=extremes`` on the current
       RTL
     - ``LLRs at the bounds: 0 at 31, 0 at -31`` and ``BENCH FAIL the
       extremes run took no LLR at 31 or none at -31``. The same case made
       ``test_extremes_reach_both_bounds`` fail.
   * - a copy of the model with 8-bit LLRs, its cases written again
     - ``test_llr_bound`` (127 != 31), ``test_negative_llr_shift``
       (-127 != -31), ``test_cases_fit_the_bench`` (127 not less than or
       equal to 31) and ``test_extremes_reach_both_bounds`` failed
   * - a copy of the model with the reset value 0x3B
     - ``test_reset_values`` failed (59 != 57 at address 0x06)
   * - the RTL of release 1.2 (reset offset -7) with release 1.3's cases, all
       runs
     - ``+test=workload``: ``BENCH FAIL LLR beat 0 of occasion 0 (llr.hex line
       1) at cycle 10502: got data 1fe11fe1 ..., expected data 10ef0ff0``;
       both ``+test=registers`` runs: ``register 0x06 read 00000039, expected
       0000003d``
   * - model, cases and RTL all at -7, so that the beats agree and only the
       level is wrong, run ``+test=workload`` (again on 2026-12-24 with the
       bound at 7.6 to 16.8)
     - ``BENCH FAIL the workload run's mean LLR magnitude at the reset
       LLR_SCALE offset lies outside 7.6 to 16.8``, after ``Mean LLR
       magnitude 31.00 over 28512 LLRs``

The handshake and sequence runs break rules at the ports that the RTL of
release 1.3 does not meet, so that RTL was their bad input, on 2026-12-24.
Each part of the two cases was also written alone by a copy of the
generator, and run with the program that sign-off had built, because a run
stops at its first fault.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - part, on the RTL of release 1.3
     - what failed
   * - ``+test=handshake``: a read of CARRIER cut by a core reset
     - ``BENCH FAIL cmd.hex line 57: register 0x04 read 00000000, expected
       00000108 or 00ab0085 under mask ffffffff, rst_n fell 6 cycles after
       reg_req and reg_ack came at host edge 4 after``. Delays 0 to 5 passed
   * - writes of CARRIER cut by a core reset, alone
     - ``BENCH FAIL cmd.hex line 33: register 0x04 read 00000108, expected
       00ab0082 under mask ffffffff``, the read after the write cut 6 cycles
       after ``reg_req``
   * - STATUS read at a held last beat, alone
     - ``BENCH FAIL cmd.hex line 684: register 0x01 read 00090009, expected
       000a0009 or 0009000c under mask ffffffef``, the new state with the old
       count, with the beat transferring 5 cycles after ``reg_req`` rose
   * - ``+test=sequence``: the armed occasion's first RE right after an RE
       with ``re_sos`` that aborts symbol 1
     - ``BENCH FAIL re_ready is low for the RE of cmd.hex line 79, which must
       be taken at once, at cycle 2246``. The first RE was taken and
       discarded, and the second found ``re_ready`` low
   * - the same after an abort by ``re_sos`` and ``re_first`` in symbol 1, in
       the final symbol of a 40-PRB occasion, and by ``re_sos`` in symbol 0,
       each alone
     - the same message at lines 79, 617 and 237
   * - a 1-symbol occasion after an empty one, alone
     - ``BENCH FAIL cmd.hex line 76: register 0x22 read 000028f3, expected
       00000000 under mask ffffffff``
   * - arms in the background before a late symbol 1, alone
     - ``%Error: /work/wt-tb/rtl/occasion_seq.sv:234: Verilog $stop`` after
       the assertion failed in ``u_occasion_seq``, on the second occasion,
       whose arm's ``reg_req`` rose 11 cycles before the RE was taken

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - result
     - run
   * - bench
     - all 12 runs pass on release 1.3's RTL. First LLR 54 cycles, drain
       7,127 cycles, one lane. The workload run's mean LLR magnitude at the
       reset offset is 12.04
     - ``make signoff`` of R14 (release build), signoff 1.6d, 2026-12-24
   * - bench on the RTL before the port repairs
     - the first 10 runs pass and ``handshake`` and ``sequence`` fail, as
       they must. The bench item took 11 to 14 s with its build
     - ``signoff run signoff/langkawi_pdcch.toml --only design,bench``,
       signoff 1.6d, 2026-12-24
   * - gate simulation
     - all 12 runs pass on the synthesized and the final netlist, from three
       random starts and from all ones (24 items)
     - ``make signoff`` of R14
   * - coverage
     - lines 99.9% (1,822 of 1,824), branches 99.6% (778 of 781), against
       90%
     - ``make signoff`` of R14
   * - mutants, all
     - 23 of 30 caught, against 26. The seven survivors are the first eight
       rows below except ``weight_gen``, whose mutant the command set aside
       by its own rule and drew again
     - ``signoff run signoff/langkawi_pdcch.toml --only mutants -j 3``,
       signoff 1.6d, 2026-12-24
   * - mutants, control
     - 18 of 20 caught and one proved equivalent (``occasion_seq``, the
       ``occ_abort`` match in the logic of ``done``), against 14. The
       survivors are the ``intake`` and ``dmrs_est`` rows below
     - the same run
   * - bench sweep, ``LANES`` = 1
     - all 12 runs pass at each of 81 host clock phases (972 runs)
     - ``make check-phases``, 2026-12-24
   * - bench sweep, ``LANES`` = 2
     - all 12 runs pass at each of 81 host clock phases (972 runs); the
       workload run's drain takes 3,568 cycles
     - ``make check-lanes2``, 2026-12-24
   * - model self-checks
     - 58 of 58 tests pass, the level test at the reset offset among them,
       and the cases match their generator
     - ``make ci-model`` and ``python3 model/gen_cases.py --check``,
       2026-12-24

Known misses
------------

None in the model or the bench. Release 1.2's miss, a mean LLR magnitude of
31.0 at its reset offset of -7, is corrected in release 1.3 (offset -3).

Not checked here
----------------

* That no lane weight read waits is internal to the design and is left to an
  assertion in the RTL. The drain figure shows a stall only as lost cycles.
* That ``re_ready`` does not depend on ``re_valid`` in the same cycle is a
  matter of structure. The bench only sees registered outputs.
* Verilator has two states, so unknown values are not seen. The four-state
  run after reset and the scan shift simulation are separate scripts.
* The power rules of the specification that are internal to the block (the
  lane clock is stopped in IDLE, ARMED and RECEIVE, and no macro is enabled
  while the core is in reset) do not show at a port, and sign-off does not
  let its bench reach inside the design. The power-rule check below checks
  them on four bench runs with monitors inside the design.

Mutants without a test
----------------------

These survivors of the mutants check change nothing that a test at the ports
or the registers can see. Most guard against a case that the design's own
pacing rules out, and we answer them with no test. Three break an internal
power rule of the specification (Memories, Clock gates). The power-rule check
below answers those three from inside the design.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - mutant
     - what it changes
     - why the ports do not show it
   * - ``drain_seq``: weight check of the odd RE stuck at 1 (one lane)
     - the odd RE of a word that straddles two PRBs goes without waiting for
       the next PRB's weight
     - rank 1's weight reaches the hold register a cycle before the first
       straddling word needs it, and every later rank earlier still, because
       the generator forms a rank every 3 cycles and the lane uses one every 9.
       No input order or stall delays those writes
   * - ``drain_seq``: ``~next_valid_q`` of the current-weight read at a shift
       inverted
     - a shift reads the new current weight again although it is held, and a
       needed read comes one cycle later
     - the read returns the same word, and the next weight is needed at least
       four words later. The only read that the unchanged design makes there
       is of the target after the final symbol, which is never used
   * - ``drain_seq``: rank bit 5 of ``cur_target_q`` stuck at 0
     - the current weight's target loses 32 from ranks 32 to 63, 96 to 127,
       160 to 191 and 224 to 255 in the write snoop, the read return and the
       read of the current weight
     - the target is used only while the current hold register is empty,
       which happens for rank 0 alone (from the start until the first weight,
       and after the final shift). Every later weight is held as the next one
       at least 3 cycles before its shift, because the generator writes a rank
       every 3 cycles, the lane takes one every 9, and the read of the next
       weight is back 5 cycles after the shift before, with shifts at least 8
       cycles apart. Coverage shows that the read of the current weight
       (``hold_cur``) is never made
   * - ``ctrl_regs``: third stage of the PRB count's last-word flag inverted
     - the armed set's PRB count is flagged ready about 12 cycles early
     - the start also waits for the first symbol's scrambling sequence, which
       takes at least 25 cycles after the arm, and the count is done by then
   * - ``wgt_mem``: reset value of bank 3's enable stuck at 1
     - bank 3 is enabled while the core is in reset, against the rule in
       the specification (Memories)
     - the read gather takes only requested reads, and every weight is
       written in its occasion before a lane reads it
   * - ``weight_gen``: ``count[1]`` stuck at 1 in the partial-sum counter's
       count + 2
     - the count is wrong after two partial sums written in consecutive
       cycles
     - partial sums leave the engine 3 cycles apart, and the estimator holds
       a bank of the estimate store for one cycle at a time, so two are never
       written back to back
   * - top: ``port_rst`` stuck at 1 in the lane clock gate's enable
     - the lanes are clocked in every cycle, against the rule in the
       specification (Clock gates)
     - idle lanes only shift their cleared valid bits
   * - ``drain_seq``: ``lanes_on_q`` stuck at 1
     - the lanes are clocked in every cycle, against the same rule
     - as above
   * - ``intake``: odd half of the data word loaded in every cycle
     - the unused half of a symbol's half-full last word
     - that half never reaches an LLR
   * - ``occasion_seq``: the RECEIVE match of the case stuck at 1 in the
       logic of ``done``
     - outside RECEIVE and DRAIN, an ``rx_done`` with an empty CORESET would
       complete the occasion
     - ``rx_done`` rises only in RECEIVE, at least 12 RE transfers after the
       start moved the state there. The command proved this mutant
       equivalent on the RTL of release 1.1 (its mutants check on a checkout
       of 3f5a342, 2026-12-23), and its proof no longer ends within the time
       limit on the current RTL
   * - ``dmrs_est``: port 1 alignment of the residual term loaded in every
       cycle
     - the alignment follows the current symbol instead of being held from
       the PRB's last DMRS RE
     - the symbol cannot change in the two cycles before the term uses it,
       because DMRS REs are at least four REs apart and an occasion start
       clears the terms in flight

Power-rule check
~~~~~~~~~~~~~~~~

``make check-power-rules`` (``scripts/check_power_rules.sh``) builds the
bench with Verilator under a top of its own, ``power_rules_tb`` in
``tests/power/``. It instantiates ``langkawi_pdcch_tb`` unchanged, with the
same SRAM models and a model of the clock gate cell, and adds two monitors
that reach into ``dut``:

* At every ``clk`` edge after one that sampled ``rst`` high, ``ce_in`` of
  all 22 macros must be low. The first edge in reset is not checked, because
  the enables are registered and still hold the value of the cycle before.
* At every ``clk`` edge in IDLE, ARMED or RECEIVE with ``port_rst`` and
  ``rst`` low, ``u_lane_gate`` must have its enable and test enable low.

It runs the bench's ``workload``, ``backtoback``, ``core_reset`` and
``stalls`` runs with their ``design.json`` plusargs. A violation is printed
as ``POWER FAIL at T ns:`` with the signal and the state. A run fails on any
violation, on a bench failure, and when a monitor never sampled the core at
its reset values or in any of the three states. The build and the four runs
take about 8 s.

``make check-power-rules-bad`` applies each mutation with a sed script from
``tests/cases/power/`` to a copy of the RTL under ``build/power/``, checks
that the file changed, and expects the check to fail with its rule's
message. The three runs take about 25 s.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - mutation
     - sed script
     - expected message
   * - ``wgt_mem``: bank 3's enable resets to 1
     - ``wgt_bank3_reset_enable.sed``
     - ``u_wgt_mem.g_bank[3].u_ram.u_macro.ce_in is high while the core
       registers hold their reset values``
   * - top: ``port_rst`` in the lane gate's enable replaced by 1
     - ``lane_gate_reset_term.sed``
     - ``u_lane_gate.enable 1, test_enable 0 in IDLE``
   * - ``drain_seq``: ``lane_clock_enable`` tied to 1
     - ``lanes_on_stuck.sed``
     - ``u_lane_gate.enable 1, test_enable 0 in RECEIVE``

The sign-off command's own mutant score stays at 23 of 30 (Results). Its bench
may not reach inside the design, and its mutant netlists lose the internal
names, so the three mutants remain survivors there.

The three mutations are also planted as faults of the sign-off
configuration, which the command's faults check runs. Each ``[[fault]]``
applies a patch from ``tests/faults/`` that makes the same change as its sed
script, runs ``make check-power-rules`` and expects its rule's message from
the table above. ``signoff run signoff/langkawi_pdcch.toml --only faults``
ran on 2026-12-23 on commit 3f5a342 with the three entries added, and caught
all three in 16 s:

::

  pass lane_gate_reset_term: the command exited with 2 and printed 'u_lane_gate.enable 1, test_enable 0 in IDLE with the core out of reset'
  pass wgt_bank3_reset_enable: the command exited with 2 and printed 'u_wgt_mem.g_bank[3].u_ram.u_macro.ce_in is high while the core registers hold their reset values'
  pass lanes_on_stuck: the command exited with 2 and printed 'u_lane_gate.enable 1, test_enable 0 in RECEIVE with the core out of reset'

Bench sweep
-----------

The sign-off bench runs each case once, with the host clock's first edge at
1.371 ns and the package's ``LANES`` as committed (1). ``make check-phases``
and ``make check-lanes2`` (``scripts/check_bench_sweep.sh``) build the same
bench with Verilator from a copy of the RTL, as the power-rule check does,
with ``LANES`` set to 1 or 2, and run all 12 runs of ``design.json`` with
``+host_phase_ns`` at 0 to 4.0 ns in steps of 0.05 ns. The host period is
4.5 core periods, so its edges meet ``clk`` at two phases half a core period
apart, and the 81 starts move each of them across the core period at nine
points or more. A run passes only when it ends with ``BENCH PASS``, prints no
``BENCH FAIL`` and reports the lane count and phase that it was given. Each
sweep takes about 35 s with its build, at 8 runs side by side.

Both sweeps passed on 2026-12-24, at the commit that added them: 972 of 972
runs each. So the outcomes that the handshake run accepts across a core
reset, and the STATUS reads at a held last beat, hold at every phase tried
and not only at the bench's own. With two lanes, every case gives the same
beats as with one.

``make check-phases-bad`` and ``make check-lanes2-bad`` apply a mutation with
a sed script from ``tests/cases/sweep/`` and expect the sweep to fail:

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - mutation
     - sed script
     - what failed, 2026-12-24
   * - ``host_port``: the request is dropped after the first host cycle of
       acknowledge, not the fourth
     - ``retire_on_first_ack.sed``
     - ``handshake`` at all 81 phases: ``BENCH FAIL cmd.hex line 151:
       register 0x04 read 00000108, expected 00b50082``; the other runs pass
   * - ``drain_seq``, two lanes: lane 1 takes the current PRB's weight for an
       odd RE that straddles into the next PRB
     - ``lane1_straddle_weight.sed``
     - 9 of the 12 runs at all 81 phases, the workload run with ``BENCH FAIL
       LLR beat 22 of occasion 0``; this code is not built with one lane

A weakness found with the sweep: with the request dropped after the third
host cycle of acknowledge instead of the fourth (``confirm_q == 2'd2`` in
``retire``), all 972 runs still pass. The fourth cycle rests on the analysis
of the acknowledge's fall in the interface notes (Resets), not on a run that
needs it.
