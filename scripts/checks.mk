# OWN CHECKS
# Each check reads what the flow has left in its results and fails when that is missing. None of them
# starts the flow.
CHECKS_WORK ?= build/checks
CHECK_CELLS = $(CHECKS_WORK)/cells
CHECK_TREE_DB = $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb) $(FLOW_RESULTS)/4_cts.odb)
CHECK_LATEST_DB = $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(FLOW_RESULTS)/4_cts.odb) $(FLOW_RESULTS)/3_place.odb)
CHECK_SPEF = $(if $(filter %/6_final.odb,$(CHECK_TREE_DB)),$(wildcard $(FINAL_RESULTS)/6_final.spef))

CHECK_CLOCK = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl CLOCK_DB=$(CHECK_TREE_DB) CLOCK_SPEF=$(CHECK_SPEF) \
	$(OPENROAD) -threads 8 -exit -no_splash scripts/check_clock.tcl
CHECK_PYTHON = $(OPENROAD) -threads 1 -python -exit -no_splash

.PHONY: checks checks-bad check-cell-models
.PHONY: check-clock check-clock-grt clock-levels hold-spef-corners check-hold-buffers check-vt check-utilization check-fourstate check-scan
.PHONY: check-clock-bad check-hold-buffers-bad check-vt-bad check-utilization-bad check-fourstate-bad check-scan-bad

checks: check-clock check-hold-buffers check-vt check-utilization check-fourstate check-scan check-views check-ports \
	check-power-rules check-phases check-lanes2

checks-bad: check-clock-bad check-hold-buffers-bad check-vt-bad check-utilization-bad check-fourstate-bad check-scan-bad \
	check-views-bad check-ports-bad check-power-rules-bad check-phases-bad check-lanes2-bad

check-cell-models:
	scripts/cell_models.sh $(CHECK_CELLS)

# TARGETS
check-clock:
	$(CHECK_CLOCK)

# The tree on the globally routed database, before detailed routing; a figure for the run records.
check-clock-grt:
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl CLOCK_DB=$(FLOW_RESULTS)/5_1_grt.odb CLOCK_GLOBAL_ROUTE=1 \
		$(OPENROAD) -threads 8 -exit -no_splash scripts/check_clock.tcl

# The clock tree's arrivals and stage delays by level, for the run records.
clock-levels:
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl CLOCK_DB=$(CHECK_TREE_DB) CLOCK_SPEF=$(CHECK_SPEF) \
		$(OPENROAD) -threads 8 -exit -no_splash scripts/clock_levels.tcl

# The final database's hold misses at FF with the flow's constraints, timed with the SPEF read once as the
# flow's final report reads it and then for each corner as sign-off reads it, for the run records.
hold-spef-corners:
	FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl HOLD_DB=$(FINAL_RESULTS)/6_final.odb HOLD_SPEF=$(FINAL_RESULTS)/6_final.spef \
		$(OPENROAD) -threads 8 -exit -no_splash scripts/hold_spef_corners.tcl

check-hold-buffers:
	$(CHECK_PYTHON) scripts/check_hold_buffers.py $(CHECK_TREE_DB)

check-vt:
	$(CHECK_PYTHON) scripts/check_vt.py $(CHECK_LATEST_DB)

check-utilization:
	$(CHECK_PYTHON) scripts/check_utilization.py $(FLOW_RESULTS)/2_floorplan.odb

# The final netlist is run once the flow has written it.
check-fourstate: check-cell-models
	scripts/check_fourstate.sh $(FLOW_RESULTS)/1_2_yosys.v $(CHECK_CELLS) $(CHECKS_WORK)/fourstate/synth
	if [ -f $(FINAL_RESULTS)/6_final.v ]; then \
		scripts/check_fourstate.sh $(FINAL_RESULTS)/6_final.v $(CHECK_CELLS) $(CHECKS_WORK)/fourstate/final; \
	else \
		echo "NOTE fourstate: $(FINAL_RESULTS)/6_final.v is not built yet, so only the synthesized netlist ran"; \
	fi

