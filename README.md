# Langkawi-PDCCH

**Release 1.3 is not made; release 1.2 (commit 5caf315) stays the latest
release.** Release 1.3 was to correct an erratum of release 1.2:
`LLR_SCALE`'s offset resets to -3 (0x3D) in place of -7, since a lower
offset gives larger LLRs and at -7 every LLR of a clean occasion lay at the
bound. The specification, model, cases, RTL and bench of this checkout carry
that correction: at -3 a clean occasion's mean LLR magnitude is 9.0 in the
model and 12.04 in the bench's workload run, within the specification's 8 to
16, and sign-off's bench, coverage and design checks pass on the RTL. The
change was made as a functional ECO on release 1.2's routed and closed
database (run R13, `runs/r13_erratum_eco.rst`), but its release build at
commit 44e70d3 gave SIGNOFF FAIL: the patched netlist's next state of
`u_ctrl_regs.offset_s[2]` and `u_ctrl_regs.act_offset[2]` differs from the
synthesized netlist and from the RTL (equiv, rtl), gate simulation reads bit
2 of `LLR_SCALE` wrong in three runs, and one patch gate's input, wired from
a far tap, has a slew of 0.557 ns at SS against 0.32. The cause of the wrong
function was not found in this session. Until it is, `make signoff` on this
checkout fails, and the figures below are release 1.2's (R12).

Release 1.3's candidate has no spare cells either. A field of 95 spare groups was placed by the
same ECO stage, but on five tries the router stopped or left 91 to 94 markers between
the spares' tie nets and the start's wires, so it was taken out; it stays open (integration notes, Release 1.3).

Langkawi-PDCCH is the PDCCH demodulator of a 5G mmWave handset modem. It takes
the frequency-domain REs of one FR2 carrier (120 kHz subcarrier spacing, up to
264 PRBs, two receive ports), estimates the channel from the CORESET's DMRS,
tracks the common phase error across the CORESET symbols with a second-order
loop, combines both ports and sends QPSK LLRs of 6 bits, one byte each, to the
polar decoder. It is one flat ASAP7 block with 22 SRAM macros, clocked at
1105.92 MHz, built from SystemVerilog with OpenROAD-flow-scripts.

