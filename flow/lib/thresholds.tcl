proc is_logic_master {master} {
  return [expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc worst_pin_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Repair takes SLVT cells freely. The SLVT cells with most slack go back to LVT, which has the
# same footprint, until the SLVT share of the logic cells is under the limit, and a swap that
# leaves less than the margin on the cell's own pins is taken back.
proc limit_slvt_share {limit margin} {
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_master $master]} {
      continue
    }
    incr cells
    if {![string match *_SL [$master getName]]} {
      continue
    }
    incr slvt
    # the clock gates keep the cell that the tree was balanced with, but count in the share
    if {![$inst isDoNotTouch]} {
      set cell [get_cells [$inst getName]]
      lappend candidates [list [worst_pin_slack $cell] $cell [$master getName]]
    }
  }

  set before $slvt
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell master
    if {100.0 * $slvt / $cells <= $limit || $slack < $margin} {
      break
    }
    set twin [string range $master 0 end-3]_L
    if {[[ord::get_db] findMaster $twin] == "NULL"} {
      continue
    }
    replace_cell $cell $twin
    if {[worst_pin_slack $cell] < $margin} {
      replace_cell $cell $master
      incr kept
    } else {
      incr slvt -1
    }
  }
  puts "slvt: $before cells before, $slvt after, $kept kept for slack, share [format %.1f [expr {100.0 * $slvt / $cells}]]%"
}
