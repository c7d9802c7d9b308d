# trees from the two clock muxes, the tiles' clock pins as sinks of the clk tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -balance_levels {*}$::clock_tree_options
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean late arrival at the top's own registers, the tiles' clock pins left out
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The tree builder balances the clk tree against the tiles' own insertion delay, while the few axi_clk registers get a
# short tree. Registers of the two clocks exchange data within one clk period, so a chain of buffers at the axi_clk root
# brings its tree to the clk tree's mean arrival.
set axi_root [get_nets -of_objects [get_pins u_axi_clock_mux.u_select_gate/Y]]
set target [mean_register_arrival clk]
set chain 0
while {[mean_register_arrival axi_clk] < $target - 8.0} {
  insert_buffer -net [get_full_name $axi_root] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr chain
  estimate_parasitics -placement
  if {$chain > 40} {
    error "axi_clk tree: no balance with clk after $chain buffers"
  }
}
set_dont_touch [get_cells axi_clock_delay*]
puts "axi_clk tree: $chain delay buffers, clk mean arrival [format %.1f $target] ps, axi_clk [format %.1f [mean_register_arrival axi_clk]] ps"
detailed_placement

# insertion of both trees at each corner, which must agree within 30 ps
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $::env(RESULTS_DIR)/cts/clock_latency.$corner.txt
}
