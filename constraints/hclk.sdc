create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# forwarded host transmit clock
create_generated_clock -name htx_clk -source [get_ports hclk] -divide_by 1 [get_ports htx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks htx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks htx_clk]
