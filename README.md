# Langkawi-PDCCH

Langkawi-PDCCH is the PDCCH demodulator of a 5G mmWave handset modem. It takes
the frequency-domain REs of one FR2 carrier (120 kHz subcarrier spacing, up to
264 PRBs, two receive ports), estimates the channel from the CORESET's DMRS,
tracks the common phase error across the CORESET symbols with a second-order
loop, combines both ports and sends 8-bit QPSK LLRs to the polar decoder. It
is one flat ASAP7 block with 22 SRAM macros, clocked at 1105.92 MHz, built
from SystemVerilog with OpenROAD-flow-scripts.

![Routed layout, cells coloured by unit](runs/layout.png)

**Status: not signed off.** The RTL is frozen (commit bfe61e5) and the outline
is fixed at 340.74 x 214.92 um of core (die 342.90 x 217.08 um). The block has
been built from synthesis to GDS (run R06) and `signoff` has run on it in
full, in both modes at SS, TT and FF. It passed 21 checks, among them
equivalence, gate simulation, LVS, DRC, the power grid and IR drop. It failed
routing (four M4 spacing markers at the stacked 256x64 macros), clocks (port
skew and clock slew at TT) and electrical (slew at 28 pins, unbuffered
scan_out ports), and setup (-23.2 ps), hold (-8.6 ps at FF) and the mutant bar
stay open. Clock insertion is 386.9 ps against 350 ps. Every miss stands in
`signoff/pending` with its figure.

The ECO on the routed database (R07, `make eco`) broke one output in its
first run. After the fix, its second run passed `signoff`'s structure, equiv,
frozen, gatesim, electrical and slack checks (setup and hold met in both modes
at every corner). The other checks have not run on the ECO database yet, so
the whole sign-off run on record is still that of R06.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated. The flow
run is R06 (`runs/r06_first_full_pass.rst`), built from the frozen RTL with
the flow of commit f20c9d0, and its sign-off figures are in
`runs/signoff.csv`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| first LLR after the last RE | at most 62 cycles | 54 cycles | bench `workload`, bfe61e5 | met |
| lanes x drain cycles, full CORESET | at most 7,200 | 1 x 7,127 | bench `workload`, bfe61e5 | met |
| bench runs on RTL and both netlists | all pass | 9 of 9; gatesim 18 of 18 | `signoff`, R06 | met |
| coverage, lines and branches | at least 90% | 99.9%, 99.6% | `signoff`, R06 | met |
| mutants caught | 26 of 30, 14 of 20 | 23 of 30, 18 of 20 | `signoff`, R06 | open |
| cells | about 48,000 (limit 1.5 x 96,000 synthesized) | 96,570 synthesized, 100,624 placed | `signoff`, R06 | above the estimate |
| setup, placed, after repair | within 5% of 904.2 ps | -77.3 ps, +0.2 ps after `make place-repair` | R06 | met |
| setup at 1105.92 MHz, routed | closed | -23.2 ps (8 endpoints); TT +190.1, FF +236.8; +6.5 ps after the ECO | `signoff`, R06 and R07 | open until the ECO database is signed off whole |
| hold, SS and FF | closed | -0.3 ps at SS, -8.6 ps at FF (scan input); +3.2 ps at FF after the ECO | `signoff`, R06 and R07 | open until the ECO database is signed off whole |
| clock insertion delay | at most 350 ps | 386.9 ps routed (388.8 ps after the tree) | `check-clock`, R06 | open |
| clock skew | at most 80 ps | 111.0 ps routed (79.5 ps after the tree) | `check-clock`, R06 | open |
| hold buffers | under 10% of cell area | 2.36% | `check-hold-buffers`, R06 | met |
| SLVT share | at most 28% of cells | 20.0% | `check-vt`, R06 | met |
| static IR drop | at most 3% per rail | 2.30% (14.5 mV) | `signoff` ir, R06 | met |
| utilization at floorplan | 52%, about 1.6:1 | 52.4%, core 340.74 x 214.92 um (1.585:1) | `check-utilization`, R06 | met |
| routing | no overflow, no marker | no overflow; 4 router markers | `signoff` routing, R06 | open |
| DRC and LVS | clean | clean (DRC on 154 of 770 windows; SRAMs as black boxes) | `signoff`, R06 | met |

## Tools

The project needs these tools of the machine image and installs nothing of
its own:

- `signoff`, the project's sign-off command; only its SIGNOFF PASS counts as
  signed off
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang)
- Verilator and Icarus Verilog
- Python 3 (standard library only)

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants on the RTL; the model's self-checks; the flow through global placement; `signoff --early` on the placed database; the floorplan and scan check, and its failure on a bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | flow stages; each saves its database under `build/flow`, and a stage reruns when the content of its inputs changes |
| `make place-repair` | the placed database with setup repaired, for the record of placed timing |
| `make eco` | the ECO on the routed database, as the flow variant `eco`, with its own sign-off configuration `signoff/langkawi_pdcch_eco.toml` |
| `make handoff` | GDS, LEF abstract, a timing model for each corner with the clock pin's insertion delay, netlist, SPEF and SDC in `build/flow/handoff` |
| `make signoff` | the whole block from this checkout to GDS and the hand-off views, `signoff` on it (its figures go to `runs/signoff.csv`) and the project's own checks; it takes hours |
| `make check-*` | the project's own checks of targets that `signoff` does not measure |
| `python3 model/gen_cases.py` | writes the bench cases in `tests/cases` again |

`build/` is a scratch folder; a clean checkout starts without it.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), verification notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/` | reference model, case generator, cases, model self-checks |
| `tb/` | self-checking bench and our SRAM models |
| `constraints/` | sign-off constraints by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | flow settings, floorplan, pins, power grid, scan and clock-tree scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | records of the runs that decided something |
