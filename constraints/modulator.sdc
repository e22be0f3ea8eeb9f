# port budgets count from the clock's edge at its pad, as the specification states them (pin timing at
# the pads), so the clock's latency inside the chip is part of every port path.
set mod_clk0_board [list -clock mod_clk0]
set mod_clk1_board [list -clock mod_clk1]
set_input_delay {*}$mod_clk0_board -min 2.0 [get_ports {mod_data[0] mod_data[1] mod_data[2] mod_data[3]}]
set_input_delay {*}$mod_clk0_board -max 22.0 [get_ports {mod_data[0] mod_data[1] mod_data[2] mod_data[3]}]
set_input_delay {*}$mod_clk1_board -min 2.0 [get_ports {mod_data[4] mod_data[5] mod_data[6] mod_data[7]}]
set_input_delay {*}$mod_clk1_board -max 22.0 [get_ports {mod_data[4] mod_data[5] mod_data[6] mod_data[7]}]

# the decimator input registers load only when the divider count is 3, four clk edges after the edge that
# raised the modulator clock. The testbench moves mod_data at random inside the 2 to 22 ns window and checks
# every decimator output against the model.
set_multicycle_path -setup -end 4 -from [get_ports mod_data*] -to [get_clocks clk]
set_multicycle_path -hold -end 3 -from [get_ports mod_data*] -to [get_clocks clk]
