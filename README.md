# Langkawi-PDCCH

**Release 1.3 is commit 2d99c7d, laid out as run R14.** It corrects release
1.2's reset value of `LLR_SCALE` (offset -3, 0x3D, in place of -7) and five
faults at the ports: a register request in flight when the core reset acts
was acknowledged during the reset and lost, the armed occasion's first RE
right after an RE that aborts the occasion in flight was discarded, a STATUS
read at the last beat could pair the new state with the old count, an
assertion fired on a legal arm, and a next occasion could start before the
last loop update of the one before had written THETA and PHI. The repairs
add registers and change the handshake, so release 1.3 is a new layout of the
whole block from the RTL, with release 1.1's flow, floorplan and closing
repair, to which a third round was added for nets over the slew limit. Its build gave SIGNOFF OPEN with only the mutant bar open, and the release bars failed on that bar alone, so it is not signed off.

Langkawi-PDCCH is the PDCCH demodulator of a 5G mmWave handset modem. It takes
the frequency-domain REs of one FR2 carrier (120 kHz subcarrier spacing, up to
264 PRBs, two receive ports), estimates the channel from the CORESET's DMRS,
tracks the common phase error across the CORESET symbols with a second-order
loop, combines both ports and sends QPSK LLRs of 6 bits, one byte each, to the
polar decoder. It is one flat ASAP7 block with 22 SRAM macros, clocked at
1105.92 MHz, built from SystemVerilog with OpenROAD-flow-scripts.

![Routed layout of R14, cells coloured by unit](runs/layout.png)

**Status: not signed off.** `make signoff` of release 1.3 in a clean clone
gave SIGNOFF OPEN at commit 2d99c7d on 2026-12-24: 27 checks passed, among them setup
(+12.0 ps) and hold (+5.2 ps) in both modes at every corner, equivalence,
gate simulation, slew, routing, DRC, LVS and IR drop, and every own check
passed with each damaged input failing as it must. `signoff run signoff/langkawi_pdcch.toml --release` in the same clone gave
SIGNOFF FAIL: 28 checks passed and the mutant bar failed (76.7% against at
least 85% at release). `make signoff` ran again in the same clone at commit
5bab173 on 2026-12-24, which adds the bench sweep and changes notes but not
the design or its flow: every flow stage was reused, and it gave the same
verdict, 27 passed with only mutants open, with the same figures in
`runs/signoff.csv`. `--release` there at commit b4ac011 (a README and
record change on top) gave SIGNOFF FAIL, 28 passed, failed only on mutants,
as before.

Two items stand open. The mutant bar: 23 of 30 mutants caught against 26,
under the pending row's `tool:` reason (three survivors break internal power
rules that the own power-rule check and sign-off's faults check catch, and
four change no port). The scan enable's change in shift is timed from its
port against `clk` only: the 83 scan enable pins of chain 31's registers on
`host_clk` are held at 1 by the shift constraints, because a path from
`scan_en` to them crosses the clocks and sign-off bounds every crossing at
0.9042 ns, well under the 3000 ps scan budget. That part of the budget is
not timed (design review, R8; integration notes, Scan).

## Releases

A release is named by its commit, and every build of a release starts from
that commit.

| release | commit | run | verdict |
|---|---|---|---|
| 1.3 | 2d99c7d | R14, new layout | SIGNOFF OPEN, mutants open; `--release` SIGNOFF FAIL on mutants |
| 1.3 candidate (not made) | 44e70d3 | R13, functional ECO on R12 | SIGNOFF FAIL: equiv, rtl and gatesim on the patched bit, slew at the patch |
| 1.2 | 5caf315 | R12, functional ECO on R11 | SIGNOFF OPEN, mutants open; `--release` SIGNOFF FAIL on mutants |
| 1.1 | 19f61a6 | R11 | SIGNOFF OPEN, mutants open; `--release` SIGNOFF FAIL on mutants |
| 1.0 | d640ff6 | R08 | missed hold at FF, slew at SS and the chip clock's output hold |

None of them is signed off, since the release bars let no item stand open.
Tags of earlier notes are not part of the repository.

The functional ECO stage of releases 1.2 and the 1.3 candidate
(`flow/functional_eco.tcl` with `flow/eco_dump.tcl`, `flow/eco_patch.py`,
`flow/eco_extract.tcl` and `flow/spare_cells.tcl`, and
`scripts/handoff_spares.py` and `scripts/route_changes.py`) stays in the
tree, outside this build and CI. It runs at commit 2382f11, where `make
start` builds release 1.2's database and `make eco` the candidate's patch on
it. Release 1.2's own stage runs at its commit, 5caf315.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated, from
release 1.3's build, R14 (`runs/r14_port_repairs.rst`, `runs/signoff.csv`).
The hold-buffer figure counts every hold cell, those of the closing repair
included; by the resizer's names alone, as the figures of earlier releases
were counted, R14 has 1.11%.

