R08: closure build
==================

R08 is the frozen RTL built again with every fix that the misses of R06 called
for, from synthesis to the closing repair on the routed database. It ran in
one build folder from commits 0f537ec to e5d95e0; the stages before the
clock tree were run again once the clock routing layer moved into the
floorplan settings (commit 31d498a).

Floorplan and placement
-----------------------

* The four M4 markers of R06 sat where ``read_data[0]`` of one 256x64 macro
  met the macro stacked on it. The two macros of each stack now keep 1.008 um
  between them (``MACRO_STACK_GAP``, snapped to the M4 tracks), and the
  floorplan check fails a stack closer than the setting
  (``tests/cases/floorplan/wide_stack_gap.sh`` asks for 3 um and fails).
* 17 scan outputs were driven straight from a chain's last register, because
  port buffering had passed over their tie cells. Stitching now puts a buffer
  beside each such pin.
* 28 pins had met the slew limit with placement parasitics and missed it by
  up to 10% once routed. Repair now aims 20% under the limit
  (``SLEW_MARGIN``).

We looked at every SRAM input net of R06 after global placement: 1,348 nets,
none longer than 106 um, 145 longer than 50 um, each with one or two macro
loads behind a placement buffer. R06's worst setup path was not an SRAM
address net but ``u_drain_seq.rd_address[10]`` (an SDFHx1) driving eight
logic loads into the read-word register ``u_re_buffer.data_q``, a path that
the routed repair closes. So no copies of the read address were added to the
frozen RTL, and the SRAM nets are left to repair.

Clock tree
----------

The tree builder's tree on R06 read 386.9 ps of insertion and 111.0 ps of
skew routed. Traced at SS with placement parasitics:

::

  clk_root_buffer         ( 170.9,   1.1)  26.5 ps
  clkbuf_0_clk_root       ( 161.1, 129.6)  82.5
  clkbuf_1_1_0_clk_root   ( 196.2, 129.6) 109.5
  u_engine_gate.u_icg     ( 144.5,  89.1) 185.1   ICGx1, 76 ps
  clkbuf_0 .. clkbuf_3_4_0 under the gate  271.6
  clkbuf_leaf_48          ( 212.1,  35.4) 376.2   120 um from its parent
  first_sum[32]/CLK                        386.9

Its H-tree stopped four levels down, with up to 14 leaf buffers on one branch
net spread over 80 um, and a register hung straight on such a net saw 116 ps
of clock slew at TT. Each of the seven clock gates (one ``ICGx1`` a unit, up to
1,561 registers over 176 x 125 um) drove three or four more buffer levels of
its own, and the free registers sat behind four padding buffers (73 ps) that
matched them to the gated branches.

The tree is now built by ``flow/pre_cts.tcl`` from the floorplan:

* the registers of each clock gate, and the free registers, are cut into
  clusters of at most 16 within 30 um (width plus height); each cluster gets
  a copy of its gate (``ICGx4`` SLVT, same enable and test enable) or a leaf
  buffer (``BUFx8`` SLVT), and each SRAM clock pin a buffer beside it;
* above the leaves the tree splits by count into groups of four with the same
  number of levels on every path, each buffer (``BUFx12f`` SLVT) at the centre
  of its group's box; a bottom buffer whose legs add up to more than 400 um
  is a ``BUFx16f``;
* SRAM leaves hang a level higher, since their pins lie at the outer ends of
  the channels;
* ``flow/clock_balance.tcl`` pads early leaves with ``BUFx2`` SLVT cells (about
  16 ps each) up to the 99th percentile of the leaves, in up to four rounds;
* the clock nets route on M6 and M7, and the padding is computed with that
  layer's estimate.

Each idea was judged on the clock-tree stage alone (``clock_tree_synthesis``
and the scripts, no timing repair), at SS with placement parasitics. The
runs marked R06 started from R06's placement, the others from R08's.

.. list-table::
   :header-rows: 1
   :widths: 46 10 12 12 20

   * - tree
     - placement
     - insertion (ps)
     - skew (ps)
     - note
   * - tree builder, gates cloned to clusters of 24 (e1)
     - R06
     - 372.2
     - 89.9
     - each copy got a three-buffer tree of its own
   * - same, ``-sink_clustering_levels 2`` (e3)
     - R06
     - 372.2
     - 89.9
     - no effect
   * - same, ``-num_static_layers 6`` (e4)
     - R06
     - 440.9
     - 138.6
     -
   * - own tree, leaves of 24, fanout 4 (t1)
     - R06
     - 357.5
     - 92.1
     - no padding
   * - own tree, leaves of 16 (t2)
     - R06
     - 341.7
     - 67.4
     - no padding
   * - same, fanout 2 (t3)
     - R06
     - 365.2
     - 65.7
     - more levels
   * - leaves of 16, padding with BUFx2 (t4)
     - R06
     - 352.6
     - 22.9
     - 3,310 delay cells, the target was the latest leaf
   * - leaves of 16 within 30 um, 99th percentile (t12)
     - R08
     - 347.1
     - 32.9
     - 1,597 delay cells
   * - same, SRAM leaves a level up (t14)
     - R08
     - 339.9
     - 22.9
     - 1,765 delay cells; 4 gate copies at 62 to 77 ps of slew (TT)
   * - same, wide bottom nets split in two (t15)
     - R08
     - 348.3
     - 21.6
     - slew met, every path 8 ps later
   * - same, repeaters every 70 um on long legs (t16)
     - R08
     - 353.9 (target)
     - --
     - repeaters cost more than the wire they cut
   * - BUFx24 on every buffer with legs over 200 um (t18)
     - R08
     - 354.2 (target)
     - --
     -
   * - BUFx16f on wide bottom buffers only (t21)
     - R08
     - 340.9
     - 21.1
     - kept

