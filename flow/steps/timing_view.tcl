source [file join [file dirname [info script]] common.tcl]

# one corner a session, or the fast view takes the slow corner's clock to output
read_libraries [list $::env(CORNER)]
read_db $::env(RESULTS_DIR)/$::env(STAGE)/$::env(STAGE).odb

# the views are written without the ports' driving cells, which would count into every arc
set source [open $::env(SDC_FILE)]
set constraints [open $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

if {$::env(STAGE) != "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).views.sdc
if {$::env(STAGE) != "place"} {
  set_propagated_clock [all_clocks]
}
set_layer_parasitics
set parasitics $::env(RESULTS_DIR)/$::env(STAGE)/$::env(STAGE).spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).$::env(CORNER).lib
