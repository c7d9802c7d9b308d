# trees from the two clock muxes, the tiles' clock pins as sinks of the clk tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -balance_levels
repair_clock_nets
detailed_placement

# insertion of both trees at each corner, which must agree within 30 ps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $::env(RESULTS_DIR)/cts/clock_latency.$corner.txt
}