![Routed layout of R12, cells coloured by unit, the ECO's cells in red](runs/layout.png)

**Status: not signed off.** On this checkout (R13), `make signoff` in a
clean clone at commit 44e70d3 ran from 13:11 to 14:02 UTC on 2026-12-23 and
gave SIGNOFF FAIL: 24 checks passed, among them setup (+4.6 ps) and hold
(+5.2 ps) in both modes at every corner, the frozen check (4 cells added and
4 removed, both listed), routing, LVS, DRC and IR drop; equiv, rtl, gatesim
and electrical failed as above; mutants stayed open under their `tool:` row
(23 of 30 against 26, the same seven survivors as before). The release bars
were not run, since the build had already failed.

Release 1.2, the latest release, gave SIGNOFF OPEN at commit 5caf315 with 28
checks passed and only the mutant bar open. Its listed miss, the LLR level at
the reset offset, is what this checkout corrects in the RTL and model, where
the level test now passes.

## Releases

A release is named by its commit, and every build of a release starts from
that commit. Releases 1.1 and 1.2 stay buildable: `make start` takes release
1.2's files from its commit into `build/release-1.2` and builds its closed
database there, release 1.1's on the way; in a clean clone it took 141
minutes on R13 and gave R12's database byte for byte.

| release | commit | run | verdict |
|---|---|---|---|
| 1.3 (not made) | 44e70d3 | R13, functional ECO on R12 | SIGNOFF FAIL: equiv, rtl and gatesim on the patched bit, slew at the patch; `--release` not run |
| 1.2 | 5caf315 | R12, functional ECO on R11 | SIGNOFF OPEN, mutants open; `--release` SIGNOFF FAIL on mutants |
| 1.1 | 19f61a6 | R11 | SIGNOFF OPEN, mutants open; `--release` SIGNOFF FAIL on mutants |
| 1.0 | d640ff6 | R08 | missed hold at FF, slew at SS and the chip clock's output hold |

None of them is signed off, since the release bars let no item stand open.
Tags of earlier notes are not part of the repository.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) unless stated, and each
was measured again on R12's database, from the run of `make signoff` in a
clean clone of commit 5caf315 on 2026-12-23 (`runs/signoff.csv`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| first LLR after the last RE | at most 62 cycles | 54 cycles | bench `workload`, R12 | met |
| lanes x drain cycles, full CORESET | at most 7,200 | 1 x 7,127 | bench `workload`, R12 | met |
| LLR range | -31 to 31 | every byte of every beat within it; the `extremes` run at +31 3,145 times and at -31 3,212 times | bench, R12 | met |
| typical LLR at the reset offset | about 8 to 16 | 31.0, every LLR at the bound | model level test | missed (listed) |
| bench runs on RTL and both netlists | all pass | 10 of 10; gatesim 20 of 20 | `signoff`, R12 | met |
| coverage, lines and branches | at least 90% | 99.9%, 99.6% | `signoff`, R12 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 17 of 20; the three power survivors caught by `check-power-rules` and by the faults check | `signoff`, R12 | open (`tool:`) |
| equivalence with the new RTL | proved | 10,650 registers, 69 outputs, 2,546 macro inputs | `signoff` equiv, R12 | met |
| frozen start | ports, pins, order, outline, tree, placement | 0 changes; 39 cells added, 31 removed (listed), 0 moved or resized, 123 nets rerouted | `signoff` frozen, R12 | met |
| cells | about 48,000 (limit 1.5 x 96,000 synthesized) | 96,546 synthesized, 100,649 in the final database | `signoff`, `check-vt`, R12 | above the estimate |
| die area | at most 74,437 um2 | 74,437 um2 (342.90 x 217.08 um) | `signoff` goals, R12 | met |
| setup at 1105.92 MHz, func | closed | +4.6 ps SS, +140.9 ps TT, +213.2 ps FF | `signoff`, R12 | met |
| setup, shift | closed | +194.1 ps SS, +384.3 ps TT, +492.0 ps FF | `signoff`, R12 | met |
| hold, func and shift | closed | +12.0 ps SS, +10.5 ps TT, +5.2 ps FF | `signoff`, R12 | met |
| slew | Liberty limit 0.32 ns | no pin over, worst 0.318 ns | `signoff` electrical, R12 | met |
| clock insertion delay | at most 350 ps | 303.6 ps routed with SPEF | `check-clock`, R12 | met |
| clock skew | at most 80 ps | 68.6 ps routed with SPEF | `check-clock`, R12 | met |
| port-register skew, clock slew | 5% of the period, 60 ps at TT | 26.4 ps SS, 29.0 ps TT, 31.2 ps FF; 38.2 ps at TT | `signoff` clocks, R12 | met |
| ports against a chip clock at 350 ps | met at SS and FF | setup +6.1 ps at SS, hold +6.8 ps at FF | `check-ports`, R12 | met |
| hold buffers | under 10% of cell area | 1.24% | `check-hold-buffers`, R12 | met |
| SLVT share | at most 28% of cells | 22.2% | `check-vt`, R12 | met |
| static IR drop | at most 3% per rail | 2.20% VDD (13.9 mV), 1.59% VSS | `signoff` ir, R12 | met |
| utilization at floorplan | 52%, about 1.6:1 | 52.4%, core 340.74 x 214.92 um (1.585:1) | `check-utilization`, R12 | met |
| routing | no overflow, no marker | 6 of 6 items passed; 0 router markers; 749,293 um of wire | `signoff` routing, R12 | met |
| DRC and LVS | clean | clean (SRAMs as black boxes) | `signoff`, R12 | met |
| workload power | not specified | 169.0 mW at SS, of which 144.4 mW macros | `signoff` power, R12 | estimate (typical SRAM views) |

The release build ran in a clean clone of commit 8995054, with an empty
build folder, which `make start` filled with release 1.1's closed database
in 136 minutes (02:13 to 04:29 UTC). That database equals R11's: its DEF,
netlist and SPEF are R11's line for line apart from their headers. The clone
was then brought to commit 5caf315, where `make signoff` ran the
synthesis of the new RTL, the ECO, the hand-off views, the own checks (all
passed, and every damaged input failed as it must) and `signoff --record`
in 64 minutes (05:29 to 06:33 UTC): SIGNOFF OPEN, 28 passed, mutants open.
`signoff run signoff/langkawi_pdcch.toml --release` then ran in the same
clone from 06:39 to 06:54 UTC (15 minutes): SIGNOFF FAIL, 29 checks passed
and the mutant bar failed (76.7% against at least 85% at release), since the
release bars let no item stand open. Both are recorded in
`runs/r12_functional_eco.rst`.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages of this checkout's RTL; each saves its database under `build/flow`, and a stage reruns when the content of its inputs changes. The ECO takes only the synthesis, and CI the flow through placement |
| `make start` | release 1.2's closed database, built from its commit's files in `build/release-1.2` (release 1.1's from 19f61a6, then release 1.2's ECO) |
| `make eco`, `make gds` | the functional ECO of the erratum on that database (`flow/functional_eco.tcl`, variant `llr3`; with `SPARE_PREFIX=spare_` also the spare field) and its final stage and GDS; sign-off, the hand-off views and the own checks read this variant. On R13 its netlist failed equivalence (see above) |
| `make place-repair` | the placed database with setup repaired, for the record of placed timing |
| `make handoff` | GDS, LEF abstract, Liberty models at SS, TT and FF with the clock pin's insertion delay, netlist, SPEF, SDCs and scan chains in `build/flow/handoff` |
| `make signoff` | the whole block from this checkout to GDS (release 1.1's database, then the ECO) and the hand-off views, `signoff` on every configuration in `signoff/` (figures to `runs/signoff.csv`) and the project's own checks with their bad inputs; it takes hours and fails if any of them fails |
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
| `flow/` | flow settings, floorplan, pins, power grid, scan, clock tree and the functional ECO |
| `scripts/` | the project's own checks and the hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | records of the runs that decided something |