check-scan: check-cell-models
	$(CHECK_PYTHON) scripts/check_scan.py $(CHECK_LATEST_DB) $(FLOW_WORK)/scan_chains.json \
		$(CHECK_CELLS) $(CHECKS_WORK)/scan

# BAD CASES
# Each check runs on a damaged copy of its input and must fail with the expected line.
check-clock-bad:
	mkdir -p $(CHECKS_WORK)
	! CLOCK_DAMAGE=tests/cases/clock/sram_on_clock_pin.tcl $(CHECK_CLOCK) 2>&1 | tee $(CHECKS_WORK)/clock_bad.log
	grep -q "^FAIL clock: clk skew" $(CHECKS_WORK)/clock_bad.log

check-hold-buffers-bad:
	mkdir -p $(CHECKS_WORK)
	! $(CHECK_PYTHON) scripts/check_hold_buffers.py $(CHECK_TREE_DB) \
		--damage tests/cases/hold_buffers/runaway_repair.tcl 2>&1 | tee $(CHECKS_WORK)/hold_buffers_bad.log
	grep -q "^FAIL hold buffers: 12" $(CHECKS_WORK)/hold_buffers_bad.log

check-vt-bad:
	mkdir -p $(CHECKS_WORK)
	! $(CHECK_PYTHON) scripts/check_vt.py $(CHECK_LATEST_DB) \
		--damage tests/cases/vt/rvt_to_slvt.tcl 2>&1 | tee $(CHECKS_WORK)/vt_bad.log
	grep -q "^FAIL vt: SLVT" $(CHECKS_WORK)/vt_bad.log

check-utilization-bad:
	mkdir -p $(CHECKS_WORK)
	! $(CHECK_PYTHON) scripts/check_utilization.py $(FLOW_RESULTS)/2_floorplan.odb \
		--damage tests/cases/utilization/macros_removed.tcl 2>&1 | tee $(CHECKS_WORK)/utilization_bad.log
	grep -q "^FAIL utilization: utilization" $(CHECKS_WORK)/utilization_bad.log

check-fourstate-bad: check-cell-models
	mkdir -p $(CHECKS_WORK)/bad
	sed -f tests/cases/fourstate/lane_gate_closed.sed $(FLOW_RESULTS)/1_2_yosys.v > $(CHECKS_WORK)/bad/lane_gate_closed.v
	grep -qF ".ENA(1'b0)" $(CHECKS_WORK)/bad/lane_gate_closed.v
	! scripts/check_fourstate.sh $(CHECKS_WORK)/bad/lane_gate_closed.v $(CHECK_CELLS) \
		$(CHECKS_WORK)/bad/fourstate 2>&1 | tee $(CHECKS_WORK)/fourstate_bad.log
	grep -q "^FOURSTATE unknown at .* llr_valid x" $(CHECKS_WORK)/fourstate_bad.log

check-scan-bad: check-cell-models
	mkdir -p $(CHECKS_WORK)/bad
	$(PYTHON) tests/cases/scan/synchronizer_last.py $(FLOW_WORK)/scan_chains.json \
		$(CHECKS_WORK)/bad/scan_chains_synchronizer_last.json
	! $(CHECK_PYTHON) scripts/check_scan.py $(CHECK_LATEST_DB) $(CHECKS_WORK)/bad/scan_chains_synchronizer_last.json \
		$(CHECK_CELLS) $(CHECKS_WORK)/bad/scan --damage tests/cases/scan/bypass_register.tcl \
		2>&1 | tee $(CHECKS_WORK)/scan_bad.log
	grep -q "^FAIL scan: chain 31 ends on the synchronizer first stage" $(CHECKS_WORK)/scan_bad.log
	grep -q "^FAIL scan: chain .* arrives after" $(CHECKS_WORK)/scan_bad.log
