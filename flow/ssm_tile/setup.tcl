set threshold_flavors {LVT RVT SLVT}
set threshold_tags {L R SL}
set macro_lefs {}
set macro_libs {slow {} fast {} typical {}}

set ::env(CORE_UTILIZATION) 62

# tile outline fixed at RTL freeze, from 62% starting utilization with scan flops and taps
set tile_outline 110.16
set ::env(CORE_MARGIN) 1.08
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAPCELL_DISTANCE) 25
set ::env(PLACE_DENSITY) 0.75
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(TNS_END_PERCENT) 100

# buffers added by placement repair, as a share of the scan netlist's area (3.4% in run r12-build-1)
set placement_growth 0.034

set package [read [open $::env(RTL_DIR)/common/ssm_pkg.sv]]
regexp {LANES\s*=\s*(\d+)} $package -> lanes
regexp {TILE_CHAINS\s*=\s*(\d+)} $package -> scan_chains
set element_bits 32

# scan
set scan_chain_limit 800

# band of M6 tracks left to the cluster's state buses
set band_free_tracks 600

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR*}
set max_fanout 24
set filler_cells {}
foreach tag $threshold_tags {
  lappend filler_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
    DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}

# rounds of repair and routing on the routed database
set eco_rounds 1

# Setup slack that the ECO aims for. On sign-off's extraction the ECO read setup at most 0.7 ps better than sign-off
# on every endpoint within 70 ps of failing (run timer-correlation-1).
set eco_setup_margin 1

# SLVT share that the ECO takes the tile back to. The route stage's setup repair swaps about 10,900 cells to faster
# thresholds in one sizing step and leaves 26% SLVT with over 50 ps to spare. On the final layout of tile-route-12 the
# ECO's swap back to LVT reaches 15.0% with +67.6 ps of setup at SS, against 24.0% and +83.7 ps at a target of 24%,
# and at 12% or less the swaps run down to the 10 ps that each keeps (runs buf-slvt-1 and buf-slvt-2).
set slvt_share_target 15.0

# share of each routing layer held back from global routing
set route_layer_adjustment 0.3
