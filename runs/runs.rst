Runs
====

One row per run that decided something. Slack is at the slow corner in ps,
from the flow's own report at the stage reached (ideal clocks before the tree,
estimated parasitics throughout); area is the design area that the flow
reports, macros included.

====  =========================  ==========  ========  ========  ========  ==========  =====  ==========
run   what                       stage       WNS       TNS (ns)  hold      overflow    DRC    area (um2)
====  =========================  ==========  ========  ========  ========  ==========  =====  ==========
R01   lane count, both counts    synthesis   --        --        --        --          --     35,691
R02   first full placement       placement   -316.6    -805.8    --        --          --     38,274
R03   clean-checkout placement   placement   -331.8    -98.8     --        --          --     38,176
R03   first clock tree           clock tree  -261.5    -153.1    not run   --          --     --
R04   retimed RTL, flat mapping  placement   -159.2    -38.6     --        --          --     --
R04   same                       clock tree  -119.1    -31.9     repaired  --          --     --
R05   arithmetic as modules      placement   -75.1     -1.6      --        --          --     --
R05   same                       clock tree  +0.0      0.0       repaired  --          --     --
R06   frozen RTL                 placement   -77.3     -0.4      --        --          --     --
R06   same, after place-repair   placement   +0.2      0.0       --        --          --     38,373
R06   same                       clock tree  +0.1      0.0       repaired  --          --     --
R06   same                       global rt.  -12.7     -0.05     repaired  0           --     --
R06   same, sign-off             routed      -23.2     -0.11     -8.6 FF   0           4      38,558
R08   closure build              placement   -115.4    -1.21     --        --          --     --
R08   first tree of its own      clock tree  +0.1      0.0       -15.4     --          --     --
R08   same, clock on M4 and up   global rt.  -10.7     -0.04     not kept  0           --     --
R08   clock on M6, root delay    clock tree  +0.0      0.0       -7.3      --          --     --
R08   same                       global rt.  -1.8      -0.005    -2.0      0           --     38,927
R08   closing repair, sign-off   routed      +4.6      0.0       -0.23 FF  0           0      38,621
R09   repair with input buffers  routed      met       --        -0.22 FF  0           0      --
R10   clean rebuild, two rounds  routed      +4.6      0.0       +5.2      0           0      38,626
R11   first round, port hold     routed      -55.4     -0.22     --        0           0      --
R11   same, beside the driver    routed      -17.5     -0.09     --        0           0      --
R11   second round, sign-off     routed      +4.6      0.0       +5.2      0           0      38,639
R12   start rebuilt, 19f61a6     routed      +4.6      0.0       --        0           0      --
R12   ECO, cones from registers  routed      -39.0     -0.69     --        0           --     --
R12   ECO, start signals reused  routed      -50.5     -1.04     --        0           --     --
R12   ECO, signals tapped        routed      +4.6      0.0       --        0           --     --
R12   ECO to GDS, sign-off       routed      +4.6      0.0       +5.2      0           40236  --
R12   ECO, own extraction        routed      +4.6      0.0       +5.2      0           0      38,639
R13   start rebuilt, 5caf315     routed      +4.6      0.0       --        0           0      --
R13   ECO with spares, 5 tries   routed      -184.4    --        --        0           91-94  --
R13   ECO, far tap, 64ab69d      routed      -186.1    --        --        0           0      --
R13   ECO, sign-off, 44e70d3     routed      +4.6      0.0       +5.2      0           0      --
R14   new layout, 72783c2        clock tree  +0.3      0.0       -17.5     --          --     --
R14   same                       global rt.  +0.0      0.0       -8.6      0           --     --
R14   same                       routed      +9.4      0.0       --        0           0      38,881
R14   closing round 1            routed      -25.7     -0.11     --        0           0      --
R14   closing round 2, sign-off  routed      +12.0     0.0       +5.2      0           0      38,589
R14   round 3, slew, sign-off    routed      +12.0     0.0       +5.2      0           0      38,590
R14   shift on one clock, trial  routed      +12.0     0.0       -82.3 FF  --          --     --
====  =========================  ==========  ========  ========  ========  ==========  =====  ==========

The hold column gives what the flow's hold repair left, worst over both
corners, where it did not close. R12's rows are the functional ECO's tries
on R11's database (``runs/r12_functional_eco.rst``), timed on the parasitics
that the stage extracts after its routing. The DRC column of its fourth try
gives sign-off's routing markers, which the fifth try removed. R08's record (``runs/r08_closure.rst``)
gives the clock tree's figures at each stage. R13's rows are the erratum's
ECO on R12's database (``runs/r13_erratum_eco.rst``); its sign-off row
passed timing and routing but failed equivalence, rtl, gate simulation and
slew, so release 1.3 was not made. R14's rows are release 1.3's new layout
(``runs/r14_port_repairs.rst``). Its round 2 sign-off row failed only the
slew of one net, which the third round buffers, and the round 3 row is the
release build's sign-off (SIGNOFF OPEN, mutants open). The trial row times
shift with one clock on both clock pins, which missed hold between the two
trees and was not kept.

Area in the sign-off rows is the standard-cell area of the sign-off command
plus the macros. Their DRC column counts the router's markers, the
KLayout deck having passed. ``runs/signoff.csv`` holds the sign-off figures
of R14's third round, recorded by ``make signoff``. R09's and R10's record is
``runs/r09_two_round_repair.rst``, R11's ``runs/r11_chip_port_hold.rst``.
R11's first two rows are the flow's report after the closing repair's
first round, in its two attempts.
