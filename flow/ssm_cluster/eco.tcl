# timing repair on the routed database, extracted as sign-off extracts it, at each corner
read_signoff_parasitics route

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# In shift mode the reset ports reach the synchronizers' first stages at the scan clock's mean arrival, and sign-off
# found them 62 ps short of hold (run signoff-cluster-1). The flow's functional constraints leave these paths without
# a hold check, so four buffers in front of each first stage are placed here, well inside the functional bound of
# 833 ps on the reset wire.
set first_stages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_(core|axi)_reset_sync\.stage\\?\[0\\?\]} [$inst getName]]} {
    continue
  }
  incr first_stages
  set data [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  for {set i 0} {$i < 4} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $data -buffer_name reset_hold -net_name reset_hold
  }
}
if {$first_stages != 2} {
  error "eco: found $first_stages reset synchronizer first stages, not 2"
}
set_dont_touch [get_cells reset_hold*]
detailed_placement
