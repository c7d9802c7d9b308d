# clk: a trunk from the root to the tile pins and to a tap in each strip, with the tree builder's trees below the taps
set block [ord::get_db_block]
set core_root [get_nets -of_objects [get_pins u_core_clock_mux.u_select_gate/Y]]
set axi_root [get_nets -of_objects [get_pins u_axi_clock_mux.u_select_gate/Y]]
set root_x [lindex [instance_box u_core_clock_mux.u_select_gate] 0]

# the buffer that insert_buffer returned, moved to a point of the trunk
proc place_buffer {buffer x y} {
  set inst [$::block findInst [get_full_name $buffer]]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}

proc tile_box {index} {
  return [instance_box u_tile$index]
}

# a chain of buffers from the given loads back to the first point, returning its first buffer
proc repeat_chain {loads points cell name} {
  set buffer {}
  foreach point [lreverse $points] {
    set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $name -net_name $name]
    place_buffer $buffer {*}$point
    lappend ::trunk $buffer
    set loads [get_pins [get_full_name $buffer]/A]
  }
  return $buffer
}

# points about every step um along a path that runs level from the start and then upright to the end
proc path_points {x0 y0 x1 y1 step} {
  set points {}
  set level [expr {abs($x1 - $x0)}]
  set length [expr {$level + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $level} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $level)}]]
    }
  }
  return $points
}

set lower_y [lindex [tile_box 0] 1]
set upper_y [lindex [tile_box 4] 1]
set branch_y [expr {($lower_y + $upper_y) / 2}]
set spine_y [expr {$lower_y - 8.0}]
set west_channel [expr {([lindex [tile_box 0] 2] + [lindex [tile_box 1] 0]) / 2}]
set east_channel [expr {([lindex [tile_box 2] 2] + [lindex [tile_box 3] 0]) / 2}]
set trunk {}

# The tile branches run along the south strip to the vertical channels between columns 0 and 1 and between columns 2
# and 3, and up each channel to a branch point halfway between the rows. Each branch point drives one buffer for the
# two lower tiles and one for the two upper ones, whose clock pins sit on the tiles' south edges. At the slow corner a
# buffer costs about 35 ps and 100 um of wire on the upper layers about 15, so the stages are long.
set sides {}
foreach {side x tiles} [list west $west_channel {0 1 4 5} east $east_channel {2 3 6 7}] {
  set loads {}
  foreach {row y pair} [list lower $lower_y [lrange $tiles 0 1] upper $upper_y [lrange $tiles 2 3]] {
    set buffer [repeat_chain [lmap index $pair {get_pins u_tile$index/clk}] [list [list $x [expr {$y - 3.0}]]] \
      BUFx16f_ASAP7_75t_L clock_trunk_$row]
    lappend loads [get_pins [get_full_name $buffer]/A]
  }
  lappend sides [repeat_chain $loads [list [list $x $spine_y] [list $x $branch_y]] BUFx16f_ASAP7_75t_L clock_trunk_$side]
}
set tile_root [repeat_chain [get_pins [lmap buffer $sides {string cat [get_full_name $buffer] /A}]] \
  [list [list [expr {$root_x + 3.0}] $spine_y]] BUFx16f_ASAP7_75t_L clock_trunk_tiles]

# The top's registers lie in the west and east strips and in the south strip either side of the root. Each group gets
# a tap at its middle, fed by its own branch of the trunk, and the tree builder builds the tree below each tap.
set groups [register_groups [lmap pin [get_pins -of_objects $core_root] {
  if {[get_full_name $pin] in [list u_core_clock_mux.u_select_gate/Y [get_full_name $tile_root]/A]} continue
  set pin
}]]
set taps {}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x_sum [expr {$x_sum + [$box xMin] / 1000.0}]
    set y_sum [expr {$y_sum + [$box yMin] / 1000.0}]
  }
  set tap_x [expr {$x_sum / [llength $pins]}]
  set tap_y [expr {$y_sum / [llength $pins]}]
  set points [concat [list [list $root_x $spine_y]] [path_points $root_x $spine_y $tap_x $tap_y 100.0]]
  set tap [repeat_chain $pins [lrange $points end end] BUFx12f_ASAP7_75t_L clock_tap_$group]
  if {[llength $points] > 1} {
    repeat_chain [get_pins [get_full_name $tap]/A] [lrange $points 0 end-1] BUFx16f_ASAP7_75t_L clock_trunk_$group
  }
  dict set taps $group [list $tap [llength $pins]]
}

