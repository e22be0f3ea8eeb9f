# port budgets count from the clock's edge at its pad, as the specification states them (pin timing at
# the pads), so the clock's latency inside the chip is part of every port path.
set hclk_board [list -clock hclk]
set_input_delay {*}$hclk_board -min 2.0 [get_ports {hrx_frame hrx_data*}]
set_input_delay {*}$hclk_board -max 16.0 [get_ports {hrx_frame hrx_data*}]

set htx_clk_board [list -clock htx_clk]
set_output_delay {*}$htx_clk_board -min 0.0 [get_ports {htx_frame htx_data*}]
set_output_delay {*}$htx_clk_board -max 18.0 [get_ports {htx_frame htx_data*}]

# hrx_data[1] to hrx_data[3] also enter scan chains 1 to 3, whose first registers are clocked by clk. Scan
# enable is held low here, so those registers capture nothing from the pins, but the kit's scan flops check
# SCD whatever SCE is. Their SCD checks are disabled, since the pins' hclk budget could never meet a bound
# on an hclk to clk crossing. Before the chains are stitched there is nothing to disable.
foreach port {hrx_data[1] hrx_data[2] hrx_data[3]} {
  set scan_heads [get_pins -quiet -filter "lib_pin_name == SCD" [get_fanout -from [get_ports $port] -endpoints_only -flat]]
  if {[llength $scan_heads]} {
    set_disable_timing -from CLK -to SCD [get_cells -of_objects $scan_heads]
  }
}
