proc write_report {stage name text} {
  set path $::env(RESULTS_DIR)/$stage/$name
  set channel [open $path w]
  puts $channel $text
  close $channel
  puts $text
}

proc report_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set size [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } else {
      set area [expr {$area + $size}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set text "cells $cells\ncell_area_um2 [format %.1f $area]\nmacro_area_um2 [format %.1f $macros]\ncore_area_um2 [format %.1f $core_area]"
  append text "\nutilization_pct [format %.2f [expr {100.0 * ($area + $macros) / $core_area}]]"
  write_report $stage utilization.txt $text
}

proc endpoint_slacks {clock} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -path_group [get_name $clock] -corner slow] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc report_clock_slack {stage} {
  set text ""
  foreach clock [all_clocks] {
    set worst 0.0
    set total 0.0
    foreach slack [endpoint_slacks $clock] {
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    append text "[get_name $clock] wns_ps [format %.1f $worst] tns_ps [format %.1f $total]\n"
  }
  append text "setup_wns_ps [format %.1f [sta::worst_slack -max]]\nhold_wns_ps [format %.1f [sta::worst_slack -min]]"
  write_report $stage slack.txt $text
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $::env(RESULTS_DIR)/$stage/setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 3 > $::env(RESULTS_DIR)/$stage/hold_paths.txt
}

# tracks of a horizontal layer between two heights that no supply wire takes
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] == $layer} {
          lappend taken [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        }
      }
    }
  }
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < $low * $dbu || $y > $high * $dbu} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}
