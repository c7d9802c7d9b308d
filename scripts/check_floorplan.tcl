set failures 0

proc result {name passed text} {
  puts [format "%-5s %-12s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc give_up {text} {
  result read 0 $text
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)]} {
  give_up "DEF must name a placed DEF of ssm_tile or ssm_cluster"
}
set def_file $::env(DEF)

set stream [open $def_file]
set head [read $stream 4096]
close $stream
if {![regexp {DESIGN\s+(\S+)\s*;} $head -> design]} {
  give_up "$def_file names no design"
}

# targets of the floorplan and scan plan
set targets {
  ssm_tile {top_layer M6 utilization 62.0 band_tracks 600 chains 16 chain_limit 800}
  ssm_cluster {top_layer M7 columns 4 rows 2 channel 10.0 chains 8}
}
if {![dict exists $targets $design]} {
  give_up "no targets for $design"
}
set target [dict get $targets $design]

# token outputs leave the cluster on its south edge, beside the strip that holds their pipeline
set sides {
  ssm_tile {{^(state_in_|op_)} west {^(state_out_|out_)} east}
  ssm_cluster {{^(state_in_|op_)} west {^state_out_} east {^out_} south}
}

# flow settings, read as plain set commands
set settings_file flow/$design/setup.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}
if {[catch {open $settings_file} stream]} {
  give_up "cannot read the flow settings $settings_file"
}
set settings {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set\s+(?:::env\()?(\w+)\)?\s+(\S+)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef [glob -nocomplain $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]]
if {$design eq "ssm_cluster"} {
  set tile_lef build/ssm_tile/views/ssm_tile.lef
  if {[info exists ::env(TILE_LEF)]} {
    set tile_lef $::env(TILE_LEF)
  }
  lappend lefs $tile_lef
}
foreach lef $lefs {
  if {![file isfile $lef] || [catch {read_lef $lef} message]} {
    give_up "cannot read $lef"
  }
}
if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# routing layers
set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "none"}]
result layers [expr {$setting eq $top_layer}] "flow's top routing layer $setting, target $top_layer"

set high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$port getName]
      }
    }
  }
}
set routed_layers {}
set stream [open $def_file]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      dict set routed_layers $layer 1
    }
  }
}
close $stream
foreach layer [dict keys $routed_layers] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getRoutingLevel] > $top_level} {
    lappend high "signal wires on $layer"
  }
}
result layers [expr {[llength $high] == 0}] "[llength $high] pins or wires above $top_layer[expr {[llength $high] ? ": [some $high]" : ""}]"

# pin sides, by the die edge nearest to each pin
set wrong {}
set unplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  if {[llength [$port getBPins]] == 0 || [$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set wanted south
  dict for {pattern edges} [dict get $sides $design] {
    if {[regexp $pattern $name]} {
      set wanted $edges
    }
  }
  if {$side ni $wanted} {
    lappend wrong "$name on $side"
  }
}
result pins [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
  "[llength $wrong] pins on the wrong edge, [llength $unplaced] unplaced[expr {[llength $wrong] + [llength $unplaced] ? ": [some [concat $unplaced $wrong]]" : ""}]"

# utilization: cells, taps and scan flops over the core rows, before the clock tree
if {[dict exists $target utilization]} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  if {$core_area <= 0} {
    give_up "$def_file has no rows"
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set goal [dict get $target utilization]
  result utilization [expr {abs($utilization - $goal) <= 1.0}] [format "%.2f%% of %.0f um2, target %.0f +/- 1" $utilization $core_area $goal]
}

# the band of M6 kept for the cluster's buses over the tile
if {[dict exists $target band_tracks]} {
  set setting [expr {[dict exists $settings band_free_tracks] ? [dict get $settings band_free_tracks] : 0}]
  set goal [dict get $target band_tracks]
  result band [expr {$setting >= $goal}] "flow's band setting $setting tracks, target $goal"

  set layer [$tech findLayer M6]
  set band ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && ($band eq "" || [$box getDY] > [$band getDY])} {
      set band $box
    }
  }
  set core [$block getCoreArea]
  if {$band eq ""} {
    result band 0 "no M6 blockage"
  } else {
    # a track is free unless a supply strap of the tile, with its spacing, covers it
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
          }
        }
      }
    }
    set free 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y < [$band yMin] || $y > [$band yMax]} {
        continue
      }
      set covered 0
      foreach strap $straps {
        if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr free
      }
    }
    set across [expr {[$band xMin] <= [$core xMin] && [$band xMax] >= [$core xMax]}]
    set middle [expr {([$band yMin] + [$band yMax]) / 2.0}]
    set centered [expr {abs($middle - ([$die yMin] + [$die yMax]) / 2.0) <= [$die dy] / 6.0}]
    result band [expr {$free >= $goal && $across && $centered}] \
      [format "%d free M6 tracks in %.1f um, %s the core, %s, target %d" $free [microns [$band getDY]] \
        [expr {$across ? "across" : "not across"}] [expr {$centered ? "in the middle" : "off the middle"}] $goal]
  }
}

