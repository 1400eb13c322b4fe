R12: 6-bit LLRs as a functional ECO on release 1.1
===================================================

Release 1.2 changes two things in the RTL: the lane saturates each LLR to
-31..31 in place of -127..127, and ``LLR_SCALE`` resets to an offset of -7
in place of -5 (specification, Combining and LLRs). Release 1.1 (commit
19f61a6, run R11) was routed and closed, so the change was made on its
routed database by a stage of the flow of its own (``flow/functional_eco.tcl``,
variant ``llr6``), and the outline, pins, clock tree and every start cell
outside the changed logic stayed where they were.

The start, rebuilt
------------------

``make start`` takes release 1.1's files from commit 19f61a6 into
``build/release-1.1`` and runs its ``make close`` there. In a clean clone of
commit 8995054 with an empty build folder it ran from 02:13 to 04:29 UTC on
2026-12-23 (136 minutes, 8 threads, with other runs sharing the machine).
The rebuilt start is R11 again:

* its ``6_final.def``, ``6_final.v`` and ``6_final.spef`` equal R11's line
  for line apart from the header lines,
* its final report gives +4.59 ps of setup, as R11's did, and the ECO
  session reads +4.59 ps of setup and +5.18 ps of hold on it.

What changed in the netlist
---------------------------

The stage synthesizes the new RTL with the flow's own synthesis and links
both synthesized netlists, the start's and the new one, in sessions of their
own (``flow/eco_dump.tcl``). ``flow/eco_patch.py`` then compares them at every
endpoint: each input of a register, clock gate or macro, and each output
port. Mapping renumbers and restructures logic that did not change, so
4,007 endpoints differ in structure. Each of those is simulated in both
netlists on the same 8,192 random words given to the registers' outputs and
the input ports, and 16 differ in function:

* ``out_re[6:0]`` and ``out_im[6:0]`` of the lane (the sign bits keep their
  function),
* bit 1 of ``u_ctrl_regs.offset_s`` and of ``u_ctrl_regs.act_offset``, whose
  reset value goes from 1 to 0 (0x3B to 0x39).

That the rest is unchanged rests on the simulation here and on sign-off's
equivalence check, which compares the ECO's netlist with the new synthesized
netlist register by register.

