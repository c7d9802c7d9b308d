source [file join [file dirname [info script]] common.tcl]

open_stage route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

# Repair times the layout on sign-off's extraction: the layout goes out as DEF, and OpenROAD extracts it as sign-off
# does. The layout tool's own extraction read net capacitance 6% (cluster) and 11% (tile) higher and cut resistance
# lower, which moved slack by -13 to +30 ps against sign-off (run timer-correlation-1). The constraints are read again
# on the new parasitics, because the port budgets count from the register nearest the mean clock arrival at the time
# they are read, and the parasitics once more after them, as sign-off does.
proc read_signoff_parasitics {name} {
  set def $::env(RESULTS_DIR)/eco/$name.def
  set spef $::env(RESULTS_DIR)/eco/$name.spef
  write_def $def
  exec env PLATFORM_DIR=$::env(PLATFORM_DIR) MACRO_LEFS=$::macro_lefs DEF=$def SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::flow_dir/steps/extract.tcl > $::env(RESULTS_DIR)/eco/$name.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# where every cell stands before the edits, so that only the nets of moved, resized or new cells are routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $flow_dir/$::env(DESIGN_NAME)/eco.tcl

set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed_nets] nets routed again"
foreach net [dict values $changed_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(RESULTS_DIR)/eco/drc.rpt
# the specification allows SLVT on at most 25% of the cells at each level, and each level sets its own target below it
limit_slvt_share $slvt_share_target 10.0

filler_placement $filler_cells
global_connect
check_placement

# further rounds repair on the parasitics extracted from the round before
for {set round 2} {$round <= $eco_rounds} {incr round} {
  read_signoff_parasitics round[expr {$round - 1}]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement

  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  puts "eco round $round: [dict size $changed_nets] nets routed again"
  foreach net [dict values $changed_nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(RESULTS_DIR)/eco/drc.rpt
  limit_slvt_share $slvt_share_target 10.0
  filler_placement $filler_cells
  global_connect
  check_placement
}

# A level may patch the repaired layout with edits of its own, on the parasitics of the last round; only the nets of
# the cells that these edits add, move or resize are routed again.
set patch $flow_dir/$::env(DESIGN_NAME)/eco_patch.tcl
if {[file exists $patch]} {
  read_signoff_parasitics patch

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  source $patch
  detailed_placement

  # a cell that only changed its threshold flavour keeps its footprint and pins, and its wires stay
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  puts "eco patch: [dict size $changed_nets] nets routed again"
  foreach net [dict values $changed_nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(RESULTS_DIR)/eco/drc.rpt
  filler_placement $filler_cells
  global_connect
  check_placement
}

save_stage eco
read_signoff_parasitics eco
report_utilization eco
report_clock_slack eco
