# setup slack that repair aims for on the routed patch: release 1.1's tile kept +22.5 ps at sign-off (run
# signoff-tile-13), and the patch is held to that margin
set functional_eco_setup_margin 23

# passes in which each new cell moves to the mean place of the cells that it connects, before legalization
set functional_eco_placement_passes 12

# setup slack that repair aims for on the placed patch, where the estimate reads 13 ps under extraction
set functional_eco_placed_setup_margin 10
