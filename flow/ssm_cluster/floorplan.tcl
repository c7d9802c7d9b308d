set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tile_index {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}

# placed area of the top's own cells whose names match, with scan flops counted
proc module_area {patterns} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set matched [expr {[llength $patterns] == 0}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin != ""} {
      set master $twin
    }
    set area [expr {$area + [$master getArea]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc grid_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_insts $inst
  }
}
set tile_master [[lindex $tile_insts 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# tile pitches keep every copy on the sites, the M4 and M5 tracks and the rows
set pitch_x [grid_down [expr {$tile_width + $channel}] 0.432]
set pitch_y [grid_down [expr {$tile_height + $channel}] 2.16]
set array_width [expr {($tile_columns - 1) * $pitch_x + $tile_width}]
set array_height [expr {($tile_rows - 1) * $pitch_y + $tile_height}]

# strips sized from the cells that they hold
set margin $::env(CORE_MARGIN)
set west_area [module_area {u_state_in.* u_distributor.*}]
set east_area [module_area {u_state_out.*}]
set south_area [expr {[module_area {}] - $west_area - $east_area}]
set west_width [grid_up [expr {max($strip_minimum, $west_area / ($strip_utilization * $array_height))}] 0.432]
set east_width [grid_up [expr {max($strip_minimum, $east_area / ($strip_utilization * $array_height))}] 0.432]
set die_width [grid_up [expr {2 * $margin + $west_width + $array_width + $east_width + 2 * $channel}] 0.432]
set south_height [grid_up [expr {max($strip_minimum, $south_area / ($strip_utilization * ($die_width - 2 * $margin)))}] 2.16]
set die_height [grid_up [expr {2 * $margin + $south_height + $array_height + 2 * $channel}] 2.16]
puts "floorplan: west strip [format %.1f $west_width] um, east strip [format %.1f $east_width] um, south strip [format %.1f $south_height] um"
puts "floorplan: tile pitch [format %.3f $pitch_x] x [format %.3f $pitch_y] um, die [format %.2f $die_width] x [format %.2f $die_height] um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tiles in R0
set array_x [expr {$margin + $west_width + $channel}]
set array_y [expr {$margin + $south_height + $channel}]
foreach inst $tile_insts {
  set index [tile_index $inst]
  set x [expr {$array_x + ($index % $tile_columns) * $pitch_x}]
  set y [expr {$array_y + ($index / $tile_columns) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# strips hold the stages that face the cluster's edges
set array_top [expr {$array_y + $array_height}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
# The distributor registers the tiles' rooms as they arrive, so its control stays beside the operand port with the rest
# of it. Unregistered, the far tiles' rooms had missed setup from there by 184 ps (run cluster-cts-1).
fence_cells west_strip [list $margin $array_y [expr {$array_x - $channel / 2}] $core_top] {u_state_in.* u_distributor.*}
fence_cells east_strip [list [expr {$core_right - $east_width - $channel / 2}] $array_y $core_right $core_top] {u_state_out.*}
fence_cells south_strip [list $margin $margin $core_right [expr {$array_y - $channel / 2}]] \
  {u_output.* u_status.* u_axi.* u_core_reset_sync.* u_axi_reset_sync.* u_core_clock_mux* u_axi_clock_mux*}

# state slices at the height of their tile row, operands between the rows
proc slice_ports {pattern index width} {
  set ports {}
  foreach port [ports_matching $pattern] {
    if {[port_bit $port] / $width == $index} {
      lappend ports $port
    }
  }
  return $ports
}
for {set row 0} {$row < $tile_rows} {incr row} {
  set west {}
  set east {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    set index [expr {$row * $tile_columns + $column}]
    lappend west {*}[slice_ports {state_in_(valid|ready)\[\d+\]} $index 1] {*}[slice_ports {state_in_data\[\d+\]} $index 128]
    lappend east {*}[slice_ports {state_out_(valid|ready)\[\d+\]} $index 1] {*}[slice_ports {state_out_data\[\d+\]} $index 128]
  }
  set center [expr {$array_y + $row * $pitch_y + $tile_height / 2.0}]
  place_pin_group $west west $center $::env(IO_PLACER_H) 2
  place_pin_group $east east $center $::env(IO_PLACER_H) 2
}
set channel_middle [expr {$array_y + $tile_height + ($pitch_y - $tile_height) / 2.0}]
place_pin_group [ports_matching {op_.*}] west $channel_middle $::env(IO_PLACER_H) 2

# token outputs leave on the south edge at its east end, beside the output pipeline in the south strip
set outputs [concat [ports_matching {out_(valid|ready)\[\d+\]}] [ports_matching {out_data\[\d+\]}]]
set span [expr {[llength $outputs] * 2 * [layer_pitch $::env(IO_PLACER_V)]}]
place_pin_group $outputs south [expr {$die_width - $margin - 1.0 - $span / 2.0}] $::env(IO_PLACER_V) 2

# each tile's chains under its column, the top's own chains, configuration and clocks in the middle
for {set column 0} {$column < $tile_columns} {incr column} {
  set ports {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    set index [expr {$row * $tile_columns + $column}]
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set bit [expr {$index * $tile_chains + $chain}]
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  place_pin_group $ports south [expr {$array_x + $column * $pitch_x + $tile_width / 2.0}] $::env(IO_PLACER_V) 4
}
set south [concat [ports_matching {axil_.*}] [ports_matching {clk|axi_clk|scan_clk|rst_n|axi_rst_n|test_mode|scan_en}]]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set bit [expr {$tiles * $tile_chains + $chain}]
  lappend south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_group $south south [expr {$die_width / 2.0}] $::env(IO_PLACER_V) 4

set leftover [unplaced_ports]
if {[llength $leftover] > 0} {
  error "floorplan: ports without a side: $leftover"
}

tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
