# Langkawi-PDCCH

Langkawi-PDCCH is the PDCCH demodulator of a 5G mmWave handset modem. It takes
the frequency-domain REs of one FR2 carrier (120 kHz subcarrier spacing, up to
264 PRBs, two receive ports), estimates the channel from the CORESET's DMRS,
tracks the common phase error across the CORESET symbols with a second-order
loop, combines both ports and sends 8-bit QPSK LLRs to the polar decoder. It
is one flat ASAP7 block with 22 SRAM macros, clocked at 1105.92 MHz, built
from SystemVerilog with OpenROAD-flow-scripts.

![Routed layout, cells coloured by unit](runs/layout.png)

**Status: not signed off.** The RTL is frozen (commit bfe61e5) and the
outline is fixed at 340.74 x 214.92 um of core (die 342.90 x 217.08 um,
74,437 um2). Run R11 built it from an empty build folder to GDS with the
closing repair in two rounds, and `make signoff` ran on it from a clean
clone of commit 19f61a6. `signoff` gave SIGNOFF OPEN: 26 checks passed,
among them setup (+4.6 ps) and hold (+5.2 ps) at every corner in both
modes, slew, clocks, routing, equivalence, gate simulation, LVS, DRC and IR
drop. No check failed. One bar stays open:

- mutants: 23 of 30 against 26, open with a `tool:` row, since the three
  survivors that break the specification's power rules are caught only by
  the project's own power-rule check (`make check-power-rules`), the
  command's bench not being allowed inside the design.

Every one of the project's own checks passes, the check of the LLR and
`re_ready` outputs against a chip clock held at 350 ps at FF among them
(worst hold +6.8 ps), which R10 had missed by 21.1 ps
(`runs/r11_chip_port_hold.rst`). The open item stands in `signoff/pending`.

**Release 1.1** is commit 19f61a6 (tag `v1.1`), the commit that R11's
release build ran. It is released from the best routed database, not signed
off: `signoff --release` on R11 gave SIGNOFF FAIL, 27 checks passed and the
mutant bar failed (76.7% against at least 85% at release), since the release
bars let no item stand open. Release 1.0 was commit d640ff6 (tag `v1.0`),
R08's release build, which also missed hold at FF, slew at SS and the chip
clock's output hold.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated. The flow
run is R11 (`runs/r11_chip_port_hold.rst`), built from the frozen RTL
(bfe61e5) with the flow of commit 19f61a6, and its sign-off figures are in
`runs/signoff.csv`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| first LLR after the last RE | at most 62 cycles | 54 cycles | bench `workload`, bfe61e5 | met |
| lanes x drain cycles, full CORESET | at most 7,200 | 1 x 7,127 | bench `workload`, bfe61e5 | met |
| bench runs on RTL and both netlists | all pass | 10 of 10; gatesim 20 of 20 | `signoff`, R11 | met |
| coverage, lines and branches | at least 90% | 99.9%, 99.6% | `signoff`, R11 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 18 of 20; the three power survivors caught by `check-power-rules` | `signoff` 1.6d, R11 | open (`tool:`) |
| cells | about 48,000 (limit 1.5 x 96,000 synthesized) | 96,570 synthesized, 100,641 in the final database | `signoff`, `check-vt`, R11 | above the estimate |
| die area | at most 74,437 um2 | 74,437 um2 (342.90 x 217.08 um) | `signoff` goals, R11 | met |
| setup at 1105.92 MHz, routed | closed | +4.6 ps worst over both modes and corners | `signoff`, R11, 19f61a6 | met |
| hold, SS and FF | closed | +5.2 ps worst over both modes and corners | `signoff`, R11, 19f61a6 | met |
| slew | Liberty limit 0.32 ns | no pin over the limit | `signoff` electrical, R11 | met |
| clock insertion delay | at most 350 ps | 303.6 ps routed with SPEF | `check-clock`, R11 | met |
| clock skew | at most 80 ps | 68.6 ps routed with SPEF | `check-clock`, R11 | met |
| port-register skew, clock slew | 5% of the period, 60 ps at TT | 26.4 ps at SS (31.2 ps at FF), 38.2 ps at TT | `signoff` clocks, R11 | met |
| ports against a chip clock at 350 ps | met at SS and FF | setup +6.1 ps at SS, hold +6.8 ps at FF | `check-ports`, R11 | met |
| hold buffers | under 10% of cell area | 1.24% | `check-hold-buffers`, R11 | met |
| SLVT share | at most 28% of cells | 22.2% | `check-vt`, R11 | met |
| static IR drop | at most 3% per rail | 2.20% VDD (13.9 mV), 1.59% VSS | `signoff` ir, R11 | met |
| utilization at floorplan | 52%, about 1.6:1 | 52.4%, core 340.74 x 214.92 um (1.585:1) | `check-utilization`, R11 | met |
| routing | no overflow, no marker | 6 of 6 items passed; 0 router markers | `signoff` routing, R11 | met |
| DRC and LVS | clean | clean (SRAMs as black boxes) | `signoff`, R11 | met |
| workload power | not specified | 169.0 mW at SS | `signoff` power, R11 | estimate (typical SRAM views) |

