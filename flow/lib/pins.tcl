proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_pitch {layer} {
  return [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ports whose names match the pattern, in bit order
proc ports_matching {pattern} {
  set keyed {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {![regexp "^${pattern}$" $name]} {
      continue
    }
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    set base [regsub {\[\d+\]$} $name ""]
    lappend keyed [list $base $bit $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# bit of a port name, or 0 for a single bit
proc port_bit {name} {
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}

# places ports side by side, centred on a point of an edge, every few tracks
proc place_pin_group {ports edge center layer tracks} {
  if {[llength $ports] == 0} {
    return {}
  }
  lassign [die_box] x0 y0 x1 y1
  set pitch [expr {[layer_pitch $layer] * $tracks}]
  set start [expr {$center - ([llength $ports] - 1) * $pitch / 2.0}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach port $ports {
    switch $edge {
      west {
        set location [list $x0 $start]
        set size [list 0.3 $width]
      }
      east {
        set location [list $x1 $start]
        set size [list 0.3 $width]
      }
      south {
        set location [list $start $y0]
        set size [list $width 0.3]
      }
      north {
        set location [list $start $y1]
        set size [list $width 0.3]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  return [list [expr {$center - ([llength $ports] - 1) * $pitch / 2.0}] [expr {$start - $pitch}]]
}

proc unplaced_ports {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] == "NONE"} {
      lappend names [$port getName]
    }
  }
  return $names
}

# Every port drives or loads one buffer of its own. Placement repair can leave a port on logic, which sign-off's port
# buffer check fails (state_in_data[904] in run cluster-route-30), so ports found bare get a buffer again.
proc buffer_bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net == "NULL" || [$net isSpecial] || [$port getName] in $clock_ports} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 0} {
      continue
    }
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer -net_name port_buffer
    incr count
  }
  puts "ports buffered again: $count"
}
