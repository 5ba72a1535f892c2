# Decode cluster top: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 16,000 cells
cells = 32000

[timing]
max_delay_ns = 1.0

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

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# DMA link from the adjacent tile
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Filter links
[[timing.port]]
name = ["filter_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB and interrupt, against apb_clk
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port during scan shift at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 1.6% of the cluster's 2% per rail; the partitions hold the other 0.4%
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Row lanes kept busy on the sustained workload
[[goal]]
figure = "lane_occupancy"
value = "bench_values_per_cycle / bench_row_lanes"
min = 0.95

# Outline fixed at RTL freeze: the L-shaped base outline of 516.240 x 579.690 um around
# the 46% partitions and channels of at most 12 um; the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
max = 299300