`make signoff` ran on R11's database from a clean clone of commit 19f61a6
on 2026-12-22 in 35.5 minutes, with the flow's results already built (R11
had built them from an empty folder with `make gds`): the hand-off views,
the own checks (all passed, and every damaged input failed as it must) and
`signoff --record`, SIGNOFF OPEN with 26 checks passed and mutants open.
`signoff run signoff/langkawi_pdcch.toml --release` then ran on the same
clone and database (18.7 minutes): SIGNOFF FAIL, 27 passed, failed: mutants.
Both are recorded in `runs/r11_chip_port_hold.rst`; R08's release build is
in `runs/r08_closure.rst`.

## Tools

The project needs these tools of the machine image. CI installs only PyYAML
(Debian's python3-yaml) where the image lacks it:

- `signoff`, the project's sign-off command; only its SIGNOFF PASS counts as
  signed off
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang)
- Verilator and Icarus Verilog
- Python 3 with PyYAML, which the flow's stage stamps read

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants on the RTL and the power-rule check; the model's self-checks; the flow through placement; `signoff --early` on the placed database; the floorplan, utilization, threshold-voltage, scan and four-state checks, each also on its bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages; each saves its database under `build/flow`, and a stage reruns when the content of its inputs changes |
| `make close`, `make gds` | the closing repair on the routed database in two rounds (`flow/eco.tcl`, variants `eco` and `eco2`) and its final stage and GDS; sign-off, the hand-off views and the own checks read this variant |
| `make place-repair` | the placed database with setup repaired, for the record of placed timing |
| `make handoff` | GDS, LEF abstract, Liberty models at SS, TT and FF with the clock pin's insertion delay, netlist, SPEF, SDCs and scan chains in `build/flow/handoff` |
| `make signoff` | the whole block from this checkout to GDS and the hand-off views, `signoff` on every configuration in `signoff/` (figures to `runs/signoff.csv`) and the project's own checks with their bad inputs; it takes hours and fails if any of them fails |
| `make check-*`, `make check-*-bad` | the project's own checks of targets that `signoff` does not measure, and each on a damaged input |
| `make check-clock-grt`, `make clock-levels` | the clock tree with global-route parasitics, and its stage delays by level, for the run records |
| `python3 model/gen_cases.py` | writes the bench cases in `tests/cases` again |

`build/` is a scratch folder; a clean checkout starts without it.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, verification notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/` | reference model, case generator, cases, model self-checks, power-rule bench |
| `tb/` | self-checking bench and our SRAM models |
| `constraints/` | sign-off constraints by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | flow settings, floorplan, pins, power grid, scan, clock tree and closing repair |
| `scripts/` | the project's own checks and the hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | records of the runs that decided something |