# tiles in a 2 x 4 array, all R0, with narrow channels
if {[dict exists $target columns]} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tiles $inst
    }
  }
  set turned [lmap inst $tiles { if {[$inst getOrient] eq "R0"} continue; $inst getName }]
  set xs [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
  set ys [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] yMin }]]
  set columns [dict get $target columns]
  set rows [dict get $target rows]
  set array [expr {[llength $tiles] == $columns * $rows && [llength $xs] == $columns && [llength $ys] == $rows}]
  result tiles [expr {$array && [llength $turned] == 0}] \
    "[llength $tiles] tiles in [llength $xs] columns and [llength $ys] rows, [llength $turned] not R0, target $rows x $columns in R0"

  set widest 0.0
  set overlap 0
  if {[llength $tiles]} {
    set box [[lindex $tiles 0] getBBox]
    foreach {starts size} [list $xs [$box getDX] $ys [$box getDY]] {
      for {set k 1} {$k < [llength $starts]} {incr k} {
        set gap [microns [expr {[lindex $starts $k] - [lindex $starts $k-1] - $size}]]
        set widest [expr {max($widest, $gap)}]
        set overlap [expr {$overlap || $gap < 0}]
      }
    }
  }
  set limit [dict get $target channel]
  result channels [expr {$array && !$overlap && $widest <= $limit}] [format "widest channel %.2f um, target at most %.0f" $widest $limit]
}

# scan chains, traced from each scan input through buffers, inverters and lockup latches
proc passes {inst} {
  return [regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_stages {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[passes $inst]} {
        lappend waiting [output_net $inst]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
set tied 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    lappend scan_flops [$inst getName]
    if {[$si getNet] ne "NULL"} {
      incr tied
    }
  } elseif {[$inst isBlock] == 0 && [regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}

if {$tied == 0} {
  puts [format "%-5s %-12s %s" skip chains "[llength $scan_flops] scan flops, none stitched yet"]
} else {
  set lengths {}
  set forks {}
  set on_chains {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$port getName]]} {
      continue
    }
    set length 0
    set stages [next_stages [$port getNet]]
    while {[llength $stages] == 1} {
      set flop [lindex $stages 0]
      if {[dict exists $on_chains [$flop getName]]} {
        lappend forks "[$port getName] loops at [$flop getName]"
        break
      }
      dict set on_chains [$flop getName] 1
      incr length
      set stages [next_stages [output_net $flop]]
    }
    if {[llength $stages] > 1} {
      lappend forks "[$port getName] forks"
    }
    if {$length > 0} {
      lappend lengths $length
    }
  }
  set off [expr {[llength $scan_flops] - [dict size $on_chains]}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set chains [dict get $target chains]
  set limit [expr {[dict exists $target chain_limit] ? [dict get $target chain_limit] : $longest}]
  if {[dict exists $target chain_limit]} {
    set setting [expr {[dict exists $settings scan_chain_limit] ? [dict get $settings scan_chain_limit] : 0}]
    result chains [expr {$setting > 0 && $setting <= $limit}] "flow's chain limit $setting flops, target at most $limit"
  }
  result chains [expr {[llength $lengths] == $chains && $longest <= $limit && $off == 0 && [llength $plain_flops] == 0 && [llength $forks] == 0}] \
    "chains [llength $lengths], longest $longest, $off scan flops off the chains, [llength $plain_flops] flops without scan[expr {[llength $forks] ? ", [some $forks]" : ""}], target $chains of at most $limit"
}

if {$failures} {
  puts "floorplan check of $design: $failures failed"
  exit 1
}
puts "floorplan check of $design: passed"
