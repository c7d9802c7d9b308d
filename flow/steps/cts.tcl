source [file join [file dirname [info script]] common.tcl]

open_stage place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

source $flow_dir/$::env(DESIGN_NAME)/clock.tcl

# the clock gates keep the size that the tree was balanced with
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

# port budgets count from the mean arrival at the registers once the tree exists, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
# A level may name delay cells for hold repair alone, which the other repairs keep out.
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists hold_cells]} {
  set_dont_use $dont_use_cells
}
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
report_utilization cts
report_clock_slack cts
report_clock_skew > $::env(RESULTS_DIR)/cts/clock_skew.txt
