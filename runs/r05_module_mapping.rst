R05: arithmetic units mapped as modules of their own
====================================================

The same RTL as R04 (commit edd9cc9) went through the flow again with one
change to synthesis. ``flow/synth_keep.tcl`` marks ``dmrs_est``,
``cordic_vec``, ``phase_loop``, ``cordic_rot``, ``weight_gen``,
``comb_lane``, ``gold_seq``, ``dot_product`` and ``gauss_multiplier`` with
``keep_hierarchy``, so that ABC maps each of them in a run of its own, and
``SYNTH_OPT_HIER`` still passes constants across their boundaries. The control
units, the stores and the top stay flat, so every name that the constraints,
the crossing entries and the scan scripts use is unchanged. Cells inside a
kept unit are named with a slash (``u_weight_gen/u_real0/first_sum[31]``).

Placement
---------

Synthesis gave 96,571 cells and 1.5% more cell area than R04. The core grew
to 340.58 x 214.92 um at the same 52% utilization. Groups as in R04, after the
placement stage's repair::

    GROUP u_weight_gen -> u_weight_gen : 29 endpoints, worst -75.1
    GROUP u_dmrs_est -> u_dmrs_est : 8 endpoints, worst -23.2
    GROUP u_cordic_vec -> u_cordic_vec : 3 endpoints, worst -5.3
    GROUP u_cordic_rot -> u_weight_gen : 2 endpoints, worst -5.0
    tns max -1561.66
    wns max -75.14

==========================  =========  =========
                            R04 flat   R05 kept
==========================  =========  =========
synthesized cells           91,286     96,571
worst setup, placed (ps)    -159.2     -75.1
total negative slack (ns)   -38.6      -1.6
failing endpoints           870        42
worst setup after tree      -119.1     +0.003
tree step (minutes)         24         8.6
hold buffers                4,308      4,731
SLVT share after tree       14.2%      19.2%
==========================  =========  =========

``signoff run --early`` on this placement passed placement, constrained,
sdc and exceptions, and ``check-floorplan``, ``check-utilization``,
``check-vt`` and ``check-scan`` passed on it.

An alternative measured on the same RTL in a scratch area kept modules by
size (``SYNTH_HIERARCHICAL=1`` at a threshold of 6,300 gate equivalents),
which flattened ``dmrs_est``. It placed at -141.1 ps. Splitting every partial
product and pair sum into modules of its own in the RTL placed at -34.3 ps but
cost 11.5% more cells and 22.2% SLVT before the tree, so it was not taken.

Why ``ABC_CLOCK_PERIOD_IN_PS`` did not help
-------------------------------------------

The flow passes ``-D 904.2`` to ABC, but ORFS's speed script has no ``{D}``
for Yosys to fill in, so ABC maps each run against its own slowest path. One
run over the whole design let the slowest partial-product stage set that
figure for every unit. Mapping ``dot_product`` alone at ``-D`` of 904.2, 600
and 450 gave the same netlist, which confirmed it.

Clock tree and what failed
--------------------------

``make check-clock`` on this tree::

    clk       10581 flops 22 SRAM pins  insertion max  452.3  min  336.1  mean  359.5 ps  skew 116.2 ps
    FAIL clock: clk insertion 452.3 ps at u_re_buffer.g_bank[4].u_ram.u_macro/clk, limit 350 ps
    FAIL clock: clk skew 116.2 ps, limit 80 ps

``make check-fourstate`` failed on the synthesized netlist of this RTL, and
also on the R04 netlist::

    FOURSTATE unknown at 388.720 ns: re_ready 1 llr_valid x llr_last x llr_half x
    FAIL fourstate: 1_2_yosys.v has unknown outputs or did not finish the occasion

Traced back through the netlist, the unknown started in the weight
generator's state register. In its WAIT state it compares its copy of the PRB
count with zero in the cycle after an occasion starts, and the copy is two
registers behind the active set. Before the first occasion those registers
had never been written. The comparison cannot change the state at that time in
hardware, but it made the state unknown in a four-state run. Commit bfe61e5
resets the weight generator's copies in ``ctrl_regs``, and a four-state run of
a generic Yosys netlist of the fixed RTL completed its occasion (54 beats)
where the same run of the old RTL did not. R06 is the run of that commit.
