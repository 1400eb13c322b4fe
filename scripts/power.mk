# POWER RULES
# Monitors inside the design check the power rules of the specification on a few bench runs. The
# bench of the sign-off command may not reach inside the design, so this check stands beside it.
POWER_WORK ?= build/power
CHECK_POWER_RULES = scripts/check_power_rules.sh

.PHONY: check-power-rules check-power-rules-bad

check-power-rules:
	$(CHECK_POWER_RULES) $(POWER_WORK)/rtl

# BAD CASES
# Each mutation is applied to a copy of the RTL and must fail the check with its own rule's message.
check-power-rules-bad:
	mkdir -p $(POWER_WORK)
	! $(CHECK_POWER_RULES) $(POWER_WORK)/wgt_bank3_reset_enable rtl/wgt_mem.sv \
		tests/cases/power/wgt_bank3_reset_enable.sed 2>&1 | tee $(POWER_WORK)/wgt_bank3_reset_enable.log
	grep -q '^POWER FAIL at .* ns: u_wgt_mem.g_bank\[3\].u_ram.u_macro.ce_in is high while the core registers hold their reset values' \
		$(POWER_WORK)/wgt_bank3_reset_enable.log
	! $(CHECK_POWER_RULES) $(POWER_WORK)/lane_gate_reset_term rtl/langkawi_pdcch.sv \
		tests/cases/power/lane_gate_reset_term.sed 2>&1 | tee $(POWER_WORK)/lane_gate_reset_term.log
	grep -q '^POWER FAIL at .* ns: u_lane_gate.enable 1, test_enable 0 in IDLE with the core out of reset' \
		$(POWER_WORK)/lane_gate_reset_term.log
	! $(CHECK_POWER_RULES) $(POWER_WORK)/lanes_on_stuck rtl/drain_seq.sv \
		tests/cases/power/lanes_on_stuck.sed 2>&1 | tee $(POWER_WORK)/lanes_on_stuck.log
	grep -q '^POWER FAIL at .* ns: u_lane_gate.enable 1, test_enable 0 in RECEIVE with the core out of reset' \
		$(POWER_WORK)/lanes_on_stuck.log
