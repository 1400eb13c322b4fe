SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# FLOW
FLOW_WORK ?= build/flow
DESIGN_JSON ?= design.json
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/langkawi_pdcch/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/langkawi_pdcch/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/langkawi_pdcch/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform config overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 has
# no scan twin, and barring it makes synthesis map every register to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place cts grt route final gds early flow-vars check-floorplan check-floorplan-bad ir-sources FORCE

synth: $(FLOW_RESULTS)/1_2_yosys.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

flow-vars:
	$(ORFS) vars

$(FLOW_STAMPS)/%.stamp: FORCE | flow-vars
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/stamp.py flow/config.mk $(FLOW_OBJECTS)/vars.sh $* $@ $(STAGE_FILES_$*)

# A name in the constraints that matches nothing stops the flow.
UNMATCHED_NAMES = STA-03(49|51|54|61|63|66)

# Inputs that no flow variable names
STAGE_FILES_floorplan = flow/floorplan.py flow/scan_replace.tcl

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

# The placed database as sign-off reads it before routing.
early: place
	signoff run signoff/langkawi_pdcch.toml --early $(FLOW_RESULTS)/3_place.odb

# CHECKS
check-floorplan: place
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scan_chains.json $(FLOW_OBJECTS)/vars.sh

# The same placed database with signal routing allowed on M9 must fail.
check-floorplan-bad: place
	! $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scan_chains.json $(FLOW_OBJECTS)/vars.sh \
		tests/cases/floorplan/signal_on_m9.sh 2>&1 | tee $(FLOW_WORK)/check_floorplan_bad.log
	grep -q "FAIL routing layers: signals route up to M9" $(FLOW_WORK)/check_floorplan_bad.log

ir-sources: floorplan
	$(OPENROAD) -python -exit -no_splash flow/ir_sources.py $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/ir_sources.toml

# OWN CHECKS
include scripts/checks.mk

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG = signoff/langkawi_pdcch.toml

.PHONY: ci ci-model ci-rtl ci-flow picture

ci: ci-model ci-rtl ci-flow

ci-model:
	$(PYTHON) -m unittest discover -s tests/model -p 'test_*.py'
	$(PYTHON) model/gen_cases.py --check

ci-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-rtl

# The flow through placement, the sign-off command's early checks on the placed database, and the
# project's own checks that need no clock tree, each also on its damaged input.
ci-flow: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/ci-early
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory check-utilization check-vt check-scan check-fourstate
	$(MAKE) --no-print-directory check-utilization-bad check-vt-bad check-scan-bad check-fourstate-bad

# LAYOUT PICTURE
# runs/layout.png is written by this target from the latest database.
picture:
	$(OPENROAD) -python -exit -no_splash scripts/layout_picture.py boxes $(CHECK_LATEST_DB) $(FLOW_WORK)/layout_boxes.txt
	$(PYTHON_EXE) scripts/layout_picture.py draw $(FLOW_WORK)/layout_boxes.txt runs/layout.png
