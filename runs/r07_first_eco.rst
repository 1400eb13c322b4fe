R07: first ECO on the routed database
=====================================

``make eco`` runs ``flow/eco.tcl`` on a copy of the R06 results and hands the
repaired database to the flow's final stage as the variant ``eco``, which
extracts it and streams its GDS. The script reads the routed database with
its SPEF at both corners and then, on the routed wires:

* buffers the 17 scan outputs that the last register of a chain drove
  directly,
* runs ``repair_design``, and sizes up each driver that still leaves a pin
  over the slew limit,
* repairs setup and then hold, and gives each endpoint still short of hold a
  delay cell of its own,
* locks every unchanged cell through legalization, unroutes each net whose
  pins changed or moved and the four nets of the router's markers, and routes
  again incrementally.

The run changed 369 cells and rerouted 380 nets. The incremental detailed
route took about 45 minutes (35 GB at its peak). It ended with the same four M4 markers at the stacked 256x64
macros as R06.

Sign-off of the ECO database
----------------------------

``signoff run signoff/langkawi_pdcch_eco.toml`` (the same limits, with a
``[frozen]`` table whose start is the R06 database) was run on it and stopped
after gatesim, so routing, drc and mutants were not judged on this
database. The figures it reached:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - R06
     - R07
   * - setup, worst
     - -23.2 ps (SS)
     - met at every corner
   * - hold, worst
     - -8.6 ps (FF)
     - met at every corner
   * - slack items
     - 29 of 36
     - 36 of 36
   * - slew over the Liberty limit
     - 28 pins, 0.351 ns
     - 1 pin, 0.321 ns
   * - unbuffered scan_out ports
     - 17
     - 0
   * - clock port skew and slew
     - fail
     - fail, unchanged

The run also broke the logic at one output. The last step put a delay cell in
front of the port ``llr_data[10]``, and the old net kept the port's name. In
the written netlist that net became the port, so the new cell drove its own
input::

    FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_hold_0)
    FAIL  equiv        fail outputs: 1 of 69 outputs differ from the synthesised netlist: llr_data[10]
    FAIL  gatesim      fail final/test=workload: ... got data c148bbbf ..., expected data c148bfbf

Every gate-level run then failed on bit 10 of the LLR data, and so did the
power and IR checks, which need the workload to pass. The ``rtl`` check also
listed 32 registers of ``u_cordic_rot`` whose next states differ and 93
registers on each side with no partner. That was not analysed further here.

Fix and second run
------------------

``insert_before`` in ``flow/eco.tcl`` now gives the new net the port's name
and renames the old one. ``make eco`` ran again with the fixed script (commit
4f72f3b) on a fresh copy of the R06 results, in 48 minutes (detailed routing
35 minutes, 39 GB at its peak). It added 368 cells (342 hold buffers, 17 port
buffers, 8 slew buffers and one delay cell) and resized 5. The router left the
same four markers. ``signoff run signoff/langkawi_pdcch_eco.toml --only
structure,equiv,slack,electrical,clocks,gatesim,frozen`` on it::

    PASS  structure    6 of 6 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  electrical   13 of 13 items passed, 167 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  frozen       6 of 6 items passed, 174 s
    PASS  gatesim      18 of 18 items passed, 210 s

Setup and hold now meet in both modes at SS, TT and FF. The worst paths in
the command's reports are +6.5 ps of setup at SS and +3.2 ps of hold at FF in
func. The clocks check was still running when this record
was written, and routing, drc, lvs, grid, ir, power, rtl, crossings and
mutants were not run on this database, so the R06 database stays the one
whose whole sign-off run is recorded. The four markers need the floorplan
change given in R06, which no ECO can make.
