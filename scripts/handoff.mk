# HAND-OFF VIEWS
# The views are taken from the closing stage's results. handoff-views starts no flow stage, so it can be
# run on any routed database by setting FINAL_RESULTS.
HANDOFF = $(FLOW_WORK)/handoff
HANDOFF_WORK = $(FLOW_WORK)/handoff_work
HANDOFF_FLOORPLAN ?= $(FLOW_WORK)/floorplan.json
HANDOFF_SCAN_CHAINS ?= $(FLOW_WORK)/scan_chains.json
HANDOFF_CORNERS = ss tt ff
HANDOFF_SESSION = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl $(OPENROAD) -threads 8 -exit -no_splash

.PHONY: handoff handoff-views check-views check-views-bad check-ports check-ports-bad

handoff: final-gds
	$(MAKE) --no-print-directory handoff-views

# A driving cell on the clock pins would add its delay to every arc of the models, so the models are
# written from a copy of the functional constraints that drives only the other inputs.
# Each corner's model is written in a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' constraints/func.sdc \
		> $(HANDOFF_WORK)/model.sdc
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $(HANDOFF_WORK)/model.sdc
	LEF_DB=$(FINAL_RESULTS)/6_final.odb LEF_OUT=$(HANDOFF)/langkawi_pdcch.lef \
		$(HANDOFF_SESSION) scripts/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1
	test -s $(HANDOFF)/langkawi_pdcch.lef
	for corner in $(HANDOFF_CORNERS); do \
		MODEL_CORNER=$$corner MODEL_DB=$(FINAL_RESULTS)/6_final.odb MODEL_SPEF=$(FINAL_RESULTS)/6_final.spef \
		MODEL_SDC=$(HANDOFF_WORK)/model.sdc MODEL_LIB=$(HANDOFF)/langkawi_pdcch_$$corner.lib \
		$(HANDOFF_SESSION) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
		tail -1 $(HANDOFF_WORK)/model_$$corner.log; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/langkawi_pdcch.gds
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/langkawi_pdcch.v
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/langkawi_pdcch.spef
	cp constraints/func.sdc $(HANDOFF)/langkawi_pdcch_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/langkawi_pdcch_shift.sdc
	cp $(HANDOFF_SCAN_CHAINS) $(HANDOFF)/langkawi_pdcch_scan_chains.json

# VIEW CHECK
# The clock check also fails when the insertion is over its cap, which is no fault of the views, so
# only its figures are used here. A clock check that printed none fails in check_views.py.
HANDOFF_CLOCK = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl CLOCK_DB=$(FINAL_RESULTS)/6_final.odb \
	CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef $(OPENROAD) -threads 8 -exit -no_splash scripts/check_clock.tcl
CHECK_VIEWS = $(PYTHON) scripts/check_views.py

check-views:
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_CLOCK) > $(HANDOFF_WORK)/check_clock.log 2>&1 || true
	$(CHECK_VIEWS) $(HANDOFF) $(FINAL_RESULTS) $(HANDOFF_FLOORPLAN) $(HANDOFF_WORK)/check_clock.log constraints \
		$(HANDOFF_SCAN_CHAINS)

# A copy of the views with one pin on the wrong edge, the SS insertion changed, the FF model cut in a
# statement and the shift SDC left out must fail on each.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

check-views-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for view in langkawi_pdcch.gds langkawi_pdcch.v langkawi_pdcch.spef langkawi_pdcch_tt.lib langkawi_pdcch_func.sdc \
		langkawi_pdcch_scan_chains.json; do \
		ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD)/$$view || exit 1; \
	done
	sed -f tests/cases/views/re_valid_north.sed $(HANDOFF)/langkawi_pdcch.lef > $(HANDOFF_BAD)/langkawi_pdcch.lef
	sed -f tests/cases/views/clk_insertion_300.sed $(HANDOFF)/langkawi_pdcch_ss.lib > $(HANDOFF_BAD)/langkawi_pdcch_ss.lib
	sed -f tests/cases/views/timing_type_cut.sed $(HANDOFF)/langkawi_pdcch_ff.lib > $(HANDOFF_BAD)/langkawi_pdcch_ff.lib
	for view in langkawi_pdcch.lef langkawi_pdcch_ss.lib langkawi_pdcch_ff.lib; do \
		! cmp -s $(HANDOFF)/$$view $(HANDOFF_BAD)/$$view || { echo "$$view was not damaged"; exit 1; }; \
	done
	$(HANDOFF_CLOCK) > $(HANDOFF_WORK)/check_clock_bad.log 2>&1 || true
	! $(CHECK_VIEWS) $(HANDOFF_BAD) $(FINAL_RESULTS) $(HANDOFF_FLOORPLAN) $(HANDOFF_WORK)/check_clock_bad.log \
		constraints $(HANDOFF_SCAN_CHAINS) 2>&1 | tee $(HANDOFF_WORK)/views_bad.log
	grep -q "^FAIL views: pin re_valid lies on the north edge, the floorplan puts it on the west" $(HANDOFF_WORK)/views_bad.log
	grep -q "^FAIL views: SS clk insertion .*, more than" $(HANDOFF_WORK)/views_bad.log
	grep -q "^FAIL views: langkawi_pdcch_ff.lib line [0-9]* does not parse" $(HANDOFF_WORK)/views_bad.log
	grep -q "^FAIL views: langkawi_pdcch_shift.sdc is missing" $(HANDOFF_WORK)/views_bad.log

# PORTS AGAINST THE CHIP CLOCK
# Sign-off does not see the flow's chip clock, so the re_ and llr_ ports are timed against it here, at
# SS and at FF, each in a session of its own.
CHECK_PORTS = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl PORTS_DB=$(FINAL_RESULTS)/6_final.odb \
	PORTS_SPEF=$(FINAL_RESULTS)/6_final.spef $(OPENROAD) -threads 8 -exit -no_splash scripts/check_ports.tcl

check-ports:
	mkdir -p $(HANDOFF_WORK)
	status=0; \
	for corner in ss ff; do \
		PORTS_CORNER=$$corner $(CHECK_PORTS) 2>&1 | tee $(HANDOFF_WORK)/ports_$$corner.log || status=1; \
	done; \
	exit $$status

check-ports-bad:
	mkdir -p $(HANDOFF_WORK)
	! PORTS_CORNER=ss PORTS_DAMAGE=tests/cases/ports/chip_tree_late.tcl $(CHECK_PORTS) 2>&1 \
		| tee $(HANDOFF_WORK)/ports_bad.log
	grep -q "^FAIL ports: setup -[0-9.]* ps at llr_ready" $(HANDOFF_WORK)/ports_bad.log
