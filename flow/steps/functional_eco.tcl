source [file join [file dirname [info script]] common.tcl]

# the released database, with its constraints and the parasitics that sign-off extracted from it
read_libraries
read_db $::env(START_ODB)
set ::clock_tree_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

source $flow_dir/$::env(DESIGN_NAME)/functional_eco.tcl

set stage $::env(ECO_STAGE)
set out $::env(RESULTS_DIR)/$stage
file mkdir $out
set block [ord::get_db_block]

proc instance_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}

proc logic_instances {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic_master [$inst getMaster]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# every net whose wires must be routed again: those of new, moved or resized cells and those that lost a pin
proc changed_nets {before touched} {
  set nets $touched
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] == [instance_state $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net != "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# the layout goes out as DEF and is extracted as sign-off extracts it, and the constraints are read again on it
proc read_signoff_parasitics {name} {
  set def $::env(RESULTS_DIR)/$::stage/$name.def
  set spef $::env(RESULTS_DIR)/$::stage/$name.spef
  write_def $def
  exec env PLATFORM_DIR=$::env(PLATFORM_DIR) MACRO_LEFS=$::macro_lefs DEF=$def SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::flow_dir/steps/extract.tcl > $::env(RESULTS_DIR)/$::stage/$name.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc route_changed_nets {nets report} {
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report
}

# Timing is judged at the placed patch against the same estimate of the released layout, since the estimate from
# placement alone reads every path differently from its extraction.
estimate_parasitics -placement
write_report $stage start_placed_slack "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}
set cells_before [llength [logic_instances]]

remove_fillers
global_route -start_incremental

# The patch adds the new nets and cells of the changed cones and moves the D input of each changed register onto
# them. Names are split on spaces alone, since escaped instance names hold brackets and dollar signs.
set patch_file [open $::env(ECO_PATCH)]
set added_cells {}
set touched [dict create]
set rewired 0
set driven 0
set orphans {}
foreach line [split [read $patch_file] "\n"] {
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    "" {}
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      set master [[ord::get_db] findMaster [lindex $fields 2]]
      if {$master == "NULL"} {
        error "patch: no master [lindex $fields 2]"
      }
      set inst [odb::dbInst_create $block $master [lindex $fields 1]]
      foreach connection [lrange $fields 3 end] {
        set split_at [string first = $connection]
        set pin [string range $connection 0 [expr {$split_at - 1}]]
        set net [$block findNet [string range $connection [expr {$split_at + 1}] end]]
        if {$net == "NULL"} {
          error "patch: no net for $connection of [lindex $fields 1]"
        }
        [$inst findITerm $pin] connect $net
      }
      lappend added_cells $inst
    }
    drive {
      set root [$block findNet [lindex $fields 1]]
      set fresh [$block findNet [lindex $fields 2]]
      if {$root == "NULL" || $fresh == "NULL" || [llength [$fresh getITerms]] != 1} {
        error "patch: '$line' names no net or a new net with loads"
      }
      set new_term [lindex [$fresh getITerms] 0]
      set old_term ""
      foreach term [$root getITerms] {
        if {[$term isOutputSignal]} {
          set old_term $term
        }
      }
      if {$old_term == ""} {
        error "patch: net [lindex $fields 1] has no driver"
      }
      lappend orphans [$old_term getInst]
      $old_term disconnect
      $new_term disconnect
      $new_term connect $root
      odb::dbNet_destroy $fresh
      incr driven
    }
    connect {
      set inst [$block findInst [lindex $fields 1]]
      set net [$block findNet [lindex $fields 3]]
      if {$inst == "NULL" || $net == "NULL"} {
        error "patch: no register or net in '$line'"
      }
      set term [$inst findITerm [lindex $fields 2]]
      set old [$term getNet]
      $term disconnect
      $term connect $net
      dict set touched [$old getName] 1
      incr rewired
    }
    default {
      error "patch: unread line '$line'"
    }
  }
}
close $patch_file
puts "functional eco: [llength $added_cells] cells added, $driven nets driven anew, $rewired register inputs moved"

# Dead gates: a logic cell whose outputs drive nothing is removed, and the cells before it in turn. Registers, clock
# gates and ties stay, and so does every cell that drives a port.
set removed 0
set work [dict keys $touched]
foreach inst $orphans {
  set live 0
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$term isOutputSignal]} {
      set live 1
    } else {
      lappend inputs [$net getName]
    }
  }
  if {!$live} {
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      dict set touched $input 1
      lappend work $input
    }
  }
}
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver == "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TIE)} $master]} {
    continue
  }
  set live 0
  set inputs {}
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other == "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$term isOutputSignal]} {
      if {[llength [$other getBTerms]] > 0} {
        set live 1
      }
      foreach load [$other getITerms] {
        if {![$load isOutputSignal]} {
          set live 1
        }
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$live} {
    continue
  }
  set outputs {}
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
      lappend outputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  incr removed
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched $input 1
    lappend work $input
  }
}
puts "functional eco: $removed dead cells removed"

