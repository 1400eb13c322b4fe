# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# TEST CONTROLS
# Shift holds the reset bypass high. The scan enable stays free and is timed from its port under the
# scan budget, because the tester moves it at shift speed between shift and capture, so the paths
# through both inputs of every scan mux are timed. The tester keeps both reset pins inactive while it
# shifts, and with the bypass they would otherwise reach the registers and reg_ack directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports host_rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival host_clk]

# RE INTAKE
set re_inputs [get_ports -filter "direction == input" {re_*}]
set re_outputs [get_ports -filter "direction == output" {re_*}]
set_input_delay {*}$core_clock -max 362 $re_inputs
set_input_delay {*}$core_clock -min 0 $re_inputs
set_output_delay {*}$core_clock -max 362 $re_outputs
set_output_delay {*}$core_clock -min 0 $re_outputs

# LLR OUTPUT
set llr_inputs [get_ports -filter "direction == input" {llr_*}]
set llr_outputs [get_ports -filter "direction == output" {llr_*}]
set_output_delay {*}$core_clock -max 407 $llr_outputs
set_output_delay {*}$core_clock -min 0 $llr_outputs
set_input_delay {*}$core_clock -max 407 $llr_inputs
set_input_delay {*}$core_clock -min 0 $llr_inputs

# REGISTER PORT
set reg_inputs [get_ports -filter "direction == input" {reg_*}]
set reg_outputs [get_ports -filter "direction == output" {reg_*}]
set_input_delay {*}$host_clock -max 1630 $reg_inputs
set_input_delay {*}$host_clock -min 0 $reg_inputs
set_output_delay {*}$host_clock -max 1630 $reg_outputs
set_output_delay {*}$host_clock -min 0 $reg_outputs

# SCAN
# Chains 0 to 30 shift on clk and chain 31 on host_clk.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$host_clock -max 3000 [get_ports {scan_in[31]}]
set_input_delay {*}$host_clock -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$host_clock -max 3000 [get_ports {scan_out[31]}]
set_output_delay {*}$host_clock -min 0 [get_ports {scan_out[31]}]

# The scan enable is timed against clk alone. The registers of chain 31, on host_clk, hold it at 1,
# because a path from it to them would cross the clocks, and sign-off bounds a crossing at 0.9042 ns,
# well under the scan budget. Their enable is therefore not timed in shift.
set host_scan_enables [get_pins -of_objects [all_registers -clock host_clk -edge_triggered] -filter "name == SE"]
if {![llength $host_scan_enables]} {
  error "no host_clk register has a scan enable"
}
set_case_analysis 1 $host_scan_enables

# HOST CROSSINGS
set request_sync [get_pins {*u_request_sync.meta_q*/D}]
set ack_sync [get_pins {*u_ack_sync.meta_q*/D}]

# An exception whose pins match nothing would bound every path of its clock.
if {![llength $request_sync] || ![llength $ack_sync]} {
  error "the host port synchronizers are missing"
}

# The request and the acknowledge are the levels of a four-phase handshake. The request enters the
# core domain, and the acknowledge the host domain, through two-flop synchronizers. The bound keeps
# each first stage within one core period of its source, and hold is not checked between the
# asynchronous clocks.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks host_clk] -to $request_sync
set_false_path -hold -from [get_clocks host_clk] -to $request_sync
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Address, write data and the write flag stay still while the host holds its request. The read data
# is loaded as the core raises its acknowledge and changes only when the core carries out a later
# read, which waits until the host has dropped its request, and after a core reset waits 7 more
# cycles, by which time the host has taken it. Each side takes them only after its synchronizer has
# passed the other side's level, so they are bounded like the levels. Synthesis names the holding
# registers after the signals they drive, so they are taken by clock.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
