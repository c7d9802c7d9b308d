# timing repair on the routed database, extracted as sign-off extracts it, at each corner
read_signoff_parasitics route

global_route -start_incremental

# The clock tree balanced its register groups against the tile pins on estimated wires, and the routed trunk then
# put the groups up to 55 ps apart at the slow corner (east 528 ps, south-west 473 ps, tile registers about 498 ps).
# Each group's delay chain at its tap gains or loses buffers until the group is within 12 ps of the tile registers,
# and the axi_clk chain follows the clk registers' mean. Only the nets beside each tap change.
# The resizer leaves clock buffers alone, so a delay buffer is taken out by hand: its loads move to its input net,
# and that net is routed again.
proc remove_delay {buffer} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  foreach term [$output getITerms] {
    set load [$term getInst]
    if {$load != $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $term disconnect
      $term connect $input
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] != "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

proc insert_delay {pins name} {
  set cell [get_cells -of_objects [lindex $pins 0]]
  unset_dont_touch $cell
  set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name $name]
  set_dont_touch $cell
  set_dont_touch $buffer
}

proc balance_group {pins target tap prefix label} {
  set added 0
  set removed 0
  for {set step 0} {$step < 20} {incr step} {
    set arrival [mean_arrival $pins]
    set delays [get_cells -quiet $prefix*]
    if {$arrival > $target + 12.0 && [llength $delays] > 0} {
      remove_delay [lindex $delays end]
      incr removed
    } elseif {$arrival < $target - 12.0} {
      insert_delay [get_pins [get_full_name $tap]/A] $prefix
      incr added
    } else {
      break
    }
  }
  puts "clock balance: $label at [format %.1f [mean_arrival $pins]] ps against [format %.1f $target] ps,\
 $added delay buffers added and $removed removed"
}

lassign [tile_arrival] tile_pins tile_slew
set tile_target [expr {$tile_pins + 1.05 * [tile_insertion $tile_slew]}]
dict for {group pins} [register_groups [register_pins clk]] {
  if {[llength $pins] == 0} {
    continue
  }
  balance_group $pins $tile_target [lindex [get_cells clock_tap_$group*] 0] clock_delay_$group "$group registers"
}
set axi_root [get_nets -of_objects [get_pins u_axi_clock_mux.u_select_gate/Y]]
set axi_first [lindex [get_pins -of_objects $axi_root -filter "direction == input"] 0]
balance_group [register_pins axi_clk] [mean_arrival [register_pins clk]] [get_cells -of_objects $axi_first] \
  axi_clock_balance "axi_clk registers"

repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The tree stage's setup repair can take out a port's own buffer, which sign-off requires of every port (out_ready[1]
# in run r15-build-1). A port whose logic is reached without a buffer or delay cell between gets one again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_ports 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$net isSpecial] || [$port getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach term [$net getITerms] {
    set buffer [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]
    if {!$buffer && ([$port getIoType] == "OUTPUT" || [$term isInputSignal])} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name eco_port_buffer -net_name eco_port_buffer
    incr bare_ports
  }
}
puts "eco: $bare_ports bare ports buffered again"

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
