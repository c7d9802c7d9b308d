# ssm_tile: one of the eight hardened tiles of the SSM state-update cluster
kind = "block"
kit = "asap7"

# planned at about 38,000 cells; the ceiling is twice that
cells = 76000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak power; the tile's share is 0.6%
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333

# scan shift clock, 100 MHz, on the tile's clk port
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.025]

# one state-element update per lane per cycle
[[goal]]
figure = "bench_lane_cycles_per_update"
max = 1.0

# tile outline: square, from 62% starting utilization with scan flops and taps, fixed at each RTL freeze;
# the freeze of release 1.1 gave 110.16 um square (12,135.23 um2), which ECOs on that release keep
[[goal]]
figure = "die_area_um2"
min = 12135.0
max = 12135.5
