Design review
=============

The plan was reviewed against the requirements by passes that had no part in
writing it. Each pass worked concrete cases through the plan and reported only
faults that it could show. The table keeps each failing case, its severity,
the fix that went into the specification and the test or run that covers it.
A second review of the plan later added cases C1 to C3. The covering runs are
the bench runs of the verification notes (``+test=NAME``), the flow's checks
and the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Clock gates keyed to the sequencer state stop the weight generator in
       the drain. A full occasion needs its first weight at about cycle 38,
       while the generator runs to about cycle 820; either the generator loses
       its clock with 263 PRBs unwritten or the first LLR misses 62 cycles.
     - blocker
     - Each gate is enabled by its own unit's busy state. The lane gate opens
       one cycle before the first weight.
     - ``workload`` (first LLR at most 62, every LLR equal to the model's);
       the same runs on both netlists (gatesim)
   * - R2
     - The cell-count rule can pick one lane, and one lane drains a full
       CORESET in 7,128 cycles against a 3,600-cycle goal.
     - serious
     - ``LANES`` is a package constant that the bench prints; the goal is
       lanes x drain cycles at most 7,200.
     - ``workload`` prints ``FIGURE lanes`` and ``FIGURE drain_cycles``;
       sign-off goal ``drain_lane_cycles``
   * - R3
     - Carrying the loop phase across occasions contradicts theta_0 = 0: an
       occasion that ends at 0.30 turn predicts the next symbol 1 at 0.32
       against a true 0.02, and QPSK decisions flip.
     - serious
     - The demodulation phase restarts at 0 on each symbol 0. The frequency
       carries, and an absolute phase track is advanced over the gap by
       frequency times symbols, readable and writable by the host.
     - ``backtoback`` with drift, FREQ, ABS_PHASE, THETA and PHI read back
       against the model
   * - R4
     - Weight writes collide with lane reads on the same bank in about 220 of
       the first 792 drain cycles; if writes win, the drain exceeds 3,600
       cycles.
     - serious
     - Each lane reads its next PRB's weight once, one PRB ahead, into a hold
       register. Lanes have priority, and the generator waits.
     - RTL assertion that no lane weight read waits (every run); drain figure
   * - R5
     - In a two-symbol occasion the partial sum overwrites the symbol 1 row,
       which holds the final symbol's estimate.
     - serious
     - Only a three-symbol occasion writes a partial sum. Two symbols read
       h(p, 0) directly, and one symbol uses it alone.
     - ``partial`` (one-symbol and two-symbol occasions against the model)
   * - R6
     - With bank = carrier PRB mod 4, a bitmap gap of a multiple of four puts
       two PRBs of one word in the same bank (bitmap {0, 4}).
     - serious
     - Banks and rows are indexed by the PRB's rank in the CORESET.
     - ``partial`` (odd PRB count, gaps of multiples of four)
   * - R7
     - An arm during a drain copies the next occasion's registers over the
       draining one's; the drain then follows the new bitmap.
     - serious
     - Staged, armed and active sets. The armed set becomes active at the next
       occasion's first RE. A second arm replaces the armed set.
     - ``backtoback`` (arms during RECEIVE and DRAIN, a second arm)
   * - R8
     - In ``shift`` the data outputs had driver and load only, and in
       ``func`` ``scan_out`` cannot be held by case analysis, so each mode had
       unconstrained endpoints. ``scan_en`` also needs its ``scan_`` budget in
       ``shift``.
     - serious
     - Every port has a delay or a bound in every mode. ``scan_en`` is free
       in ``shift`` and timed from its port against ``clk`` under the
       3000 ps budget. The 83 scan enable pins of the ``host_clk`` registers
       are held at 1, because sign-off bounds a path between the clocks at
       0.9042 ns, so the enable's change into them is not timed (listed in
       the README). One shift clock on both pins was tried on R14 and missed
       hold between the two trees (-82 ps at FF), so it was not kept.
     - ``signoff run --early`` in both modes in CI; the flow's
       unconstrained-endpoint check; the whole sign-off run of R14 in both
       modes (sdc, constrained, slack in ``shift`` through the scan
       enable's tree)
   * - R9
     - The macro stack (84 + 17 + 84 um) with the 14 um row rule needs a
       199 um core, but 52% utilization gave 198.3 um.
     - serious
     - Data macro rows are flush with the north and south core edges. The
       core height is the larger of the stack and the 1.6:1 height, and the
       width follows from the area.
     - floorplan check in CI (macro edges, core height, ratio); the tap rule
       of ``signoff run --early``; the outline fixed at RTL freeze and
       checked by ``check-utilization`` in R06
   * - R10
     - M6 and M8 are both horizontal, so the M5/M6 grid and the M8/M9 mesh
       meet only where straps happen to overlap. The IR source pitch was
       unstated.
     - serious
     - Sparse M7 straps join M6 and M8 with the kit's cut pitches. Sources sit
       where the M9 straps cross a 25 um grid.
     - the grid and ir checks of the sign-off run of R06, at the slow corner
       with the specification's macro powers
   * - R11
     - 12 um pin channels leave 8 um rows without taps, and R0/MY alone put
       the south row's read pins 47 to 84 um from the central channel.
     - minor
     - Channels are at least 14 um, and the south row is mirrored.
     - floorplan check in CI; tap rule in ``--early`` and in the placement
       check of the sign-off run of R06
   * - R12
     - The Gold sequence's c_init needs the slot number and the symbol in the
       slot, which the control set lacked.
     - minor
     - Both are occasion registers (OCC_CFG).
     - ``partial`` and ``backtoback`` with several slot and symbol values
       against the model's sequence
   * - C1
     - Port budgets count from the block's own mean clock arrival. With a
       250 ps tree, which passes the 350 ps cap, an RE input signed off with
       20 ps of slack fails by 80 ps against a chip tree balanced to 350 ps,
       and a fast LLR output loses 100 ps of hold margin.
     - serious
     - The ``re_`` and ``llr_`` ports are also timed, setup and hold, against
       a virtual clock that arrives 350 ps after the ``clk`` pin edge. The
       mean-arrival budgets stay for sign-off.
     - ``make check-ports`` on the final database with its SPEF, setup and
       hold at SS and FF in a session each (integration notes, Port timing);
       its bad input puts the chip clock at 500 ps and must fail. It passes
       on R11 (FF hold +6.8 ps), after failing on R06, R08 and R10
   * - C2
     - A synchronous reset never reaches flops behind a closed clock gate. A
       valid bit that powers up at 1 behind the lane gate survives reset and
       displaces every later LLR. The RTL bench starts flops at 0 and does not
       see it.
     - serious
     - Every functional clock gate is open while its domain's synchronized
       reset is asserted, and a reset must last at least 4 cycles.
     - gatesim from random starts and all ones (every run); the four-state
       run through a first occasion
   * - C3
     - Nothing marked an occasion's first symbol. After a core reset in symbol
       0 the block could take old symbols 1 and 2 and a new symbol 0 as one
       occasion, and later occasions stay displaced.
     - serious
     - ``re_first`` marks the first RE of an occasion. REs are taken and
       discarded while nothing is armed, and an armed occasion starts only on
       that mark. A mark during reception aborts the occasion.
     - ``core_reset`` (reset in mid-RECEIVE, the stream continues) and
       ``protocol``
