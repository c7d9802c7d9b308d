# timing repair on the routed database, with its extracted parasitics at each corner
read_spef -corner slow $::env(RESULTS_DIR)/route/route.spef
read_spef -corner fast $::env(RESULTS_DIR)/route/route.spef

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
