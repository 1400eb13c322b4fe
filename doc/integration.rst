Langkawi-PDCCH integration notes
================================

Langkawi-PDCCH goes into the modem as a hard block of 342.90 x 217.08 um on
ASAP7, with its own clock tree, its power grid up to M9 and its scan chains.
The modem carries two instances. ``make handoff`` builds the block from the
RTL of this checkout (synthesis, the flow and the three rounds of the closing
repair) and writes the views from the final database into
``build/flow/handoff``:

===================================  ============================================================
file                                 contents
===================================  ============================================================
``langkawi_pdcch.gds``               routed layout as the flow streams it
``langkawi_pdcch.lef``               abstract: outline, signal pins on their edges, ``VDD`` and
                                     ``VSS`` on the M9 straps, every used layer blocked over the
                                     whole outline
``langkawi_pdcch_ss.lib``            boundary timing model at SS (0.63 V, 100 C)
``langkawi_pdcch_tt.lib``            the same at TT (0.70 V, 25 C)
``langkawi_pdcch_ff.lib``            the same at FF (0.77 V, 0 C)
``langkawi_pdcch.v``                 final netlist
``langkawi_pdcch.spef``              parasitics extracted from the final layout
``langkawi_pdcch_func.sdc``          constraints of the functional mode
``langkawi_pdcch_shift.sdc``         constraints of the scan shift mode
``langkawi_pdcch_scan_chains.json``  order, clock and length of every scan chain
===================================  ============================================================

The flow extracts the layout once, with the platform's only set of extraction
rules, so one SPEF serves every corner. Both SDC files take their port delays
from the mean clock arrival at the block's registers through
``at_mean_arrival`` of the sign-off installation (``/opt/signoff/sdc.tcl``),
which a chip run must source as well.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that holds only that corner's libraries, the final database and its SPEF.
The constraints are the functional ones with ``scan_en`` and ``test_mode`` at
0, so the models describe the functional mode only. They carry no on-chip
variation derate, and the chip applies its own to their arcs. No driving cell
is set on ``clk`` or ``host_clk``, because the model would add that cell's
delay to every arc.

The SRAM macros have a typical view only. Every SRAM timing, power and IR
figure below is therefore an estimate.

Figures are given for the database handed off, run R14, release 1.3's new
layout (``runs/r14_port_repairs.rst``), and for comparison for R11 and R12,
the release builds of commits 19f61a6 and 5caf315. R08 and R06 are in their
own records.

Release 1.3
-----------

Release 1.3 is a new layout (run R14) of RTL that corrects release 1.2's
reset value of ``LLR_SCALE`` and five faults at the ports. The outline, the
pins and their order come from the same floorplan settings as release 1.2's,
and the port budgets are the same, but placement, clock tree, scan chains
and every view are new, so a chip takes all of release 1.3's views
together. What a chip sees changes as follows:

==========================  ================================  ================================
item                        release 1.2                       release 1.3
==========================  ================================  ================================
``LLR_SCALE`` reset         0x39 (offset -7)                  0x3D (offset -3)
LLR level at reset          every LLR at the bound of 31      mean magnitude 9.02 in the model
register access             about 3 host cycles to            at most 8 host cycles to
                            ``reg_ack``, no stated bound      ``reg_ack``, 18 for the first
                                                              access after a core reset
                                                              (from the later of ``reg_req``
                                                              and leaving reset); ``reg_ack``
                                                              falls at most 8 host cycles
                                                              after ``reg_req``
request across a core       acknowledged during the reset,    carried out after the reset, on
reset                       read data 0 or the write lost     the reset values; one
                                                              acknowledged one to two host
                                                              cycles before the fall may be
                                                              carried out again
RE after an aborting RE     discarded, armed occasion lost    starts the armed occasion, or
                                                              waits with ``re_ready`` low
STATUS at the last beat     could read the new state with     state and count change together
                            the old count
next occasion's start       could precede the last loop       waits for it (``re_ready`` low,
                            update of the one before          at most 29 cycles)
==========================  ================================  ================================

Software that sets ``LLR_SCALE`` for every occasion is not affected by the
reset value. The interface notes give the rules that these rows now meet
(RE input, Register port, Resets, Occasion sequence). Release 1.3 has no
spare cells.

Release 1.2
-----------

Release 1.2 changed what the decoder receives and nothing else at the
block's boundary:

=====================  ===========================  ===========================
item                   release 1.1                  release 1.2
=====================  ===========================  ===========================
LLR range              -127 to 127                  -31 to 31
LLR format             one byte, two's complement   one byte, two's complement
``LLR_SCALE`` reset    0x3B (offset -5)             0x39 (offset -7)
=====================  ===========================  ===========================

