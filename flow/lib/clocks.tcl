proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_pins {clock} {
  return [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set pin
  }]
}

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / 1000.0}}]
}

# The top's registers fall into groups by where they stand: the west and east strips, and the south strip either
# side of the clock root. Each group has its own tap of the clk trunk.
proc register_groups {pins} {
  set array_left [lindex [instance_box u_tile0] 0]
  set array_right [lindex [instance_box u_tile3] 2]
  set root_x [lindex [instance_box u_core_clock_mux.u_select_gate] 0]
  set groups [dict create west {} east {} south_west {} south_east {}]
  foreach pin $pins {
    set x [lindex [instance_box [get_full_name [get_cells -of_objects $pin]]] 0]
    if {$x < $array_left} {
      dict lappend groups west $pin
    } elseif {$x > $array_right} {
      dict lappend groups east $pin
    } elseif {$x < $root_x} {
      dict lappend groups south_west $pin
    } else {
      dict lappend groups south_east $pin
    }
  }
  return $groups
}

# the tile's own insertion at the slow corner, from its timing view at a given clock slew
proc tile_insertion {slew} {
  set view [open $::env(TILE_VIEWS)/ssm_tile.slow.lib]
  set text [read $view]
  close $view
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]*)"\)} $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# mean arrival and worst slew at the tile clock pins
proc tile_arrival {} {
  set slew 0.0
  foreach pin [get_pins u_tile*/clk] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [mean_arrival [get_pins u_tile*/clk]] $slew]
}
