source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

# first placement, then chains stitched by location and placed again
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source $flow_dir/$::env(DESIGN_NAME)/scan.tcl

# each port drives or loads one buffer of its own, the scan ports too
buffer_ports -inputs -outputs

# inputs that the logic never reads keep no buffer, which would end in an unconstrained pin
set input_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] == "INPUT" && [$port getNet] != "NULL"} {
    foreach load [[$port getNet] getITerms] {
      lappend input_buffers [$load getInst]
    }
  }
}
foreach buffer $input_buffers {
  set output [$buffer findITerm Y]
  if {$output == "NULL"} {
    continue
  }
  if {[$output getNet] == "NULL"} {
    odb::dbInst_destroy $buffer
  } else {
    remove_unloaded_drivers [$output getNet]
  }
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -incremental

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
buffer_bare_ports
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place
report_utilization place
report_clock_slack place
