# the divider register is high while its count is 0 or 1, so each modulator clock is high for two clk periods
# of five and rises on the clk edge at which the count becomes 0.
create_generated_clock -name mod_clk0 -source [get_ports clk] -edges {1 5 11} [get_ports mod_clk0]
create_generated_clock -name mod_clk1 -source [get_ports clk] -edges {1 5 11} [get_ports mod_clk1]
set_clock_uncertainty -setup 0.3 [get_clocks {mod_clk0 mod_clk1}]
set_clock_uncertainty -hold 0.05 [get_clocks {mod_clk0 mod_clk1}]
