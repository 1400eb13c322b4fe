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
74,437 um2). Run R08 built it from synthesis to GDS with the closure fixes and
the closing repair, and `make signoff` ran once as one command from a clean
checkout of commit d640ff6. `signoff` passed 24 checks, among them
routing, clocks, equivalence, gate simulation, LVS, DRC, IR drop and setup at
every corner. It fails on two small misses, and one bar stays open:

- hold at FF: one scan shift path in `u_ctrl_regs` misses by 0.2 ps, after
  the closing repair moved five clock leaves;
- slew at SS: two pins at 0.338 ns against the Liberty limit of 0.32 ns,
  which the closing repair's session did not see over the limit;
- mutants: 23 of 30 against 26, open with a `tool:` row, since the three
  survivors that break the specification's power rules are caught only by
  the project's own power-rule check (`make check-power-rules`), the
  command's bench not being allowed inside the design.

Of the project's own checks, all pass but the check of the LLR and
`re_ready` outputs against a chip clock held at 350 ps at FF, which 36 ports
miss by up to 30.5 ps of hold. Every miss stands in `signoff/pending` with its
figure, and `runs/r08_closure.rst` gives its cause.

**Release 1.0** is commit d640ff6 (tag `v1.0`), the commit that the release
build ran; it is released from the best routed database, not signed off.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated. The flow
run is R08 (`runs/r08_closure.rst`), built from the frozen RTL (bfe61e5) with
the flow of commit d640ff6, and its sign-off figures are in
`runs/signoff.csv`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| first LLR after the last RE | at most 62 cycles | 54 cycles | bench `workload`, bfe61e5 | met |
| lanes x drain cycles, full CORESET | at most 7,200 | 1 x 7,127 | bench `workload`, bfe61e5 | met |
| bench runs on RTL and both netlists | all pass | 10 of 10; gatesim 20 of 20 | `signoff`, R08 | met |
| coverage, lines and branches | at least 90% | 99.9%, 99.6% | `signoff`, R08 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 18 of 20; the three power survivors caught by `check-power-rules` | `signoff`, R08 | open (`tool:`) |
| cells | about 48,000 (limit 1.5 x 96,000 synthesized) | 96,570 synthesized, 100,398 in the final database | `signoff`, `check-vt`, R08 | above the estimate |
| die area | at most 74,437 um2 | 74,437 um2 (342.90 x 217.08 um) | `signoff` goals, R08 | met |
| setup at 1105.92 MHz, routed | closed | +4.6 ps worst over both modes and corners | `signoff`, R08, d640ff6 | met |
| hold, SS and FF | closed | -0.23 ps at FF at one scan shift endpoint | `signoff`, R08, d640ff6 | open |
| slew | Liberty limit 0.32 ns | 2 pins at 0.338 ns at SS | `signoff` electrical, R08 | open |
| clock insertion delay | at most 350 ps | 303.6 ps routed with SPEF | `check-clock`, R08 | met |
| clock skew | at most 80 ps | 68.6 ps routed with SPEF | `check-clock`, R08 | met |
| port-register skew, clock slew | 5% of the period, 60 ps at TT | 26.4 ps at SS, 38.4 ps at TT | `signoff` clocks, R08 | met |
| ports against a chip clock at 350 ps | met at SS and FF | SS met (setup +6.0 ps); FF hold -30.5 ps at 36 outputs | `check-ports`, R08 | open |
| hold buffers | under 10% of cell area | 1.24% | `check-hold-buffers`, R08 | met |
| SLVT share | at most 28% of cells | 21.9% | `check-vt`, R08 | met |
| static IR drop | at most 3% per rail | 2.20% VDD (13.9 mV), 1.59% VSS | `signoff` ir, R08 | met |
| utilization at floorplan | 52%, about 1.6:1 | 52.4%, core 340.74 x 214.92 um (1.585:1) | `check-utilization`, R08 | met |
| routing | no overflow, no marker | no overflow at global route; 0 markers | `signoff` routing, R08 | met |
| DRC and LVS | clean | clean (SRAMs as black boxes) | `signoff`, R08 | met |
| workload power | not specified | 168.9 mW at SS | `signoff` power, R08 | estimate (typical SRAM views) |

`make signoff` ran once from a clean checkout of d640ff6 on 2026-12-22 in 40.6
minutes with the flow's results already built (no stage was out of date): the
hand-off views, the own checks (all passed but `check-ports`, and every
damaged input failed as it must) and `signoff`, whose verdict was SIGNOFF FAIL
with 24 checks passed, slack and electrical failed and mutants open. The rows
for slack and electrical were added to `signoff/pending` after that run.
`signoff run --release` then ran on the same database and checkout (23.0
minutes): SIGNOFF FAIL with 25 checks passed and mutants, slack and
electrical failed, as the release bars let nothing stand open
(`runs/r08_closure.rst`).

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
| `make close`, `make gds` | the closing repair on the routed database (`flow/eco.tcl`, variant `eco`) and its final stage and GDS; sign-off, the hand-off views and the own checks read this variant |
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
