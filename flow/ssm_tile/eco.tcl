# timing repair on the routed database, extracted as sign-off extracts it, at each corner
read_signoff_parasitics route

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
