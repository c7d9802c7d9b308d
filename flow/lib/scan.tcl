proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
}

proc scan_swap_area {} {
  set block [ord::get_db_block]
  set growth 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin != ""} {
      set growth [expr {$growth + [$twin getArea] - [$master getArea]}]
    }
  }
  return [expr {$growth / pow([$block getDbUnitsPerMicron], 2)}]
}

proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin == ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$group != "NULL"} {
      $group addInst $flop
    }
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  connect_gate_test_enables $enable_net
}

# Synthesis ties the test enable of the clock gates that it infers low. Shift has to clock every register, so those
# gates take the scan enable, as the lane gates do in the RTL.
proc connect_gate_test_enables {enable_net} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net == "NULL" || $net == $enable_net} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      error "scan: clock gate [$inst getName] has its test enable on [$net getName], neither tied low nor the scan enable"
    }
    $test_enable disconnect
    $test_enable connect $enable_net
    incr count
  }
  puts "scan: $count clock gates take the scan enable as their test enable"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a flop that samples a port through buffers only, such as a synchronizer's first stage
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net != "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc sort_by_axis {insts axis {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [instance_center $inst] $axis] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $order $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# registers on one clock net count as a gate group up to this size
set gate_group_limit 16

# chains run north along the west half of their column and back south along the east half
proc chain_order {flops} {
  set by_x [sort_by_axis $flops 0]
  set half [expr {[llength $by_x] / 2}]
  set north [sort_by_axis [lrange $by_x 0 [expr {$half - 1}]] 1]
  set south [sort_by_axis [lrange $by_x $half end] 1 -decreasing]
  set order [concat $north $south]

  # The registers behind one clock gate follow each other where the first of them stands, so that only the links into
  # and out of a group see the skew between gates, which would otherwise take a hold buffer on most links.
  set groups [dict create]
  foreach flop $order {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set grouped {}
  set taken [dict create]
  foreach flop $order {
    set clock [[[$flop findITerm CLK] getNet] getName]
    set members [dict get $groups $clock]
    if {[llength $members] > $::gate_group_limit} {
      lappend grouped $flop
    } elseif {![dict exists $taken $clock]} {
      dict set taken $clock 1
      lappend grouped {*}$members
    }
  }
  set order $grouped

  set last [lindex $order end]
  if {[samples_port $last]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      if {![samples_port [lindex $order $k]]} {
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        break
      }
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the RTL ties scan outputs low, so their old drivers are left without loads
proc remove_unloaded_drivers {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver != ""} {
      set input [$driver findITerm A]
      if {$input != "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [port_net $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  if {$old != "NULL"} {
    $port disconnect
    remove_unloaded_drivers $old
  }
  $port connect $previous
}

proc stitch_scan_chains {flops first_chain chains limit} {
  set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$per_chain > $limit} {
    puts "scan: $per_chain flops a chain, over the limit of $limit"
  }
  set by_x [sort_by_axis $flops 0]
  for {set j 0} {$j < $chains} {incr j} {
    set chain [expr {$first_chain + $j}]
    set members [lrange $by_x [expr {$j * $per_chain}] [expr {($j + 1) * $per_chain - 1}]]
    stitch_chain [chain_order $members] "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "scan: chain $chain holds [llength $members] flops"
  }
}
