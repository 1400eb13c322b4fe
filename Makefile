SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
# The cell model script and the flow stamps read it from the environment, which CI starts empty.
export FLOW_HOME

# FLOW
FLOW_WORK ?= build/flow
DESIGN_JSON ?= design.json
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/langkawi_pdcch/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/langkawi_pdcch/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/langkawi_pdcch/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
ECO_RESULTS = $(FLOW_WORK)/results/asap7/langkawi_pdcch/eco
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/langkawi_pdcch/eco2
ECO3_RESULTS = $(FLOW_WORK)/results/asap7/langkawi_pdcch/eco3
FINAL_RESULTS = $(ECO3_RESULTS)

# The platform config overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 has
# no scan twin, and barring it makes synthesis map every register to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place place-repair cts grt route final close gds final-gds early flow-vars check-floorplan check-floorplan-bad ir-sources FORCE

synth: $(FLOW_RESULTS)/1_2_yosys.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
close: $(ECO3_RESULTS)/6_final.odb
gds final-gds: $(FINAL_RESULTS)/6_final.gds

flow-vars:
	$(ORFS) vars

$(FLOW_STAMPS)/%.stamp: FORCE | flow-vars
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/stamp.py flow/config.mk $(FLOW_OBJECTS)/vars.sh $* $@ $(STAGE_FILES_$*)

# A name in the constraints that matches nothing stops the flow.
UNMATCHED_NAMES = STA-03(49|51|54|61|63|66)

# Inputs that no flow variable names
STAGE_FILES_floorplan = flow/floorplan.py flow/scan_replace.tcl
STAGE_FILES_cts = flow/clock_balance.tcl

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.stamp
	$(ORFS) do-yosys-canonicalize do-yosys

# The netlist's database takes the constraints, so a change there starts at the floorplan.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/floorplan.stamp
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	! grep -E "$(UNMATCHED_NAMES)" $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log
	SCAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb $(OPENROAD) -exit -no_splash flow/scan_replace.tcl \
		2>&1 | tee $(FLOW_LOGS)/2_1_scan_replace.log
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.stamp
	$(ORFS) do-place

# Placed timing after setup repair, for the record only. The clock tree starts from 3_place.odb and
# repairs again after the tree.
place-repair: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.stamp
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.stamp
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.stamp
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.stamp
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# CLOSING REPAIR
# The last stage mends the routed database with its extracted parasitics at the slow and fast
# corners, reroutes what it changed, and hands the result to the flow's final stage as a variant of
# its own, which extracts it, writes its DEF and netlist and streams its GDS. It runs in three rounds.
# The first also edits the clock tree (root delay, late leaves), and the second starts from the
# first one's extraction, so that a register behind a moved leaf is timed with its new wires: on R09
# the first round's session had put one scan shift path above 0 that sign-off read 0.22 ps short at FF.
# The third buffers the nets that are still over the slew limit. Sign-off, the hand-off views and the
# project's own checks read the third round's variant.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/langkawi_pdcch/eco
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/langkawi_pdcch/eco2
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/langkawi_pdcch/base

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	ECO_START_SDC=$(abspath $(FLOW_RESULTS)/6_final.sdc) \
	ECO_START_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	ECO_START_DRC=$(abspath $(FLOW_REPORTS)/5_route_drc.rpt) \
	ECO_DB=$(abspath $@) \
	ECO_DRC=$(abspath $(ECO_REPORTS)/6_0_eco_drc.rpt) \
	ECO_CLOCK_EDITS=1 ECO_PREFIX=eco \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

STAGE_FILES_eco = flow/eco.tcl
STAGE_FILES_eco2 = flow/eco.tcl

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco2.stamp
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	ECO_START_DB=$(abspath $(ECO_RESULTS)/6_final.odb) \
	ECO_START_SDC=$(abspath $(ECO_RESULTS)/6_final.sdc) \
	ECO_START_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
	ECO_START_DRC=$(abspath $(ECO_REPORTS)/6_0_eco_drc.rpt) \
	ECO_DB=$(abspath $@) \
	ECO_DRC=$(abspath $(ECO2_REPORTS)/6_0_eco_drc.rpt) \
	ECO_CLOCK_EDITS=0 ECO_PREFIX=eco2 \
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS) do-6_report

