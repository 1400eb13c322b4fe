source $::env(FUNC_SDC)

# SCAN ENABLE
# The flow leaves the scan enable free so that hold repair also covers the scan inputs, which
# functional mode does not time. The enable is static in functional mode and moves at shift speed in
# test, so its tree gets the whole core period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# CHIP CLOCK
# The front end and the decoder exchange data with the block on a chip tree balanced to its 350 ps
# insertion cap, so the west and east ports are also timed against a virtual clock 350 ps after the
# clk pin edge. Sign-off rejects this clock, which no limit names, so only the flow reads it.
create_clock -name clk_chip -period 904.2
set_clock_latency -source 350 [get_clocks clk_chip]
set_clock_uncertainty -setup 27 [get_clocks clk_chip]
set_clock_uncertainty -hold 8 [get_clocks clk_chip]

set_input_delay -clock clk_chip -max 362 -add_delay $re_inputs
set_input_delay -clock clk_chip -min 0 -add_delay $re_inputs
set_output_delay -clock clk_chip -max 362 -add_delay $re_outputs
set_output_delay -clock clk_chip -min 0 -add_delay $re_outputs
set_output_delay -clock clk_chip -max 407 -add_delay $llr_outputs
set_output_delay -clock clk_chip -min 0 -add_delay $llr_outputs
set_input_delay -clock clk_chip -max 407 -add_delay $llr_inputs
set_input_delay -clock clk_chip -min 0 -add_delay $llr_inputs

# Until the tree is built, clk carries the insertion cap as ideal latency, so that the chip clock
# paths are timed as they will be after it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 350 [get_clocks clk]
}