The tree of t14 was then routed globally (R08's first global route). With
the clock on the platform's M4 and up it read 427.6 ps of insertion and 101.9
ps of skew, 88 ps and 79 ps over its estimate; the same database routed with
the clock on M6 and up read 346.3 ps and 62.4 ps. The clock routing layer
became M6, and the padding is computed with M6's estimate. The stages from the
floorplan on were run again with that setting.

The tree as built (``make check-clock``, ``make check-clock-grt``, SS, late
rise, with the SDC's derate):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - stage and parasitics
     - insertion
     - earliest
     - mean
     - skew
   * - after the tree, placement estimate, clock on M6
     - 317.7
     - 295.8
     - 304.8
     - 21.8
   * - global route, clock on M6 and up
     - 344.4
     - 286.6
     - 306.8
     - 57.8
   * - routed, extracted (before the closing repair)
     - 330.3
     - 255.5
     - 273.0
     - 74.8

All figures are in ps. The routed tree came out faster than its estimate for
most leaves (median 272 ps, 99th percentile 309 ps), but five leaves whose
bottom nets cross a macro into a channel arrived at 320 to 330 ps and set the
skew, among them ``u_engine_gate.u_icg_copy77`` in the channel at x = 172 um,
fed from (212, 63) across the macro of bank 11. The closing repair feeds them
from the level above (see below). ``make clock-levels`` after the tree:

::

  level                               cells stage delay min/mean/max  arrival at output min/max
  root delay                              1   20.6   20.6   20.6 ps         23.2   23.2 ps
  root buffer at the pin                  1   21.6   21.6   21.6 ps         45.1   45.1 ps
  distribution level 0                    1   35.4   35.4   35.4 ps         99.5   99.5 ps
  distribution level 1                    4   36.0   36.8   37.6 ps        166.2  169.7 ps
  distribution level 2                   16   27.7   31.0   36.3 ps        204.0  226.4 ps
  distribution level 3                   64   21.9   26.9   34.5 ps        230.7  271.2 ps
  leaf (SRAM buffer)                     22   34.9   35.3   35.9 ps        294.5  309.0 ps
  leaf (buffer)                         435   20.0   26.5   37.3 ps        294.9  313.6 ps
  leaf (gate copy)                      398   16.8   29.2   36.5 ps        294.5  317.1 ps
  padding                              1280   15.7   19.3   27.2 ps        231.5  296.6 ps
  register and SRAM clock pins        10592    0.0    0.0    0.0 ps        295.8  317.7 ps

Timing through the stages (the flow's reports, SS): placement -115.4 ps
with ideal clocks at 350 ps; after the tree and setup repair +0.0 ps, with
2,102 hold buffers and -7.3 ps of hold left at ``llr_data[8]`` against the
chip clock; global route -1.8 ps (TNS -4.8 ps), no overflow on any layer;
detailed route with 0 markers after the first iteration (34 minutes to the
final report, base variant). The first tree, built before the clock routing
layer moved, had left -15.4 ps of hold at the same output.

Closing repair
--------------

``make gds`` ends with the closing repair (``flow/eco.tcl``) on the routed
database with its SPEF at SS and FF. On R08 it took five runs, each after a
fix to the script that the run before had called for:

#. The first fed the five late leaves from the level above and then put a
   delay cell in front of each of 36 endpoints that hold repair had left,
   most of them LLR outputs short of hold against the chip clock at FF.
   Setup fell to -1.1 ps, and the run was stopped. A cell now goes only
   where setup keeps 40 ps.
#. The second run's setup test stopped on an endpoint without a setup path
   (STA-2200), and the third on an OpenSTA assertion, because a ``find_timing_paths``
   inside the loop over another's paths had freed them. The misses are now
   listed first.
#. In the fourth, detailed routing stopped ten minutes in with DRT-1231 on the D pin of an
   untouched register (``u_weight_gen/scale_align1[0]``). On that error every
   signal wire is taken up and the router runs again from the kept guides.

In the fifth run, the latest clk pin lay at 330.3 ps, under the
340 ps at which the root delay would come out, five leaves were fed from the
level above, hold repair inserted 172 buffers, 22 endpoints got a delay cell
and 14 LLR outputs were left short of hold against the chip clock at FF
(-7.0 to -20.0 ps) for want of setup slack at SS (7.9 to 39.5 ps). Setup
stayed at +5.7 ps.

Routed again from the guides, that database ended with 46 router markers
after 64 iterations (32 shorts, 9 end-of-line keep-outs, 3 metal spacings and
2 cut spacings, spread over the core on M2 and M3), where the base route had
none. For a while the base variant was handed off instead (commit e5d95e0),
and ``signoff`` ran on it (outside the release, 19.7 minutes): 22 checks
passed, setup was met (+5.7 ps), and it missed hold by 0.85 ps at FF at one
SRAM enable, slew at two pins (0.339 ns) and a buffer at ``scan_in[11]``.

The closing repair was then cut down to mend only such misses, cell by cell
(commit 67209b8 and the bracket fix after it): buffers at unbuffered scan
ports, the next drive for the drivers of slew misses, the five late leaves
fed from above, and a delay cell in front of each hold miss whose setup can
take it. That sixth run changed 60 cells, buffered ``scan_in[11]``, gave 59
endpoints a delay cell, left four LLR outputs for want of setup, rerouted 62
nets incrementally and ended with 0 markers (24 minutes in all). Its result
is handed off.

Sign-off
--------

``make signoff`` ran once from a clean checkout of commit d640ff6, with
``build`` linked to R08's folder, in 40.6 minutes. No stage was out of date.
It wrote the hand-off views, ran the own checks and their damaged inputs, and
``signoff`` with ``--record`` (``runs/signoff.csv``). The target failed, as it
must with a failed check:

::

  PASS clock: clk insertion 303.6 ps and skew 68.6 ps, host_clk insertion 107.8 ps and skew 14.7 ps
  PASS hold buffers: 1.24% of standard-cell area, under 10%
  PASS vt: SLVT is 21.9% of 100398 cells, at most 28%
  PASS views: 10 views; LEF outline and pin edges as planned; SS model insertion within 6 ps of the clock check
  PASS ports: 112 re_ and llr_ ports at ss against clk_chip, worst setup 6.0 ps, worst hold 126.6 ps
  FAIL ports: hold -30.5 ps at llr_data[0] (u_llr_pack.llr_data[0]$_DFFE_PP_/QN)     (36 ports at ff)
  PASS power rules: no macro enabled at reset and the lane clock stopped in IDLE, ARMED and RECEIVE in 4 runs
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _37704_/A2 0.3383 ns (at most 0.32), _25107_/A 0.3381 ns
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000228 ns (at least 0), u_ctrl_regs.act_bitmap[182]$_SDFFE_PP0P_/QN to
             u_ctrl_regs.act_bitmap[118]$_SDFFE_PP0P_/SI; 1 of 24219 endpoints miss
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF FAIL langkawi_pdcch (not signed off): 24 passed; failed: slack, electrical; open: mutants

Every damaged input of the own checks failed with its expected message. The
four-state, scan, utilization, threshold-voltage, hold-buffer and floorplan
checks pass, as do clocks (port-register skew 26.4 ps at SS against 45.2 ps,
clock slew 38.4 ps at TT against 60 ps), routing, DRC, LVS, IR drop (2.20% on
VDD), equivalence and gate simulation.

What is left and why:

* The hold miss at FF (0.23 ps) is a scan shift path in ``u_ctrl_regs`` whose
  launching leaf the closing repair fed from a level higher up. The repair
  timed its changes with the SPEF of the database it started from, so it did
  not see the new path. A delay cell at ``act_bitmap[118]`` SI would mend it
  in another closing run, which this session had no time for.
* The two slew misses at SS (0.338 ns) were not over the limit in the
  closing repair's session, which times with the flow's constraints, so the
  repair did not size their drivers.
* The LLR and ``re_ready`` outputs miss hold against a chip clock held at
  350 ps at FF (36 ports, worst -30.5 ps). The block's tree arrives at about
  150 to 200 ps at FF, the chip clock is not scaled with the corner, and the
  outputs' setup budget at SS (6 to 40 ps of slack) leaves no room for the
  delay they would need. It stands in ``signoff/pending`` as ``chip_ports``.
* Mutants stay at 23 of 30 (``tool:`` row in ``signoff/pending``).

``signoff run signoff/langkawi_pdcch.toml --release`` ran next on the same
database and checkout (23.0 minutes): SIGNOFF FAIL, 25 checks passed (the
figures equal those recorded), and mutants, slack and electrical failed,
since the release bars let no item stand open. The hold and slew items are
those above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R06
     - R08
   * - setup, worst (SS)
     - -23.2 ps
     - +4.6 ps
   * - hold, worst (FF)
     - -8.6 ps
     - -0.23 ps
   * - clock insertion, routed
     - 386.9 ps
     - 303.6 ps
   * - clock skew, routed
     - 111.0 ps
     - 68.6 ps
   * - port-register skew (SS)
     - 51.1 ps
     - 26.4 ps
   * - clock slew (TT)
     - 116.1 ps
     - 38.4 ps
   * - slew misses (SS)
     - 28 pins
     - 2 pins
   * - router markers
     - 4
     - 0
   * - IR drop (VDD, SS)
     - 2.30%
     - 2.20%
   * - workload power (SS)
     - 165.7 mW
     - 168.9 mW
   * - hold buffers
     - 2.36%
     - 1.24%