# each new cell starts at the mean place of the cells that it connects, then the legalizer moves new cells alone
proc connected_center {inst} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst || [$neighbour getPlacementStatus] == "NONE"} {
        continue
      }
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $added_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set center [connected_center $inst]
    if {$center == {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "functional eco: [llength $unplaced] new cells connect no placed cell"
}
for {set pass 0} {$pass < $functional_eco_placement_passes} {incr pass} {
  foreach inst $added_cells {
    $inst setLocation {*}[connected_center $inst]
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# timing of the placed patch, before any repair or routing: routed nets keep their global route, new nets are estimated
estimate_parasitics -placement
report_checks -path_delay max -through [get_cells ${::env(ECO_PREFIX)}*] -format full_clock_expanded -digits 1 \
  > $out/placed_setup_paths.txt
report_checks -path_delay min -through [get_cells ${::env(ECO_PREFIX)}*] -format full_clock_expanded -digits 1 \
  > $out/placed_hold_paths.txt
write_report $stage placed_slack "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Before routing, repair sizes and buffers the new cells alone, on the estimate from placement, with every cell of
# the release held. The estimate reads the release's worst path 13 ps under its extraction, so the margin here is
# the extracted one less that. Repair leaves out its last steps, which would change cells of the clock tree.
repair_design
set old_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [is_logic_master [$inst getMaster]]} {
    lappend old_cells [$inst getName]
  }
}
set_dont_touch [get_cells $old_cells]
repair_timing -setup -setup_margin $functional_eco_placed_setup_margin -skip_pin_swap -skip_last_gasp
unset_dont_touch [get_cells $old_cells]
write_report $stage repaired_placed_slack "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [instance_state $inst]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

set nets [changed_nets $before $touched]
puts "functional eco: [llength $nets] nets routed again"
route_changed_nets $nets $out/drc.rpt
read_signoff_parasitics routed_patch
write_report $stage routed_slack "setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# a round of repair on the extracted patch, then the nets of what it changed are routed again
set before_round [dict create]
foreach inst [$block getInsts] {
  dict set before_round [$inst getName] [instance_state $inst]
}
global_route -start_incremental
repair_timing -setup -setup_margin $functional_eco_setup_margin -skip_pin_swap -skip_last_gasp
if {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_round $name] && [dict get $before_round $name] == [instance_state $inst]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set nets [changed_nets $before_round {}]
puts "functional eco: [llength $nets] nets routed again after repair"
route_changed_nets $nets $out/drc.rpt

filler_placement $filler_cells
global_connect
check_placement

write_report $stage cell_counts "logic cells before $cells_before, after [llength [logic_instances]], removed $removed"
save_stage $stage
read_signoff_parasitics $stage
report_utilization $stage
report_clock_slack $stage
