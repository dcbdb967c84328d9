kind = "block"
kit = "asap7"
# twice the planned 60,000 cells of this level
cells = 120000

[limits]
# the bank's share of 3% per rail at 1.25 times the workload power
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 6.6667
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.027]
