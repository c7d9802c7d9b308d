source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(RESULTS_DIR)/synth/netlist.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_thread_count $::env(NUM_CORES)

source $flow_dir/$::env(DESIGN_NAME)/floorplan.tcl

swap_scan_flops scan_en

source $flow_dir/$::env(DESIGN_NAME)/pdn.tcl

save_stage floorplan
report_utilization floorplan
