R11: outputs held against the chip clock at FF
==============================================

R10 left one of the project's own checks failing: ``check-ports`` at FF,
where 36 LLR and ``re_ready`` outputs missed hold against the chip clock by
up to 21.1 ps. R11 rebuilt the frozen RTL (bfe61e5) from an empty build
folder on a new machine and mended those outputs in the closing repair.

Cause
-----

The chip clock stays 350 ps after the ``clk`` pin at FF as at SS, while the
block's own tree is much faster at FF. We timed R11's tree database
(``4_cts.odb``, placement parasitics) against the flow's constraints: the
tree reached ``u_llr_pack`` at 201.5 ps at FF (early) and 326.1 ps at SS, so
an LLR output had to leave its register at least 157 ps later at FF and at
most 494 ps later at SS against the chip clock. The sign-off budget from the
mean clock arrival is tighter at SS: 28 to 45 ps of setup slack on the
outputs at that stage. The padding on ``llr_data[0]`` and ``llr_data[8]``
and an SLVT buffer of the same size were timed there as follows:

::

  SS, setup   hold21345/Y (BUFx2_ASAP7_75t_R)     35.4 ps
              clk_root_delay_0/Y (BUFx2_ASAP7_75t_SL)  20.6 ps
  FF, hold    hold21338/Y (BUFx2_ASAP7_75t_R)     12.4 ps
              clk_root_delay_0/Y (BUFx2_ASAP7_75t_SL)  10.4 ps

The flow's hold repair pads these outputs with RVT buffers, which cost about
2.8 ps at SS for each ps that they give at FF. An SLVT buffer costs about
2.0. The closing repair of R10 added a delay cell only where setup kept
40 ps, which these outputs did not have after routing.

Fix
---

The closing repair (``flow/eco.tcl``, commit 19f61a6) now handles the
``re_`` and ``llr_`` outputs before the other hold misses. An output short of
hold at FF (5 ps margin) gets SLVT buffers while its setup keeps 10 ps. Where
its setup is short, one RVT buffer with a single load on its path is made
SLVT at a time, which gives back setup for the next buffer. The setup test
of the hold repair now takes the worst slack over both clocks that end at
a port, where it had taken the first path group.

Runs
----

The flow up to the final report (synthesis to routing, unchanged inputs)
took 80 minutes on 8 threads and gave +5.68 ps of setup with 0 router
markers. The first round of the closing repair then ran twice:

#. With the new buffers placed at the output pin, the round added 237 SLVT
   buffers, made 146 RVT buffers SLVT and routed with 0 markers. Routed,
   setup was -55.4 ps (TNS -221.7 ps) at ``llr_data[1]``. The old driver
   now drove the long wire to the pin on a net that the session had no
   parasitics for, so it had timed that driver as almost unloaded. The run
   was stopped in its second round.
#. With the new buffers beside the port net's driver, so that the last of
   them drives the wire to the pin, and with outputs short of setup
   included, the round added 238 buffers, made 148 SLVT and gave 57 other
   endpoints a delay cell (445 cells new or resized, 301 nets rerouted,
   0 markers). Routed, setup was still -17.5 ps (TNS -90.6 ps) at
   ``llr_data[1]``, because a net whose pins change also loses its
   parasitics in the session:

   ::

     hold19543/Y (BUFx2_ASAP7_75t_R)          42.2 ps
     eco_port_hold_222/Y ... _228/Y (SLVT)    7 x 17.2 ps
     eco_port_hold_229/Y (BUFx2_ASAP7_75t_SL) 31.4 ps, 18.6 fF
     llr_data[1] (out)                        31.8 ps of wire
     slack                                    -17.5 ps

The second round, timed with the first round's extraction, found 15
outputs short of setup or hold, made 29 RVT buffers on their paths SLVT,
added one buffer and gave 5 endpoints a delay cell (35 cells, 55 nets
rerouted, 0 markers). Routed, the flow's report gave +4.59 ps of setup and
TNS 0. A swap changes no net, so the session times it with the extracted
wires.

``make check-ports`` on that database:

::

  llr_ input   setup          6.1  llr_ready        u_llr_pack.count_q[1]$_SDFF_PP0_/D
  PASS ports: 112 re_ and llr_ ports at ss against clk_chip, worst setup 6.1 ps, worst hold 126.6 ps
  llr_ output  hold           6.8  llr_data[25]     u_llr_pack.llr_data[25]$_DFFE_PP_/QN
  PASS ports: 112 re_ and llr_ ports at ff against clk_chip, worst setup 99.5 ps, worst hold 6.8 ps

Sign-off
--------

``make signoff`` ran from a clean clone of commit 19f61a6, with ``build``
linked to R11's folder, in 35.5 minutes. No flow stage was out of date. It
wrote the hand-off views, ran every own check and its damaged input, and
``signoff`` with ``--record`` (``runs/signoff.csv``). Every own check passed
and every damaged input failed with its expected message:

::

  PASS clock: clk insertion 303.6 ps and skew 68.6 ps, host_clk insertion 107.8 ps and skew 14.7 ps, limits 350 ps and 80 ps
  PASS hold buffers: 1.24% of standard-cell area, under 10%
  PASS vt: SLVT is 22.2% of 100641 cells, at most 28%
  PASS utilization: 52.4% (planned 52%), core 340.74 x 214.92 um, ratio 1.585
  PASS scan: 32 chains of 80 to 341 registers, one clock each, none ending on a synchronizer, each arriving after exactly its length
  PASS views: 10 views; LEF outline and pin edges as planned; SS model insertion within 6 ps of the clock check
  PASS ports: 112 re_ and llr_ ports at ss against clk_chip, worst setup 6.1 ps, worst hold 126.6 ps
  PASS ports: 112 re_ and llr_ ports at ff against clk_chip, worst setup 99.5 ps, worst hold 6.8 ps
  PASS power rules: no macro enabled at reset and the lane clock stopped in IDLE, ARMED and RECEIVE in 4 runs
  OPEN  mutants      1 of 2 items passed, 1268 s
  SIGNOFF OPEN langkawi_pdcch (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No check failed. Setup was +4.6 ps and hold +5.2 ps worst over both modes
and all three corners, port-register skew 26.4 ps at SS (31.2 ps at FF)
against 45.2 ps, clock slew 38.2 ps at TT, IR drop 2.20% on ``VDD`` and
1.59% on ``VSS``, 0 router markers. The lock check was not applicable in the
clone, which has no locked limits beside it. Run alone in the working
checkout of the same commit (``--only lock``), it passed. The mutant bar stays open at 23 of 30 under its ``tool:`` row, with the
same seven survivors as on R08 and R10.

``signoff run signoff/langkawi_pdcch.toml --release`` ran next in the same
clone on the same database (18.7 minutes on 8 jobs):

::

  FAIL  mutants      1 of 2 items passed, 1026 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL langkawi_pdcch (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars let no item stand open, so the open mutant bar fails
there, and nothing else did. Release 1.1 is this build (commit 19f61a6),
released from the best routed database and not signed off.

Mutants were also run alone on the working checkout before the build, to
try the ``tool:`` row again under ``signoff`` 1.6d: 23 of 30,
the same seven survivors. A configuration with ``patience = 16`` in place of
4 left the proofs' time limit as it was, so that attempt was stopped and
not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R10
     - R11
   * - chip-clock outputs, hold at FF
     - 36 short, worst -21.1 ps
     - none short, worst +6.8 ps
   * - chip-clock ports, setup at SS
     - +6.0 ps (``llr_ready``)
     - +6.1 ps (``llr_ready``)
   * - setup and hold, sign-off worst
     - +4.6 ps, +5.2 ps
     - +4.6 ps, +5.2 ps
   * - cells in the final database
     - 100,458
     - 100,641
   * - SLVT share
     - 21.9%
     - 22.2%

The second attempt's first round is what ``make gds`` runs. Its own estimate
is still too fast for a new buffer's wire, and only the second round
brings setup back, so a change that leaves the second round nothing to swap
would show that error again.

CI (``.ci/run`` with an empty environment) on a clean clone of commit
36b951b passed in 25 minutes.