The comparison stops rather than write an empty or partial patch. Given the
start's netlist twice, it printed ``no endpoint differs in function between
the two netlists`` and exited with 1, and given a dump cut in a line, ``line
9991 does not parse`` (both run by hand on this build's dumps). A register,
clock gate or macro present in only one of the two netlists stops it too.

Tries
-----

The stage took five tries in our working build, whose start was a copy of
R11's build folder, each judged on the parasitics that the session extracts
after its routing.

=====  ====================================================  ==========  =========
try    change                                                setup       gates
=====  ====================================================  ==========  =========
1      the new gates copied from the registers                -38.96 ps   96 new
2      signals that the start has are taken from its gates    -50.49 ps   39 new
3      each such signal tapped near its endpoints             +4.59 ps    39 new
4      the fillers put back by name, the gaps filled          +4.59 ps    39 new
5      the extraction in a session of its own                 +4.59 ps    39 new
=====  ====================================================  ==========  =========

Try 1 copied each changed endpoint's whole cone from its registers. The
offset registers' cone took in the reset decode, and the copy loaded the
reset register's output with gates placed across the die. The worst path ran
from ``u_core_reset.hold_q`` through that decode to ``u_phase_loop``'s clock
gate enable::

  u_core_reset.hold_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   slew 106.1 ps   107.4 ps
  ...
  u_phase_loop/u_gate.u_icg_copy4/ENA                  -38.96 ps   slack (VIOLATED)

Try 2 took every signal that a gate of the start already gives on the same
random words from that gate, so that only the changed logic was built (39
gates). Two of them then hung on ``_25110_``, the reset decode's first gate,
100 um away, and its net went from 4 loads and 10.9 fF to 6 loads and
33.3 fF (slew 194.9 ps) on the same worst path.

Try 3 takes each such signal where it is nearest to the new gate's
endpoints, on the driver's net or behind any buffer or inverter that repeats
it, and passes over a tap whose driver has less than 40 ps of setup slack.
Timing then came out as on the start. Its fill stopped on a gap of 0.02 um
beside a macro, where a row's sites end off the macro's edge.

Try 4 ran to the GDS: 42 fillers gave way to the new cells, the other
189,358 came back in place with their names, and 179 new fillers filled the
gaps. Sign-off then failed routing with 40,236 markers (32,713 of minimum
area on M2 to M4, 7,504 of corner spacing, 19 of end-of-line and metal
spacing) and LVS (11 wires of the database missing from
the GDS, where KLayout joined short path ends on reading the DEF). The
session had written its database after OpenRCX's extraction, which orders
every net's wire again, and our comparison of the two DEFs
(``scripts/route_changes.py``) found 71,410 nets of the start with other
patches (169,688 patch rectangles in the start's DEF, 263 in the ECO's).

Try 5 extracts a copy of the database in a session of its own and reads the
SPEF back. Of the start's 103,070 nets that remain, 53 have other wires or
vias and none other patches, 39 nets are new and 31 are gone.

The result
----------

=============================  ==============  ==============
figure                         start (R11)     R12, try 5
=============================  ==============  ==============
gates added                    --              39
gates removed                  --              31
start signals tapped           --              28 (67 inputs)
fillers given way              --              42
setup, SS, session's own SPEF  +4.59 ps        +4.59 ps
hold, FF, session's own SPEF   +5.18 ps        +5.18 ps
hold repair                    --              none needed
stage time, to GDS             --              24 minutes
=============================  ==============  ==============

No changed endpoint came within 5 ps of a hold miss, so the repair rounds
added nothing.

The flow's stock final report gives the same figures on the ECO's database
as on R11's: +4.59 ps of setup, and -2.36 ps of hold at 14 endpoints, where
sign-off reads +5.2 ps of hold on both databases. We did not trace that
difference again on R12.

Sign-off of the release build
-----------------------------

The release build ran in a clean clone of commit 8995054 with an empty
build folder. ``make start`` built the start there (above). The clone was
then brought to commit 5caf315, and ``make signoff`` ran from 05:29 to
06:33 UTC (64 minutes): synthesis of the new RTL, the ECO, its final stage
and GDS, the hand-off views, the own checks and their damaged inputs, and
``signoff run --record``.

::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 31 changes
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  faults       3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught
  SIGNOFF OPEN langkawi_pdcch (not signed off): 28 passed; open: mutants;
  not applicable: lock, antenna, rebuilt, levels, record

=============================  ==============  ==============
sign-off figure                R11             R12
=============================  ==============  ==============
setup, worst                   +4.588 ps       +4.588 ps
hold, worst                    +5.193 ps       +5.193 ps
wire length                    749,121 um      749,293 um
workload power, SS             168.96 mW       168.95 mW
IR drop, VDD and VSS           2.20%, 1.59%    2.20%, 1.59%
cells synthesized              96,570          96,546
frozen: added, removed         --              39, 31
frozen: resized, moved         --              0, 0
frozen: nets rerouted          --              123
=============================  ==============  ==============

The own checks all passed on R12: ``check-clock`` (303.6 ps, skew 68.6 ps),
``check-ports`` (SS setup +6.1 ps, FF hold +6.8 ps), ``check-hold-buffers``
(1.24%), ``check-vt`` (22.2% SLVT of 100,649 cells), ``check-utilization``
on the start's floorplan, ``check-fourstate`` on both netlists,
``check-scan`` with the start's chains, ``check-views`` and
``check-power-rules``, and each failed on its damaged input.

``signoff run signoff/langkawi_pdcch.toml --release`` then ran in the same
clone from 06:39 to 06:54 UTC (15 minutes)::

  FAIL  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught
  PASS  record       19 of 19 items passed
  SIGNOFF FAIL langkawi_pdcch (not signed off): 29 passed; failed: mutants;
  not applicable: lock, antenna, rebuilt, levels

The release bars let no item stand open, so the mutant bar fails there. In
the clone the lock is not applicable, since it has no locked limits beside
it. In our working checkout ``signoff run --only lock`` compared the limits
file with the locked one.

Not run or not settled
----------------------

* The level of a typical LLR at the reset offset of -7 misses the change's
  8 to 16 (every LLR at the bound). The RTL holds -7 as the change asked,
  and the miss is listed.
* The mutant bar stays open under its ``tool:`` row, with the same seven
  survivors as on R11.
* The ECO's repair rounds (delay cells in front of changed endpoints short
  of hold, larger drives on new gates short of setup) were not exercised,
  since no endpoint needed them.
* That the 3,991 endpoints which differ only in structure are unchanged
  rests on random simulation in the stage, and on sign-off's equivalence
  check for the database that it builds.

``runs/layout.png`` is drawn from R12's database with ``make picture``. The
ECO's gates are in red, each drawn 2 um larger than it is so that it shows:
the lane's saturation logic at the east edge, and the offset registers'
reset logic among the control registers in the north-west.
