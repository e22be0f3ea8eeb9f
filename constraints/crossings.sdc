# every path between clk and hclk passes a two-flop synchronizer or a Gray-coded FIFO pointer. The bound keeps
# the bits of a pointer within one clk period of each other, and hold has no meaning across the crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# the resets and the trip inputs are asynchronous and enter through synchronizers, so they are bounded
# to one clk period instead of being timed against a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n hrst_n trip_n*}]
set_false_path -hold -from [get_ports {rst_n hrst_n trip_n*}]
