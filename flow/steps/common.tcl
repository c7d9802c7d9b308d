set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