# A third round buffers the nets that sizing alone left over the slew limit, and changes nothing else.
ECO3_ORFS = $(ORFS) FLOW_VARIANT=eco3
ECO3_REPORTS = $(FLOW_WORK)/reports/asap7/langkawi_pdcch/eco3
STAGE_FILES_eco3 = flow/eco_nets.tcl

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco3.stamp
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	ECO_START_DB=$(abspath $(ECO2_RESULTS)/6_final.odb) \
	ECO_START_SDC=$(abspath $(ECO2_RESULTS)/6_final.sdc) \
	ECO_START_SPEF=$(abspath $(ECO2_RESULTS)/6_final.spef) \
	ECO_DB=$(abspath $@) \
	ECO_DRC=$(abspath $(ECO3_REPORTS)/6_0_eco_drc.rpt) \
	ECO_PREFIX=eco3 \
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_nets.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_1_fill.sdc

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ECO3_ORFS) do-6_report

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.odb
	$(ECO3_ORFS) do-gds

# HAND-OFF VIEWS
include scripts/handoff.mk

# The placed database as sign-off reads it before routing.
early: place
	signoff run signoff/langkawi_pdcch.toml --early $(FLOW_RESULTS)/3_place.odb

# CHECKS
check-floorplan: place
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scan_chains.json $(FLOW_OBJECTS)/vars.sh

# The same placed database must fail with signal routing allowed on M9, and against a stack gap wider
# than the one it was placed with.
check-floorplan-bad: place
	! $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scan_chains.json $(FLOW_OBJECTS)/vars.sh \
		tests/cases/floorplan/signal_on_m9.sh 2>&1 | tee $(FLOW_WORK)/check_floorplan_bad.log
	grep -q "FAIL routing layers: signals route up to M9" $(FLOW_WORK)/check_floorplan_bad.log
	! $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scan_chains.json $(FLOW_OBJECTS)/vars.sh \
		tests/cases/floorplan/wide_stack_gap.sh 2>&1 | tee $(FLOW_WORK)/check_floorplan_stack_bad.log
	grep -q "FAIL macro stacks: .* from the macro stacked on it" $(FLOW_WORK)/check_floorplan_stack_bad.log

# The feed points of the IR analysis follow the outline, so they are written again whenever it changes.
ir-sources: floorplan
	$(OPENROAD) -python -exit -no_splash flow/ir_sources.py $(FLOW_RESULTS)/2_floorplan.odb signoff/ir_sources.toml

# OWN CHECKS
include scripts/checks.mk
include scripts/power.mk
include scripts/sweep.mk

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG = signoff/langkawi_pdcch.toml

.PHONY: ci ci-model ci-rtl ci-flow signoff picture

# The sign-off command's checks on the RTL run beside the flow, which takes most of the time. Their log
# is printed once both have ended, and the target fails if either failed.
ci: ci-model
	mkdir -p build
	$(MAKE) --no-print-directory ci-rtl > build/ci-rtl.log 2>&1 & \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$!; rtl=$$?; \
	cat build/ci-rtl.log; \
	echo "ci-rtl exit $$rtl, ci-flow exit $$flow"; \
	test $$rtl -eq 0 && test $$flow -eq 0

ci-model:
	$(PYTHON) -m unittest discover -s tests/model -p 'test_*.py'
	$(PYTHON) model/gen_cases.py --check

ci-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-rtl
	$(MAKE) --no-print-directory check-power-rules check-power-rules-bad
	$(MAKE) --no-print-directory check-phases check-phases-bad check-lanes2 check-lanes2-bad

# The flow through placement, the sign-off command's early checks on the placed database, and the
# project's own checks that need no clock tree, each also on its damaged input.
ci-flow: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/ci-early
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory check-utilization check-vt check-scan check-fourstate
	$(MAKE) --no-print-directory check-utilization-bad check-vt-bad check-scan-bad check-fourstate-bad

# SIGN-OFF
# The whole block from this checkout to GDS and the hand-off views, the sign-off command on every
# configuration, and the project's own checks with their damaged inputs. It takes hours.
# A missed own check does not stop the sign-off run, and the target fails if either fails. The verdict
# is the sign-off command's exit status, not that of tee.
SIGNOFF_CONFIGS = $(wildcard signoff/*.toml)
SIGNOFF_CONFIGS := $(filter-out %.limits.toml signoff/ir_sources.toml,$(SIGNOFF_CONFIGS))

signoff: handoff
	checks=0; $(MAKE) --no-print-directory -k checks checks-bad || checks=1; \
	verdict=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		signoff run $$config --out build/signoff/$$name -j 8 --record | tee $(FLOW_WORK)/signoff_$$name.log; \
		test $${PIPESTATUS[0]} = 0 || verdict=1; \
	done; \
	test $$checks = 0 && test $$verdict = 0

# LAYOUT PICTURE
# runs/layout.png is written by this target from the latest database.
picture:
	$(OPENROAD) -python -exit -no_splash scripts/layout_picture.py boxes $(CHECK_LATEST_DB) $(FLOW_WORK)/layout_boxes.txt
	$(PYTHON_EXE) scripts/layout_picture.py draw $(FLOW_WORK)/layout_boxes.txt runs/layout.png
