# Langkawi-PDCCH

Langkawi-PDCCH is the PDCCH demodulator of a 5G mmWave handset modem. It takes
the frequency-domain REs of one FR2 carrier (120 kHz subcarrier spacing, up to
264 PRBs, two receive ports), estimates the channel from the CORESET's DMRS,
tracks the common phase error across the CORESET symbols with a second-order
loop, combines both ports and sends 8-bit QPSK LLRs to the polar decoder. It
is one flat ASAP7 block with 22 SRAM macros, clocked at 1105.92 MHz, built
from SystemVerilog with OpenROAD-flow-scripts.

![Placed layout](runs/layout.png)

**Status: not signed off.** The design is at full size and passes its bench,
coverage and mutant checks on the RTL. Timing is not closed, the clock tree
misses its insertion and skew targets, and no routed database exists yet, so
`signoff` has only been run on the RTL and, with `--early`, on the placed
database. The open items are listed below and in `signoff/pending`. The RTL is
not frozen.

## Targets and results

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| first LLR after the last RE | at most 62 cycles | 50 cycles | bench `workload`, d7988b4 | met |
| lanes x drain cycles, full CORESET | at most 7,200 | 1 x 7,127 | bench `workload`, d7988b4 | met |
| bench runs on RTL | all pass | 9 of 9 | `signoff --only bench`, d7988b4 | met |
| coverage, lines and branches | at least 90% | 99.5%, 99.2% | `signoff --only coverage`, d7988b4 | met |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, d7988b4 | met |
| cells | about 48,000 (limit 96,000, synthesis 1.5 x) | 89,123 | synthesis, runs/r01 | above the estimate |
| setup at 1105.92 MHz, SS | closed | -331.8 ps at placement, -261.5 ps after the first tree | runs/r03 | open |
| hold, SS and FF | closed | not measured | | open |
| clock insertion delay | at most 350 ps | 632.6 ps | `check-clock`, runs/r03 | open |
| clock skew | at most 80 ps | 232.0 ps | `check-clock`, runs/r03 | open |
| hold buffers | under 10% of cell area | 6.85% on the first tree, before hold repair at the fast corner | `check-hold-buffers`, runs/r03 | open |
| SLVT share | at most 28% of cells | 12.4% at placement | `check-vt`, runs/r03 | met so far |
| static IR drop | at most 3% per rail | not measured | | open |
| utilization at floorplan | 52%, about 1.6:1 | 52.5% with taps, core 336.04 x 210.60 um (1.596:1) | `check-utilization`, runs/r03 | provisional until RTL freeze |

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
| `make synth`, `make floorplan`, `make place`, `make cts` | flow stages; each saves its database under `build/flow`, and a stage reruns when the content of its inputs changes |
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
