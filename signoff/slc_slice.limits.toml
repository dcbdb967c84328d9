kind = "block"
kit = "asap7"
# twice the planned 38,000 cells of this level
cells = 76000

[limits]
# the top's share of 3% per rail at 1.25 times the workload power
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8018
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "shift_clk_*"
modes = ["shift"]
period_ns = 6.6667
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_read_lines_per_kcycle"
min = 970

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12
