# port budgets count from the clock's edge at its pad, as the specification states them (pin timing at
# the pads), so the clock's latency inside the chip is part of every port path.
set clk_board [list -clock clk]
set_output_delay {*}$clk_board -min 0.0 [get_ports {gate_h* gate_l* fault_n}]
set_output_delay {*}$clk_board -max 8.0 [get_ports {gate_h* gate_l* fault_n}]

# the gate and fault registers load only on every second clk cycle, on a fixed phase. The testbench asserts
# that no gate output or fault_n changes in two consecutive cycles.
set_multicycle_path -setup 2 -to [get_ports {gate_h* gate_l* fault_n}]
set_multicycle_path -hold 1 -to [get_ports {gate_h* gate_l* fault_n}]
