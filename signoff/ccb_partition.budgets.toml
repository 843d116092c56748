[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [-0.012, 0.480]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "fabric_*"
modes = ["func"]
output_ns = [-0.040, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [-0.015, 0.470]

[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.050, 0.530]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