| target | specification | measured | run | state |
|---|---|---|---|---|
| first LLR after the last RE | at most 62 cycles | 54 cycles | bench `workload`, R14 | met |
| lanes x drain cycles, full CORESET | at most 7,200 | 1 x 7,127 | bench `workload`, R14 | met |
| LLR range | -31 to 31 | every byte of every beat within it; the `extremes` run reaches +31 and -31 | bench, R14 | met |
| typical LLR at the reset offset | 7.6 to 16.8 at 25 dB (about 8 to 16) | 9.02 in the model; 12.04 in the bench's workload run | model level test, bench `workload` | met |
| bench runs on RTL and both netlists | all pass | 12 of 12; gatesim pass (24 items) | `signoff`, R14 | met |
| coverage, lines and branches | at least 90% | 99.9%, 99.6% | `signoff`, R14 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 18 of 20; the three power survivors caught by `check-power-rules` and by the faults check | `signoff`, R14 | open (`tool:`) |
| equivalence, final netlist and synthesized | proved | 10,657 registers | `signoff` equiv, R14 | met |
| cells | about 48,000 (limit 1.5 x 96,000 synthesized) | 97,062 synthesized, 100,284 in the final database | `signoff`, R14 | above the estimate |
| die area | at most 74,437 um2 | 74,437 um2 (342.90 x 217.08 um) | `signoff` goals, R14 | met |
| setup at 1105.92 MHz, func | closed | +12.0 ps SS, +147.5 ps TT, +219.2 ps FF | `signoff`, R14 | met |
| setup, shift | closed | +177.1 ps SS, +387.0 ps TT, +500.7 ps FF | `signoff`, R14 | met |
| hold, func and shift | closed | +24.9 ps SS, +14.0 ps TT, +5.2 ps FF | `signoff`, R14 | met |
| slew | Liberty limit 0.32 ns | no pin over, worst 0.3025 ns at SS | `signoff` electrical, R14 | met |
| clock insertion delay | at most 350 ps | 309.5 ps routed with SPEF | `check-clock`, R14 | met |
| clock skew | at most 80 ps | 53.4 ps routed with SPEF | `check-clock`, R14 | met |
| port-register skew, clock slew | 5% of the period, 60 ps at TT | 26.3 ps SS, 24.0 ps TT, 24.6 ps FF; 34.7 ps at TT | `signoff` clocks, R14 | met |
| ports against a chip clock at 350 ps | met at SS and FF | setup +9.2 ps at SS, hold +5.6 ps at FF | `check-ports`, R14 | met |
| scan enable in shift | 3000 ps budget from the port | timed against `clk` to every scan flop and clock gate on `clk`; the 83 scan enable pins of the `host_clk` registers held at 1 and not timed | `signoff` slack, shift mode, R14 | partly met (listed) |
| hold buffers | under 10% of cell area | 1.25%, every hold cell of the flow and the closing repair (1.11% by the resizer's names alone) | `check-hold-buffers`, R14 | met |
| SLVT share | at most 28% of cells | 21.6% | `check-vt`, R14 | met |
| static IR drop | at most 3% per rail | 2.19% VDD (13.8 mV), 1.66% VSS | `signoff` ir, R14 | met |
| utilization at floorplan | 52%, about 1.6:1 | 52.5%, core 340.74 x 214.92 um (1.585:1) | `check-utilization`, R14 | met |
| routing | no overflow, no marker | pass, 6 items; 0 router markers; 727,523 um of wire | `signoff` routing, R14 | met |
| DRC and LVS | clean | drc pass, lvs pass (SRAMs as black boxes) | `signoff`, R14 | met |
| workload power | not specified | 168.4 mW at SS, of which 144.4 mW macros | `signoff` power, R14 | estimate (typical SRAM views) |

The release build ran `make signoff` in a clean clone with an empty build
folder: the flow at commit 72783c2 from 00:19 UTC on 2026-12-24 (77 minutes
to the flow's final report, then two closing rounds of about 20 minutes
each), and, with the clone brought to commit 2d99c7d, the third closing
round, the hand-off views, the own checks and `signoff --record` from 03:36
to 04:49 UTC. Stages whose inputs had not changed were reused, as their
stamps give. `signoff --release` then ran in the same clone from 04:49 to 05:16 UTC:
SIGNOFF FAIL, 28 passed, mutants failed. The record is `runs/r14_port_repairs.rst`.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants on the RTL, the power-rule check, and the bench sweep over 81 host clock phases with one lane and with two (`check-phases`, `check-lanes2`); the model's self-checks; the flow through placement; `signoff --early` on the placed database; the floorplan, utilization, threshold-voltage, scan and four-state checks, each also on its bad input |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages of this checkout's RTL; each saves its database under `build/flow`, and a stage reruns when the content of its inputs changes. CI runs the flow through placement |
| `make close`, `make gds` | the closing repair on the routed database in three rounds (`flow/eco.tcl` twice, then `flow/eco_nets.tcl`), each a flow variant with its own final stage, and the GDS of the last; sign-off, the hand-off views and the own checks read the third round's database |
| `make place-repair` | the placed database with setup repaired, for the record of placed timing |
| `make handoff` | GDS, LEF abstract, Liberty models at SS, TT and FF with the clock pin's insertion delay, netlist, SPEF, SDCs and scan chains in `build/flow/handoff` |
| `make signoff` | the whole block from this checkout to GDS and the hand-off views, `signoff` on every configuration in `signoff/` (figures to `runs/signoff.csv`) and the project's own checks with their bad inputs; it takes hours and fails if any of them fails |
| `make check-*`, `make check-*-bad` | the project's own checks of targets that `signoff` does not measure, and each on a damaged input |
| `make check-clock-grt`, `make clock-levels`, `make hold-spef-corners` | the clock tree with global-route parasitics, its stage delays by level, and the final database's hold misses at FF with the SPEF read once and for each corner, for the run records |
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
| `flow/` | flow settings, floorplan, pins, power grid, scan, clock tree, the closing repair, and the earlier functional ECO stage |
| `scripts/` | the project's own checks and the hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | records of the runs that decided something |
