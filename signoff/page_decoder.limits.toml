# Page decoder partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 27,000 cells
cells = 54000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# 0.4% of the cluster's 2% per rail
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

# Row lanes kept busy on the sustained workload
[[goal]]
figure = "lane_occupancy"
value = "bench_values_per_cycle / bench_row_lanes"
min = 0.95

# Outline fixed at RTL freeze: 149.742 x 172.530 um, the 46% starting utilization with the SRAMs
[[goal]]
figure = "die_area_um2"
max = 25900
