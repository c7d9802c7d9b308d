proc give_up {text} {
  puts "port_hold FAIL $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up "$name must name an existing file"
  }
  return $::env($name)
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# early (min) or late (max) arrival of the rising clock edge at a register's clock pin
proc clock_edge_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# the cells of the combinational cone that a port drives, up to registers and tiles
proc fanout_cells {port} {
  set found {}
  set seen [dict create]
  set nets [get_nets -quiet [get_full_name $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[regexp {^(SDF|DFF|ICG|ssm_tile)} [get_property $cell ref_name]]} {
          continue
        }
        lappend found $cell
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $found
}

foreach name {PLATFORM_DIR MODE CORNER OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "CORNER must be slow or fast, not $corner"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set netlist [required NETLIST]
set spef [required SPEF]
set sdc_file [required SDC]
set tile_lef [required TILE_LEF]
set tile_lib [required TILE_LIB]

# the top alone, with the tile by its abstract and Liberty, as sign-off times it
foreach vt {LVT RVT SLVT} {
  set folder $::env(PLATFORM_DIR)/lib/NLDM
  read_liberty $folder/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $folder/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $folder/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $folder/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  read_liberty $folder/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
}
read_liberty $tile_lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $tile_lef
read_verilog $netlist
link_design ssm_cluster

set ::clock_tree_built 1
read_spef $spef
uplevel #0 [list source $sdc_file]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
set_cmd_units -time ps
puts "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts "hold_wns_ps [ps [sta::worst_slack_cmd min]]"

# the reference register of each clock, early and late
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  dict set references $clock [list [get_full_name $pin] [ps [clock_edge_arrival $pin min]] [ps [clock_edge_arrival $pin max]]]
  puts "reference $clock [dict get $references $clock]"
}

# Each input port's worst hold path: the delay that the path must have (required time less the port's arrival), the
# delay that it has, and the terms of the need. The cells on all of its paths are counted by their instance names.
set classes {
  hold {^hold[0-9]+$}
  port {^(input|port_buffer)[0-9]+$}
  setup {^(rebuffer|split|gain)[0-9]+$}
  electrical {^(load_slew|max_length|fanout|max_cap)[0-9]+$}
  patch {^(scan_hold|bypass_hold|reset_hold)[0-9]+$}
}
set out [open $::env(OUT) w]
puts $out [join {port slack_ps needed_ps path_ps capture_late_ps reference_early_ps uncertainty_ps hold_time_ps capture_mean_ps hold_count port_count setup_count electrical_count patch_count endpoint hold_buffers} \t]
set idle {clk axi_clk scan_clk}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $idle} {
    continue
  }
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
  set counts [dict create hold 0 port 0 setup 0 electrical 0 patch 0]
  set holds {}
  foreach cell [fanout_cells $port] {
    dict for {class pattern} $classes {
      if {[regexp $pattern [get_full_name $cell]]} {
        dict incr counts $class
        if {$class eq "hold"} {
          lappend holds [get_full_name $cell]
        }
      }
    }
  }
  if {[llength $ends] == 0} {
    puts $out [join [list $name - - - - - - - - {*}[dict values $counts] - [join $holds ,]] \t]
    continue
  }
  set end [lindex $ends 0]
  set end_pin [$end pin]
  set launch [get_full_name [get_property $end startpoint_clock]]
  set start_arrival [lindex [dict get $references $launch] 1]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required_time [sta::time_sta_ui [$end data_required_time]]
  set margin [sta::time_sta_ui [$end margin]]
  set clock_pin [get_property $end endpoint_clock_pin]
  set late "-"
  set mean "-"
  set uncertainty "-"
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set late [ps [clock_edge_arrival $clock_pin max]]
    set mean [format %.1f [expr {($late + [ps [clock_edge_arrival $clock_pin min]]) / 2}]]
    set uncertainty [format %.1f [expr {$required_time - $late - $margin}]]
  }
  puts $out [join [list $name [format %.1f [expr {$arrival - $required_time}]] [format %.1f [expr {$required_time - $start_arrival}]] \
    [format %.1f [expr {$arrival - $start_arrival}]] $late [format %.1f $start_arrival] $uncertainty [format %.1f $margin] \
    $mean {*}[dict values $counts] [get_full_name $end_pin] [join $holds ,]] \t]
}
close $out
puts "port_hold done"
