include = "signoff/ssm_tile.limits.toml"
design = "designs/ssm_tile_eco2.json"

# ECO 2 on release 1.2: the RTL of ECO 2 with release 1.2's layout, since at the build value the two RTLs synthesize
# to the same netlist
[vars]
build = "build/eco1/ssm_tile"
release = "build/ssm_tile"

[files]
synth = "build/eco2/ssm_tile/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The ECO changes the logic of the rounding stages and their loads, so the netlist and placement change. The tile's
# ports, pin shapes and order, outline and clock tree stay those of release 1.1.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the tile is an ECO on release 1.1, whose hard macro view the cluster places unchanged"

# the cones copied for the 1,104 registers whose next state changes, and the buffers that repair gives them
[[goal]]
figure = "cells_added"
max = 1000

# the gates of the release that the copied cones leave without loads
[[goal]]
figure = "cells_removed"
max = 600

# cells of the release that repair of the routed patch resizes on the paths through it
[[goal]]
figure = "cells_resized"
max = 50

# the release's cells are held while the new ones are placed
[[goal]]
figure = "cells_moved"
max = 0

# the nets of new and removed cells, of the register inputs that moved and of the repaired paths
[[goal]]
figure = "nets_rerouted"
max = 2500

[[mode]]
name = "func"
sdc = ["constraints/ssm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_tile.shift.sdc"]

# Port budgets of the tile, from the cluster floorplan for the farthest tile. The specification derives them
# in its tile port budgets table.
[[timing.port]]
name = ["state_in_valid", "state_in_data", "state_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["state_in_grant", "op_pair_room", "op_queue_room", "state_out_valid", "state_out_data"]
modes = ["func"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["op_valid", "op_kind", "op_data"]
modes = ["func"]
input_ns = [0.0, 0.395]

[[timing.port]]
name = ["out_valid", "out_data"]
modes = ["func"]
output_ns = [0.0, 0.255]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["cfg_clock_gate_enable"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.305]

# scan ports in functional mode: half the core clock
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test logic of its own, and its fixed port list keeps test_mode for the top to drive"

# the cluster bench's sustained prefill run, over its K = 4 phase, where the tile draws most
[power]
workload = "test=workload"
from_ns = "power_k4_start_ns"
to_ns = "power_k4_end_ns"
