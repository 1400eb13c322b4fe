R02: first placement of the full design
=======================================

The full design (one lane, RTL of commit e75f5b7) went through ``make place``
in a build folder of its own: synthesis, the derived floorplan, scan flops
swapped in, macros, taps, the power grid, and timing-driven global and
detailed placement with both corners loaded. Timing below is the flow's own
report after ``repair_design`` at the slow corner, with ideal clocks and
placement parasitics. No timing repair runs in the placement stage.

From ``3_detailed_place.rpt``::

    tns max -805761.81
    wns max -316.60
    Design area 38274 um^2 54% utilization.

The floorplan script gave a core of 336.7 x 210.6 um (1.60:1) at 52.0% from
11,585 um2 of scan cells and 25,281 um2 of macros, with a central channel of
42.6 um.

Diagnosis
---------

We grouped every failing endpoint by the unit of its start and end point.
Two causes dominate.

* The flow's own constraints left ``scan_en`` free with a 452 ps input delay
  on the core clock, so its buffer tree to about 9,000 scan-enable pins failed
  by up to 189 ps and made most of the TNS. In function ``scan_en`` is held at
  0, and in shift the clock is 10 ns, so this budget is an artefact of the
  flow's constraints and not of the design.
* The RTL has stages with too much logic for 904.2 ps:

  ===============================  =========  ===========
  start -> end                     endpoints  worst (ps)
  ===============================  =========  ===========
  dmrs_est -> dmrs_est             142        -316.6
  weight_gen -> weight_gen         241        -260.9
  comb_lane -> comb_lane           131        -198.6
  cordic_rot -> cordic_rot         84         -130.5
  phase_loop -> phase_loop         34         -128.7
  gold_seq -> gold_seq             4          -128.4
  dmrs_est -> weight_gen           163        -113.7
  cordic_vec -> cordic_vec         105        -102.4
  dmrs_est -> est_mem              8          -91.1
  ctrl_regs -> weight_gen          106        -88.2
  intake -> intake                 3          -84.5
  ===============================  =========  ===========

  The worst path computes the estimator's exponent alignment in one stage
  behind a select with a fanout of 17 (``u_dmrs_est.prb_symbol`` to
  ``u_dmrs_est.align``, 1,170 ps of data path).

Fix
---

The arithmetic units and the control units were retimed in the RTL (per-symbol
exponent arithmetic moved to the cycles after the symbol start, wide selects
registered and duplicated, shifts and roundings split over stages), within the
first-LLR budget. The flow's constraints were changed to time ``scan_en`` as
the slow test signal that it is. The results are in the later records.
