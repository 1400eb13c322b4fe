# BENCH SWEEP
# Every bench run at 81 phases of host_clk against clk, with the committed LANES and with LANES = 2,
# the other lane count that the package accepts. The sign-off bench runs each case at one phase and
# one lane count.
SWEEP_WORK ?= build/sweep
CHECK_BENCH_SWEEP = scripts/check_bench_sweep.sh

.PHONY: check-phases check-phases-bad check-lanes2 check-lanes2-bad

check-phases:
	$(CHECK_BENCH_SWEEP) $(SWEEP_WORK)/phases 1

check-lanes2:
	$(CHECK_BENCH_SWEEP) $(SWEEP_WORK)/lanes2 2

# BAD CASES
# Each mutation is applied to a copy of the RTL and must fail the sweep with the bench's message.
check-phases-bad:
	mkdir -p $(SWEEP_WORK)
	! $(CHECK_BENCH_SWEEP) $(SWEEP_WORK)/retire_on_first_ack 1 rtl/host_port.sv \
		tests/cases/sweep/retire_on_first_ack.sed 2>&1 | tee $(SWEEP_WORK)/retire_on_first_ack.log
	grep -q '^  +test=handshake: failed at .* BENCH FAIL cmd.hex line .*: register 0x04 read' \
		$(SWEEP_WORK)/retire_on_first_ack.log

check-lanes2-bad:
	mkdir -p $(SWEEP_WORK)
	! $(CHECK_BENCH_SWEEP) $(SWEEP_WORK)/lane1_straddle_weight 2 rtl/drain_seq.sv \
		tests/cases/sweep/lane1_straddle_weight.sed 2>&1 | tee $(SWEEP_WORK)/lane1_straddle_weight.log
	grep -q '^  +test=workload: failed at .* BENCH FAIL LLR beat' $(SWEEP_WORK)/lane1_straddle_weight.log
