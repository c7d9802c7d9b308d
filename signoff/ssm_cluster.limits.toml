# ssm_cluster: the cluster top with its eight hardened tiles
kind = "block"
kit = "asap7"

# planned at about 28,000 cells of its own; the ceiling is twice that
cells = 56000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak power; the top's share is 1.8%
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6667

# scan shift clock, 100 MHz, asynchronous
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.025]

# state streams to and from the abutting state cache
[[timing.port]]
name = ["state_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# operand broadcast from the distant sequencer
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# token outputs
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# configuration, on axi_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# any other port in functional mode: half of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift: a fifth of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one state-element update per lane per cycle
[[goal]]
figure = "bench_lane_cycles_per_update"
max = 1.0
