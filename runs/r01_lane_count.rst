R01: lane count at the first synthesis
======================================

The plan sets the package constant ``LANES`` after the first synthesis to
whichever value comes nearer 48,000 cells. We synthesized the whole top twice
with the flow's synthesis settings (``make synth``: slang front end, no stock
adder map, ABC speed script, LVT, RVT and SLVT libraries at SS), once with each
lane count, on the RTL of commit fcfc909.

=====  =======  ======  ==============  ==================
LANES  cells    flops   area (um2)      standard cells (um2)
=====  =======  ======  ==============  ==================
1      89,123   9,044   35,691          10,923
2      104,244  10,015  37,582          12,813
=====  =======  ======  ==============  ==================

Cell counts and the area include the 22 macros (about 24,800 um2). Yosys's own statistics, from
``build/.../reports/asap7/langkawi_pdcch/base/synth_stat.txt``::

    LANES=2:   104244 3.76E+04 cells
    LANES=1:    89123 3.57E+04 cells

One lane is nearer 48,000, so ``LANES`` is 1. Both counts are well above the
plan's estimate of 48,000 and under the locked ceiling of 96,000 (synthesis may
reach 1.5 times it). Each combining lane alone is about 17,000 cells: two
complex multiplies by the three-product method, two alignment shifters and the
LLR shifter with rounding and saturation, over seven stages. The weight
generator is about 26,500 cells.

With one lane the bench's ``workload`` run gives ``FIGURE drain_cycles 7127``
and ``FIGURE first_llr_cycles 50``; the goal lanes x drain cycles is then
7,127 against 7,200.

Not done: a synthesis with area-oriented settings, which would move the count
without changing the design.
