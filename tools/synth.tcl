set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay one for one with the source so that the netlist checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(DESIGN_NAME) -include $::env(VERILOG_INCLUDE_DIRS) {*}$::env(VERILOG_FILES) {*}$::env(BLACKBOX_FILES)
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates and clock muxes pass through untouched
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == ssm_clock_mux"]

# Enable registers of the tile take clock gates in place of their hold multiplexers. Sets of fewer than four bits keep
# the multiplexer, and a gate drives at most sixteen registers, about the load of one leaf buffer of the tree. The top
# keeps its multiplexers: the registers behind one of its gates lay up to 120 um apart in the strips, each gate drove
# them unbuffered, and its east tree reached 130 ps of slew at a register and 32 ps of skew, which hold repair could not
# make up within its buffer limit (run r11-cts-1).
if {$::env(DESIGN_NAME) eq "ssm_tile"} {
  set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 4 -max_bits 16
}

# without -provable the RTL check leaves most of the lanes' exponent maxima and shift distances unproved
synthesize -provable

write_netlist -flat $::env(RESULTS_DIR)/synth/netlist.v
report_results > $::env(RESULTS_DIR)/synth/results.txt
report_cell_usage -flat > $::env(RESULTS_DIR)/synth/cell_counts.txt
report_design_area
