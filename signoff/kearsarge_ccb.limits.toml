kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "fabric_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

[[goal]]
figure = "bench_lane_blocks_per_cycle"
min = 0.3469

[[goal]]
figure = "bench_latency_cycles"
max = 15

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 113311