# one root buffer beside the multiplexer drives the first buffer of every branch
set root [insert_buffer -load_pins [lmap pin [get_pins -of_objects $core_root] {
  if {[get_full_name $pin] == "u_core_clock_mux.u_select_gate/Y"} continue
  set pin
}] -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clock_trunk_root -net_name clock_trunk_root]
place_buffer $root $root_x $spine_y
lappend trunk $root
set_dont_touch $trunk

set tap_nets [lmap {group tap} $taps {get_full_name [get_nets -of_objects [get_pins [get_full_name [lindex $tap 0]]/Y]]}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -balance_levels \
  -clk_nets [concat $tap_nets [get_full_name $axi_root]] {*}$::clock_tree_options
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a buffer of the delay chain ahead of the given pins, placed beside their first cell
proc add_delay {pins name} {
  set cell [get_cells -of_objects [lindex $pins 0]]
  unset_dont_touch $cell
  set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name $name]
  set_dont_touch $cell
  set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
  place_buffer $buffer [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]
  estimate_parasitics -placement
  return $buffer
}

# The registers of the top and the tiles exchange data within one period, so every group of the top's registers is
# brought to the tile pins' arrival plus the tile's own insertion. Where a group's tree is already later, the tile
# branches are delayed at their root instead. The trunk's long nets are routed on the upper layers, while the estimate
# prices them as signal wires at the platform's average, which read the tile pins 95 ps late against the extracted
# layout. The balance is therefore struck with M7's resistance and capacitance for signal wires.
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
regexp {set_layer_rc -layer M7 -resistance (\S+) -capacitance (\S+)} [read $rules] -> resistance capacitance
close $rules
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement
lassign [tile_arrival] tile_pins tile_slew
set tile_target [expr {$tile_pins + [tile_insertion $tile_slew]}]
set group_pins [register_groups [register_pins clk]]
set latest 0.0
dict for {group pins} $group_pins {
  if {[llength $pins] > 0} {
    set latest [expr {max($latest, [mean_arrival $pins])}]
  }
}
set tile_delay 0
while {$tile_target < $latest - 8.0} {
  add_delay [get_pins [get_full_name $tile_root]/A] clock_tile_delay
  incr tile_delay
  lassign [tile_arrival] tile_pins tile_slew
  set tile_target [expr {$tile_pins + [tile_insertion $tile_slew]}]
  if {$tile_delay > 20} {
    error "clk tree: no balance of the tile branches after $tile_delay buffers"
  }
}
puts "clk tree: tile pins [format %.1f $tile_pins] ps at [format %.1f $tile_slew] ps slew, target [format %.1f $tile_target] ps,\
 $tile_delay delay buffers at the tile branches"
dict for {group pins} $group_pins {
  if {[llength $pins] == 0} {
    continue
  }
  set tap [lindex [dict get $taps $group] 0]
  set count 0
  while {[mean_arrival $pins] < $tile_target - 8.0} {
    add_delay [get_pins [get_full_name $tap]/A] clock_delay_$group
    incr count
    if {$count > 40} {
      error "clk tree: no balance of the $group registers after $count buffers"
    }
  }
  puts "clk tree: [llength $pins] registers in $group at [format %.1f [mean_arrival $pins]] ps after $count delay buffers"
}
set_dont_touch [get_cells -quiet clock_*delay*]

# axi_clk registers exchange data with clk registers within one clk period, and its tree is brought to theirs
set clk_mean [mean_arrival [register_pins clk]]
set axi_pins [register_pins axi_clk]
set axi_chain 0
while {[mean_arrival $axi_pins] < $clk_mean - 8.0} {
  insert_buffer -net [get_full_name $axi_root] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name axi_clock_delay \
    -net_name axi_clock_delay
  estimate_parasitics -placement
  incr axi_chain
  if {$axi_chain > 60} {
    error "axi_clk tree: no balance with clk after $axi_chain buffers"
  }
}
set_dont_touch [get_cells -quiet axi_clock_delay*]
puts "axi_clk tree: $axi_chain delay buffers, clk mean arrival [format %.1f $clk_mean] ps,\
 axi_clk [format %.1f [mean_arrival $axi_pins]] ps"


set_layer_parasitics
detailed_placement

# insertion of both trees at each corner, which must agree within 30 ps
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $::env(RESULTS_DIR)/cts/clock_latency.$corner.txt
}
