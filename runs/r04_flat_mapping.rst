R04: retimed RTL, mapped flat, through the clock tree
=====================================================

The retimed RTL of commit edd9cc9 went through ``make gds`` in a clean
worktree (``NUM_CORES=8``), with the flow as committed there. Synthesis gave
91,286 cells, and placement took 27 minutes from the start of synthesis.

Placement
---------

Setup at the slow corner after the placement stage's repair, ideal clocks,
placement parasitics, worst slack per group of start and end unit (our own
group script on ``3_place.odb``)::

    GROUP g_lane[0] -> g_lane[0] : 217 endpoints, worst -159.2
    GROUP u_dmrs_est -> u_dmrs_est : 135 endpoints, worst -149.8
    GROUP u_weight_gen -> u_weight_gen : 322 endpoints, worst -130.6
    GROUP u_phase_loop -> u_phase_loop : 37 endpoints, worst -84.7
    GROUP u_gold_seq -> u_gold_seq : 5 endpoints, worst -66.3
    GROUP u_cordic_vec -> u_cordic_vec : 87 endpoints, worst -62.6
    GROUP u_cordic_rot -> u_cordic_rot : 66 endpoints, worst -51.1
    tns max -38590.39
    wns max -159.16

Every control group met. The failing stages were short ones by design, such as
one 16 x 8 partial product between two registers in ``dot_product``. Its worst
path ran through 33 cells, including a ripple of majority gates, and arrived
995 ps after the launching clock edge, of which 130 ps were placement buffers
on the multiplicand::

    u_dmrs_est.factor1[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        414.8
    ...  _110144_/Y (MAJx2_ASAP7_75t_SL) ... _110154_/Y (MAJx2_ASAP7_75t_SL) ...
    u_dmrs_est.u_term.first_high[23]$_DFF_P_/D                   1345.8
    slack (VIOLATED)                                             -149.8

Clock tree
----------

The tree step, with the SRAM clock pins hung on the register tree and the
timing repair after it, took 24 minutes. Repair left setup at -119.1 ps worst
and -31.9 ns in all, on the same stage, and inserted 4,308 hold buffers.
``make check-clock``::

    clk       10466 flops 22 SRAM pins  insertion max  402.3  min  334.3  mean  354.7 ps  skew  68.0 ps
              flop clock pins from 334.3 to 402.3 ps
              SRAM clock pins from 365.7 to 397.0 ps
              97.9 ps to the first buffer
    FAIL clock: clk insertion 402.3 ps at u_re_buffer.data_q[187]$_DFFE_PP_/CLK, limit 350 ps

``make check-hold-buffers`` gave 2.29% of the standard-cell area and
``make check-vt`` 14.2% SLVT, both passing.

Global routing was stopped after 35 minutes of its timing repair, which sat at
-125.5 ps and -50.5 ns without progress. Nothing after it ran.

Cause and fix
-------------

The stage above has no reason to miss. Mapped alone with the same Yosys and
ABC scripts and the slow libraries, ``dot_product`` met 904.2 ps with 193 ps
to spare on its slowest stage and 273 ps on the partial products (OpenSTA,
ideal clock, no wires, plain flops). Placed in the full design the same logic
took about 250 ps longer before wires. ABC maps the flat design as one network
of some 85,000 gates, and on it the arithmetic came out much deeper than when
each unit is mapped on its own.

The next run (R05) keeps the arithmetic units as modules of their own through
mapping. The flat worktree was removed, so this record keeps only the figures
above.
