include = ["signoff/langkawi_pdcch.limits.toml", "signoff/ir_sources.toml"]
design = "design.json"
patience = 4

# The flow's work folder, which -D flow=... moves for a build elsewhere.
[vars]
flow = "build/flow"

# The database handed off is the one after the closing repair's third round (FINAL_RESULTS in the Makefile).
[files]
synth = "$flow/results/asap7/langkawi_pdcch/base/1_2_yosys.v"
odb = "$flow/results/asap7/langkawi_pdcch/eco3/6_final.odb"
gds = "$flow/results/asap7/langkawi_pdcch/eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram models OR a write into the array, so the bench and gate simulation use our own.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS OUTSIDE THEIR MAIN MODE
# The functional budgets are kept on the 10 ns shift clock, and the scan ports are timed on the core
# clock in function at half its period, so that every port has a delay in every mode.
[[timing.port]]
name = "re_*"
modes = ["shift"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.63]
output_ns = [0.0, 1.63]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# IR DROP
# The drop is judged at the slow corner, fed at the chip grid's vias in signoff/ir_sources.toml.
[power]
corner = "SS"
mode = "func"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.request_q", "u_ctrl_regs.core_ack"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.core_write", "u_host_port.core_addr", "u_host_port.core_wdata", "u_ctrl_regs.core_rdata"]
reason = "address, write data and flag held while the host holds its request, which the core samples after its synchronized request rises; read data loaded with the acknowledge and held until a later read, which waits for the request to fall (and 7 cycles after a core reset), and which the host samples after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "reset pins, each through reset_sync in its own domain"

# FAULTS
# The power rules of the specification hold inside the design, where the command's bench may not reach,
# so the three mutants that break them are caught by the project's own power-rule check.
[[fault]]
patch = "tests/faults/wgt_bank3_reset_enable.patch"
command = "make check-power-rules"
says = "u_wgt_mem.g_bank[3].u_ram.u_macro.ce_in is high while the core registers hold their reset values"

[[fault]]
patch = "tests/faults/lane_gate_reset_term.patch"
command = "make check-power-rules"
says = "u_lane_gate.enable 1, test_enable 0 in IDLE with the core out of reset"

[[fault]]
patch = "tests/faults/lanes_on_stuck.patch"
command = "make check-power-rules"
says = "u_lane_gate.enable 1, test_enable 0 in RECEIVE with the core out of reset"
