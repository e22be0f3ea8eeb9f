# clocks
set clk_period 10.0
source constraints/clk.sdc
source constraints/mod_clk.sdc
source constraints/hclk.sdc

# functional mode holds the test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc

# interfaces
source constraints/modulator.sdc
source constraints/gate_drive.sdc
source constraints/host_link.sdc
source constraints/crossings.sdc
