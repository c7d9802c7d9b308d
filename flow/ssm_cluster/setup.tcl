set threshold_flavors {LVT RVT SLVT}
set threshold_tags {L R SL}
set macro_lefs [list $::env(TILE_VIEWS)/ssm_tile.lef]
set macro_libs [dict create \
  slow [list $::env(TILE_VIEWS)/ssm_tile.slow.lib] \
  fast [list $::env(TILE_VIEWS)/ssm_tile.fast.lib] \
  typical [list $::env(TILE_VIEWS)/ssm_tile.typical.lib]]

set ::env(CORE_UTILIZATION) 55
set ::env(CORE_MARGIN) 2.16
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAPCELL_DISTANCE) 25
set ::env(MACRO_PLACE_HALO) {1.08 1.08}
set ::env(PLACE_DENSITY) 0.70
# Setup repair before the ECO aims for 10 ps, the margin that the cluster is closed with. Aimed at 0, the repair left
# the state and operand buses to be mended after routing, where the ECO added 5,400 buffers and ended at 3 ps (run
# cluster-route-29); aimed at 10, the placement kept its slack and the ECO ended at 20.7 ps with 4,300 fewer cells (run
# cluster-route-30).
set ::env(SETUP_SLACK_MARGIN) 10
# Hold repair keeps 5 ps in hand. On sign-off's extraction the ECO read hold at most 1.7 ps better than sign-off (run
# timer-correlation-1), and each further picosecond on the state and operand ports costs about 140 hold buffers.
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(TNS_END_PERCENT) 100

set package [read [open $::env(RTL_DIR)/common/ssm_pkg.sv]]
regexp {TILES\s*=\s*(\d+)} $package -> tiles
regexp {TILE_CHAINS\s*=\s*(\d+)} $package -> tile_chains
regexp {TOP_CHAINS\s*=\s*(\d+)} $package -> top_chains

# tile array, four columns west to east and two rows, tile k in column k % 4 and row k / 4
set tile_columns 4
set tile_rows 2
set channel 10.0

# strips are sized for their cells at this utilization, and keep room for the buses that turn into the array
set strip_utilization 0.5
set strip_minimum 20.0

# scan, the last of the top's chains on axi_clk
set scan_chain_limit 800

# power bumps
set bump_pitch 40.0

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR*}
set max_fanout 24

# Hold repair after the tree may use the kit's delay cells, which the list above bars with the other weak cells. An
# HB4xp67 holds about 34 ps at FF for 1.4 times the area of a BUFx2, which holds 13 ps, so the state and operand ports
# take fewer cells and less area for the same hold (run buf-cts-4).
set hold_cells {*/HB*xp67_ASAP7_75t_*}

set filler_cells {}
foreach tag $threshold_tags {
  lappend filler_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
    DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}

# Rounds of repair and routing on the routed database. A second round had mended the few port and tile paths that
# the first round's own routing left short (runs cluster-route-5 and cluster-route-7), but on the grid of run
# grid-trial-6 it swapped or resized 8,602 cells and routed 19,288 nets again, which overflowed and left 109 router
# violations (run cluster-route-17). One round is run, and the layout patch mends what it leaves.
set eco_rounds 1

# Setup slack that the ECO aims for: the 10 ps of the earlier repairs and 3 ps for the residual between its timing and
# sign-off's. On sign-off's extraction the ECO read setup at most 2.1 ps better than sign-off on every endpoint within
# 148 ps of failing, since its two corners pick another register for the port budgets (run timer-correlation-1).
set eco_setup_margin 13

# SLVT share that the ECO takes the top back to, below the specification's 25%
set slvt_share_target 24.0

# share of each routing layer held back from global routing
set route_layer_adjustment 0.3
