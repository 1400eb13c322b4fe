kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[timing]
max_delay_ns = 0.9042

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.63]
output_ns = [0.0, 1.63]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_first_llr_cycles"
max = 62

[[goal]]
figure = "drain_lane_cycles"
value = "bench_drain_cycles * bench_lanes"
max = 7200

# Outline fixed at RTL freeze: die 342.90 x 217.08 um from 52% utilization at about 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 74437
