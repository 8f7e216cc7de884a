kind = "block"
kit = "asap7"
cells = 56000                          # twice the planned 28,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                      # the top's share of the unit's 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.741                   # bound on any clock-domain crossing or asynchronous input

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["out_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["out_valid", "out_data", "out_last"]
modes = ["func", "shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["in_valid", "in_data", "in_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]                               # at least PROBE_LANES/4 triangles a cycle on the workload
figure = "throughput_margin"
value = "bench_triangles_per_kcycle - 250 * bench_probe_lanes"
min = 0
