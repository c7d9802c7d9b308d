source [file join [file dirname [file dirname [file normalize [info script]]]] steps common.tcl]

# one corner a session, or the fast view takes the slow corner's clock to output
read_libraries [list $::env(CORNER)]
read_db $::env(RESULTS_DIR)/final.odb

# the view is written without the ports' driving cells, which would count into every arc
set source [open $::env(SDC_FILE)]
set constraints [open $::env(OUT).sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $::env(OUT).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(OUT)
file delete $::env(OUT).sdc
