# Foggia-MPC sign-off limits, from the specification (one flat level, the chip with its pad ring)

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells, since synthesis settings alone move the count by half;
# the size check allows 1.5 times this, and the planned size is held by LANES
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% of each rail at 1.25 times peak power; static drop is linear in the load current,
# so at the workload's own power the bar is 2 / 1.25 = 1.6%
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the chip is filled, so the density rules apply
[decks]
density = true

# longest bound on a clock-domain crossing or an asynchronous input: one clk period
[timing]
max_delay_ns = 10.0

# functional mode: clk 100 MHz, hclk 25 MHz asynchronous, modulator clocks clk/5, htx_clk forwarded from hclk
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["mod_*"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk", "htx_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk", "htx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the modulator divider keeps running in shift only if the shift constraints define it
[[timing.clock]]
name = ["mod_*"]
modes = ["shift"]
period_ns = 200.0
uncertainty_ns = [0.05, 0.3]
optional = true

# modulator data: valid 2 to 22 ns after the modulator clock at its pad
[[timing.port]]
name = ["mod_data*"]
modes = ["func"]
input_ns = [2.0, 22.0]

# host receive: 2 to 16 ns after hclk at its pad
[[timing.port]]
name = ["hrx_*"]
modes = ["func"]
input_ns = [2.0, 16.0]

# host transmit: 18 ns output delay against the forwarded htx_clk
[[timing.port]]
name = ["htx_*"]
modes = ["func"]
output_ns = [0.0, 18.0]

# gate drives and the fault output: 8 ns output delay against clk (two-cycle paths)
[[timing.port]]
name = ["gate_*", "fault_n"]
modes = ["func"]
output_ns = [0.0, 8.0]

# scan shift: tester strobes on the shared pins, against the shift clock at its pad
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 18.0]

# board drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# latency from the sample strobe to the gate register
[[goal]]
figure = "bench_max_axis_latency_cycles"
max = 44

[[goal]]
figure = "bench_max_sample_latency_cycles"
max = 176

# outline fixed at RTL freeze: die 2,526 x 2,526 um around a core of 1,824.00 x 1,825.74 um,
# which the core's cells at 52% set
[[goal]]
figure = "die_area_um2"
max = 6380676
