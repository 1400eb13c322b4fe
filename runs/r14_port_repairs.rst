R14: release 1.3 as a new layout
================================

Release 1.3 takes release 1.2's erratum (``LLR_SCALE`` resets to offset -3)
and five repairs at the ports: a register request in flight at a core reset,
the armed occasion's first RE right after an aborting RE, STATUS at the last
beat, the arm assertion, and a next occasion that started before the last
loop update of the one before. The repairs add about seven registers and
change the register port's handshake, the intake's ready logic and the
occasion sequencer, so they were laid out by the whole flow from synthesis
rather than by a functional ECO on release 1.2's database, whose patch had
already failed equivalence on R13. The flow, its settings, floorplan and
two closing rounds are release 1.1's (commit 19f61a6), and a third round was
added (below).

Flow
----

The build ran ``make signoff`` in a clean clone of commit 72783c2 with an
empty build folder, on 8 threads, from 00:19 UTC on 2026-12-24. Synthesis to
the flow's final report took 77 minutes and each round of the closing repair
about 20, with its final stage.

=====================  ===========  ========  ============================
stage                  setup (ps)   TNS (ns)  hold left by the flow
=====================  ===========  ========  ============================
clock tree, repaired   +0.3         0.0       -17.5 ps, ``llr_data[11]``
global route           +0.0         0.0       -8.6 ps, ``llr_data[11]``
routed, final report   +9.4         0.0       see below
closing round 1        -25.7        -0.11     --
closing round 2        +9.2         0.0       see below
=====================  ===========  ========  ============================

Global routing had no overflow, and detailed routing ended with 0 markers in
25 minutes (17.7 GB). Both closing rounds routed with 0 markers.

The first closing round gave 36 ``re_`` and ``llr_`` outputs short of hold
against the chip clock 217 SLVT buffers and made 130 RVT buffers on their
paths SLVT, gave 32 other endpoints a delay cell and sized one slew driver up
(381 cells new or resized, 254 nets rerouted). As on R11, the session times a
net whose pins change without parasitics, so the round ended short of setup
at ``llr_data[4]`` (-25.7 ps). The second round, timed on the first round's
extraction, made 34 RVT buffers SLVT on the paths of 20 outputs and gave 4
endpoints a delay cell (39 cells, 66 nets), and the flow's report then read
+9.23 ps of setup and TNS 0.

The flow's hold report
----------------------

The flow's final report on round 2's database lists 19 hold misses at FF,
the worst -3.43 ps. All of them are ``llr_`` outputs timed against the chip
clock ``clk_chip``, which only the flow's constraints hold. The report reads
the SPEF once with both corners loaded, so the fast corner is not timed with
its own annotation. ``make hold-spef-corners`` times the same database both
ways in one session:

::

  SPEF read once: 19 hold endpoints below 0 at the fast corner, worst -3.43 ps
       -3.43 ps  llr_data[7] (clock clk_chip)
       -3.03 ps  llr_data[19] (clock clk_chip)
       ...
       -0.22 ps  llr_data[13] (clock clk_chip)
  SPEF read for each corner: 0 hold endpoints below 0 at the fast corner, worst 0.00 ps

``check-ports`` times these outputs against the chip clock with one corner
loaded at a time and gave +5.6 ps of hold at FF. On the routed database
before the closing repair the same comparison gave 40 misses with the SPEF
read once and 38 for each corner, the two ``SI`` pins of ``u_weight_gen``
among them at -3.00 and -0.84 ps, so the single read costs fast-corner hold
2 to 9 ps on these paths.

Scan enable in shift
--------------------

The shift constraints now leave ``scan_en`` free and time it from its port.
Against ``clk`` alone, on round 2's database at SS, the enable's paths to the
scan flops and clock gates met setup by 6,144 ps and hold by 33 ps in our own
session. Timed against ``host_clk`` as well, the paths from the enable into
chain 31's registers crossed the clocks, and the crossing bound of 904.2 ps
took them (-2,907 ps). Separate false paths for the two launches removed
that bound, which sign-off's constrained check rejects (``crossings/shift:
clk to host_clk: no bound on the paths to u_host_port.answered_q$_SDFFE_PP0P_/SE
... and 81 more``). The 83 scan enable pins of the ``host_clk`` registers
are therefore held at 1 in shift, and the enable's change into them is not
timed. ``signoff run --only sdc,constrained,exceptions`` then passed.

Sign-off of round 2
-------------------

``make signoff`` at commit f81861d ran the own checks (all passed, and every
damaged input failed as it must) and ``signoff --record`` on round 2's
database from 02:56 to 03:35 UTC: SIGNOFF FAIL, 26 checks passed, mutants
open under their ``tool:`` row and one check failed:

::

  FAIL  electrical   7 of 13 items passed, 206 s
          fail slew/func/SS: 6 pins over; worst _25979_/A 0.5385 ns (at most 0.32), _25980_/A1 0.5384 ns (at most 0.32)

The six pins are the loads of one net, the inverse of ``test_mode``. Its
inverter stands by the input buffer that round 1 put at the pin on the south
edge, and its loads lie at the north edge (x = 52 um, y = 210 um) and in the
core (147 um, 91 um), about 300 um of wire. Both rounds found the pins over
the limit and sized the inverter up (INVx1 to INVx2 to INVx3), which does
not shorten the wire. The constraints hold ``test_mode`` at 0, and
``repair_design`` passes over a net that case analysis holds constant, so
the flow's own repairs never buffered it.

