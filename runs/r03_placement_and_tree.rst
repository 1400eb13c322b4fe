R03: placement from a clean checkout, and the first clock tree
==============================================================

Placement
---------

``make place`` ran in a clean checkout of commit 426bd55 with the flow's
files of this commit (one lane, ``NUM_CORES=4``), as CI runs it. It took 37
minutes from synthesis to detailed placement. From ``3_detailed_place.rpt``
(slow corner, ideal clocks, placement parasitics, after the placement stage's
repair)::

    tns max -98815.58
    wns max -331.81
    Design area 38176 um^2 54% utilization.

The flow's constraints now time ``scan_en`` as the slow test signal, so the
TNS fell from -805.8 ns in R02 to -98.8 ns. The worst slack is still the
arithmetic of R02, whose RTL retiming had not landed in this commit.

On the same database ``signoff run --early`` passed placement (taps),
constrained, sdc and exceptions in both modes, after the configuration gained
port budgets for the ports outside their main mode (the first attempt failed
``sdc`` on scan ports in ``func`` and the data ports in ``shift``). The
project's checks gave::

    PASS utilization: 52.5% (planned 52%), core 336.04 x 210.60 um, ratio 1.596
    PASS vt: SLVT is 12.4% of 100213 cells, at most 28%
    PASS scan: 32 chains of 79 to 291 registers, one clock each, none ending on a synchronizer, each arriving after exactly its length
    PASS fourstate: 1_2_yosys.v has no unknown control output from reset to the end of an occasion

and each failed on its damaged input.

First clock tree
----------------

The first clock-tree database of the full design (RTL of commit c1d6dcb,
flow as then) was measured by ``make check-clock`` at the slow corner with
propagated clocks and placement parasitics::

    FAIL clock: clk insertion 632.6 ps (limit 350), skew 232.0 ps (limit 80)
    flops 400.6 to 501.6 ps, SRAM clock pins 445.5 to 632.6 ps
    host_clk 97.4 to 119.7 ps, skew 22.4 ps

The figures count from the ``clk`` pin through the SDC's BUFx2 driver (92.3 ps
before the first tree buffer). The SRAM clock pins set the worst case: the
step that hangs them on the register tree put them on a leaf buffer's input
net, and bank 10 sat on a 126 fF net with a 430 ps slew. The flops alone
spread by 101 ps. Worst setup slack on that database was -261.5 ps (our own
analysis, flow constraints, estimated parasitics), with every failing group
inside the arithmetic and control units listed in R02.

Not done in this record: routing, extraction, hold at the fast corner, IR
drop, and any sign-off run beyond ``--early`` and the RTL checks.
