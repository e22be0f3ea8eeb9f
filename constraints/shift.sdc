# clocks
# the modulator divider is left untimed as a clock here, and its outputs are timed as data against clk.
set clk_period 40.0
source constraints/clk.sdc
source constraints/hclk.sdc

# scan shift holds both test pins high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/board.sdc

# tester strobes
# budgets count from the shift clock's edge at its pad (pin timing at the pads).
# chain 0 holds the hclk registers and enters and leaves on hrx_data[0] and htx_data[0]. Chains 1 to 3 hold
# the clk registers.
set hclk_tester [list -clock hclk]
set_input_delay {*}$hclk_tester -min 2.0 [get_ports {hrx_frame hrx_data[0]}]
set_input_delay {*}$hclk_tester -max 16.0 [get_ports {hrx_frame hrx_data[0]}]

set clk_tester [list -clock clk]
set clk_inputs [get_ports {hrx_data[1] hrx_data[2] hrx_data[3] mod_data*}]
set_input_delay {*}$clk_tester -min 2.0 $clk_inputs
set_input_delay {*}$clk_tester -max 16.0 $clk_inputs

set htx_clk_tester [list -clock htx_clk]
set_output_delay {*}$htx_clk_tester -min 0.0 [get_ports {htx_frame htx_data[0]}]
set_output_delay {*}$htx_clk_tester -max 18.0 [get_ports {htx_frame htx_data[0]}]

set clk_outputs [get_ports {htx_data[1] htx_data[2] htx_data[3] gate_h* gate_l* fault_n mod_clk0 mod_clk1}]
set_output_delay {*}$clk_tester -min 0.0 $clk_outputs
set_output_delay {*}$clk_tester -max 18.0 $clk_outputs

source constraints/crossings.sdc

# hrx_data[1] to hrx_data[3] also reach the link receiver's input registers, clocked by hclk. Scan enable
# is held high here, so those registers take their scan inputs, but the kit's scan flops check D whatever
# SCE is. Their D checks are disabled, since the pins are timed against clk for chains 1 to 3.
foreach port {hrx_data[1] hrx_data[2] hrx_data[3]} {
  set receivers [get_pins -quiet -filter "lib_pin_name == D" [get_fanout -from [get_ports $port] -endpoints_only -flat]]
  if {[llength $receivers]} {
    set_disable_timing -from CLK -to D [get_cells -of_objects $receivers]
  }
}
