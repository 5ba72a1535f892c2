# Functional mode with a setup uncertainty of 900 ps

source constraints/decode_cluster.func.sdc

# Raise the setup uncertainty of core_clk to 900 ps, so that every core_clk path with less slack fails
set_clock_uncertainty -setup 900 [get_clocks core_clk]
