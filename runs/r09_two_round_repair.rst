R09 and R10: the closing repair's input buffers and its second round
====================================================================

R08 left two sign-off misses on the handed-off database: slew at SS on two
pins (0.338 ns against the Liberty limit of 0.32 ns) and hold at FF on one
scan shift path (-0.23 ps). R09 and R10 are the closing repair run again to
mend them at their causes. The RTL is the frozen one (bfe61e5) throughout.

R09: every unbuffered input
---------------------------

The two slew pins, ``_37704_/A2`` and ``_25107_/A``, sit on ``test_mode``:
one net from its port, 240 um long, with no cell driving it. The closing
repair sized the driver of each slew miss and skipped these, since a port
is not a cell, and the flow's port buffering passes over an input that the
constraints hold at a constant in both modes. The closing repair
(``flow/eco.tcl``, commit d612ef7) now puts a buffer beside the pin of every
non-clock input whose net has no buffer of its own, and prints a slew miss
that has no driving cell instead of passing over it. Its hold repair looks at
every endpoint within 5 ps of a miss, not only the misses.

R09 ran this closing repair alone on R08's routed database (22 minutes on 8
threads): ``scan_in[11]`` and ``test_mode`` were buffered at their pins, the
same five late leaves were fed from a level higher up, 89 endpoints got a
delay cell, four LLR outputs were left for want of setup, 91 cells were new
or resized, 92 nets were rerouted, and the router ended with 0 markers.
``signoff`` on it (outside ``make signoff``): setup and electrical passed, and hold
still failed by 0.224 ps at FF, on the same path as in R08,
``u_ctrl_regs.act_bitmap[182]`` to ``act_bitmap[118]`` SI.

The cause: that path's launching leaf, ``clk_leaf_371``, is one of the five
that the repair feeds from higher up. The repair times every change with the
SPEF of the database it started from, so the moved leaf's new wires have no
parasitics in its session, and the session put the path above the 5 ps
margin. A wider margin would only guess at the error; the path needs to be
timed on its extracted wires.

R10: a second round from the first one's extraction
---------------------------------------------------

The closing repair now runs in two rounds (commit 53f4cab). The first is as
in R09. The second starts from the first one's final database and its
extracted SPEF, leaves the clock tree alone (``ECO_CLOCK_EDITS=0``) and
mends only what those parasitics show; each round names its cells with a
prefix of its own. Sign-off, the hand-off views and the own checks read the
second round (variant ``eco2``).

R10 is the whole block built again from an empty build folder on a new
machine (``make gds``, 8 threads, commit d612ef7 for the stages up to the
first round): synthesis 3.2 minutes, floorplan 3.2, placement 11.5, clock
tree 9.4, global route 15.8, detailed route 25.5 (17.9 GB), final report 6.8,
first round 22 and its report and GDS 7. The first round's log equals R09's
line for line (the same inputs, buffers, leaves, 89 delay cells and four
outputs left). The script's round switch and name prefix were added after
that first round had run; they change nothing in the first round, whose
database was kept and whose stage stamp was brought up to date by hand, so
that round was not run again with the edited script. A clean checkout runs
both rounds.

The second round (21 minutes with its report and GDS) read setup +4.59 ps
and hold -30.5 ps (the LLR outputs against the chip clock) from the first
round's extraction, buffered no port, gave 29 endpoints a delay cell, left
12 LLR outputs for want of setup slack at SS (hold -12.1 to -17.1 ps against
the chip clock at FF, setup 26.4 to 38.2 ps), changed 29 cells, rerouted 29
nets and ended with 0 router markers.

Sign-off
--------

``make signoff`` ran on the R10 database from the checkout of commit 53f4cab
(36 minutes; no flow stage was out of date). Its own checks all passed but
``check-ports``, and every damaged input failed with its expected message:

::

  PASS clock: clk insertion 303.6 ps and skew 68.6 ps, host_clk insertion 107.8 ps and skew 14.7 ps
  PASS hold buffers: 1.24% of standard-cell area, under 10%
  PASS vt: SLVT is 21.9% of 100458 cells, at most 28%
  PASS utilization: 52.4% (planned 52%), core 340.74 x 214.92 um, ratio 1.585
  PASS scan: 32 chains of 80 to 341 registers, one clock each, none ending on a synchronizer
  PASS views: 10 views; LEF outline and pin edges as planned; SS model insertion within 6 ps of the clock check
  PASS ports: 112 re_ and llr_ ports at ss against clk_chip, worst setup 6.0 ps, worst hold 126.6 ps
  FAIL ports: hold -21.1 ps at llr_last ... (36 ports at ff; llr_data[6] -20.5 ps)
  PASS power rules: no macro enabled at reset and the lane clock stopped in IDLE, ARMED and RECEIVE in 4 runs

``signoff`` (with ``--record``, ``runs/signoff.csv``) then gave:

::

  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row langkawi_pdcch:electrical:slew/*: remove the row
  FAIL  slack        36 of 37 items passed
        fail pending/hold/*: nothing fails under the pending row langkawi_pdcch:slack:hold/*: remove the row
  OPEN  mutants      1 of 2 items passed
  SIGNOFF FAIL langkawi_pdcch (not signed off): 25 passed; failed: slack, electrical; open: mutants

So slew and hold pass at every corner and in both modes: worst setup
+4.6 ps, worst hold +5.2 ps. The only failed items were the two pending rows
under which nothing fails any more; they were removed (commit cef0e37).
Mutants stay open at 23 of 30 under their ``tool:`` row: the run under
``signoff`` 1.6d gave the same seven survivors as R08's.

``signoff`` ran once more on the same database after the rows were removed
(commit cef0e37, 22 minutes on 8 jobs):

::

  OPEN  mutants      1 of 2 items passed
  SIGNOFF OPEN langkawi_pdcch (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

No check failed; IR drop was 2.20% on VDD and 1.59% on VSS, port-register
skew 26.4 ps at SS and clock slew 38.2 ps at TT. No ``--release`` run was
made on R10, since the release bars let no item stand open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R08
     - R10
   * - setup, worst (SS)
     - +4.6 ps
     - +4.6 ps
   * - hold, worst (FF)
     - -0.23 ps
     - +5.2 ps
   * - slew misses (SS)
     - 2 pins
     - 0
   * - router markers
     - 0
     - 0
   * - cells in the final database
     - 100,398
     - 100,458
   * - chip-clock ports, hold at FF
     - 36, worst -30.5 ps
     - 36, worst -21.1 ps
   * - workload power (SS)
     - 168.9 mW
     - 168.9 mW

CI (``.ci/run`` with an empty environment) on a clean clone of commit
53f4cab failed in the project's cell model check, since ``FLOW_HOME`` was set
in the Makefile but not exported to the script; with it exported, CI on a
clean clone of commit cef0e37 passed in 30 minutes.

What stays open: the LLR and ``re_ready`` outputs against a chip clock held
at 350 ps at FF (``chip_ports``; the block's tree is about 150 to 200 ps at
FF, the chip clock is not scaled with the corner, and the outputs' setup
budget at SS leaves no room for the delay), and the mutant bar (``tool:``).
