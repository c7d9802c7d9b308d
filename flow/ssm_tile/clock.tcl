# One tree from the south clock pin through the four lane clock gates, balanced in levels across the gates. Its
# buffers are LVT, because the top's registers are clocked at the tile pins' arrival plus this tree's insertion.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 -balance_levels {*}$::clock_tree_options
repair_clock_nets
detailed_placement

