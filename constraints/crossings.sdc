# Clock crossings and the asynchronous reset

# Bound tck to core_clk: the start bit and the synchronized BIST done enter through two-register synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Drop hold from tck to core_clk, since the clocks have no phase relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Bound core_clk to tck: done and the power state are synchronized, and the fail flags are read only while done is settled
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Drop hold from core_clk to tck, since the clocks have no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Start the asynchronous reset at the core clock, so that the bound below has a path to time
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# Bound the asynchronous reset into its two-register synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold on the reset, which can change at any time
set_false_path -hold -from [get_ports core_rst_n]
