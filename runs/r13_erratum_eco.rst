R13: the erratum of release 1.2 as a functional ECO, and the spare field
=========================================================================

Release 1.2 reset ``LLR_SCALE``'s offset to -7, where every LLR of a clean
occasion lies at the bound of 31; a lower offset gives larger LLRs, and the
specification's typical LLR of about 8 to 16 (Combining and LLRs) comes at
-3. Release 1.3 resets it to -3 (0x3D) in ``offset_s`` and ``act_offset``
and changes nothing else in function. Release 1.2 (commit 5caf315, run R12)
was routed and closed, so the change was made on its database by the
functional ECO stage (``flow/functional_eco.tcl``, variant ``llr3``). A field
of spare cells was to be placed in the same stage. It was tried five times
and did not route clean, so release 1.3 is built without it (below).

The start, rebuilt
------------------

``make start`` takes release 1.2's files from commit 5caf315 into
``build/release-1.2``, puts release 1.1's files from commit 19f61a6 where
release 1.2's make looks for them, and runs release 1.2's ``make start eco``
there: release 1.1's database, then release 1.2's ECO. In a clean clone of
commit 703200a with an empty build folder it ran from 07:57 to 10:17 UTC on
2026-12-23 (141 minutes, 8 threads, with other runs sharing the machine).
The rebuilt start is R12 again: its ``6_final.odb``, ``6_final.def`` and
``6_final.v`` are byte for byte R12's, and its ``6_final.spef`` differs only
in the ``*DATE`` line (``cmp`` and ``diff`` against R12's release build).

The patch
---------

The new RTL differs from release 1.2's in the two reset values only, which
differ in bit 2 (0x39 and 0x3D). The stage's netlist comparison found two
endpoints that differ in function, ``D`` of ``u_ctrl_regs.offset_s[2]`` and
of ``u_ctrl_regs.act_offset[2]``, and built their new cones from 4 gates,
with 8 inputs tapped from the start's signals. It removed 4 gates of the
start that then drove nothing (``_29932_``, ``_29933_``, ``_32151_``,
``_32152_``), which the frozen check's ``except`` lists.

On the third try the patch missed setup by 184.4 ps at
``u_ctrl_regs.act_offset[2]``: one new gate, ``llr3_1``, stood at x = 135 um,
56 um from the other two gates of its cone, because the placement pulled it
towards every load of a net that it taps (``u_wgt_mem.g_bank[3].u_ram.write``,
whose other loads lie at the weight memory). Counting only the driver of a
start net, where the new pin joins the wire, was not enough: a release build
at commit 64ab69d, without the spares, routed clean but missed by 186.05 ps
at the same endpoint, since that driver lies far from the endpoint and the
gate stood halfway. From commit 44e70d3 a new gate counts a start net's
driver only within 20 um of its endpoints; the cone's gates then stay by the
endpoint (0.3 um of legalization at most), and one wire runs from the far
tap, whose driver the tap chose for its slack. The stage then read +4.59 ps
of setup and +5.18 ps of hold on its own extraction, as on the start, after
153 markers in the router's first round and none after its fourth. The
stage's first repair
round then crashed in ``global_route -end_incremental``, since the round's
edits were made with the incremental router already ended; each round now
starts it again. Release 1.2's build never reached a repair round. In the
release build at 64ab69d, round 1 sized up three gates, and its incremental
global route and the start of its detailed route ran without fault before
that build was stopped for the fix above; no round has yet run to its end.

The spare field
---------------

``flow/spare_cells.tcl`` places 95 groups of 17 RVT cells (inverters,
buffer, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, a tie-low cell driving every
input of its group and a tie-high cell) on a 23.7 um grid, 1,615 cells and
142.7 um2, 1.07% of the standard-cell area; no register lay more than
21.9 um from a group in a straight line or 28.7 um along x and y. Each try
failed in detailed routing:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - try
     - what the stage did
     - what the router did
   * - 1
     - spares abutting their neighbours
     - 399 markers, then 65; stopped with DRT-1231 at
       ``u_ctrl_regs.bitmap_s[223]``'s D pin, two rows below cells of group g07_08; the
       stage of release 1.2 then took up every signal wire (25,760 markers
       in the first round), and the run was stopped
   * - 2
     - each spare a site clear of its neighbours
     - the same DRT-1231 on the same pin; the stage stopped, since the error
       did not name the pin
   * - 3
     - the pin read from the session's log and its cell's 5 nets taken up;
       the tie nets dont_touch
     - 91 markers left through 60 rounds; the run then crashed in the repair
       round above
   * - 4
     - the same with the tie nets not marked
     - the same 91 markers: marking the nets was not the cause
   * - 5
     - the start nets named by the markers taken up and routed again, up to
       five times
     - 94, then 96 and more markers left on each try; the stage stopped

The markers of the fifth try are shorts, spacing and end-of-line faults on
M2 and M3; 84 of the 94 pair a spare group's tie-low net with a start net,
most of them in the 14 um channels between the macro columns (x = 121.6,
169.5 and 217.5 um) and in the band across the core. Taking the start nets
up did not clear them, so the fault lies in where the spares and their tie
nets stand, not in the start's wires. What was not tried: placing each spare
only where the rows above and below it are free as well, a tie cell for each
spare beside it, and moving the groups out of the channels, which would
leave the channels' registers more than 30 um from a group. The field stays
open; ``SPARE_PREFIX = spare_`` in the Makefile builds it again.

Release build
-------------

The release build ran ``make signoff`` in the clean clone that ``make
start`` filled, brought to commit 44e70d3, from 13:11 to 14:02 UTC on
2026-12-23 (51 minutes, exit status 2). Its ECO stage gave the same patch,
4 gates added and 4 removed, with +4.59 ps of setup and +5.18 ps of hold on
the stage's extraction. Sign-off gave SIGNOFF FAIL, 24 checks passed:

* passed: slack (+4.589 ps setup, +5.193 ps hold, 48,644 endpoints),
  corners, clocks, constrained, sdc, exceptions, parasitics, frozen (the 4
  removed gates allowed by ``except``), routing, drc, lvs, ir, power
  (168.96 mW), grid, macros, structure, crossings, bench, design, coverage,
  goals and faults;
* equiv: ``2 of 10650 registers' next states differ from the synthesised
  netlist: u_ctrl_regs.offset_s[2], u_ctrl_regs.act_offset[2]``;
* rtl: the same two registers differ from the RTL;
* gatesim, final netlist: ``+test=registers`` (both power-up orders) reads
  ``register 0x06 read 00000004, expected 00000000``, and ``+test=extremes``
  takes a wrong first beat of occasion 1; the other 17 runs passed;
* electrical: slew at ``llr3_1/A1`` 0.5565 ns at SS (0.4403 TT, 0.3891 FF)
  and at ``place18456/A`` 0.4311 ns, against 0.32 ns: ``llr3_1`` now stands
  by its endpoint and its input ``A1`` is wired from the far tap
  ``u_wgt_mem.g_bank[3].u_ram.write``, as the placement change intended,
  but no buffer was put on that wire;
* mutants: open under the ``tool:`` row, 23 of 30, the same seven survivors.

The wrong function was not traced in this session. The stage chose the same
taps as on every try, and the patch takes ``A1`` of ``llr3_1`` from a signal
of the start that ``flow/eco_patch.py`` judged equal to the new netlist's by
random simulation only; that match is the first suspect, since R12's patch,
built the same way, was proved. The release bars (``signoff run ...
--release``) were not run, since the build had failed. Release 1.3 is
therefore not made, and release 1.2 stays the latest release.