Third round
-----------

``flow/eco_nets.tcl`` (variant ``eco3``) takes the nets that are still over
the slew limit, marks every other net dont_touch, takes ``test_mode``'s case
value off and runs ``repair_design`` on placement estimates. On round 2's
database it found the one net and added 2 buffers, rerouted 3 nets with 0
markers, and left no pin over the slew or capacitance limit at SS with the
round's own SPEF. Setup stayed at +9.23 ps in the flow's report. A first
try without taking the case value off added nothing.

Release build
-------------

The clean clone was brought to commit 2d99c7d, where ``make signoff`` reused
every stage through round 2 (their inputs unchanged), ran the third round,
the GDS, the hand-off views, the own checks and their damaged inputs (all as
they must) and ``signoff --record``, from 03:36 to 04:49 UTC. The third
round's netlist and DEF equal those of a separate run of the round from the
same inputs byte for byte.

::

  PASS  electrical   13 of 13 items passed, 404 s
  PASS  slack        36 of 36 items passed, 408 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  gatesim      24 of 24 items passed, 794 s
  OPEN  mutants      1 of 2 items passed, 1550 s
  SIGNOFF OPEN langkawi_pdcch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record

=========================  ==================  ================
figure                     round 2             round 3
=========================  ==================  ================
setup, SS                  +12.0 ps            +12.0 ps
hold, FF                   +5.2 ps             +5.2 ps
worst slew, SS             0.539 ns            0.303 ns
cells in the database      100,282             100,284
verdict                    FAIL (electrical)   OPEN (mutants)
=========================  ==================  ================

In the shift mode sign-off timed 10,951 endpoints from ``scan_en``: setup
+6,144 ps at SS and hold +24.4 ps at FF at worst. The rtl check proved all
but 6 of 34,326 compare points, which rest on 20,000 random cycles
(``u_gold_seq.prep_x2``, sign-off's note). The hold-buffer check gave 1.25%
with every hold cell counted and 1.11% with the resizer's names alone, the
rule before this release.

The release bars (``signoff run signoff/langkawi_pdcch.toml --release``) then
ran in the same clone from 04:49 to 05:16 UTC:

::

  FAIL  mutants      1 of 2 items passed, 1456 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL langkawi_pdcch (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels

The mutant bar is 23 of 30 against 26 (76.7% against 85% at release), with
the seven survivors of the pending row.

What was not run: the flow from an empty folder at commit 2d99c7d itself
(the stages through round 2 came from 72783c2, whose flow inputs are the
same), release 1.2's database for its own 14 hold endpoints of the flow's
report (a rebuild was started and stopped for want of memory beside this
build), and ``LANES`` = 2 through the flow.

Sign-off again at commit 5bab173
--------------------------------

``make signoff`` ran again in the release clone, brought to commit 5bab173
(bench sweep over host clock phases and ``LANES`` = 2, notes), from 07:53 to
08:29 UTC on 2026-12-24. Every flow stage was reused by its stamps; the
hand-off views, the own checks (the two sweeps among them) and the sign-off
command ran again. Every own check passed and every damaged input failed,
and sign-off gave the same verdict with the same figures:

::

  OPEN  mutants      1 of 2 items passed, 1127 s
  SIGNOFF OPEN langkawi_pdcch (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record

``signoff run signoff/langkawi_pdcch.toml --release -j 6`` then ran in the
same clone at commit b4ac011 (README and this record on top), from 09:01 to
09:41 UTC:

::

  FAIL  mutants      1 of 2 items passed, 1611 s
  SIGNOFF FAIL langkawi_pdcch (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels

Shift with one clock on both pins (trial, not kept)
---------------------------------------------------

The scan enable's path into the 83 scan enable pins of chain 31's
``host_clk`` registers is held at 1 in shift, because it crosses the clocks.
On 2026-12-24 a copy of the shift constraints took the other model: the
tester drives ``clk`` and ``host_clk`` from one 100 MHz shift clock, one
clock on both pins, with no crossing exceptions in shift and no case value
on those scan enables. Sign-off timed it on R14's third round in the release
clone (``signoff run --only crossings,slack,clocks,sdc,constrained,exceptions``
with the variant configuration outside the checkout, 7 minutes):

::

  PASS  crossings    7 of 7 items passed, 70 s
  FAIL  slack        30 of 36 items passed, 183 s
          fail hold/shift/FF: -0.082255 ns (at least 0), u_host_port.core_wdata[28]$_DFFE_PP_/QN to u_ctrl_regs.bitmap_s[188]$_SDFFE_PP0P_/D; 353 of 35246 endpoints miss, by 11.75 ns in all
          fail output_hold/shift/FF: -0.046506 ns (at least 0), u_host_port.reg_rdata[18]$_DFFE_PP_/QN to reg_rdata[18]; 33 of 101 endpoints miss, by 1.207 ns in all
  PASS  constrained  19 of 19 items passed, 429 s

(SS and TT missed the same two ways, by less.) With one clock, the paths
between the two trees are timed for hold as paths of one clock, which the
layout's hold repair never saw: the host side's address and write data reach
the core's registers up to 82 ps early. The register port's budgets then
count from the mean arrival of both trees, which the ``clk`` registers set,
so ``reg_rdata`` misses its output hold. The model would need a new hold
repair of the layout, so the shift constraints keep two clocks, and the
enable's change into chain 31 stays untimed. Whether sign-off passed the
enable's own paths into those 83 pins in this trial was not read.