Each LLR saturates symmetrically after the same rounding, so the decoder's
6-bit input stage takes the low six bits of each byte. At the reset offset
of -7, every LLR of a clean three-symbol occasion lies at the bound in the
reference model, where the change asked for about 8 to 16. A lower offset
gives larger LLRs, and -3 (0x3D) gives that level (verification notes,
Known misses). Software that sets ``LLR_SCALE`` for every occasion, as the
bench does, is not affected.

The change was made as an ECO on release 1.1's routed and closed database.
The outline, the pins and their order, the clock tree and the place of every
cell of the start are unchanged, which sign-off's frozen check holds:

==========================  =======
frozen check, R12           figure
==========================  =======
cells added                 39
cells removed               31
cells resized or moved      0
nets rerouted               123
==========================  =======

The nets rerouted are the 39 new ones, the 31 of the removed gates and 53
nets of the start whose wires changed where the new gates stand. Ports,
registers, scan chains and the clock tree are the same, so a chip that
integrated release 1.1 takes the new views without other change. No value
of R12's timing models moves by more than 0.46 ps from R11's, the largest
being the setup of ``re_valid`` at SS.

Pins
----

Signal pins are 0.5 um long, as wide as their layer's minimum, and placed on
the die edge by ``flow/pins.tcl`` from the floorplan:

=====  ======  ==============================================================  =====
edge   layer   ports                                                           pins
=====  ======  ==============================================================  =====
west   M4      ``re_valid``, ``re_ready``, ``re_sos``, ``re_first``,           76
               ``re_data0[31:0]``, ``re_data1[31:0]``, ``re_exp0[3:0]``,
               ``re_exp1[3:0]``
east   M4      ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_half``,       36
               ``llr_data[31:0]``
north  M5      ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[7:0]``,     77
               ``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``host_clk``,
               ``host_rst_n``
south  M5      ``clk`` (x = 171.42 um, the middle of the edge), ``rst_n``,     68
               ``scan_en``, ``test_mode``, ``scan_in[31:0]``,
               ``scan_out[31:0]``
=====  ======  ==============================================================  =====

Port timing
-----------

The functional budgets count from the mean clock arrival at the block's
registers. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output
sees 10 fF.

============================  ==========================  ==============  ==================================
ports                         input delay, max and min    output delay    clock
============================  ==========================  ==============  ==================================
``re_``                       362 ps, 0                   362 ps          ``clk``
``llr_``                      407 ps, 0                   407 ps          ``clk``
``reg_``                      1630 ps, 0                  1630 ps         ``host_clk``
``scan_in``, ``scan_out``     452 ps, 0                   452 ps          ``clk``, chain 31 on ``host_clk``
============================  ==========================  ==============  ==================================

The front end and the decoder exchange data with the block on a chip tree
balanced to the block's insertion cap of 350 ps. The flow therefore also
times the ``re_`` and ``llr_`` ports against ``clk_chip``, a clock 350 ps
after the edge at the ``clk`` pin, with the same budgets and uncertainty.
Sign-off does not read that clock, so ``make check-ports`` times it on the
final database with its SPEF, at SS and at FF in a session each. It fails on
any negative slack and on any ``re_`` or ``llr_`` port without a path
against ``clk_chip``.

================  ===========================  ===========================  ===========================
check-ports       R11                          R12                          R14
================  ===========================  ===========================  ===========================
SS setup, worst   +6.1 ps, ``llr_ready``       +6.1 ps, ``llr_ready``       +9.2 ps, ``llr_ready``
SS hold, worst    +126.6 ps, ``re_first``      +126.7 ps, ``re_first``      +143.3 ps, ``re_first``
FF setup, worst   +99.5 ps, ``llr_ready``      +99.5 ps, ``llr_ready``      +88.4 ps, ``llr_ready``
FF hold, worst    +6.8 ps, ``llr_data[25]``    +6.8 ps, ``llr_data[25]``    +5.6 ps, ``llr_data[7]``
result            pass                         pass                         pass
================  ===========================  ===========================  ===========================

The flow keeps ``clk_chip`` at 350 ps at FF as well, where the block's own
tree is about a quarter faster. The outputs' hold at FF against it is met by
the closing repair, which pads them with SLVT buffers, since an RVT buffer
costs more setup at SS for the same delay at FF. A chip tree balanced at SS
speeds up in the same way as the block's, so the FF figure is pessimistic
for output hold and optimistic for input hold.

