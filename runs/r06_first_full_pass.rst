R06: first full pass of the frozen RTL
======================================

The frozen RTL (commit bfe61e5) went through ``make gds`` in a clean worktree
at ``NUM_CORES=8``, with the clock-tree scripts of commit f20c9d0 and the
outline derived by the floorplan script (340.74 x 214.92 um of core, the
values that f20c9d0 then fixed in the configuration). A clean checkout of
076bffa placed the same 95,268 cells in CI.

Placement
---------

Synthesis gave 96,592 cells (36,800 um2 with the macros). Setup at the slow
corner, ideal clocks, placement parasitics, from the flow's report after the
placement stage's repair and by our group script::

    GROUP g_lane[0] -> g_lane[0] : 11 endpoints, worst -77.3
    GROUP u_weight_gen -> u_weight_gen : 8 endpoints, worst -18.0
    GROUP u_cordic_vec -> u_cordic_vec : 7 endpoints, worst -9.4
    GROUP u_dmrs_est -> u_dmrs_est : 2 endpoints, worst -6.7
    tns max -410.39
    wns max -77.29

``make place-repair`` (ORFS's setup repair after placement, on a copy)
closed it with 11 resized cells in 23 seconds::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -77.287 |     -165.1 |     -410.4 |     28 | g_lane\[0\].u_comb_lane/u_port1/k1_low\[23\
    final |       0 |      11 |        0 |      0 |     0 |    +0.0% |    0.242 |        0.0 |        0.0 |      0 | g_lane\[0\].u_comb_lane/u_port0/k3_high\[22

The clock tree starts from the placement without that repair, and repairs
after the tree instead.

Clock tree
----------

The tree step took 14.4 minutes. After the tree and its repair, setup was
+0.138 ps worst with placement parasitics, and 4,082 hold buffers were added.
The step that removes the tree builder's padding removed none on this
placement. ``make check-clock``::

    clk       10570 flops 22 SRAM pins  insertion max  388.8  min  309.3  mean  340.9 ps  skew  79.5 ps
              flop clock pins from 309.3 to 388.8 ps
              SRAM clock pins from 317.5 to 359.4 ps
              8.1 ps to the first buffer, latest u_re_buffer.enable_q[0]$_SDFF_PP0_/CLK
    FAIL clock: clk insertion 388.8 ps at u_re_buffer.enable_q[0]$_SDFF_PP0_/CLK, limit 350 ps

The root buffer at the pin took the port net from about 90 ps to 8.1 ps, and
the SRAM clock pins now arrive ahead of the flops. The same scripts reached
342.8 ps on the R04 placement; on this one the latest flops are 39 ps later.
The skew meets its target with 0.5 ps to spare.

Global routing
--------------

Global routing finished with no overflow on any layer (15.2% of the M2 to M7
resources used). Its repair with global-route parasitics left setup at
-12.7 ps worst and -53 ps in all (flow report), on ``u_cordic_vec/zero[0]``,
which is fed across the boundary of two kept modules from
``u_dmrs_est.residual_clear``. The step took 23 minutes.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 81 minutes at 8 threads and 35 GB at its peak. It went
from 25,366 markers after the first pass to 4 after the fourth, and the
remaining iterations up to 64 left these four::

    violation type: Metal Spacing
        srcs: net:u_est_mem.g_bank\[3\].u_ram.read_data\[0\] inst:u_est_mem.g_bank\[2\].u_ram.u_macro
        bbox = (81.4320, 43.0320) - (81.4560, 43.0800) on Layer M4

The same happens at banks 0 and 1 and in the weight store. The two 256x64
macros of each stack abut, and the lowest read-data pin of one lies within M4
spacing of the other's edge. A gap of a few tracks between the stacked macros
would remove it. That is a floorplan change, so it waits for the next build.
The whole flow from synthesis to GDS took 161 minutes.

Sign-off
--------

``signoff run signoff/langkawi_pdcch.toml`` ran on this database in full, in
both modes at SS, TT and FF, and took 29 minutes at ``-j 8``. Its figures are
in ``runs/signoff.csv``. It passed placement, size, design, bench, structure,
coverage, equiv, rtl, gatesim, grid, ir, power, parasitics, corners, macros,
constrained, exceptions, sdc, lvs, drc and goals::

    SIGNOFF FAIL langkawi_pdcch (not signed off): 21 passed; failed: crossings, routing, clocks, electrical; open: mutants, slack

.. list-table::
   :header-rows: 1
   :widths: 15 70 15

   * - check
     - result
     - state
   * - slack, setup
     - -23.2 ps at SS in func, 8 endpoints; TT +190.1, FF +236.8; shift +141.0 at SS
     - open
   * - slack, hold
     - -0.3 ps at SS, -4.0 at TT, -8.6 at FF, from scan_in[23] into a scan input of ``u_re_buffer``
     - open
   * - routing
     - the four M4 markers above
     - open
   * - clocks
     - port skew 51.1 ps against 45.2 (2 of 188 registers); clock slew 116.1 ps at TT against 60 (14 pins)
     - open
   * - electrical
     - slew 0.351 ns against 0.32 at 28 pins; 17 scan_out ports without a buffer
     - open
   * - crossings
     - the test-mode entry for the reset pins matched nothing, because the command does not search the shift mode
     - fixed
   * - ir
     - 2.30% (14.5 mV) at SS with the specification's macro powers, fed at 216 and 224 points
     - met
   * - power
     - 165.7 mW in the workload, 144.4 mW of it the macros' stated powers
     - --
   * - drc
     - no marker beyond the 17 rules that stock blocks break (154 of 770 windows)
     - met

The configuration's entry for the reset pins in shift mode was removed, and
``signoff run --only crossings`` then passed on the same database (5 of 5).

The worst setup path starts at ``u_drain_seq.rd_address[10]``, an SDFHx1
whose QN drives eight loads, including SRAM address pins, with 166 ps of slew.
The flow's repair works on placement and global-route parasitics and did not
see it. The project's own checks on the routed database with its SPEF::

    clk       10570 flops 22 SRAM pins  insertion max  386.9  min  275.8  mean  318.4 ps  skew 111.0 ps
              flop clock pins from 275.8 to 386.9 ps
              SRAM clock pins from 299.2 to 336.2 ps
    FAIL clock: clk insertion 386.9 ps at u_weight_gen/u_real1/first_sum[32]$_DFF_P_/CLK, limit 350 ps
    FAIL clock: clk skew 111.0 ps, limit 80 ps
    PASS hold buffers: 2.36% of standard-cell area, under 10%
    PASS vt: SLVT is 20.0% of 100624 cells, at most 28%
    PASS utilization: 52.4% (planned 52%), core 340.74 x 214.92 um, ratio 1.585
    PASS fourstate: 6_final.v has no unknown control output from reset to the end of an occasion
    PASS scan: 32 chains of 80 to 341 registers, one clock each, none ending on a synchronizer, each arriving after exactly its length

Every own check failed on its damaged input as expected. ``make handoff``
wrote the LEF abstract, a timing model for each corner (each in a session of
its own), the netlist, SPEF, GDS and both SDC files.

Not done
--------

* No ECO ran on the routed database, so the setup, hold, slew and port-buffer
  misses stand as routed. The flow's last repair saw a clock spread of about
  80 ps with placement parasitics, which grew to 111 ps once the routed clock
  wires were extracted.
* The timing models were written from the flow's SDC, which sets a driving
  cell on the clock port, so each arc carries that cell's delay.
* The fakeram timing views are typical only, so the SRAM paths are estimates.
