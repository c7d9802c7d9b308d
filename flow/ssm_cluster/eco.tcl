# timing repair on the routed database, with the extracted parasitics of each corner
read_spef -corner slow $::env(RESULTS_DIR)/route/route.spef
read_spef -corner fast $::env(RESULTS_DIR)/route/route.spef

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(RESULTS_DIR)/eco/drc.rpt
global_connect
check_placement