Clock
-----

One tree from ``clk`` reaches every register and all 22 SRAM clock pins, with
its root buffer at the pin. The chip tree is balanced to 350 ps, the
specification's insertion cap: the chip's registers that exchange data with
the block are clocked 350 ps after the edge reaches ``clk``. Balance the chip
tree to that figure and not to the one in the models, because the port
budgets above assume it.

The models state the insertion as the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of pin ``clk``, for a rising and a falling edge.
The registers capture on the rising edge. The figures are from an ideal edge
at the pin, without the derate. ``make check-clock`` gives the latest arrival
at SS with the 5% late derate, counted through the driving cell of the
constraints.

===============================  ===============  ===============  ===============
clk insertion                    R11              R12              R14
===============================  ===============  ===============  ===============
clock check, SS, latest          303.6 ps         303.6 ps         309.5 ps
clock check, skew                68.6 ps          68.6 ps          53.4 ps
model SS, latest and earliest    304.7, 211.8 ps  304.7, 211.8 ps  307.4, 228.0 ps
model TT, latest and earliest    250.9, 169.5 ps  250.9, 169.5 ps  254.2, 180.4 ps
model FF, latest and earliest    224.2, 147.5 ps  224.2, 147.5 ps  225.8, 154.1 ps
===============================  ===============  ===============  ===============

``make check-views`` holds the SS model's insertion, with the 5% late
derate, within 6 ps of the clock check's, counted from the first buffer,
and passed on R14's views.

The insertion is under the 350 ps cap in all three runs. The port results
above are taken with the tree as built, so they already include it.

``host_clk`` reaches only the register port's host-side registers near the
north edge. Its insertion is at most 90.3 ps at SS in the R14 model. It is
asynchronous to ``clk`` and needs no balance with it.

Resets
------

``rst_n`` resets the core and ``host_rst_n`` the host side of the register
port. Both are active low and asynchronous to both clocks at the pins. Each
passes a two-flop ``reset_sync`` in its own domain, so a reset must stay low
for at least 4 cycles of its clock. The path from each pin to its first stage
is bounded at 904.2 ps and has no hold check. What each reset does at the
ports is given in the interface notes.

At power-up both pins must be low, and ``rst_n`` may rise only after
``host_rst_n`` has been low for at least 4 cycles of ``host_clk``. After that
the interface notes allow either order. The bench releases ``host_rst_n``
first in 11 of its 12 runs. The other one, ``+test=registers
+power_up=core_first``, releases ``rst_n`` first and ``host_rst_n`` 20 host
cycles later, and makes its first register access in the first host cycle
after that. The other cases have not been run in that order.

Register port
-------------

Only the request and the acknowledge cross between ``host_clk`` and ``clk``.
Each is a level of the four-phase handshake (interface notes, Register port)
and passes a two-flop synchronizer. Address, write data and the write flag
are taken by the core once its synchronized request arrives, and the read
data by the host side once the synchronized acknowledge arrives. These paths are bounded at one core period, 904.2 ps without clock latency, and
have no hold check. The host must therefore:

* hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` unchanged while
  ``reg_req`` is high,
* take ``reg_rdata`` only while ``reg_ack`` is high,
* raise ``reg_req`` again only after it has seen ``reg_ack`` low.

An access takes at most 8 host cycles from ``reg_req`` to ``reg_ack``, or
18 for the first access after a core reset, counted from the later of
``reg_req`` and the core's leaving reset (interface notes, Register port).

Scan
----

Every register is a scan flop. Chain i shifts from ``scan_in[i]`` to
``scan_out[i]``:

=========  ============  ==================================  ==========
chains     clock         registers each (R14)                total
=========  ============  ==================================  ==========
0 to 30    ``clk``       341 or 342                          10,574
31         ``host_clk``  83                                  83
=========  ============  ==================================  ==========

Chains are stitched by placement, hold at most 400 registers and never end on
a synchronizer's first stage. The scan flops of the kit have an inverted
output only, so a chain may invert the data. The chain file gives the order
of the registers in every chain, and the netlist the inversions along it.

In shift, ``test_mode`` is 1, both clocks run at 10 ns (100 MHz), the tester
holds ``rst_n`` and ``host_rst_n`` high, and the scan ports have 3000 ps of
input and output delay. ``scan_en`` is left free in the shift constraints and
is timed from its port against ``clk`` within that budget, so that its change
between shift and capture must reach every register and clock gate on
``clk`` within one 10 ns cycle. The paths through both inputs of their scan
muxes are therefore timed in that mode, which also covers capture at 10 ns on
``clk``. The 83 scan enable pins of chain 31's registers on ``host_clk`` are
held at 1 instead, so the enable's change is not timed there: a path from
``scan_en`` to them crosses the clocks, and sign-off bounds every such
crossing at 0.9042 ns, under the 3000 ps budget. Timing shift with one
clock on both pins instead missed hold between the two trees by up to 82 ps
on R14 (record of R14, Shift with one clock on both pins), since the layout's
hold repair saw two clocks. ``test_mode`` bypasses the
reset synchronizers, so that the pins control reset in test. ``scan_en`` is
also the test enable of every clock gate. In function both must be tied to 0.

Power
-----

The supply pins are the M9 straps of the grid, 1.6 um wide and running the
full height of the block: 27 ``VDD`` and 28 ``VSS`` straps, each net at a
12.5 um pitch, with ``VDD`` 6.25 um east of ``VSS``. The chip grid must join
every strap. The block's drop was judged at SS with the feed points where the
straps cross a 25 um grid (216 for ``VDD`` and 224 for ``VSS``, in
``signoff/ir_sources.toml``), which stand for the vias of the chip grid.

============================  ===============  ===============  ===============
IR drop, SS                   R11              R12              R14
============================  ===============  ===============  ===============
block, ``VDD``                2.20% (13.9 mV)  2.20% (13.9 mV)  2.19% (13.8 mV)
block, ``VSS``                1.59% (10.0 mV)  1.59% (10.0 mV)  1.66% (10.4 mV)
left for the chip grid        0.80% (5.0 mV)   0.80% (5.0 mV)   0.81% (5.1 mV)
workload power                169.0 mW         169.0 mW         168.4 mW
============================  ===============  ===============  ===============

The specification allows 3% of 0.63 V per rail in all. The chip grid's drop
down to the feed points adds to the block's, so the chip grid may drop only
the rest, 0.81% with the R14 figure.

The workload power of R14 comes from its sign-off run (``make signoff`` in a
clean clone at commit 2d99c7d), at SS in the functional mode. The power check gives it by
group, and ``scripts/power_split.py`` splits each group from that run's own
power tables. The clock tree is every cell whose output carries a clock,
which takes in the clock gates and the tree's delay cells.

==============  ========  =========  =======  ======  ======
group, mW       internal  switching  leakage  stated  total
==============  ========  =========  =======  ======  ======
macros          65.50     0.06       2.84     76.00   144.40
clock tree      4.94      3.51       0.24     0.00    8.68
registers       7.63      0.39       0.26     0.00    8.29
combinational   2.67      2.76       1.57     0.00    7.00
total           80.74     6.73       4.91     76.00   168.37
==============  ========  =========  =======  ======  ======

The macro figure of 144.4 mW holds two estimates of the same power. The
SRAM Liberty views give 68.4 mW, about 3.1 mW for each of the 22 macros.
Nearly all of it is the clock pin's internal energy, 1.345 pJ per edge,
which the views charge at every edge whether or not the macro is enabled.
The other 76.0 mW are the specification's figures for IR analysis at full
access rate, 4 mW for each of the 14 256x128 macros and 2.5 mW for each of
the 8 256x64 macros, which the sign-off configuration adds to each macro.

The drop is judged with the views' power and the stated figures together, so
it counts the macros twice and is pessimistic by the views' share, 68.4 mW
of the 168.4 mW. We have not run the drop without the views' power.

Checks of the views
-------------------

``make check-views`` compares the hand-off folder with the database it came
from. The GDS, netlist, SPEF, chain file and SDC files must equal their
sources. The LEF's size must equal the floorplan's die, and every signal pin
must lie on the edge and layer that the floorplan gives it, with ``VDD`` and
``VSS`` only on M9. Each model must parse, hold the LEF's pins, and give a
latest ``clk`` insertion that falls from SS through TT to FF. The SS figure
must agree with the clock check as described above. A missing view, a line
that does not parse or a missing figure fails the check. ``make
check-views-bad`` runs it on a copy with ``re_valid`` moved to the north edge,
the SS insertion set to 300 ps, one statement of the FF model cut and the
shift SDC left out, and passes only if each fault is reported.
``make check-ports-bad`` moves ``clk_chip`` to 500 ps and passes only if
setup from ``llr_ready`` fails at SS.

Not checked here: the models' port arcs against a flat run of the netlist at
chip level, the shift mode in any model, and the SPEF at more than one
extraction corner.
