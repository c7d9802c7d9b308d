source [file join [file dirname [info script]] common.tcl]

read_libraries slow
read_db $::env(RESULTS_DIR)/$::env(STAGE)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the M6 band stays open in the abstract, so that the cluster can route its state buses over the tile
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M6"} {
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set full $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).full.lef
write_abstract_lef -bloat_occupied_layers $full

lassign [die_box] x0 y0 x1 y1
set cover "    LAYER M6 ;\n     RECT  [format %g $x0] [format %g $y0] [format %g $x1] [format %g $y1] ;\n"
set open "    LAYER M6 ;\n"
set low $y0
foreach band [lsort -real -index 0 $bands] {
  append open "     RECT  [format %g $x0] [format %g $low] [format %g $x1] [format %g [lindex $band 0]] ;\n"
  set low [lindex $band 1]
}
append open "     RECT  [format %g $x0] [format %g $low] [format %g $x1] [format %g $y1] ;\n"

set channel [open $full]
set text [read $channel]
close $channel
if {[string first $cover $text] < 0} {
  error "abstract: no full M6 obstruction to open the band in"
}
set channel [open $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).lef w]
puts -nonewline $channel [string map [list $cover $open] $text]
close $channel
file delete $full

write_verilog $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).v
